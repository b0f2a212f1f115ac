Changes on the routed layout at every level
==========================================

Release 2.1's first layouts (``runs/camera_hold.rst``) missed one electrical item at each level,
and release 1.1's level and the ECO level missed the own clock-tree limits of the memory branch.
The grade already had a clock ECO, no ``sg13g2_buf_1`` in its repairs on routed wires, and a
second repair round on the ECO stage's wires. This record covers making those stages part of
every level's flow, the two changes made to them on the way, and the layouts that followed. All
runs used 8 threads.

Cause
-----

Release 1.1's level missed capacitance at ``fanout12074/X``, a ``sg13g2_buf_1`` that its ECO
stage had put on a routed net in the west strip (332.6 fF at the slow corner, limit 300 fF). The
grade keeps that cell out of repairs on routed wires, because twice before the ECO stage's
estimate had put the wire of such a buffer lower than it routed. Release 1.1's flow did not.

Its clock-tree miss was the memory branch, 0.187 ns after the mean of all ``clk`` registers
(limit 0.15 ns) and 2.032 ns below its coarse gate (limit 2.0 ns). The first is what the grade's
clock ECO answers by moving a coarse gate up past the delay buffers that pad it. The second is
not a delay chain. The latest register, ``u_frame_writer.write_data_q[32]_reg`` in the west
strip, hung below the gate's buffer, a first tree buffer beside it that drove three subtrees
across the core (0.571 pF), a second tree buffer 820 µm away at (491, 1130) µm, and a fine gate
660 µm from that at (41, 922) µm. With no delay buffer on the path, the grade's chain trim had
nothing to take out.

The grade missed capacitance at ``u_corr_seq.reference_write_data_q[59]_reg/Q`` (344.9 fF). Its
second repair round had put a buffer at the reference macros' ``A_DIN[59]`` pins, which left the
register driving the wire to that buffer. The round timed the new net on its placement estimate,
and only the extraction of the routed net showed 0.35 pF.

Changes
-------

``clock_eco.tcl``, ``repair_eco.tcl`` and their extraction moved from the grade's folder to
``flow/scripts/`` and became stages of every level's flow (fill, ``clock_eco``, ``eco``,
``repair_eco``, final), with their settings and ``eco(dont_use)`` in ``flow/config.tcl``.

The clock ECO gained a level skip. While a coarse gate's latest register is more than
``eco(clock_below_ns)`` (2.05 ns late, with the derate) after the gate and no delay buffer is
left to take out, the tree buffer on its path two levels below the gate's first buffer moves up
onto that buffer's net, at most ``eco(clock_level_skips)`` (1) times for each gate.

The repair stage repeats its round while the extraction of its own result shows a capacitance
miss, up to ``eco(repair_rounds)`` (3). A first version counted slew misses as well, against the
flow's 1.2 ns target. On the grade's ECO database of the working build it ran all three rounds:

.. list-table::
   :header-rows: 1

   * - after
     - slew and capacitance misses (flow limits)
     - setup, slow (flow)
   * - ECO stage
     - 6
     - +0.008 ns
   * - round 1
     - 8
     - -0.002 ns
   * - round 2
     - 4, none of capacitance
     - -0.004 ns
   * - round 3
     - 4
     - -0.011 ns

The four left were slews between 1.2 ns and the kit's own limit of about 2.5 ns, which sign-off
reads, on a net whose routed wire holds 0.568 pF over 430 µm. The third round mended none of
them and cost setup, so the count is of capacitance alone.

Trial of the clock ECO
----------------------

On release 1.1's filled database of 4c14332 the clock ECO was run first as it stood in the grade
and then with the level skip, and the own clock-tree script read the second result with that
run's extraction:

