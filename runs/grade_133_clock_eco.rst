Clock and SRAM input ECOs of the 133 MHz grade
==============================================

The first routed layout of the grade (``runs/grade_133_layout.rst``, 6bc2605 on 8 threads) missed
five limits of the own clock_tree script already on the filled database, before the ECO stage:

.. code-block:: text

   missed: slow memory insertion 3.255 ns at u_frame_writer.write_data_q[12]_reg/CLK, limit 3.0
   missed: slow memory below the coarse gate 2.186 ns at u_frame_writer.write_data_q[12]_reg/CLK, limit 2.0
   missed: slow memory mean 2.970 ns is +0.276 ns from the mean 2.693 ns of all clk registers, limit 0.15
   missed: slow array insertion 3.018 ns at u_rotator.pair_q[66]_reg/CLK, limit 3.0
   missed: slow array below the coarse gate 2.152 ns at u_rotator.pair_q[66]_reg/CLK, limit 2.0

The same late memory branch set the sign-off's slack miss. Its camera word registers capture from
``u_cam_if`` on the ungated branch, so the ECO stage's hold repair put delay cells on those paths
in the full camera strip, and the incremental route detoured their nets by 2.1 to 2.3 mm.

Causes
------

The trees were traced on the filled database with the extracted wires, and against release 1.1's
build of the same stage.

* The memory gate's clock input hung behind ``delaybuf_125_clk`` and ``delaybuf_126_clk``, which
  it shared with the filter gate's chain. The tree stage takes a delay buffer off a late branch
  only when no branch sharing it goes more than ``cts(mean_early_ns)`` early, and the filter
  branch would have, so the memory gate's output came 0.25 ns later than in release 1.1 (1.463
  against 1.210 ns in the flow's timing).
* The gate of the frame writer's camera word registers (``_72893_``, in the camera strip) hung on
  the leaf ``clkbuf_1_1__f_memory_clk``, 690 um away, after the tree stage had moved its buffers
  round the column and then the fine gates beside their first buffers. That one net gave 0.25 ns
  of wire on the routed tree and a slow edge at the gate, 0.43 ns more than in the placement
  estimate. Another leaf of the same branch stood 280 um from it.
* Below the array gate, the rotator's register tree waits behind a chain of six delay buffers as
  deep as the fine gates' trees on the tree stage's wire model. On the routed wires the tree's
  upper net reached 0.56 pF (0.29 pF estimated), and its latest register came 2.15 ns after the
  gate.

Fix
---

``grade_133/clock_eco.tcl`` is a stage of the grade's tree between fill and the ECO stage. It
changes clock connections only: a far tree load moves to a nearer buffer below the same gate whose
output arrives within 0.03 ns of its own driver's, where that halves the distance; a coarse gate
later than the clk mean by more than 0.05 ns moves up past the delay buffer that drives it; a
coarse gate whose latest register is more than 2.05 ns (late, with the derate) after its clock
input loses the chain buffer nearest it on that register's path. The nets it changes lose their
wires and are routed again, and the ECO stage then starts from its database.

On the filled database of the 6bc2605 build, the stage's log:

.. code-block:: text

   clock eco: _72893_/CLK moves from clkbuf_1_1__f_memory_clk (693 um) to clkbuf_1_0__f_memory_clk (279 um), with 1 diodes
   clock eco: clkbuf_leaf_11_array_clk_regs/A moves from clkbuf_4_5_0_array_clk_regs (479 um) to clkbuf_leaf_10_array_clk_regs (45 um), with 0 diodes
   clock eco: clknet_4_10__leaf_clock_lanes11697_far11725/A moves from clkbuf_3_5_0_clock_lanes11697 (567 um) to clkbuf_4_8_0_array_clk_regs (69 um), with 0 diodes
   clock eco: u_cg_memory.u_icg moves above delaybuf_126_clk, about +0.135 ns now
   clock eco: u_cg_memory.u_icg moves above delaybuf_125_clk, about +0.029 ns now
   clock eco: u_cg_array.u_icg loses delaybuf_98_clk above u_rotator.pair_q\[71\]_reg/CLK, about 2.141 ns below the gate now
   clock eco: u_cg_array.u_icg loses delaybuf_99_clk above u_rotator.pair_q\[71\]_reg/CLK, about 2.017 ns below the gate now
   clock eco: 3 load moves, 2 gate moves, 2 chain buffers removed, 10 nets to route
   clock eco: detailed route, 0 markers

