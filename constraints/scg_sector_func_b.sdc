set core_period 12.5
set core_setup_uncertainty 0.375
set test_pins {test_mode 0 scan_en 0}

set here [file dirname [info script]]
source [file join $here scg_sector partition.sdc]
source [file join $here scg_sector drivers.sdc]
