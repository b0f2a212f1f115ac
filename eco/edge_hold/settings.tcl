# new flip-flops are scan flip-flops of the release's own kind
set patch(scan_flop) sg13g2_sdfrbpq_1
set patch(scan_data_pin) SCD
set patch(scan_enable_pin) SCE
set patch(tie_high) {sg13g2_tiehi L_HI}
set patch(tie_low) {sg13g2_tielo L_LO}

# a new register joins a clock leaf below this many sinks, as the tree was built
set patch(max_leaf_fanout) $cts(max_fanout)

# an existing signal is joined at its nearest buffered copy; hold delay cells are not copies
set patch(copy_buffers) sg13g2_buf_*
set patch(port_copy_buffers) {sg13g2_buf_* sg13g2_dlygate*}

# never swept, even without a load
set patch(kept_masters) {sg13g2_slgcp_* sg13g2_*df* sg13g2_dlh* sg13g2_antenna* sg13g2_fill* sg13g2_decap*}

# legalization of the new cells only, in rows near their estimates
set patch(max_displacement) {100 20}

# hold on the changed paths, with the margin of the release's own ECO stage
set patch(hold_margin_ns) $eco(hold_margin_ns)
set patch(hold_buffer) sg13g2_dlygate4sd3_1
set patch(hold_rounds) 3
set patch(endpoint_masters) {sg13g2_*df* sg13g2_slgcp_*}
set patch(endpoint_pins) {D SCD GATE}

# the kit's fanout limit, on new nets and on the existing ones that they join
set patch(max_fanout) $cts(max_fanout)
set patch(fanout_buffer) sg13g2_buf_2