Earlier versions of the stage ran on the same database. With delay buffers allowed as new
drivers, a fine gate moved onto the rotator's chain, and the array's latest late arrival in the
stage's report was 3.188 ns. Without them, but with a move allowed that saved only a third of its
distance (``clkbuf_3_6_0__31404_``, 1,024 to 652 um), the own script missed two limits: the root
branch's latest register at 3.006 ns and the array 2.108 ns below its gate. A chain rule at 1.95 ns
on the late arrivals, which carry the 5% derate that the script's figures do not, took out three
buffers where two served, and that database was not checked further. The stage as committed
halves the distance or moves nothing, and compares late arrivals with 2.05 ns.

.. list-table:: Own clock_tree script, slow corner, extracted wires
   :header-rows: 1

   * - figure
     - filled database, before
     - ``clock_eco.odb``
     - limit
   * - latest register
     - 3.255 ns (memory)
     - 2.954 ns (root)
     - 3.0 ns
   * - memory branch: latest, below the gate, mean
     - 3.255, 2.186, +0.276 ns
     - 2.787, 1.917, +0.073 ns
     - 3.0, 2.0, 0.15 ns
   * - array branch: latest, below the gate, mean
     - 3.018, 2.152, −0.010 ns
     - 2.836, 1.966, +0.002 ns
     - 3.0, 2.0, 0.15 ns
   * - least SRAM read lead
     - 0.633 ns
     - 0.656 ns
     - 0.2 ns
   * - verdict
     - FAIL, 5 limits missed
     - PASS
     -

In the flow's own extracted timing, setup went from −0.178 to −0.182 ns at the slow corner and hold
from −0.168 to −0.056 ns at the fast corner. The ECO stage that followed found 558 hold endpoints
within its 0.10 ns margin and inserted 57 hold buffers, against 571 and 87 on the first layout.

ECO stage and the SRAM inputs
-----------------------------

The ECO stage then ran as before on ``clock_eco.odb``: 558 hold endpoints within its margin and 57
hold buffers, 60 repair buffers and 47 resized cells for slew, 20 buffers at SRAM inputs, 1,479
nets routed again in 12 minutes with no marker, and the camera word paths needed no delay cell.
Its extracted timing ended at +0.064 ns setup at the slow corner and +0.069 ns hold at the fast.

The sign-off of that database (``signoff run signoff/chert_ct_133.toml -j 10``) found the slack
met, and one miss in ``electrical``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ref_even.u_sram/A_DIN[15] 0.6661 ns (at most 0.5952), u_ref_odd.u_sram/A_DIN[15] 0.666 ns (at most 0.5952)

The ECO stage buffers the SRAM inputs on the wires it reads, before its repair and its route. Its
repair then put ``wire12279`` (``sg13g2_buf_8``) on this net at the north edge, 1.3 mm of wire
from the two pins, and nothing looked at the net again. ``grade_133/macro_eco.tcl`` (since renamed and widened, below) was a second
stage of the grade's own, after the ECO stage: on the extracted wires of the ECO stage's
database, each SRAM input net over ``eco(macro_input_slew_ns)`` (0.48 ns) gets a buffer at the
centre of its macro pins, ``cts(macro_buffer_offset)`` off the pin edge, and the nets on the new
buffers are routed again. Its first run put a buffer at a single address pin and left 15 shorts
between the new wire and the macro, and the new buffers were locked through legalization and so
not on their sites; the stage as committed places them off the edge and locks only the cells that
were there before.

