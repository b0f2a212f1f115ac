Sign-off of the committed flow before closure
=============================================

``make signoff`` ran on a clean clone of 936ffbe, with an empty home folder, on 8 threads. That
commit carries the ECO of e341aef (an incremental global route, then a detailed route of every
signal net) and the power grid's fix of a006268 (Metal5 straps half a row off the rails). It is the
baseline for the closure work that followed. The run took 143 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL chert_ct (not signed off): 22 passed; failed: routing, drc, record;
   open: antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

What the grid's fix settled
---------------------------

Sign-off found no VDD to VSS short, and the kit's deck no TV1.a marker, so the pending row for
TV1.a now fails as a row with nothing under it. This confirms on the committed flow what the run at
a006268 showed.

What the ECO's route left
-------------------------

.. code-block:: text

   fail shorts: 3 shorts: _26641_ to u_corr_seq.copy_write_address_q[3] on Metal4 at 111.840 683.760 um,
        VDD to reference_write_data[28] on Via4 at 140.160 640.920 um, VSS to net13179 on Via4 at 795.360 640.920 um
   fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (795.36, 643.68) in chert_ct
   fail nets: 79 nets break an antenna rule: _00302_ on Metal4 at u_rotator.pair_q[90]_reg/D (ratio 228.55, at most 200.00), ...
   fail setup/func/slow_1p08V_125C: -3.7623 ns (at least 0), u_frame_writer.write_data_q[32]_reg/Q to u_live_b1_even.u_sram/A_DIN[32]; 14 of 13063 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.032094 ns (at least 0), scan_in[1] to u_live_b1_even.read_data_q[0]_reg/SCD; 4 of 12854 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.005191 ns (at least 0), rst_n to u_rst_core.stage2_q_reg/RESET_B; 2 of 1007 endpoints miss
   fail slew/func/slow_1p08V_125C: 73 pins over; worst pair_buffer_5051/A 7.663 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__30973_/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk: 0.60574 ns (at most 0.5), u_cam_if.data_q[52]_reg/CLK at 5.262, mean 4.656; 66 of 129 port registers over
   fail slew/func/typ_1p20V_25C: 569.62 ps (at most 150), u_corr_seq.reference_write_data_q[55]_reg/CLK; 41 of 6242 pins over

The ECO's full re-route leaves three signal wires on another net or on the grid, one Metal5
spacing error, 79 antenna nets and a few detoured nets with 7.7 ns of slew, which set the worst
setup path. The clock tree is the padded one of e341aef. The record check fails because the
figures differ from those recorded at e341aef.

The project's own scripts on the same layout:

.. code-block:: text

   PASS scan_shift: 9 chains shifted (719 x 8, 490)
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800)
   PASS idle_power: idle 3.987 mW, full load 50.301 mW, 7.9% (at most 15%)
   PASS utilization: starting 46.01%, 55.45% in build/flow/final.odb
   FAIL clock_tree: slow, clk port register lanes[5].u_lane.difference_q[107]_reg/CLK is 1.008 ns from the mean, bound 0.169 ns
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths

The clock-tree script was the old one, which counted registers at the ends of scan chains as
port registers. The idle-power script was the old one, which timed the extraction without its
wire capacitance (``runs/handoff.rst``).

Not checked
-----------

Nothing was left out of the run. The shorts and the spacing error were not traced further,
because the closure replaces the ECO's full re-route.
