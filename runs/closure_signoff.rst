Sign-off of the flow with closed mouths
=======================================

fe37069
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of fe37069 with the shared limits
beside it, on 8 threads. The layout took 75 minutes from synthesis to the final report, against
more than four hours for the flows before it, and the whole target about two hours.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - global route
     - 14 min after the start
     - setup +0.095 ns, hold −0.219 ns slow and −0.140 ns fast, no overflow
   * - detailed route
     - 15 min
     - 0 markers after 12 rounds (markers 20,933, 5,857, ... 8, 0)
   * - antenna rounds
     - 17 min
     - 216 nets, then 16, then 2, then none; 419 diodes; 0 markers
   * - ECO
     - 26 min
     - 184 cells changed, 549 nets routed again, 6 markers left; setup −0.051 ns, hold +0.041
       ns slow and +0.028 ns fast on the ECO's own extraction

.. code-block:: text

   SIGNOFF FAIL chert_ct (not signed off): 24 passed; failed: routing; open: lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - preview sign-off (runs/closure_preview.rst)
     - fe37069
   * - routing and LVS
     - 1 short at the reference mouth
     - 1 short, ``net12771`` to ``VDD`` on Metal4 and Via4 at (801.6, 725.3) µm, inside the upper
       reference macro's edge
   * - DRC, antennas
     - clean
     - clean
   * - setup, slow corner
     - −0.089 ns
     - +0.072 ns
   * - hold
     - −0.020 ns fast
     - −0.228 ns fast, −0.178 ns typical, −0.083 ns slow, all from ``cam_valid`` to
       ``u_cam_if.ready_q_reg/D``; removal −0.008 ns fast, ``rst_n`` to ``u_rst_core.stage2_q_reg``
   * - port registers from the mean arrival
     - 0.531 ns
     - 0.686 ns slow, 0.521 ns typical, one register, ``u_cam_if.ready_q_reg`` at 3.803 ns against
       the mean of 3.117 ns
   * - clock-pin slew, typical
     - 374 ps, 18 pins
     - 547 ps at ``u_rotator.pair_q[82]_reg/CLK``, 71 of 6,274 pins over 150 ps
   * - slew and capacitance
     - 5 ``A_DIN`` at 0.653 ns, one ``A_DOUT`` at 65.8 fF
     - 3 ``A_DIN`` at 0.605 ns (limit 0.595), 3 ``A_DOUT`` up to 71.8 fF (limit 64)
   * - fanout
     - 8 clock buffers at 16 or 32
     - none

The short is on a net that the ECO's slew repair made. ``u_frame_writer.write_address_q[6]_reg``
in the strip drives two gates in frame buffer 0's channel, and repair put ``wire12781`` on that
net in the reference channel, 400 µm south of its loads. The router then crossed the upper
reference macro's edge on Metal4 to reach them and met its supply pin. The flow of 1fc5776 moves a
repair buffer that stands in a channel with none of its pins to the centre of its loads; on this
ECO's database that moves ``wire12781`` to (460.6, 1118.9) µm in frame buffer 0's channel.

The late port register and the camera hold miss are one fault: ``u_cam_if.ready_q_reg`` is clocked
0.69 ns after the mean, so ``cam_valid``, whose minimum input delay is 0, needs that much more
delay to it.

Own scripts, in ``make signoff``:

.. code-block:: text

   PASS scan_shift: 9 chains shifted ... 723/723 (8 chains) 490/490
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800) on build/flow/final.v
   PASS idle_power: idle 4.012 mW, full load 70.879 mW, 5.7% (at most 15%) ... judged at typ_1p20V_25C,
        slow_1p08V_125C gives idle 3.322 mW, full load 58.970 mW, 5.6% (not judged)
   PASS utilization: starting 46.13% ... 55.93% in build/flow/final.odb
   FAIL clock_tree: 10 limits missed; insertion 4.362 ns at slow memory (limit 3.0 slow, 5 missed);
        below the coarse gate 3.645 ns at slow memory (limit 2.0 slow, 2 missed); branch mean from
        the clk mean 0.421 ns at slow memory (+0.421) (limit 0.15, 2 missed); delay cells 1.025 ns
        at slow root (limit 1.0, ...
   PASS no_topmetal2: 0 shapes on TopMetal2
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths

The clock tree of this commit is the one that runs/clock_tree_channels.rst takes apart: the tree
builder put the channels' capture trees outside the column and padded every branch to them.

The hand-off views were not written from this build.

1fc5776
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 1fc5776 on 8 threads, with the
clock tree of runs/clock_tree_channels.rst and repair buffers kept off the column. Before the
sign-off step the checkout was moved to 390f158, whose changes are records, the README and
``signoff/pending`` only, so the layout is that of both commits. The whole target took 6,055 s
(101 minutes): 64 minutes of layout, 36 of ``signoff run`` and the rest the own scripts.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis to global route
     - 15
     - global route setup +0.114 ns, hold +0.106 ns slow and +0.006 ns fast, no overflow
   * - detailed route
     - 11
     - 0 markers after 6 rounds
   * - antenna rounds
     - 15
     - 237, 116 and 29 nets routed again; 0 antenna nets, 0 markers
   * - ECO
     - 23
     - 170 cells changed, 22 repair buffers moved off the column, 703 nets routed again, 0
       markers; setup +0.249 ns, hold +0.081 ns slow and +0.036 ns fast on its own extraction

.. code-block:: text

   SIGNOFF FAIL chert_ct (not signed off): 26 passed; failed: clocks; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

``clocks`` failed only on its pending row, which found nothing left to hold: every clock item
passed. Routing, LVS, DRC and antennas passed.

.. list-table::
   :header-rows: 1

   * - class
     - fe37069
     - 1fc5776
   * - routing, LVS, DRC, antennas
     - 1 short
     - clean
   * - setup, slow corner
     - +0.072 ns
     - +0.382 ns
   * - hold
     - −0.228 ns fast, 2 endpoints
     - −0.032 ns fast at ``cam_data[53]`` to ``u_cam_if.data_q[53]_reg``, 6 endpoints; −0.023 ns
       typical, 3 endpoints; slow met (+0.011 ns)
   * - port registers from the mean arrival
     - 0.686 ns
     - 0.142 ns slow, 0.057 ns fast
   * - clock-pin slew, typical
     - 547 ps, 71 pins over
     - 124 ps, none over
   * - slew and capacitance
     - 3 ``A_DIN``, 3 ``A_DOUT``
     - 2 ``A_DIN[60]`` of the reference macros at 0.6085 ns (limit 0.5952); ``A_DOUT`` met
   * - mean clock arrival, slow
     - 3.117 ns
     - 2.855 ns
   * - static IR drop
     - passed
     - 0.078%

The ECO's own timing gave the camera inputs +0.036 ns of hold at the fast corner, and sign-off
−0.032 ns: sign-off times with the platform's copies of the cell views. The ``A_DIN[60]`` net is
driven by ``u_corr_seq.reference_write_data_q[60]_reg``, a ``sg13g2_sdfrbpq_1`` east of the column
at (901, 572) µm, over about 200 µm to both macros. Repair did not see it, since the limit it reads
is the driver's 1.2 ns and the macros' 0.595 ns holds only at their pins.

Own scripts:

.. code-block:: text

   PASS scan_shift: 9 chains shifted ... 723/723 (8 chains) 490/490
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800) on build/flow/final.v
   PASS idle_power: idle 2.976 mW, full load 67.352 mW, 4.4% (at most 15%) ... judged at
        typ_1p20V_25C, slow_1p08V_125C gives idle 2.453 mW, full load 55.997 mW, 4.4% (not judged)
   PASS utilization: starting 46.13% ... 55.33% in build/flow/final.odb
   FAIL clock_tree: 7 limits missed; insertion 3.357 ns at slow memory (limit 3.0 slow, 3 missed);
        below the coarse gate 2.540 ns at slow array (limit 2.0 slow, 2 missed); branch mean from
        the clk mean 0.253 ns at slow memory (+0.253) (limit 0.15, 2 missed); delay cells 0.883 ns
        at slow root (limit 1.0, 0 missed); SRAM least lead 0.386 ns at fast u_score
   PASS no_topmetal2: 0 shapes on TopMetal2
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths

The clock tree's misses on the routed layout: the memory branch 0.253 ns after the mean at the
slow corner (0.169 ns fast) with ``u_frame_writer.write_data_q[41]_reg`` latest at 3.357 ns, the
rotator's register tree at 3.280 ns and 2.540 ns below the array gate, and
``u_corr_seq.reference_write_data_q[50]_reg`` on the ungated branch at 3.220 ns. The placement
estimate of the same tree had given two misses, so routing added about 0.2 ns to the memory branch
and 0.3 ns to the rotator's tree.

The hand-off views of this build are in runs/handoff.rst.

ECO on the build of 1fc5776
---------------------------

The ECO stage was run again on a copy of this build's fill database (6 threads) with two changes,
then the final stage, the final report and ``signoff run --only slack,electrical,clocks,routing``:

- every net whose slew at an SRAM input is over 0.48 ns (the macros' 0.595 ns less 20%) gets a
  ``sg13g2_buf_4`` at the centre of its macro pins, since repair reads only the driver's 1.2 ns
  limit. It inserted 17.
- the ECO's hold margin is 0.10 ns instead of 0.03 ns, to cover the 0.07 ns by which sign-off's
  cell views gave the camera inputs less hold than the ECO's own timing.

The ECO changed 567 cells and routed 1,422 nets again in 30.6 minutes, with 0 markers and no
antenna net left. Sign-off of the result:

.. list-table::
   :header-rows: 1

   * - check
     - build of 1fc5776
     - with the changed ECO
   * - setup, slow
     - +0.382 ns
     - +0.388 ns
   * - hold, fast / typical / slow
     - −0.032 / −0.023 / +0.011 ns
     - +0.0004 / +0.030 / +0.111 ns
   * - ``A_DIN`` slew
     - 2 pins at 0.6085 ns
     - none over
   * - port skew, clock-pin slew
     - 0.142 ns, 124 ps
     - 0.156 ns, 118 ps
   * - routing
     - clean
     - clean

Every item of the four checks passed, and each check failed only on its pending row, which found
nothing left to hold. DRC, LVS and the rest of sign-off were not run on this database, and the
fast-corner hold margin left is 0.4 ps.

Sign-off of 99b18c9
-------------------

A clean clone of 99b18c9, which holds the clock tree of 3dee76c and the ECO of f615761, ran
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in 90 minutes, 56 of them the layout
(detailed route 13 minutes with 0 markers, antenna rounds 10 minutes, ECO 18 minutes). The
command's verdict:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  routing      6 of 6 items passed, 453 s
   PASS  lvs          12 of 12 items passed, 648 s
   PASS  drc          3 of 3 items passed, 1520 s
   SIGNOFF PASS chert_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - build of 1fc5776
     - build of 99b18c9
   * - setup, slow
     - +0.382 ns
     - +0.478 ns
   * - hold, fast / typical / slow
     - −0.032 / −0.023 / +0.011 ns
     - +0.116 / +0.201 / +0.312 ns
   * - port skew, clock-pin slew (typical)
     - 0.142 ns, 124 ps
     - 0.132 ns, 79 ps
   * - static IR drop
     - 0.078%
     - 0.079%
   * - idle power, typical
     - 4.4%
     - 4.5% (3.047 of 67.512 mW)
   * - cell area
     - 943,960 µm²
     - 949,163 µm²

The worst hold path is now a reset synchronizer's scan link
(``u_rst_ring_in_core.stage1_q_reg`` to ``stage2_q_reg/SCD``), and the camera inputs have moved
off the list. Of the own scripts, scan_shift, reset_x, loop_delay (3,663 cycles), idle_power,
utilization and no_topmetal2 pass, clock_slew does not apply, and clock_tree misses 6 limits on
the routed tree:

.. code-block:: text

   slow   root     564  2.627 2.766 3.100  +0.017  u_corr_seq.reference_write_data_q[33]_reg/CLK
   slow   memory   464  2.705 2.915 3.148  +0.165  below the gate 2.193  u_live_b1_odd.read_data_q[63]_reg/CLK
   slow   array   4048  2.513 2.749 3.034  -0.001  below the gate 2.280  u_rotator.pair_q[95]_reg/CLK

The design is therefore signed off by the command at 99b18c9, with the own clock_tree script as
the one open item in ``signoff/pending``.

Sign-off of a90323e
-------------------

A clean clone of a90323e, with the tree of trial S (runs/clock_tree_channels.rst), ran
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in 92 minutes: SIGNOFF PASS, 29 checks
passing. Setup is +0.687 ns at the slow corner, hold +0.103 ns fast, +0.206 ns typical and
+0.322 ns slow, port skew 0.151 ns, clock-pin slew 74 ps, static IR drop 0.089%, idle power 4.2%
at the typical corner (2.802 of 66.781 mW). The own clock_tree script missed one limit, as the
trial's detailed route had shown:

.. code-block:: text

   FAIL clock_tree: 1 limits missed; insertion 2.886 ns at slow array (limit 3.0 slow, 0 missed);
   below the coarse gate 2.143 ns at slow array (limit 2.0 slow, 1 missed); branch mean from the
   clk mean 0.074 ns at slow score (-0.074) (limit 0.15, 0 missed)

Its figures are within 5 ps of those that the own script gave on the trial's detailed route
before antenna rounds and ECO (2.890 and 2.147 ns), so the trials' routed figures are taken as
the prediction for sign-off.

Sign-off of 64cad52
-------------------

A clean clone of 64cad52, with the tree of trial U, ran ``make signoff SIGNOFF_FLAGS=--record``
on 8 threads in 85 minutes, 49 of them the layout: SIGNOFF PASS with 29 checks passing, and
every own script passing (clock_slew does not apply). The own clock_tree script's figures on the
final database:

.. code-block:: text

   slow   all_clk   5784  2.352 2.538 2.763
   slow   root       564  2.369 2.511 2.740  -0.027
   slow   memory     464  2.506 2.647 2.719  +0.109  below the gate 1.843
   slow   array     4048  2.375 2.541 2.763  +0.003  below the gate 1.999
   PASS clock_tree: all limits met; insertion 2.763 ns at slow array (limit 3.0 slow, 0 missed);
   below the coarse gate 1.999 ns at slow array (limit 2.0 slow, 0 missed); branch mean from the
   clk mean 0.109 ns at slow memory (+0.109) (limit 0.15, 0 missed)

The part below the array gate meets its limit by 1 ps, at ``u_rotator.pair_q[95]_reg``, so that
limit has only 1 ps of margin on this layout. Hold repair inserted 236 buffers at the clock-tree stage, 24 at global
route and 132 in the ECO, 392 in all, against 1,482 on the padded tree of e341aef. ``signoff/pending`` still held the own clock_tree row in the
clone's checkout. That row has a key of the project's own, which the command does not judge, and
the file is empty from the commit that records this run. The run is the release record of
release 1.0 (runs/release_1_0.rst).