.. code-block:: text

   macro eco: b1_even_address[5] 0.562 ns at u_live_b1_even.u_sram/A_ADDR[5], a buffer for 1 macro pins at 488.0 219.3
   macro eco: b1_odd_address[5] 0.556 ns at u_live_b1_odd.u_sram/A_ADDR[5], a buffer for 1 macro pins at 488.0 272.1
   macro eco: net12269 0.666 ns at u_ref_even.u_sram/A_DIN[15], a buffer for 2 macro pins at 262.2 684.2
   macro eco: 3 buffers, 8 nets routed again, 0 markers
   macro eco: 0 antenna nets after 1 rounds, 0 markers
   macro eco: worst SRAM input slew 0.478 ns

Setup and hold in the flow's timing did not move (+0.064 and +0.069 ns).

Sign-off of the working build
-----------------------------

The working build is the layout of 6bc2605 through fill (8 threads), then the clock ECO, the ECO
stage, the SRAM input ECO and the final stage of c4ed719. The clock ECO ran before its extraction
moved to ``grade_133/extract.tcl``, a change of file and no change of what it does, and was not
run again on this build. ``signoff run signoff/chert_ct_133.toml -j 4``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 796 s
   PASS  slack        42 of 42 items passed, 797 s
   PASS  drc          3 of 3 items passed, 3028 s
   SIGNOFF FAIL chert_ct_133 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=9.6016e+05 power_mw=84.382 period_ns=7.5 setup_slack_ns=0.24544 hold_slack_ns=0.099188 ...

``record`` fails because ``runs/signoff.csv`` has no row for the grade, which a run with
``--record`` writes. ``make signoff-scripts-grade`` on the same files:

.. code-block:: text

   PASS scan_shift: 9 chains shifted ... (728/728 728/728 727/727 728/728 728/728 728/728 727/727 728/728 492/492)
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3665, frame_cycles 3660 (at most 3800)
   PASS idle_power: idle 3.444 mW, full load 76.989 mW, 4.5% (at most 15%) ... judged at typ_1p20V_25C
   PASS utilization: starting 46.47% ... 56.28% in build/grade_133/flow/final.odb (960161 um2 of cells ...)
   PASS clock_tree: all limits met; insertion 2.968 ns at slow root ...; below the coarse gate 1.960 ns at slow array ...;
        branch mean from the clk mean 0.074 ns at slow memory ...; SRAM read lead 0.646 ns at slow u_live_b1_odd
   PASS no_topmetal2: 0 shapes on TopMetal2
   N/A clock_slew: no file in grade_133/sdc limits the slew on clock paths

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout (6bc2605)
     - working build with both ECOs (c4ed719)
   * - sign-off
     - FAIL, 27 passed; slack, electrical, record
     - FAIL, 29 passed; record
   * - setup, slow corner
     - −1.101 ns (6 endpoints)
     - +0.245 ns
   * - hold
     - +0.093 ns
     - +0.099 ns
   * - power (sign-off)
     - 84.747 mW
     - 84.382 mW
   * - own clock_tree script
     - FAIL: memory 3.261 ns, 2.191 ns below its gate, +0.292 ns mean
     - PASS: 2.968 ns, 1.960 ns, +0.074 ns
   * - cell area, utilization
     - 960,719 µm², 56.31%
     - 960,161 µm², 56.28%

The grade's hand-off views were written again from this build and read back (``make handoff-grade
handoff-check-grade``).

What this does not show
-----------------------

The figures are those of one build. A clean clone of c4ed719 built the grade's layout again for
the release run, and its global route already differed from this build's (+0.026 against +0.022
ns, 946,729 against 947,324 µm², 23 against 40 hold buffers), although placement and the clock
tree stage's reports were equal, so the release run's layout is its own. The clock limits are met
with little room: 32 ps of insertion and 40 ps below the array gate.

The release run's grade layout
------------------------------

The release run on a clean clone of c4ed719 (``make -j3 signoff SIGNOFF_FLAGS=--record``, 8
threads for each layout) built the grade again from empty. Placement and the clock tree stage's
reports equal the working build's; from the global route on the layouts differ. The clock ECO
made the same moves and one more on the ungated register tree. The ECO stage then ended at
−0.600 ns of setup in its own extracted timing, at recovery checks of the core reset's tree:

