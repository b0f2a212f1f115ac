Clock tree for closure
======================

The first routed tree (e341aef, ``runs/clock_tree.rst``) was 4.5 to 5.5 ns deep. One synthesized
fine gate drove the 1,920 difference registers of all lanes, eleven buffer levels below it, and
the tree builder padded every other branch to that depth with up to 35 ``sg13g2_buf_16``. The own
clock-tree script, rewritten to measure against sign-off's mean (``runs/clock_tree_script.rst``),
read it as follows at the slow corner:

.. code-block:: text

   slow   root   mean 5.157 (+0.440)  ins 5.585  pure 4.062 ns / 40 cells (run 36)
   slow   memory mean 5.143 (+0.425)  ins 5.455  below gate 3.832  pure 2.970
   slow   array  mean 4.595 (-0.123)  ins 5.328  below gate 4.088  pure 2.467
   FAIL clock_tree: 21 limits missed

Trials at the clock-tree stage
------------------------------

Each trial ran the clock-tree stage alone (``FLOW_TRIAL_SETTINGS``, 4 threads) from one placement
of fb23103, and was read by the own script on the placement estimate. A change was kept when it
shortened the tree without padding.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean, slow (ns)
     - latest register (ns)
     - delay cells inserted
     - hold buffers
   * - e341aef
     - one gate before all lanes, gates at the root's row
     - 4.72
     - 5.59
     - 306
     - 796
   * - 1
     - a gate for each lane (fb23103); root at the point nearest all sinks, trunk from the port
     - 3.86
     - 4.22
     - 267
     - 549
   * - b
     - tree buffers every 300 µm instead of 100, trunk buffers every 400 µm
     - not read
     - not read
     - 211
     - 460
   * - d
     - fine gates moved to the centre of their registers
     - 2.72
     - 3.08
     - 112
     - 363
   * - f
     - a gate tied on in front of the ungated registers; the tree builder's two shared levels at the root removed
     - 2.55
     - 2.89
     - 108
     - 360
   * - g
     - the lanes' ungated registers on a buffer of their own, apart from the rotator's
     - 2.54
     - 2.79
     - 115
     - 358

Trial b was read only by its delay-cell count. With 100 µm between buffers the tree builder put a
buffer at every 100 µm of wire, and the ungated branch, which spans the whole core, had nine levels
of ``sg13g2_buf_8`` below its own padding. A fine gate left where the placer put it drove its first
buffer over up to 60 µm in 0.40 ns with a 0.39 ns slew; at the centre of its registers it took 0.22
to 0.32 ns. ``-balance_levels`` gave the same tree to the cell.

The deepest branch is now a lane's: trunk and root 0.8 ns, coarse gate and buffer 0.4 ns, three
levels to the lane, the lane's gate and three levels below it. The fine-gate sub-branches are tight
(skew 0.03 to 0.09 ns each); the largest skew left is in the tree of the rotator's ungated
registers, where one buffer drives 0.32 pF to six leaves.

SRAM clocks
-----------

With the macro clock pins on the nearest net of their branch's tree, the lead over the registers
that drive their inputs ranged from 0.10 to 1.6 ns and was least at ``u_ref_odd`` at the fast
corner. Hung on the branch's gate buffer, the memory branch came out 0.20 ns late, because the
macro wires loaded its register tree. The pins now hang on a buffer of their own beside the gate's
buffer, with one buffer at each channel mouth for the channel's two pins. At the clock-tree stage
of 57827f8 (placement estimate) every SRAM clock pin leads all its driving registers:

.. list-table::
   :header-rows: 1

   * - macro
     - ``A_CLK``, slow (ns)
     - least lead, slow (ns)
     - least lead, fast (ns)
   * - ``u_live_b0_even``, ``u_live_b0_odd``
     - 1.817
     - 0.964
     - 0.409
   * - ``u_live_b1_even``, ``u_live_b1_odd``
     - 1.833
     - 0.947
     - 0.394
   * - ``u_ref_even``, ``u_ref_odd``
     - 1.802
     - 0.660
     - 0.250
   * - ``u_score``
     - 2.082
     - 0.796
     - 0.300

