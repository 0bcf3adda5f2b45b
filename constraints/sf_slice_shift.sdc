# sf_slice scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] sf_slice.sdc]
