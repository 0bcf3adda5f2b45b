# sf_slice functional mode, 1.2 GHz grade

set sdc_mode func
source [file join [file dirname [info script]] sf_slice.sdc]
