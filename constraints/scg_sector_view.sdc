# Timing views of the partition: the layout constraints without input drivers.
set core_period 8.333
set core_setup_uncertainty 0.25
set test_pins {}

source [file join [file dirname [info script]] scg_sector partition.sdc]
