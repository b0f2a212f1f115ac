set sdc_dir [file dirname [file normalize [info script]]]
set release_sdc [file normalize $sdc_dir/../../flow/sdc]

set core_period 7.50
set ring_period 40.0
set core_setup_uncertainty 0.225
set ring_setup_uncertainty 1.2
source $release_sdc/clocks.sdc

# functional mode, scan multiplexers on functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode, resets from the synchronizers
set_case_analysis 0 [get_ports test_mode]

source $release_sdc/environment.sdc
source $release_sdc/ports_func.sdc
source $release_sdc/crossings.sdc
