Sign-off of the closure flow on the tree of 57827f8
===================================================

The route stage and the ECO of the closure flow were first run through sign-off on the clock tree of
57827f8, before the tree's corrections. The build is a clean clone of c2113f1 made with
``make signoff`` on 8 threads through the route and fill stages. Its checkout was then moved to
44cd29d, whose ECO script replaces the one that stopped at c2113f1, and the ECO (6 threads), the
final stage, the GDS, the final report, ``signoff run signoff/chert_ct.toml -j 8`` and
``make signoff-scripts`` were run by hand from that checkout. The stages before the ECO are those of
c2113f1. The figures are therefore a preview of the flow and belong to no single commit.

.. code-block:: text

   SIGNOFF FAIL chert_ct (not signed off): 21 passed; failed: routing, antenna, drc, goals, record;
   open: lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Antenna and DRC failed only because their pending rows found nothing left to hold: the layout has
no antenna violation and no M5.b error. Goals failed because the outline had grown with the RTL,
and record because the figures are no longer those recorded at e341aef.

.. list-table::
   :header-rows: 1

   * - class
     - baseline, 936ffbe
     - this preview
   * - routing and LVS
     - 3 signal shorts, 2 of them to the grid
     - 1 short on Metal5 at (861.0, 646.0) µm, at the reference channel's mouth
   * - DRC
     - one M5.b error
     - clean
   * - antennas
     - 79 nets
     - none
   * - setup, slow corner
     - −3.762 ns, 14 endpoints
     - −0.089 ns, one endpoint (``cam_valid`` to ``memory_enable_q_reg/D``)
   * - hold, fast corner
     - −0.032 ns, 4 endpoints
     - −0.020 ns, 2 endpoints in ``func`` and ``shift`` (``u_rotator.pair_q[31]_reg/Q`` to a scan
       input of ``u_frame_writer``)
   * - slew and capacitance
     - 73 pins, up to 7.66 ns
     - 5 SRAM ``A_DIN`` pins at 0.653 ns (limit 0.595), one ``A_DOUT`` at 65.8 fF (limit 64)
   * - fanout
     - one clock buffer at 16
     - eight clock buffers at 16 or 32, the first level under the larger fine gates
   * - port registers from the mean arrival
     - 0.606 ns
     - 0.531 ns, 5 of 125 registers (limit 0.5)
   * - clock-pin slew, typical
     - 570 ps
     - 374 ps, 18 of 6,274 pins (limit 150)
   * - die area
     - 2,612,774 µm²
     - 2,618,000 µm² (limit 2,612,774)

The ECO took 138 minutes. It repaired 260 cells, touched 636 nets and routed 687 again, 34 of them
clock nets whose registers it resized. Its detailed route stalled at about 40 markers at the
reference mouth for ten rounds and ended with 11 after 95 minutes, and one antenna round left 12
markers and no antenna net. Sign-off's own checker found one short of them.

What the tree's corrections of 5edfd8c address: the fanout of the eight clock buffers (split), the
clock-pin slew (far sinks, 0.127 ns at the slow corner on the placement estimate) and the port
registers (the ungated branch at most 0.228 ns after the mean on the estimate). The floorplan of
27d229c returns the outline to the one frozen with the RTL. The short at the mouth, the SRAM pins'
slew and the last setup and hold endpoints remain for the next build.

A trial with the channels' placement density lowered from 60% to 30%, to keep logic out of the
reference mouth, left the mouth window at 74% of its area instead of 102% after placement, but
lengthened the wires to 4.88 m and gave −3.678 ns of setup at global route (c2: 4.62 m and
+0.089 ns); it was not kept. The cells in the mouth come from the legalization that moves logic
out of the column: after global placement the window is empty, and after that step it holds 157
cells (3,827 µm²) at the column's edge plus halo.

Own scripts on this build (``make signoff-scripts``):

.. code-block:: text

   PASS scan_shift: 9 chains shifted (723 x 8 and 490) on build/flow/final.v
   PASS reset_x: no control output unknown after both resets
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800)
   PASS idle_power: idle 3.193 mW, full load 68.174 mW, 4.7% (at most 15%), judged at typ_1p20V_25C
   PASS utilization: starting 45.99% in build/flow/floorplan.odb, 55.37% in build/flow/final.odb
   FAIL clock_tree: 9 limits missed
   PASS no_topmetal2: 0 shapes on TopMetal2
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths

On the routed layout the memory branch is far later than its estimate at the clock-tree stage:

.. code-block:: text

   corner branch    regs  mean_ns  max_ns  off_ns  ins_ns below_ns
   slow   memory     464   3.407   3.648  +0.645   3.648    2.640   (clock-tree stage: 2.785, +0.134)
   slow   score      319   2.978   3.032  +0.216   3.032    1.823
   slow   array     4048   2.671   3.032  -0.092   3.032    2.516
   fast   memory     464   1.565   1.706  +0.373   1.706    1.265

The memory branch's registers are the SRAMs' capture registers in the channels, and its clock nets
reach them only through the channel mouths, where the routed wires are longer than the estimate
(the same detour as the SRAM clock nets, ``runs/clock_tree_closure.rst``, section Global route). The trim of 5edfd8c reads the
placement estimate, so it does not see this; the next tree must be judged on the global route's
wires, or the memory branch given its own lead to the mouths.
