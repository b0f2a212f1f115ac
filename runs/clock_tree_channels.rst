Clock tree of the channels
==========================

With the mouths closed (runs/mouth_blockage.rst) the flow routed in minutes, but the own
clock_tree script missed 10 limits on the routed tree of fe37069: the memory branch 0.42 ns after
the mean of all ``clk`` registers and 4.36 ns deep, and every other branch padded towards it. Its
path to a reference capture register at the slow corner, from the routed database before the ECO:

.. code-block:: text

   0.336    1.091 ^ u_cg_memory.u_icg/GCLK (sg13g2_slgcp_1)
   0.253    1.344 ^ u_cg_memory.u_icg_buffer11694/X (sg13g2_buf_16)
   0.335    1.679 ^ clkbuf_0_memory_clk/X (sg13g2_buf_16)        at (80, 684), in the strip
   0.360    2.041 ^ delaybuf_144_clk ... delaybuf_146_clk
   0.172    2.213 ^ clkbuf_1_1__f_memory_clk/X (sg13g2_buf_16)   at (68, 915), in the strip
   0.295    2.508 ^ clknet_1_1__leaf_memory_clk_far11722/X (sg13g2_buf_8)
   0.696    3.204 ^ _71813_/GCLK (sg13g2_slgcp_1)                at (514, 684), 0.128 pF
   0.404    3.608 ^ clkbuf_0__30890_/X (sg13g2_buf_16)           at (964, 677), east of the mouth
   ...
   0.363    4.541 ^ clknet_5_23__leaf__30890__far11769/X (sg13g2_buf_8)
   0.001    4.542 ^ u_ref_even.read_data_q[4]_reg/CLK

Causes
------

Three faults were found, one trial each, judged by the own script on the placement estimate of
the clock-tree stage and by global route. Every trial ran from the floorplan of fe37069 at 4
threads.

- The global placer had put a third of the capture registers far from their pins. Of the 64
  capture registers of ``u_ref_even``, bits 0 to 15 stood in the strip and bits 41 to 63 among
  the lanes, up to 450 µm from their pins, so the trees of their fine gates spanned the
  column. Trial J places every register on a column macro's read data one row into the channel,
  beside its pin (384 registers).
- The tree builder's obstruction handling merges the column's macros and blockages into one box
  (``CTS-0201 2 blockages from hard placement blockages and placed macros will be used``), and so
  built the channels' trees outside the column, east of the mouths or in the strip. Trial K turns
  it off (``-no_obstruction_aware``); the buffers that it then leaves over the macros are moved to
  their loads' channel, as before.
- The registers that hang on a gate beside its lower gates get a tree of their own behind a
  chain of delay cells as long as the lower gates' trees (``clkbuf_regs_*``, eight to ten
  ``sg13g2_buf_16`` each), and their own levels come on top. They were the latest registers of
  each branch. Trial L trims each such tree as a branch of its own, and counts a removal against a
  branch only in the share of its registers below the cell.

Trial M adds the rule that a cell, or a repair buffer of global route and ECO, standing in a
channel with none of its pins moves to its loads (runs/closure_signoff.rst); it is the flow of
1fc5776.

.. list-table::
   :header-rows: 1

   * - trial
     - clk registers, slow (ns): earliest, mean, latest
     - own script limits missed
     - global route setup (ns)
     - global route hold, slow / fast (ns)
     - wire (m)
   * - fe37069
     - 2.684, 2.944, 3.744
     - 9
     - +0.095
     - −0.219 / −0.140
     - 4.60
   * - J, capture registers beside their pins
     - 2.788, 3.056, 3.714
     - 9
     - −0.062
     - −0.174 / −0.271
     - 4.57
   * - K, as J with the builder's obstruction handling off
     - 2.546, 2.762, 3.129
     - 4
     - −0.071
     - −0.229 / −0.261
     - 4.42
   * - L, as K with the register trees trimmed
     - 2.546, 2.740, 3.009
     - 2
     - +0.106
     - −0.046 / −0.097
     - 4.40
   * - M, as L with cells off the column
     - 2.546, 2.740, 3.009
     - 2
     - +0.114
     - +0.106 / +0.006
     - 4.37

