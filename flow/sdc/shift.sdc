set sdc_dir [file dirname [file normalize [info script]]]

set core_period 50.0
set ring_period 50.0
set core_setup_uncertainty 1.5
set ring_setup_uncertainty 1.5
source $sdc_dir/clocks.sdc

# shift mode, scan multiplexers on the chain and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# shift mode, reset synchronizer outputs held inactive
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/environment.sdc
source $sdc_dir/ports_shift.sdc
source $sdc_dir/crossings.sdc
