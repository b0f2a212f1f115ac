set sdc_dir [file dirname [file normalize [info script]]]

# scan_en and test_mode are left free, so repair sees the functional and the shift paths
# together, at the functional periods
set core_period 8.47
set ring_period 40.0
set core_setup_uncertainty 0.2541
set ring_setup_uncertainty 1.2
source $sdc_dir/clocks.sdc
source $sdc_dir/environment.sdc
source $sdc_dir/ports_func.sdc
source $sdc_dir/crossings.sdc
