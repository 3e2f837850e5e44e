# EXTRACTION
# Sign-off takes the platform's nominal rules with capacitance 1.12 times larger at the slow corner and 0.88
# times at the fast one, and the flow scales its extraction alike.
proc extract_for_corner {name} {
  array set factor {slow 1.12 typ 1.0 fast 0.88}
  set spef $::build_dir/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $spef.nominal
  exec python3 $::flow_dir/scale_spef.py $spef.nominal $spef $factor($::corner)
  file delete $spef.nominal
  read_spef $spef
}