.. code-block:: text

   eco: after the repair, extracted and estimated: slow 0.07098677402375589 ...
   eco: after the change, extracted: slow -0.5996412425216763 -3.6902464351015225 0.28017189361531813 fast ...

     2    0.304    1.920    1.368    6.318 ^ fanout12208/X (sg13g2_buf_1)
     1    0.011    0.102    0.672    6.990 ^ wire12211/X (sg13g2_buf_8)
                                    -0.600   slack (VIOLATED)

Its repair had put ``fanout12208`` (``sg13g2_buf_1``) at 957,548 and the wire buffer after it,
``wire12211``, at 36,435 in the camera strip, 1 mm away, with the timing of the estimate before
its new cells were moved and legalized. Nothing timed the net again before the route. The SRAM
input ECO of that run found ``A_DIN[31]`` of the reference macros at 0.723 ns and buffered it, but
does not repair setup or slew elsewhere.

``grade_133/repair_eco.tcl`` takes the SRAM input ECO's place as a second repair round on the ECO
stage's routed wires: the SRAM inputs as before, then ``repair_design``, setup repair and hold
repair with ``eco(repair_hold_margin_ns)`` (0.03 ns, since sign-off read 0.03 ns more hold than the
flow on the working build), all with every cell locked in place, then legalization of the new and
resized cells alone, the route of the nets they touch and antenna repair. Its first version
stopped in ``repair_design`` on an estimate from the global route, because the antenna rounds'
diodes had joined nets after their guides were made (``RSZ-0074 ... found route to 3 pins,
expected 4``); it now takes the placement's estimate under the extraction. Run on the release run's
ECO database, in a copy of the tree:

.. code-block:: text

   repair eco: before, extracted: slow -0.5996412425216763 -3.6902464351015225 0.28017189361531813 fast 2.315021573299313 0.0 0.05644795901589384
   repair eco: net12217 0.723 ns at u_ref_even.u_sram/A_DIN[31], a buffer for 2 macro pins at 442.1 684.2
   [INFO RSZ-0034] Found 34 slew violations.
   repair eco: after the repair, extracted and estimated: slow 0.07320189106513579 ...
   repair eco: 2 buffers at SRAM inputs, 29 new or resized cells, 90 nets routed again, 0 markers
   repair_eco_antenna: antenna round 2, 1 nets routed again, 0 antenna nets, 0 markers
   repair eco: after, extracted: slow 0.07320810831424952 0.0 0.2758438000537126 fast 2.3129419034707683 0.0 0.05558409445600125
   repair eco: worst SRAM input slew 0.473 ns

In the flow's extracted timing the round took that database from −0.600 to +0.073 ns of setup at
the slow corner, with hold at +0.056 ns fast and no router marker or antenna net left. Neither the
final stage nor the sign-off has run on it.

The working build above was not rebuilt with the new stage. The release run, which had already
passed that stage, went on with the SRAM input ECO of c4ed719, and its sign-off of the grade
failed on the same net:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 648 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12208/X 303.6 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 746 s
           fail recovery/func/slow_1p08V_125C: -0.53837 ns (at least 0), u_rst_core.stage2_q_reg/Q to u_corr_seq.copy_write_address_q[3]_reg/RESET_B; 10 of 1065 endpoints miss, by 3.156 ns in all

These stand in ``signoff/pending`` until a build with the new round is signed off.

A second trial of the round on the same database took no new ``sg13g2_buf_1`` (``eco(dont_use)``,
which the grade's tree also gives the ECO stage): ``fanout12840`` became ``sg13g2_buf_2``, whose
capacitance limit is above the net's, and the round ended at +0.073 ns setup, +0.056 ns hold and
0.473 ns at the worst SRAM input, with no marker or antenna net. The first trial's database, taken through the
final stage and GDS in a copy of the tree, was signed off (``signoff run
signoff/chert_ct_133.toml -j 4``, pending rows of 0e004d7): slack passed, so its pending row was
stale, DRC, LVS, routing, rtl and IR passed, and ``electrical`` still found ``fanout12840``
(``sg13g2_buf_1``) at 346.9 fF against 300 fF, the miss that ``eco(dont_use)`` answers. The second
trial's database has not been signed off.

.. code-block:: text

   SIGNOFF FAIL chert_ct_133 (not signed off): 26 passed; failed: slack; open: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