In M the memory branch is 0.033 ns after the mean (0.219 ns at fe37069), the delay cells of any
branch come to 0.88 ns at most (1.20 ns), and the two limits left are the array's latest register,
``u_rotator.pair_q[88]_reg`` at 3.009 ns, which is also 2.253 ns below its gate (limit 2.0). Trial
J alone gained nothing on the estimate: with the registers in place the tree builder still built
their trees outside the column.

After the routed tree of 1fc5776
--------------------------------

On the routed layout of 1fc5776 the own script missed 7 limits (runs/closure_signoff.rst). Two
causes were read from its paths:

.. code-block:: text

   0.308    1.976 ^ clkbuf_0_memory_clk/X (sg13g2_buf_16)            0.393 pF
   0.440    2.416 ^ clkbuf_1_1__f_memory_clk/X (sg13g2_buf_16)       0.285 pF
   0.310    2.726 ^ delaybuf_108_clk/X (sg13g2_buf_16)
   0.107    2.833 ^ delaybuf_109_clk/X (sg13g2_buf_16)
   0.226    3.058 ^ _71831_/GCLK (sg13g2_slgcp_1)                    frame writer's gate
   ...
   0.002    3.572 ^ u_frame_writer.write_data_q[41]_reg/CLK

   0.255    2.563 ^ clkbuf_1_0_0_array_clk_regs/X (sg13g2_buf_8)     0.460 pF
   0.533    3.096 ^ clkbuf_3_2_0_array_clk_regs/X (sg13g2_buf_8)
   ...
   0.003    3.475 ^ u_rotator.pair_q[95]_reg/CLK

The delay cells above a fine gate, here the frame writer's in the strip, belonged to no trimmed
branch, and the tree builder had left ``sg13g2_buf_8`` high in the rotator's register tree to
drive wires across the three channel mouths. Trial N, from the placement of M, trims each fine
gate with the chain above it as a branch too, and makes every tree buffer whose net spans more
than 300 µm a ``sg13g2_buf_16`` (67 of them). At the clock-tree stage it removed 32 delay cells,
and the own script missed one limit, 2.149 ns below the array gate at a lane register, with the
``clk`` registers between 2.410 and 2.905 ns (mean 2.623 ns). Global route gave setup +0.084 ns
and hold +0.125 ns slow and −0.002 ns fast, with 47 hold buffers against 183 in M. On its detailed route (0 markers, before antenna rounds and ECO,
extracted by the own script), 5 limits were missed against 7 on the routed tree of 1fc5776: the
``clk`` registers lie between 2.515 and 3.022 ns (mean 2.743 ns), the memory branch is 0.136 ns
after the mean (limit 0.15), and the latest registers are 3.014 to 3.022 ns deep in the root,
memory and array branches, the array's 2.263 ns below its gate.

After the routed tree of 3dee76c
--------------------------------

On the detailed route of trial N three causes were read from the latest paths, each at a cost of
0.1 to 0.5 ns:

.. code-block:: text

   0.336 pF  clkbuf_0_memory_clk at 273 688, in the reference channel, loads in two channels
   0.082 pF  _71814_/GCLK, 0.521 ns slew, a fine gate 230 um from its first buffer
   0.310     clknet_1_0__leaf_memory_clk_far11671/X, a far-sink buffer one level below its leaf

The tree builder sees no column, so it puts upper tree buffers at the centre of their loads inside
one channel and the wires leave by one mouth and come back by the next. A fine gate went to the
centre of its registers before the build, and the builder put its first buffer elsewhere. A
buffer for stranded far sinks hung below its leaf and added a level to exactly the sinks that were
already latest. The trimming of branch means also looked only at delay cells directly above a
gate, and the chains that the builder put two levels higher stayed, so twenty-register lane
groups came out 0.2 to 0.3 ns after the mean.

Four trials followed from the placement of 1fc5776, each adding one change to the last:

- P: every tree buffer with pins in more than one part of the column moves to the point of least
  wire round it (34 buffers, 8.6 mm of wire), and each fine gate stands beside its first buffer
  (129 gates).
- Q: branch trimming walks the whole path from a gate to the root for delay cells (61 removed,
  up to 80 allowed).
- R: a far-sink buffer hangs beside its leaf on the leaf's driver where that driver has room.
- S: the lanes' own register tree is trimmed as a branch too.

