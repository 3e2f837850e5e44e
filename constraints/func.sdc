set mode func
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# MODE
# Functional mode: the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# The layout flow reads this file with SCAN_EN_FREE=1, so that shift paths get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # Functional mode: scan flops capture their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join $here reset.sdc]
source [file join $here link.sdc]
source [file join $here ret.sdc]
source [file join $here spi.sdc]
