# sf_slice functional mode

set sdc_mode func
source [file join [file dirname [info script]] sf_slice.sdc]
