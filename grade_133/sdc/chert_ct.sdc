set sdc_dir [file dirname [file normalize [info script]]]
set release_sdc [file normalize $sdc_dir/../../flow/sdc]

# the grade's core clock with the release's ring clock, ports and crossings. scan_en and
# test_mode are left free, so repair sees the functional and the shift paths together, at the
# functional periods.
set core_period 7.50
set ring_period 40.0
set core_setup_uncertainty 0.225
set ring_setup_uncertainty 1.2
source $release_sdc/clocks.sdc
source $release_sdc/environment.sdc
source $release_sdc/ports_func.sdc
source $release_sdc/crossings.sdc

# scan_en and test_mode are constant in func and change only between shift sequences, which
# the shift mode times at 50 ns. Here, at the functional period, they would take the repairs,
# so they get four core periods, into the ring domain too, with hold at the same edge.
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk] \
    [expr {4 * $core_period}]
