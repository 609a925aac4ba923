set core_period 40.0
set core_setup_uncertainty 1.2
set test_pins {test_mode 1 scan_en 1}

set here [file dirname [info script]]
source [file join $here scg_sector partition.sdc]
source [file join $here scg_sector drivers.sdc]
