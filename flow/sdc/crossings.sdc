# one core period in each mode, so an input that arrives late in shift still meets it
set crossing_bound $core_period

# core to ring paths are the sts_xfer holding register, which stays still while its request
# passes a two-stage synchronizer, and the resets into the ring domain's synchronizers. One
# core period of skew keeps the data ahead of the request.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound

# ring to core paths are the cfg_xfer holding register under the same handshake, and the
# resets into the core domain's synchronizers, with the same bound
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound

# rst_n reaches the ring domain only at its reset synchronizer, where the assertion must land
# within one ring cycle. The core-period bound above would count the input delay, which is
# taken from the core clock's mean arrival, against the wire across the block.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk] $ring_period

# the clocks are asynchronous, so a hold check between them has no meaning. The capture side
# is a synchronizer or a register loaded only after the synchronized request.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the same for the ring to core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
