include = "signoff/hummock.limits.toml"
design = "design.json"

[files]
synth = "build/hummock/synth.v"
def = "build/hummock/final.def"
gds = "build/hummock/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[timing.macro_pin]]
name = ["u_pad_ret_*/pad", "u_pad_spi_miso/pad"]
reason = "The board load of 5 pF lies above the output pads' Liberty limits of 2.1 pF and 1.2 ns, though inside their tables (16 mA pad: 3.4 ns, about 2.1 ns transition at 5 pF)."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops and chain stitching are added by the layout flow after synthesis."

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
