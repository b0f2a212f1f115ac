set sdc_dir [file dirname [file normalize [info script]]]

set core_period 8.47
set ring_period 40.0
set core_setup_uncertainty 0.2541
set ring_setup_uncertainty 1.2
source $sdc_dir/clocks.sdc

# functional mode, scan multiplexers on functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode, resets from the synchronizers
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/environment.sdc
source $sdc_dir/ports_func.sdc
source $sdc_dir/crossings.sdc
