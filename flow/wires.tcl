# LAYERS AND WIRES
set signal_bottom_layer Metal2
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
