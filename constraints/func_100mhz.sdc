set sdc_mode func
source [file join [file dirname [info script]] core_clock_100mhz.sdc]
source [file join [file dirname [info script]] vpc_slice.sdc]
