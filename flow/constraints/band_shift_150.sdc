source [file join [file dirname [info script]] band_shift.sdc]