.. code-block:: text

   clock eco: u_cg_memory.u_icg +0.193 ns from the clk mean
   clock eco: u_cg_memory.u_icg moves above delaybuf_121_clk, about +0.091 ns now
   clock eco: u_cg_memory.u_icg moves above delaybuf_120_clk, about -0.021 ns now
   clock eco: delaybuf_90_clk moves from clkbuf_0_array_clk onto u_cg_array.u_icg_buffer11572 ...
   clock eco: clkbuf_1_1__f_memory_clk moves from clkbuf_0_memory_clk onto u_cg_memory.u_icg_buffer11574 ...
   PASS clock_tree: all limits met; insertion 2.509 ns at slow memory ...; below the coarse gate
   1.973 ns at slow memory (limit 2.0 slow, 0 missed); branch mean from the clk mean 0.050 ns ...

A repeater halfway along the 660 µm wire to the fine gate was also tried on placement estimates,
and made the register later (2.485 against 2.400 ns estimated), so it was not taken.

New layouts
-----------

Release 1.1's level was built again from its filled database, which the change does not touch,
and the ECO level on it. The grade was built again from its filled database. Flow figures are
the stages' own extracted timing.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1's level
     - grade
   * - clock ECO
     - 2 load moves, 2 gate moves, 2 level skips, 11 nets routed, 0 markers
     - 3 load moves, 1 gate move, 2 chain buffers, no level skip, 9 nets routed
   * - ECO stage
     - setup +0.157 ns, hold +0.084 ns fast, 0 capacitance misses after it
     - as in the working build (setup +0.008 ns)
   * - repair rounds
     - 1 round, 2 SRAM input buffers, 22 cells changed; setup +0.138 ns, hold +0.080 ns fast
     - 2 rounds, 0 capacitance misses after the second; setup -0.004 ns, hold +0.094 ns fast
   * - final report
     - no electrical miss
     - no capacitance miss; ``fanout12765/X`` 10 loads in the flow's count, which takes diodes
       for loads

The grade's level skip did not start, since its deepest branch was within the threshold, and its
clock ECO and ECO stage gave the same extracted slacks as the working build's.

Sign-off
--------

``signoff run NAME.toml -j 5 --record`` on the working build, and the own scripts:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow
     - hold, fast
     - power, IR drop
     - own scripts
   * - release 1.1's level
     - SIGNOFF PASS, 30 checks
     - +0.248 ns
     - +0.105 ns
     - 73.688 mW, 0.112%
     - clock_tree FAIL (2.025 ns below the memory gate), clock_slew N/A, the other six PASS
   * - ECO level
     - SIGNOFF PASS, 31 checks, goals 415, 297 and 0 against 436, 312 and 0
     - +0.248 ns
     - +0.105 ns
     - 73.693 mW, 0.112%
     - clock_tree FAIL (2.025 ns), clock_slew N/A, the other six PASS
   * - grade
     - SIGNOFF PASS, 30 checks
     - +0.178 ns
     - +0.098 ns
     - 82.880 mW, 0.107%
     - all PASS (insertion 2.889 ns, 1.876 ns below the array gate, SRAM read lead 0.656 ns),
       clock_slew N/A

Against the first layouts, release 1.1's setup rose from +0.140 to +0.248 ns, and the grade's
setup and hold stayed within 2 ps. A first sign-off of release 1.1's level was stopped after its
electrical check failed only because the pending row of the mended miss was still listed; it
was run again in full. The ECO level's frozen list came out unchanged from
``frozen_except.py``.

Release 1.1's own clock-tree script on the final layout misses by 0.025 ns:

.. code-block:: text

   slow   memory     464    6   2.147   2.384   2.562   0.415   +0.060   2.562    2.025 ...
   missed: slow memory below the coarse gate 2.025 ns at u_ref_odd.read_data_q[63]_reg/CLK, limit 2.0

After the clock ECO the branch was 1.973 ns below its gate. The ECO stage then routed 1,311 nets
and edited the kept wires of 64 clock nets where new wires met them, and the latest register,
now a reference read register, moved 0.053 ns later. The branch mean (+0.060 ns) and insertion
(2.562 ns) stay within their limits. A margin in the clock ECO's threshold or a second level
skip, or a clock check after the repair stages, is the next change; it needs release 1.1's level
and the ECO level built again from the clock ECO on.
