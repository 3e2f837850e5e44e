set mode bist
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# MODE
# Memory test: the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Memory test: scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Memory test: every SRAM takes address, data and controls from its BIST port.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]

source [file join $here reset.sdc]
source [file join $here link.sdc]
source [file join $here ret.sdc]
source [file join $here spi.sdc]
