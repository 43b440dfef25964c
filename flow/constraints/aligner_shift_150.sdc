source [file join [file dirname [info script]] aligner_shift.sdc]
