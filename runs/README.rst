Chert-CT runs
=============

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 °C) in ``func``, with scan flip-flops, clock gates, 5% derates and the setup uncertainty in, and with ideal clocks before the clock tree. Area is standard-cell area without fill. Overflow is the global router's count over the whole block.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (µm²)
   * - `trial placement <trial_placement.rst>`_
     - e5984a0
     - placement
     - −0.235
     - −1.109
     - −0.551, not repaired
     - 2,398 (estimate at placement)
     - not routed
     - 836,337
   * - `trial placement <trial_placement.rst>`_, RTL path fixes
     - 0c56f14
     - placement
     - +0.197
     - 0
     - −0.552, not repaired
     - 2,064 (estimate at placement)
     - not routed
     - 833,592
   * - `channel mouths <channel_mouths.rst>`_
     - a4ec24b
     - placement
     - +0.244
     - 0
     - −0.508, not repaired
     - 0 (estimate at placement)
     - not routed
     - 839,726
   * - `first layout <first_layout.rst>`_
     - a4ec24b with flow changes that were not committed as run
     - final, no sign-off
     - −2.778 in the flow SDC; −0.191 between registers in ``func``
     - −1,576.2 in the flow SDC
     - −0.989, −0.868 fast
     - 0
     - 0 router markers
     - 929,154
   * - `first whole sign-off <first_signoff.rst>`_
     - e341aef
     - ``make signoff``: SIGNOFF FAIL, own scripts 6 PASS, 1 FAIL, 1 N/A
     - −11.333 (one detoured net; −0.502 before the ECO's route)
     - 42 endpoints, −40.41 in all
     - −0.162 fast
     - 0
     - 0 router markers; 93 deck markers (TV1.a)
     - 944,593
   * - `ECO routed from a full global route <eco_reroute.rst>`_
     - a006268
     - ``make signoff``: SIGNOFF FAIL, the grid's short gone
     - −3.056
     - 17 endpoints, −8.035 in all
     - −1.734 slow
     - 0
     - 17 router markers
     - 948,039
   * - `baseline sign-off <baseline_signoff.rst>`_
     - 936ffbe
     - ``make signoff``: SIGNOFF FAIL, own scripts 5 PASS, 1 FAIL, 1 N/A
     - −3.762
     - 14 endpoints, −20.27 in all
     - −0.032 fast
     - 0
     - 8 router markers in sign-off; 1 deck marker (M5.b)
     - 946,112
   * - `clock tree for closure <clock_tree_closure.rst>`_, clock-tree stage
     - 57827f8
     - clock tree, placement estimate
     - +0.071
     - 0
     - +0.020 fast
     - not routed
     - not routed
     - 934,632
   * - `clock tree for closure <clock_tree_closure.rst>`_, global route
     - 57827f8
     - global route
     - −0.124
     - −0.186
     - −0.248 fast
     - 0
     - not routed
     - 942,022
   * - `clock tree for closure <clock_tree_closure.rst>`_, detailed route
     - 57827f8, route stage of 18dc72e
     - detailed route, first antenna round
     - not read
     - not read
     - not read
     - 0
     - 0 router markers after 20 rounds; 221 antenna nets, 14 after one round of diodes
     - not read
   * - `clock tree for closure <clock_tree_closure.rst>`_, corrections after the build
     - 5edfd8c, clock-tree stage alone from the placement of 57827f8
     - clock tree, placement estimate
     - +0.072
     - 0
     - +0.036 fast
     - not routed
     - not routed
     - 935,897
   * - `preview sign-off of the closure flow <closure_preview.rst>`_
     - c2113f1 through fill, ECO and sign-off from 44cd29d's scripts
     - sign-off: SIGNOFF FAIL, 21 passing, own scripts 6 PASS, 1 FAIL, 1 N/A
     - −0.089
     - one endpoint, −0.089
     - −0.020 fast
     - 0
     - 1 short at the reference mouth; DRC clean; no antenna net
     - 947,516
   * - `reference mouth <mouth_blockage.rst>`_, trial H
     - fe37069 flow, trial from the frozen-outline floorplan
     - global route
     - +0.095
     - 0
     - −0.219 slow, −0.140 fast
     - 0
     - not routed
     - 949,566
   * - `sign-off with closed mouths <closure_signoff.rst>`_
     - fe37069, clean clone
     - ``make signoff``: SIGNOFF FAIL, 24 passing, own scripts 6 PASS, 1 FAIL, 1 N/A
     - +0.072
     - 0
     - −0.228 fast, one endpoint (``cam_valid``)
     - 0
     - 1 short from an ECO buffer; DRC clean; no antenna net
     - 954,246
   * - `clock tree of the channels <clock_tree_channels.rst>`_, trial M
     - 1fc5776 flow, trial from fe37069's floorplan
     - global route
     - +0.114
     - 0
     - +0.006 fast
     - 0
     - not routed
     - 939,556
   * - `sign-off with closed mouths <closure_signoff.rst>`_, the channels' clock tree
     - 1fc5776, clean clone, sign-off step at 390f158
     - ``make signoff``: SIGNOFF FAIL, 26 passing, own scripts 6 PASS, 1 FAIL, 1 N/A
     - +0.382
     - 0
     - −0.032 fast, 6 endpoints (``cam_data``)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 943,960
   * - `first SIGNOFF PASS <closure_signoff.rst>`_, ECO buffers at SRAM inputs, fine gates trimmed
     - 99b18c9 (flow of 3dee76c and f615761), clean clone
     - ``make signoff``: SIGNOFF PASS, 29 passing, own scripts 6 PASS, 1 FAIL (clock_tree), 1 N/A
     - +0.478
     - 0
     - +0.116 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 949,163
   * - `sign-off of the column-aware tree <closure_signoff.rst>`_
     - a90323e, clean clone
     - ``make signoff``: SIGNOFF PASS, 29 passing, own scripts 6 PASS, 1 FAIL (clock_tree, 1 limit), 1 N/A
     - +0.687
     - 0
     - +0.103 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 947,960
   * - `sign-off and release 1.0 <release_1_0.rst>`_, tree buffers at the channel ends
     - 64cad52, clean clone
     - ``make signoff``: SIGNOFF PASS, 29 passing, own scripts 7 PASS, 1 N/A
     - +0.531
     - 0
     - +0.110 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 948,958
   * - `timing-driven placement <timing_driven_placement.rst>`_, trial
     - d2250f8 with ``place(timing_driven)`` 1
     - global route
     - +0.566
     - 0
     - −0.087 fast
     - 55
     - not routed
     - 921,058
   * - `late subtrees <clock_tree_late_subtrees.rst>`_, trial W (every branch, 0.08 ns)
     - d2250f8 with the trial's tree
     - detailed route
     - +0.254 at global route
     - 0
     - −0.016 fast at global route
     - 0
     - not checked
     - 938,547 at global route
   * - `late subtrees <clock_tree_late_subtrees.rst>`_, trial X (coarse branches, 0.05 ns)
     - d2250f8 with the tree of 75474fd
     - detailed route
     - +0.127 at global route
     - 0
     - −0.009 fast at global route
     - 0
     - not checked
     - 937,724 at global route
   * - `sign-off and release 1.1 <release_1_1.rst>`_, late subtrees, no empty leaves
     - 75474fd, clean clone
     - ``make signoff``: SIGNOFF PASS, 29 passing, own scripts 7 PASS, 1 N/A
     - +0.642
     - 0
     - +0.114 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 948,017
   * - `edge-hold ECO <eco_edge_hold.rst>`_, first layout (nets made by the patch stage left unrouted)
     - before f88911f, on the final database of 75474fd
     - ECO routed; sign-off ``--only timing,layout`` failed: 397 open nets, 22 pins over the fanout limit, one port without a buffer
     - +0.347 (flow's report)
     - 0
     - +0.089 fast (flow's report)
     - incremental route
     - 0 router markers, 397 opens
     - 948,877
   * - `edge-hold ECO <eco_edge_hold.rst>`_, nets made again in the incremental window, fanout limit kept
     - f88911f, on the final database of 75474fd
     - ECO final; sign-off of the logic, timing, layout and deck groups: every check passed
     - +0.568 (+0.284 in the flow's report)
     - 0
     - +0.114 fast
     - incremental route
     - clean (routing, LVS, DRC, antennas)
     - 948,922
   * - `sign-off and release 1.2 <release_1_2.rst>`_, ECO level ``chert_ct_edge_hold``
     - 7ba9603, clone built from empty
     - ``--record``: SIGNOFF PASS, 30 passing, frozen among them; own scripts 7 PASS, 1 N/A; ``--release``: SIGNOFF PASS, 31 passing
     - +0.568
     - 0
     - +0.114 fast
     - incremental route
     - clean (routing, LVS, DRC, antennas)
     - 948,922
   * - `sign-off and release 1.2 <release_1_2.rst>`_, release level ``chert_ct`` of the same build
     - 7ba9603, clone built from empty
     - ``--record``: SIGNOFF PASS, 29 passing; own scripts 7 PASS, 1 N/A; ``--release``: SIGNOFF PASS, 30 passing
     - +0.642
     - 0
     - +0.114 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 948,017
   * - `release 1.2 timed at 7.50 ns <grade_133_release_timing.rst>`_, 133 MHz grade
     - 8a04516, on release 1.2's final layout
     - timing only, no new layout
     - −0.657 at 7.50 ns (66 endpoints in six classes)
     - −24.5
     - +0.089 fast
     - not routed again
     - not routed again
     - release 1.2's
   * - `first layout of the 133 MHz grade <grade_133_first_layout.rst>`_
     - 494a433
     - global route, stopped
     - −0.571 (−0.279 after the tree)
     - −1.587
     - −1.178 slow, −0.920 fast
     - 55
     - not routed
     - 972,324
   * - `grade placement A <grade_133_placement.rst>`_, claim registers of their own
     - ac7c0b7
     - global route, stopped
     - −0.941 (+0.007 placed, +0.049 after the tree)
     - −3.537
     - −0.543 slow, −0.696 fast
     - 0
     - not routed
     - 974,140
   * - `grade placement B <grade_133_placement.rst>`_, timing-driven global placement
     - ac7c0b7 with ``place(timing_driven) 1``
     - clock tree, stopped
     - −0.114 placed
     - −0.120 placed
     - not repaired
     - 0 (estimate at placement)
     - not routed
     - 851,968 placed
   * - `grade placement C <grade_133_placement.rst>`_, without the rotator's shift copies, 6 threads
     - 6bc2605
     - global route
     - +0.026 (−0.104 placed, +0.030 after the tree)
     - 0
     - +0.080 slow, +0.007 fast
     - 0
     - not routed
     - 946,729
   * - `first routed layout of the 133 MHz grade <grade_133_layout.rst>`_
     - 6bc2605, 8 threads
     - final; sign-off FAIL (slack, electrical, record), 27 passing; own scripts 6 PASS, clock_tree FAIL, 1 N/A
     - −1.101 (sign-off)
     - −4.446 (6 endpoints)
     - +0.093 (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 960,719
   * - `clock and SRAM input ECOs of the grade <grade_133_clock_eco.rst>`_
     - c4ed719 on the layout of 6bc2605 through fill, 8 threads
     - final; sign-off FAIL on record alone, 29 passing; own scripts 7 PASS, 1 N/A
     - +0.245 (sign-off)
     - 0
     - +0.099 (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 960,161
   * - `release run of c4ed719 <release_2_0.rst>`_, grade level
     - c4ed719, clean clone built from empty, 8 threads each layout
     - sign-off; release 1.1 FAIL on rtl alone, ECO level PASS (30), grade FAIL on rtl, slack and electrical; rtl passed on the same files alone; release 1.1's final netlist and DEF equal to its record's
     - −0.538 (sign-off, recovery)
     - −3.156 (10 endpoints)
     - +0.056 fast (flow)
     - 0
     - routing clean
     - 
   * - `second repair round on that ECO database <grade_133_clock_eco.rst>`_
     - ``repair_eco.tcl`` of this record on the release run's ``eco.odb``, 8 threads
     - repair round, routed and extracted; not signed off
     - +0.073 (flow, extracted)
     - 0
     - +0.056 fast (flow)
     - 0
     - 0 markers, 0 antenna nets
     - 
   * - `release 2.0 <release_2_0.rst>`_, grade level ``chert_ct_133``
     - f63ffa5, clean clone built from empty, 8 threads each layout
     - ``--record``: SIGNOFF PASS at all three levels (29, 30, 29 passing); own scripts 7 PASS, 1 N/A at each; ``--release``: SIGNOFF PASS (30, 31, 30); release 1.1's final netlist and DEF equal to its record's
     - +0.298 (sign-off)
     - 0
     - +0.080 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 960,514
   * - `grade without mirroring <rebuild.rst>`_, first clean build
     - 5747a2f, clean clone built from empty, 8 threads, a second clone equal through global route
     - second repair round on the ECO stage's routed wires; not signed off
     - −0.308 (flow, extracted)
     - −0.548
     - +0.060 fast (flow)
     - 0 (global route)
     - 124 routing markers
     - 963,134
   * - `camera port's mend, new layouts <camera_hold.rst>`_, release 1.1's level
     - layout inputs of 46e7aeb, working build, 8 threads
     - sign-off (``--record``): FAIL on electrical alone (29 passing); own clock-tree script misses on the memory branch
     - +0.140 (sign-off)
     - 0
     - +0.113 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 948,278
   * - `camera port's mend, new layouts <camera_hold.rst>`_, grade with the strip spread
     - layout inputs of 46e7aeb, working build, 8 threads
     - sign-off (``--record``): FAIL on electrical alone (29 passing); own scripts pass
     - +0.180 (sign-off)
     - 0
     - +0.098 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 955,737
   * - `clock ECO trial with the level skip <routed_ecos.rst>`_, release 1.1's level
     - ``clock_eco.tcl`` of cf912eb on the filled database of 46e7aeb's layout, 8 threads
     - clock ECO; own clock-tree script passes (1.973 ns below the memory gate)
     - -0.236 (flow, before the ECO stage)
     - 0
     - -0.042 fast (flow)
     - 0
     - 0 markers
     - 938,607
   * - `repair rounds counting slew, trial <routed_ecos.rst>`_, grade
     - the working build's ``eco.odb``, 8 threads
     - three rounds, four slew misses under the kit's limit left; not taken
     - -0.011 (flow)
     - 0
     - +0.094 fast (flow)
     - 0
     - 0 markers
     - 955,931
   * - `routed-layout stages at every level <routed_ecos.rst>`_, release 1.1's level
     - layout inputs of cf912eb, working build, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (30); own clock-tree script misses by 0.025 ns below the memory gate
     - +0.248 (sign-off)
     - 0
     - +0.105 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 948,507
   * - `routed-layout stages at every level <routed_ecos.rst>`_, ECO level
     - edge-hold ECO on that layout, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (31); own clock-tree script as at release 1.1's level
     - +0.248 (sign-off)
     - 0
     - +0.105 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 949,370
   * - `routed-layout stages at every level <routed_ecos.rst>`_, grade
     - layout inputs of cf912eb, working build, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (30); own scripts pass
     - +0.178 (sign-off)
     - 0
     - +0.098 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 955,882
   * - `margin in the clock ECO alone <clock_eco_rounds.rst>`_, release 1.1's level
     - clean clone of 415dfc6, 8 threads
     - clock ECO; own clock-tree script 1.973 ns below the memory gate as in 5fa8845, so the build was stopped in its ECO stage
     - −0.236 (flow)
     - −0.236 (flow)
     - −0.001 fast (flow)
     - 0
     - 0 markers
     - not measured
   * - `clock ECO in rounds <clock_eco_rounds.rst>`_, release 1.1's level
     - 40a7481 on the filled database of that clone, working build, 8 threads
     - final layout; own scripts pass (1.923 ns below the memory gate); sign-off 27 checks passed, none failed, mutants, DRC and goals unfinished at the commit
     - +0.150 (flow)
     - 0
     - +0.082 fast (flow)
     - 0
     - 0 markers; LVS and antennas clean
     - 950,121
   * - `clock ECO in rounds <clock_eco_rounds.rst>`_, grade
     - clean clone of 415dfc6, 8 threads; final files equal to the committed views of 5fa8845's build
     - sign-off (``--record``): SIGNOFF PASS (30); own scripts pass
     - +0.178 (sign-off)
     - 0
     - +0.098 fast (sign-off)
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 955,882
   * - `SRAM pin diodes <macro_diodes.rst>`_, release 1.1's level
     - layout inputs of 15acbd8, empty build folder, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (30); own scripts and antenna_strict pass
     - +0.253
     - 0
     - +0.110 fast
     - 0
     - 0 markers; LVS and antennas clean
     - 962,971
   * - `SRAM pin diodes <macro_diodes.rst>`_, grade
     - layout inputs of 15acbd8, empty build folder, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (30, second run); own scripts and antenna_strict pass
     - +0.224
     - 0
     - +0.115 fast
     - 0
     - 0 markers; LVS and antennas clean
     - 968,291
   * - `SRAM pin diodes <macro_diodes.rst>`_, ECO level
     - on that release 1.1 layout, 8 threads
     - sign-off (``--record``): SIGNOFF PASS (31); own scripts and antenna_strict pass
     - +0.253
     - 0
     - +0.110 fast
     - 0
     - 0 markers; LVS and antennas clean
     - 963,830
   * - `release 2.1 <release_2_1.rst>`_, all three levels
     - 990f2d8, clean clone built from empty, 8 threads each layout; final files equal to the committed views
     - ``--record``: SIGNOFF PASS (30, 31, 30); own scripts pass at every level, antenna_strict included; ``--release``: SIGNOFF PASS (31, 32, 31)
     - +0.253, +0.253, +0.224
     - 0
     - +0.110, +0.110, +0.115 fast
     - 0
     - clean (routing, LVS, DRC, antennas)
     - 962,970, 963,830, 968,290

Bench figures come from ``signoff run signoff/chert_ct.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - commit
     - runs passing
     - ``loop_cycles``
     - ``frame_cycles``
     - mutants caught
   * - e5984a0
     - 12 of 12
     - 3,663
     - 3,656
     - 25 of 30 (control: passed)
   * - 471a7ee
     - 12 of 12
     - 3,663
     - 3,656
     - 26 of 30 (control: passed), coverage 100%
   * - 75474fd
     - 12 of 12
     - 3,663
     - 3,656
     - 26 of 30 (control: 19 of 20), coverage 100%
   * - 8cb5909, ECO level (``signoff/chert_ct_edge_hold.toml``), edge-hold tests inside five runs
     - 12 of 12
     - 3,663
     - 3,656
     - 26 of 30 (control: 19 of 20), coverage 100%
   * - 6bc2605, 133 MHz grade (``signoff/chert_ct_133.toml``), at 7.50 ns
     - 12 of 12
     - 3,665
     - 3,660
     - 26 of 30 (control: 18 of 20), coverage 100%
