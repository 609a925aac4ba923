# Layout runs at the mode A period with the test pins free, so that repair
# also sees the shift paths.
set core_period 8.333
set core_setup_uncertainty 0.25
set test_pins {}

set here [file dirname [info script]]
source [file join $here scg_sector partition.sdc]
source [file join $here scg_sector drivers.sdc]
