source [file join [file dirname [info script]] mariner_scg_shift.sdc]
