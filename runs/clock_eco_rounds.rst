Clock ECO in rounds at release 1.1's level
==========================================

Release 1.1's level and the ECO level of 5fa8845 missed the closure plan's 2.0 ns below the
memory gate by 0.025 ns (``runs/routed_ecos.rst``). The clock ECO had left the branch at 1.973 ns,
and the ECO stage's route then edited 64 clock nets' kept wires where new wires met them. This
record covers the cause in the clock ECO, the change, and the layout that followed. All runs used
8 threads.

Cause
-----

The first try was a margin alone: ``eco(clock_below_ns)`` from 2.05 to 2.00 ns (1.90 ns without
the derate) and ``eco(clock_level_skips)`` from 1 to 2, in 46c1e13. A clean clone of 415dfc6, whose
layout up to the filled database is that of 5fa8845, ran it, and its clock ECO gave the memory
branch exactly what 5fa8845's had:

.. code-block:: text

   clock eco: clkbuf_1_1__f_memory_clk moves from clkbuf_0_memory_clk onto u_cg_memory.u_icg_buffer11574
       above u_frame_writer.write_data_q\[32\]_reg/CLK, about 1.940 ns below the gate now
   clock eco: 2 load moves, 2 gate moves, 0 chain buffers removed, 3 level skips, 10 nets to route
   slow   memory     464    6   2.137   2.351   2.509   0.372   +0.036   2.509    1.973 ...

The stage judged the second skip unneeded. After a move the session times the moved subtree's new
net with no wire, since the extraction it read has none for it, so the gate buffer's added load
and wire did not show, and every register below that buffer looked earlier than it routed. The
extraction of the routed result put the latest register at 2.107 ns with the derate, against the
threshold of 2.00 ns. The margin alone could not act, and that build's release level was stopped
at its ECO stage.

The second skip can also leave the first tree buffer below the gate's own without a load. On the
array branch it did (``clkbuf_0_array_clk``), and an output that drives nothing stops the stage in
its load check, so such a buffer is now removed with its net's diodes (415dfc6).

Change
------

The clock ECO makes at most one level skip a gate in each round, and each round is routed and
extracted before the next, up to ``eco(clock_rounds)`` (3) and ``eco(clock_level_skips)`` (2) for
each gate (40a7481). The threshold stays at 2.00 ns with the derate, which leaves about 0.1 ns for
the ECO stage's route. The router gives no way to hold a kept wire: with the clock wires fixed it
left shorts between new and fixed wires (``runs/eco_incremental.rst``). The grade keeps 2.05 ns
and one skip in ``grade_133/settings.tcl``, since its deepest branch ends within its limit and no
skip starts there.

On the same filled database:

.. code-block:: text

   clock eco: round 1, u_cg_array.u_icg latest 2.075 ns below the gate at u_rotator.reference_q\[52\]_reg/CLK
   clock eco: round 1, u_cg_memory.u_icg latest 2.107 ns below the gate at u_ref_odd.read_data_q\[63\]_reg/CLK
   clock eco: clkbuf_2_0_0_array_clk moves from clkbuf_0_array_clk onto u_cg_array.u_icg_buffer11572 ...
   clock eco: clkbuf_0_array_clk drives nothing now and goes
   clock eco: clknet_1_0__leaf_memory_clk_far11587 moves from clkbuf_0_memory_clk onto u_cg_memory.u_icg_buffer11574 ...
   clock eco: round 2, u_cg_array.u_icg latest 2.052 ns below the gate at lanes\[7\].u_lane.difference_q\[3\]_reg/CLK
   clock eco: round 2, u_cg_memory.u_icg latest 2.066 ns below the gate at u_frame_writer.write_data_q\[32\]_reg/CLK

Both gates then had used their two skips. The own clock-tree script, without the derate:

.. list-table::
   :header-rows: 1

   * - database
     - memory branch below its gate
     - array branch below its gate
     - memory branch mean
   * - clock ECO of the clean clone of 415dfc6 (one skip on the memory branch, as in 5fa8845)
     - 1.973 ns
     - not recorded
     - +0.036 ns
   * - final layout of 5fa8845
     - 2.025 ns (miss)
     - not recorded
     - +0.060 ns
   * - clock ECO in rounds
     - 1.934 ns
     - 1.926 ns
     - -0.047 ns
   * - ECO stage after it (79 clock nets with a changed wire)
     - 1.926 ns
     - 1.926 ns
     - -0.045 ns
   * - final layout
     - 1.923 ns
     - 1.925 ns
     - -0.047 ns

The ECO stage still edited the wires of 79 clock nets, and the latest register of the memory
branch moved 0.008 ns earlier, not later. The skips cost hold that the ECO stage repaired.

New layout
----------

Release 1.1's level was built again in a working build from its filled database. That database
and every stage before it came from the clean clone of 415dfc6, whose signatures for those stages
equal 40a7481's. The clock ECO's database is the trial run above, of 40a7481's script and settings
on 8 threads, which make then took as built; the later stages ran under make. Flow figures are the
stages' own extracted timing.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock ECO
     - 2 load moves, 2 gate moves, 4 level skips in two rounds, one tree buffer removed, 0 markers;
       setup -0.231 ns, hold -0.049 ns fast
   * - ECO stage
     - 23 SRAM input buffers, 675 new or resized cells, 1,475 nets routed, 0 markers; setup
       +0.168 ns, hold +0.082 ns fast
   * - repair rounds
     - 1 round, 5 SRAM input buffers, 25 cells changed, 69 nets routed, 0 capacitance misses;
       setup +0.150 ns, hold +0.082 ns fast, worst SRAM input slew 0.469 ns

The grade was not built again with 40a7481's clock ECO. Its layout in the clean clone of 415dfc6,
whose settings it keeps, gave final netlist, DEF and GDS checksums and views equal to those
committed from the working build of 5fa8845, and its own scripts gave the figures of that build.
Its clock ECO made no level skip, so the rounds would have ended after the first.

Sign-off
--------

``signoff run NAME.toml -j 5 --record`` and the own scripts:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own scripts
   * - release 1.1's level, working build
     - 27 checks passed, ``rebuilt`` among them, none failed, when the commit was made; mutants,
       DRC and goals had not finished
     - all pass: 1.923 ns below the memory gate, 1.925 ns below the array gate, insertion
       2.481 ns, idle 3.9% (2.609 of 66.787 mW), loop 3,663 and frame 3,656 cycles, 55.69% final
       utilization; clock_slew N/A
   * - ECO level on that layout, working build
     - fails ``parasitics``: ``eco_edge_hold_hold_1_net12687``, a net of the ECO's hold repair,
       has no or partial parasitics at every corner; ``frozen`` (list unchanged) and ``rebuilt``
       passed; the run had not finished when the commit was made
     - loop delay, reset and scan shift pass; the others had not finished
   * - grade, clean clone of 415dfc6
     - SIGNOFF PASS, 30 checks, ``rebuilt`` among them; setup +0.178 ns, hold +0.098 ns fast,
       82.880 mW, IR drop 0.107%
     - all pass with the figures of 5fa8845's build; clock_slew N/A

Not done: the cause of the ECO level's open net, and ``make signoff`` of one commit from a clean
checkout.