.. list-table::
   :header-rows: 1

   * - trial
     - clock-tree stage: mean, latest, below array gate (ns)
     - global route: setup, hold fast (ns), hold buffers
     - detailed route: mean, latest, below array gate (ns)
     - routed limits missed
   * - N (3dee76c)
     - 2.623, 2.905, 2.149
     - +0.084, −0.002, 47
     - 2.743, 3.022, 2.263
     - 5
   * - P
     - 2.567, 2.982, 2.133
     - +0.257, +0.020, 157
     - 2.671, 3.130, 2.296
     - 3
   * - Q
     - 2.459, 2.883, 2.127
     - +0.353, +0.010, 79
     - 2.562, 2.979, 2.213
     - 1
   * - R
     - 2.459, 2.753, 1.997
     - +0.355, −0.021, 97
     - 2.545, 2.843, 2.096
     - 1
   * - S (a90323e)
     - 2.457, 2.644, 1.889
     - +0.124, −0.031, 198
     - 2.541, 2.890, 2.147
     - 1

The routed figures are the own script's, extracted from each trial's detailed route before
antenna rounds and ECO. Trial S meets every limit but one on its detailed route: the latest
register, ``u_rotator.pair_q[95]_reg``, is 2.890 ns deep (limit 3.0) and 2.147 ns below the array
gate (limit 2.0). It is one of 30 ``pair_q`` registers that placement put in the strip, reached from
the east mouths through the reference channel:

.. code-block:: text

   4    0.453    0.124    0.151    2.228 ^ clkbuf_1_0_0_array_clk_regs/X (sg13g2_buf_16)
                 0.396    0.192    2.420 ^ clkbuf_3_2_0_array_clk_regs/A (sg13g2_buf_16)
   2    0.125    0.081    0.273    2.693 ^ clkbuf_3_2_0_array_clk_regs/X (sg13g2_buf_16)

The 0.19 ns of wire and 0.40 ns of slew at the channel's far end are about 0.25 ns more than the
placement estimate gave that path, against 0.08 ns more on average, so the tree builder balanced
it short. Below the array gate every path has eight to nine levels (the gate and its buffer, three
distribution levels, a fine gate and three levels under it, or the register trees behind their
chains), and at about 0.2 ns a routed level that leaves little room under 2.0 ns for any tail.
Global route needed more hold buffers in S than in Q (198 against 79), since the trimmed lane
groups now launch earlier into their neighbours.

Two more trials followed, again from the placement of 1fc5776:

- T: a tree buffer in a channel that drives only buffers, fed from outside the column and with no
  load on its driver's side, stands just outside the channel's end towards its driver (6 buffers).
  Its driver's net then stays out of the channel, and it drives the channel's wire alone.
- U: as T, with every tree buffer whose net spans more than 150 µm (300 µm before) made a
  ``sg13g2_buf_16`` (164 buffers).

.. list-table::
   :header-rows: 1

   * - trial
     - clock-tree stage: mean, latest, below array gate (ns)
     - global route: setup, hold fast (ns), hold buffers
     - detailed route: mean, latest, below array gate (ns)
     - routed limits missed
   * - T
     - 2.457, 2.638, 1.882
     - +0.120, −0.028, 80
     - 2.579, 2.768, 2.015
     - 1
   * - U (64cad52)
     - 2.453, 2.638, 1.882
     - +0.144, −0.027, 24
     - 2.538, 2.831, 1.984
     - 0

In T the rotator's strip registers came up by 0.12 ns and the latest array register became a
``reference_q`` register 2.015 ns below the gate, behind two ``sg13g2_buf_8`` levels that drove
0.08 and 0.11 pF. U passes every limit on its detailed route, with little room: 1.984 ns below
the array gate (limit 2.0), the memory branch 0.126 ns after the mean (limit 0.15) and the latest
register, ``u_frame_writer.write_data_q[62]_reg``, at 2.831 ns (limit 3.0).

Not checked
-----------

The clock-tree stage figures are the placement estimate, and the trials' routed figures come from
the detailed route before antenna rounds and ECO. The routed trees of 1fc5776 and later commits are
measured by their clean-clone sign-offs (runs/closure_signoff.rst and runs/README.rst). The
trials ran their stages on 2 to 6 threads, while sign-off
runs on 8, so their figures need not repeat exactly there.
