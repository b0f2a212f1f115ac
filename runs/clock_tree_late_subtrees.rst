Late subtrees and empty leaves
==============================

The routed tree of release 1.0 (64cad52) met the limit of 2.0 ns below the array gate by 1 ps
(1.999 ns at ``u_rotator.pair_q[95]_reg``), and six of its tree buffers drove nothing. Both were
traced on a build of d2250f8, whose layout equals release 1.0's (the own clock_tree script gave the
same 1.999 ns on its final database), and fixed in the clock-tree stage.

Empty leaves
------------

The far-sink steps emptied the leaves. The clock-tree log of the release layout shows the sinks of
``clknet_4_15__leaf_clock_ungated_regs`` moved to other leaves or onto a buffer of their own:

.. code-block:: text

   far sink u_sts_xfer.state_q\[2\]_reg/CLK: 332 um from clknet_4_15__leaf_clock_ungated_regs, now 114 um on clknet_4_12__leaf_clock_ungated_regs
   far sinks u_corr_seq.scoring_q_reg/CLK u_corr_seq.reference_valid_q_reg/CLK pending_commands_q\[1\]_reg/CLK pending_commands_q\[0\]_reg/CLK on a buffer at 1666 653
   far sinks of clknet_4_15__leaf_clock_ungated_regs beside their leaf on clknet_3_7_0_clock_ungated_regs

Three leaves lost their last sink to other leaves (``clkbuf_4_12__f_clock_lanes11646``,
``clkbuf_5_22__f__30815_``, ``clkbuf_5_23__f__30815_``) and three to buffers for stranded sinks
(``clkbuf_4_14__f_clock_ungated_regs``, ``clkbuf_4_15__f_clock_ungated_regs``,
``clkbuf_1_0__f_memory_clk``). A leaf left without sinks is now removed, with any buffer above it
left without a load, and the last group of stranded sinks of a leaf takes the leaf itself to its
centre instead of a new buffer. On the release layout the new load check fails:

.. code-block:: text

   make check-loads CHECK_DB=build/flow/final.odb
   Error: check_loads.tcl, 5 final: 6 outputs drive nothing: clkbuf_4_14__f_clock_ungated_regs/X,
   clkbuf_4_15__f_clock_ungated_regs/X, clkbuf_1_0__f_memory_clk/X, clkbuf_4_12__f_clock_lanes11646/X,
   clkbuf_5_22__f__30815_/X, clkbuf_5_23__f__30815_/X

With the fix, the clock-tree stage of the same placement ends with
``loads: every output drives a load but the 12 of design(unloaded_outputs)``, and its figures
barely move (below the array gate 1.882 ns in the placement estimate as before, 237 hold buffers
against 236).

Late subtrees
-------------

Below the array gate, the rotator's register tree (371 registers behind ``clkbuf_regs_4_clk``) had
its strip and reference-channel leaves 0.16 ns after the tree's mean in the placement estimate
(2.799 ns against 2.638 ns in the flow's timing at the clock-tree stage), with the upper net of each
crossing the column through the reference channel:

.. code-block:: text

   clkbuf_3_2_0_array_clk_regs sg13g2_buf_16 at 915,643 in 2.202 out 2.347
     clkbuf_4_4__f_array_clk_regs sg13g2_buf_16 at 51,673 in 2.434 out 2.647
       clkbuf_leaf_12_array_clk_regs sg13g2_buf_8 at 53,911 in 2.657 out 2.799 regs 5

The tree builder had balanced these paths on its own wire model, before the moves round the
column lengthened them. After the branch means are aligned, the highest tree buffer below each
coarse gate whose registers arrive on average more than ``cts(late_subtree_ns)`` after the branch's
mean is now moved up onto the net above its driver, and a move that does not make its latest
register earlier, or makes the branch's latest register later, is taken back. Two trials ran from
the placement of d2250f8 on 4 threads. Trial W took every branch with a bound of 0.08 ns. Trial X
took only the branches below the coarse gates, with 0.05 ns. The root branch has no limit below a
gate, and in W its lifted subtrees took its mean 0.130 ns early and added 153 hold buffers at
global route.

.. list-table::
   :header-rows: 1

   * - run
     - clock-tree stage: mean, latest, below array gate, root branch mean (ns)
     - global route: setup (ns), hold buffers
     - detailed route: latest, below array gate, branch means (ns)
   * - release layout (d2250f8)
     - 2.453, 2.638, 1.882, −0.059
     - +0.144, 24
     - final database: 2.763, 1.999, −0.080 to +0.109
   * - W: all branches, 0.08 ns
     - 2.445, 2.595, 1.839, −0.130
     - +0.254, 177
     - 2.765, 1.929, −0.106 to +0.087
   * - X: coarse branches, 0.05 ns (75474fd)
     - 2.440, 2.573, 1.796, −0.044
     - +0.127, 47
     - 2.717, 1.894, −0.089 to +0.070

X moved six subtrees up a level, among them ``clkbuf_3_2_0_array_clk_regs`` and
``clkbuf_3_3_0_array_clk_regs`` (the strip and channel leaves), ``clock_lanes11656`` and a
596-register subtree behind ``delaybuf_67_clk``, and took 22 further candidates back. Its latest
array register is now ``u_rotator.reference_q[49]_reg``. X is the clock-tree stage of commit 75474fd,
and the clean clone's sign-off of that commit measured its final database (record *Release 1.1*).

Not checked
-----------

The trials' routed figures come from their detailed route before antenna rounds and ECO, on 4
threads. The timing-driven placement trial of the same session is in
``runs/timing_driven_placement.rst``.
