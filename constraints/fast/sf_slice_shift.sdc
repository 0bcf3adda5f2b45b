# sf_slice scan shift mode, 1.2 GHz grade

set sdc_mode shift
source [file join [file dirname [info script]] sf_slice.sdc]
