First routed layout of the 133 MHz grade
========================================

The RTL and settings of commit 6bc2605 (placement run C of ``runs/grade_133_placement.rst``) went
through every stage of the release's flow to the final database and GDS (``make grade-133``,
8 threads, ``build/grade_133/flow``). Placement on 6 and on 8 threads gave the same database; from
the clock tree on the two differ, and the figures below are the 8-thread build's.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - TNS slow (ns)
     - worst hold, slow / fast (ns)
     - overflow or markers
     - cell area (µm²)
     - utilization
   * - floorplan
     - 
     - 
     - 
     - 
     - 792,817 (5,822 scan flip-flops on ``clk``, 492 on ``ring_clk``)
     - 46.47% starting
   * - placement, ideal clocks
     - −0.104
     - −0.211
     - not repaired
     - 0 (estimate)
     - 852,342
     - 49.96%
   * - clock tree
     - +0.030
     - 0
     - +0.056 / +0.036
     - 
     - 944,965
     - 55.39%
   * - global route and repair
     - +0.022
     - 0
     - +0.021 / −0.036
     - 0 overflow, 4,519,533 µm
     - 947,324
     - 55.52%
   * - detailed route and antennas
     - 
     - 
     - 
     - 0 markers, 1 antenna net left after 3 rounds, 407 diodes
     - 949,539
     - 55.65%
   * - ECO stage, before its change (extracted)
     - −0.178
     - −0.348
     - +0.003 / −0.168
     - 
     - 
     - 
   * - ECO stage, final (extracted)
     - −1.173
     - −4.885
     - +0.299 / +0.062
     - 0 markers, 3,646,034 µm routed
     - 960,719
     - 56.31%

Release 1.1's ECO stage went from +0.375 to +0.413 ns, and its final hold was +0.089 ns fast.

What fails
----------

Timed against the grade's functional SDC on the final extraction
(``grade_133/scripts/release_timing.tcl``), six endpoints fail, all at the slow corner, and hold
is met at both corners:

.. code-block:: text

   == slow setup: 6 failing endpoints, worst -1.173 ns
   u_cam_if   -> u_frame_writer  5 endpoints  worst -1.173  total -4.689  u_cam_if.data_q[35]_reg/Q -> u_frame_writer.write_data_q[35]_reg/D
   u_corr_seq -> u_frame_writer  1 endpoints  worst -0.192  total -0.192  reference_write_data_q[18]_reg/Q -> write_data_q[35]_reg/SCD
   == fast hold: 0 failing endpoints, worst 0.062 ns
   == slow hold: 0 failing endpoints, worst 0.299 ns

Each failing path is a camera word register to the frame writer's write register, both in the
camera strip, through two hold delay cells that the ECO stage's hold repair put on the net:

.. code-block:: text

   2    0.485    3.042    2.327    5.322 ^ u_cam_if.data_q[35]_reg/Q (sg13g2_sdfrbpq_1)
   1    0.561    3.536    3.754    9.075 ^ hold12416/X (sg13g2_dlygate4sd3_1)
   1    0.011    0.101    2.113   11.188 ^ hold11964/X (sg13g2_dlygate4sd3_1)
                                    -1.173   slack (VIOLATED)

The cells lie within 160 µm of each other (``data_q[35]`` at x = 10 µm, y = 900 µm, the delay
cells at 31 µm, 1,055 µm and 32 µm, 930 µm, the write register at 46 µm, 900 µm), but the
router laid 2,138 µm and 2,169 µm of wire on the first two nets, and 2,291 µm on the net of
``data_q[59]``. The 80 µm strip carries the camera bus north and south to the frame-buffer
channels, and the grade's tree put the frame writer's memory branch later than the camera
interface's ungated registers at the fast corner, so every word bit needs delay cells between
the two registers, and the camera inputs two more each (908 delay cells in the block against
712 in release 1.1). The detours come from the strip's congestion when the ECO stage routes its
new nets there.

Clock tree and SRAM reads
-------------------------

On the final extraction each 512-word macro's clock pin leads its read capture registers by
0.631 to 0.759 ns at the slow corner, over three times the grade's 0.2 ns, and the frame reads
keep 0.931 to 1.071 ns of setup slack:

.. code-block:: text

   u_live_b0_even.u_sram  512x64  clock pin 2.015 ns, lead min 0.749, read setup slack 1.060, fast hold slack 1.757
   u_live_b1_odd.u_sram   512x64  clock pin 2.060 ns, lead min 0.631, read setup slack 0.949, fast hold slack 1.814
   u_ref_even.u_sram      256x64  clock pin 2.057 ns, lead min 0.703, read setup slack 2.341, fast hold slack 1.327
   u_score.u_sram         256x32  clock pin 2.000 ns, lead min 0.456, read setup slack 2.078, fast hold slack 1.423

Next
----

The six endpoints are the last violations, so they are for an ECO on this routed database:
the two delay cells of each word bit moved onto the straight path between its registers and
the five nets routed again with their neighbours held, or the delay taken on the capture side
by a clock-tree change that brings the frame writer's branch in line with the camera
interface's.

Sign-off of this database
-------------------------

``signoff run signoff/chert_ct_133.toml -j 10`` on this build (not a clean clone), with the own
scripts (``make signoff-scripts-grade``) beside it:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 68 pins over; worst hold12207/A 6.042 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_corr_seq.reference_write_data_q[18]_reg/Q 927.7 fF (at most 300)
         fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_ref_odd.u_sram/A_DIN[31] 0.7431 ns (at most 0.38)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.101 ns (at least 0), u_cam_if.data_q[35]_reg/Q to u_frame_writer.write_data_q[35]_reg/D; 6 of 13239 endpoints miss, by 4.446 ns in all
   PASS  drc          3 of 3 items passed, 2152 s
   PASS  lvs          12 of 12 items passed, 1012 s
   ERROR record       runs/signoff.csv has no row for chert_ct_133
   SIGNOFF FAIL chert_ct_133 (not signed off): 27 passed; failed: slack, electrical, record

   PASS scan_shift: 9 chains shifted (728 728 727 728 728 728 727 728 492)
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3665, frame_cycles 3660 (at most 3800)
   PASS idle_power: idle 3.454 mW, full load 77.378 mW, 4.5% (at most 15%)
   PASS utilization: starting 46.47% (recorded, the outline kept), 56.31% final (at most 60.0%)
   FAIL clock_tree: 5 limits missed; insertion 3.261 ns at slow memory (limit 3.0); below the coarse gate 2.191 ns at slow memory (limit 2.0); branch mean 0.292 ns at slow memory (limit 0.15); SRAM read lead 0.631 ns at slow u_live_b1_odd (at least 0.200)
   PASS no_topmetal2: 0 shapes on TopMetal2
   N/A clock_slew: no file in grade_133/sdc limits the slew on clock paths

Every failing item lies on the camera strip's routing: the same detoured word nets, the
reference SRAM inputs' nets that cross the strip, and the memory branch, whose clock nets to the
frame writer the ECO stage's route moved. Hold is met at sign-off (+0.093 ns), sign-off's power
figure is 84.747 mW, and the hand-off views of this database read back with 88 checks passing,
every pin equal to release 1.2's LEF (``make handoff-grade handoff-check-grade``, with release
1.2's LEF from the ECO level's hand-off of the earlier build of the same layout).
