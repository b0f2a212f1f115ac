set sdc_dir [file dirname [file normalize [info script]]]

# the shift mode is release 1.x's, at 50 ns
source [file normalize $sdc_dir/../../flow/sdc/shift.sdc]