The capture registers of each macro are clocked 0.93 to 0.99 ns after its pin at the slow corner,
which adds that much to the 6.4 to 6.6 ns read.

Global route
------------

With clock nets held to Metal4 and Metal5, the first global route overflowed at the channel mouths
(39, then 72 after re-placement), and antenna repair then ran on one thread for over ten minutes in
the congested incremental route before the run was stopped, twice. The overflow sat in one column of
tiles at a time, where the lanes' layer adjustment began inside a tile at the mouths:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:8 usage:9 overflow:1
       bbox = (921.6000, 583.2000) - (928.8000, 590.4000) on Layer -

The adjustment now begins 72 µm further east, beyond the spine where the buses turn into the lanes,
and on a tile edge; the first route then had no overflow. Nets of the tree to the channels still
detoured: the net from the memory gate to the three channel buffers had 4,000 µm of guides for
1,400 µm of half-perimeter, since no vertical Metal4 track crosses the column. From the same tree,
a trial on every signal layer gave hold -0.196 ns (slow) and -0.225 ns (fast) against -0.411 and
-0.393, and clock nets now use Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - hold buffers
   * - e341aef
     - 0
     - -0.846
     - not recorded
     - not recorded
     - 424
   * - Metal4-5 clocks, adjustment at the mouths
     - 72
     - +0.214
     - +0.004
     - -0.305
     - 572
   * - Metal4-5 clocks, adjustment beyond the spine
     - 0
     - -0.075
     - -0.411
     - -0.393
     - 359
   * - Metal2-5 clocks (57827f8)
     - 0
     - -0.124
     - -0.089
     - -0.248
     - 293

Detailed route
--------------

The route stage of 18dc72e ran on this global route with 8 threads. The first detailed route
stalled near a hundred markers for some rounds and ended with none after 20 rounds, in about
50 minutes. The antenna check then found 221 nets; one round of diodes (353) and the router's
second pass over the nets they join left 14 nets and no marker, in about 40 minutes more. Each
round re-routes far more than the nets it touches (1,959 markers in its first pass). The stage
was stopped during its second round.

Since c2113f1 the rounds run in an OpenROAD session of their own that reads the routed database,
as the ECO does, with a ratio margin of 30%. On a clean clone of c2113f1 (8 threads, beside a
second run), the same global route gave the same first detailed route: 0 markers after 20 rounds
in 52 minutes, 221 antenna nets. Round 1 inserted 353 diodes (as many as a margin of 10 had) and
left 9 nets, round 2 inserted 17 and left none, with 0 markers; 288 nets were routed again in
the two rounds, which took 51 minutes together.

Corrections after the build
---------------------------

Read at the clock-tree stage of 57827f8, the tree had three faults of the builder's making. One
leaf of the ungated tree drove six registers up to 2.2 mm apart (0.53 pF), so that
``u_corr_seq.live_read_b0_q_reg`` saw 0.50 ns of clock slew and was the latest register. Fifteen
clock pins were over 0.15 ns of slew at the slow corner. The first buffer under eight fine gates
drove 16 or 32 buffers, against the kit's fanout limit of 8. And the builder had put delay
buffers above the score, memory and filter gates and below the ungated gate's buffer to balance
latest arrivals, so that the score branch's 319 registers, all close together, came 0.28 ns after
the mean:

.. code-block:: text

   clock_root11709/X -> delaybuf_120_clk -> clkbuf_1_1__f_clock_trunk11699
     -> delaybuf_38_clk ... delaybuf_42_clk -> u_cg_score.u_icg/GCLK     (0.46 ns of delay cells)
   clkbuf_4_9__f_clock_ungated_regs/X  4 loads  0.301 pF  slew 0.357 -> u_corr_seq.live_read_b0_q_reg/CLK

