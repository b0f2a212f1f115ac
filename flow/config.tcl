# kit
set kit(name) ihp-sg13g2
set kit(cells) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit(srams) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef) $kit(cells)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(cells)/lef/sg13g2_stdcell.lef
set kit(slow_lib) $kit(cells)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(fast_lib) $kit(cells)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(macros) {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set kit(macro_lefs) [lmap macro $kit(macros) { string cat $kit(srams)/lef/$macro.lef }]
set kit(macro_slow_libs) [lmap macro $kit(macros) { string cat $kit(srams)/lib/${macro}_slow_1p08V_125C.lib }]
set kit(macro_fast_libs) [lmap macro $kit(macros) { string cat $kit(srams)/lib/${macro}_fast_1p32V_m55C.lib }]
set kit(site) CoreSite
set kit(tie_high) {sg13g2_tiehi L_HI}
set kit(tie_low) {sg13g2_tielo L_LO}
set kit(buffer) {sg13g2_buf_1 A X}
set kit(clock_gate) sg13g2_slgcp_1
# sign-off scales the nominal extraction's capacitance by corner
set kit(capacitance_scale) {slow 1.12 typ 1.0 fast 0.88}

# sdfbbp is the only set-reset flop and has no plain twin, latches have no scan twin,
# and the pads must never serve as buffers
set kit(dont_use) {
    sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_IOPad*
}

# design
set design(top) chert_ct
set design(json) [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set design(build) build/flow
set design(threads) 8
set design(core_clock) clk
set design(ring_clock) ring_clk
set design(scan_enable) scan_en
# the score SRAM's read-data bits above the 20-bit score, the only outputs that may drive nothing
set design(unloaded_outputs) [lmap bit {20 21 22 23 24 25 26 27 28 29 30 31} { list u_score.u_sram A_DOUT\[$bit\] }]

# synthesis
set synth(clock_period_ps) 8470
set synth(abc_script) {+strash;dch,-f;map,-D,8470;topo;stime,-c;upsize,-c,-D,8470;dnsize,-c,-D,8470;stime,-c}
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 6
set synth(clock_gate_pins) GATE:CLK:GCLK
set synth(clock_gate_test_pin) SCE
set synth(clock_gate_min_flops) 4

# scan
set scan(twins) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan(enable_pin) SCE
set scan(data_pin) SCD
set scan(core_chains) 8
set scan(ring_chain) 8
set scan(sync_first_stage) {*stage1_q*}
set scan(band_height) 15.12

# floorplan
# the outline is fixed at RTL freeze (0c56f14): the core is sized from that RTL's cell area
# at 46%, and later RTL fills the same outline
set floorplan(utilization) 0.46
set floorplan(frozen_cell_area_um2) 784928
set floorplan(aspect_ratio) 1.4
set floorplan(core_margin) {10.08 11.34}
set floorplan(track_x) 0.48
set floorplan(track_y) 0.42
set floorplan(west_strip) 80.0
set floorplan(channel) 60.0
set floorplan(reference_channel) 75.0
set floorplan(pair_gap) 20.0
set floorplan(edge_gap) 10.0
set floorplan(halo) 10.0
set floorplan(mouth_depth) 40.0
set floorplan(channel_density) 60
set floorplan(column_units) {u_live_* u_ref_*}
set floorplan(frame_macro) RM_IHPSG13_1P_512x64_c2_bm_bist
set floorplan(reference_macro) RM_IHPSG13_1P_256x64_c2_bm_bist
set floorplan(score_macro) RM_IHPSG13_1P_256x32_c2_bm_bist
set floorplan(pin_layer_vertical) Metal4
set floorplan(pin_pitch_tracks) 3
set floorplan(pin_layer_horizontal) Metal3

# power grid
set pdn(rail_width) 0.44
set pdn(m5_width) 2.0
set pdn(m5_pitch) 45.36
# half a row off the rails (rows of 3.78 um from the core edge), so that no strap lies on the
# via stacks between the rails and TopMetal1
set pdn(m5_offset) 13.23
set pdn(tm1_width) 3.2
set pdn(tm1_pitch) 60.0
set pdn(tm1_offset) 15.0
set pdn(macro_m5_width) 2.0
set pdn(macro_m5_pitch) 20.0
set pdn(macro_m5_offset) 5.0

# placement
set place(density) 0.60
set place(timing_driven) 0
set place(routability_driven) 1
# no mirroring after detailed placement. optimize_mirroring flipped a different two to four of
# 19,890 cells in two runs from equal databases, and one flipped buffer gave a different global
# route (runs/rebuild.rst).
set place(mirroring) 0
set place(strip_units) {u_cam_if.* u_frame_writer.*}
# cell density to which the strip's cells spread north and south before legalization, 0 for
# none (release 1.x)
set place(strip_density) 0
set place(pair_buffer) sg13g2_buf_4
set place(layer_adjustment) {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set place(lane_adjustment) {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place(spine_width) 72.0
set place(max_slew_ns) 1.2
set place(slew_margin) 20
set place(cap_margin) 20
set place(wns_limit_ns) -0.42
set place(repair_tns) 100
set place(repair_passes) 10
set place(min_routing_layer) Metal2
set place(max_routing_layer) Metal5
# clock nets use every signal layer. Held to Metal4 and Metal5, whose vertical tracks stop at
# the column, the tree's nets to the channels and some leaves took detours of three to five
# times their length at global route, and hold at the memory capture registers read -0.41 ns
# against -0.20 ns on all layers from the same tree.
set place(clock_routing_layers) Metal2-Metal5
set place(congestion_iterations) 40

# wire estimates before routing, kohm/um and pF/um: correlated with sign-off's extraction at
# e341aef (runs/wire_model.rst)
set place(signal_rc) {9.85e-4 2.05e-4}
set place(clock_rc) {1.08e-3 1.68e-4}

# clock tree
# the kit's fanout limit of 8 binds clock nets too. Leaf clusters stop at 7, so that each
# macro's clock pin can join the leaf of its own capture registers afterwards.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_16
set cts(cluster_size) 7
set cts(cluster_diameter) 60
set cts(buffer_distance) 300
set cts(balance_levels) 0
set cts(macro_buffer) sg13g2_buf_16
set cts(macro_buffer_offset) 4.0
set cts(coarse_gates) {u_cg_*}
set cts(gate_step) 12.0
set cts(array_gate) u_cg_array.u_icg
# instance names keep the escaped brackets of the netlist
set cts(lane_registers) {lanes\\\[*}
set cts(trunk_spacing) 400.0
set cts(gate_buffer) sg13g2_buf_16
set cts(row_height) 3.78
set cts(macro_clock_pin) A_CLK
set cts(setup_margin_ns) 0.0
set cts(hold_margin_ns) 0.04
set cts(repair_tns) 100
set cts(repair_passes) 10
set cts(max_buffer_pct) 10
set cts(max_fanout) 8
set cts(leaf_reach) 150.0
# branch means are held within 0.15 ns of the mean of all clk registers
set cts(mean_late_ns) 0.05
set cts(mean_early_ns) 0.10
set cts(mean_trim_cells) 80
set cts(leaf_buffer) sg13g2_buf_8
set cts(strong_span) 150.0
set cts(late_subtree_ns) 0.05
set cts(late_subtree_rounds) 3

# global route
# kohm/um and pF/um per layer, from the same correlation (runs/wire_model.rst)
set grt(layer_rc) {
    Metal1 8.4e-4 2.0e-4
    Metal2 4.43e-4 1.25e-4
    Metal3 4.41e-4 1.87e-4
    Metal4 4.37e-4 1.82e-4
    Metal5 4.41e-4 1.68e-4
}
set grt(congestion_iterations) 40
set grt(setup_margin_ns) 0.05

# detailed route
set route(end_iteration) 20
# diodes on the detailed wires where a ratio comes within the margin (percent) of its limit,
# then a detailed route of the nets they join, until check_antennas is clean or the rounds run out.
# With a margin of 10, one round left 14 of 221 nets over a ratio at 57827f8.
set route(diode) sg13g2_antennanp
set route(antenna_iterations) 3
set route(antenna_margin) 30
# a diode within this distance of each SRAM input and of each input that an SRAM output drives
# (flow/scripts/macro_diodes.tcl). An SRAM's inputs lie on its edge, the first rows free for a
# diode begin floorplan(halo) beyond it, and four inputs share each data bit: on the databases of
# release 1.1 and the grade after the clock tree, legalization put the diodes of A_DIN[60] to
# A_DIN[63] and their mask and test inputs, at the crowded ends of the 64-bit SRAMs' edges, up to
# 61.0 and 62.2 um away.
set route(macro_diode_um) 80.0

# fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# layout
set final(image_width) 800

# clock ECO on the routed layout (flow/scripts/clock_eco.tcl)
set eco(clock_mean_late_ns) 0.05
set eco(clock_reach_um) 300.0
set eco(clock_tolerance_ns) 0.03
# 1.90 ns as a late arrival with the 5% derate: the closure plan's 2.0 ns less room for the ECO
# stage's route, which edits clock wires where new wires meet them and made the memory branch's
# latest register 0.053 ns later in release 1.1's layout of 5fa8845
set eco(clock_below_ns) 2.00
set eco(clock_chain_trims) 3
# two for each gate, in rounds that are each routed and extracted before the next: one skip
# left that branch at 1.973 ns, and a second one judged in the same session ended over the limit
set eco(clock_level_skips) 2
set eco(clock_rounds) 3

# change on the routed block
# no new sg13g2_buf_1 in the repairs on routed wires: their estimates put the wire of such a
# buffer lower than it routed. In release 2.1's first layouts the ECO stage's fanout12074 drove
# 0.333 pF at the slow corner in release 1.1's level, and in the grade's release run of c4ed719
# fanout12208 and fanout12840 drove 0.30 and 0.35 pF (limit 0.30 pF).
set eco(dont_use) {sg13g2_buf_1}
set eco(setup_margin_ns) 0.0
# sign-off times with the platform's copies of the cell views, which gave 0.07 ns less hold at a
# camera input than the ECO's own timing at 1fc5776
set eco(hold_margin_ns) 0.10
# 0.595 ns, the SRAMs' limit at A_DIN and A_ADDR at the slow corner, less 20%
set eco(macro_input_slew_ns) 0.48
set eco(macro_input_buffer) sg13g2_buf_4
set eco(repair_passes) 5
set eco(max_buffer_pct) 2
# diodes on the routed wires where a ratio comes within the margin (percent) of its limit, then
# a detailed route of the nets they join, until check_antennas is clean or the rounds run out
set eco(antenna_iterations) 3
set eco(antenna_margin) 30
# the wires the ECO fixes for the router: none, clock or all. With clock, 19 shorts between new
# signal wires and fixed clock wires were left at e341aef; with all, the router could not finish
# a new net among fixed wires in the camera pins' strip. With none, the router edits a kept
# wire only where a new one meets it.
set eco(keep_wires) none

# repair rounds on the ECO stage's routed wires (flow/scripts/repair_eco.tcl). Sign-off read
# 0.03 ns more hold than the flow's extraction on the grade's working build (+0.099 against
# +0.069 ns).
set eco(repair_hold_margin_ns) 0.03
set eco(repair_rounds) 3