The clock-tree stage of 5edfd8c corrects each after the build (specification, section Clock
tree): far registers move to a nearer leaf of their tree, or get a buffer of their own; nets over
the fanout limit are split by direction; and the latest branch loses its delay cell nearest the
gate while its mean is more than 0.05 ns late. Each trial ran the stage alone from the placement
of 57827f8 with 4 threads and was read by the own script on the placement estimate.

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - branch means from the mean, slow (ns)
     - latest register (ns)
     - below a coarse gate (ns)
     - delay cells a path (ns)
     - clock pins over 0.15 ns slew, slow
     - hold buffers
   * - 57827f8
     - -0.049 to +0.276
     - 3.123
     - 2.278
     - 0.855
     - 15
     - 361
   * - far sinks to a leaf within half the distance, else a buffer; split; trim at 0.05 ns, shared cells not weighed
     - -0.146 to +0.107
     - 3.242
     - 2.340
     - 1.068
     - not read
     - 266
   * - far sinks to any nearer leaf; trim at 0.10 ns
     - -0.070 to +0.085
     - 3.112
     - 2.343
     - 1.019
     - not read
     - 271
   * - the same, trim at 0.05 ns and below the ungated gate too (5edfd8c)
     - -0.066 to +0.053
     - 2.902
     - 2.343
     - 0.934
     - 0
     - 240

In the last trial 150 registers moved to another leaf and 66 got a buffer of their own, 22 buffers
split eight nets, and eight delay cells came out (three above the score gate, two above the
memory and filter gates, three below the ungated gate's buffer). The largest clock-pin slew is
0.127 ns at the slow corner. The fast corner's branch means lie within -0.011 and +0.058 ns.
The one limit still missed is 2.343 ns below the array gate at a lane's accumulator register
(limit 2.0): the array's own padding below its gate (nine delay cells before the rotator's
registers) and its deeper fine-gate trees are not trimmed, because the array branch is at the
mean.

The reference channel's mouth
-----------------------------

On a clean clone of 5edfd8c (the corrected tree) the first detailed route ended its 20 rounds
with 15 markers after about two hours. Its first antenna round routed 227 nets again in about an hour
and left 15 antenna nets and 13 markers, and the second round ran into the stage's 90-minute
limit, which ended the run. The ECO's route on the clone of c2113f1 stalled at about 40 markers
for ten rounds.
Every marker of both lay in one window of about 40 by 50 µm at the mouth of the reference
channel, east of the column at (865 to 900, 650 to 700) µm, shorts on Metal2 between the
rotator's reference registers, the channel's read-data nets and clock leaves:

.. code-block:: text

   violation type: Short
       srcs: net:u_rotator.reference_q\[29\] net:net2586
       bbox = (883.5800, 681.5600) - (883.7800, 681.7600) on Layer Metal2
   violation type: Short
       srcs: net:net4141 net:clknet_4_14__leaf_array_clk_regs
       bbox = (889.8200, 695.0000) - (890.0200, 695.6200) on Layer Metal2

The window holds 2,043 µm² of cells in 2,000 µm², so it is full: 23 rotator registers, 13
repeaters of the channel's buses, two ``sg13g2_buf_16`` delay cells of the array's tree, the
channel's clock buffer and two leaf buffers. It was already full after placement (48 cells,
2,041 µm², six more repeaters in place of the clock cells), in the placement that both clones
share. The soft blockage over the mouth keeps other logic out during global placement but sets no
density, and the rotator's registers and the buses' repeaters belong there. The cause is the
mouth's density, which the tree's cells and the ECO's changes only tip over. The next change
gives the mouth blockages a density limit and keeps the tree's delay cells and the channel's
clock buffer beside the mouth rather than in it.

Not met at the clock-tree stage of 57827f8
------------------------------------------

On the placement estimate of 57827f8 the own script still reports four misses: the latest ungated
register at 3.123 ns (limit 3.0), 2.278 ns below the array gate at one rotator register (limit 2.0),
and the score branch 0.276 ns (slow) and 0.166 ns (fast) after the mean of all registers (limit
0.15). The tree builder balances latest arrivals, not means, and the score branch reaches the
south-east corner. The corrections above were written for these misses.
