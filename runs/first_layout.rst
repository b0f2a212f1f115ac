First layout
============

The RTL of commit a4ec24b was taken from synthesis to GDS with ``make layout`` on 8 threads,
with the flow changes recorded here. It is the first pass through the clock tree, routing, fill
and streaming. Sign-off was not run on it, and its ECO stage was stopped before it finished.

Reference channel (R8)
----------------------

The trial placement left 17 overflow markers at the reference channel's west mouth and 63 at its
east mouth, and 2,150 in the block. Nine in ten of the block's markers were vertical steps over
the two reference macros, on gcells with no vertical track at all (``capacity:0``). They had
three causes.

- The frame writer's write bus feeds the frame-buffer channels above and below the reference
  pair, so the placer put the writer between them, in the reference channel, and repair
  buffered each bit on the straight path over the reference macros. About 60 of the crossing
  nets were these bits.
- Other logic filled the channels and the gaps between pairs, and every net from it to the
  lanes had to leave through a mouth. The camera pins sat at the middle of the west edge, in
  front of the reference channel, so the camera logic's nets to the lanes ran through it as well.
- The layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 left the 60 µm reference channel
  about 190 horizontal tracks for the 220 wires that leave its east mouth. Once a mouth was full,
  the router preferred a dozen overflowed gcells over a macro to a detour.

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net2174
       comment: capacity:0 usage:1 overflow:1
   net2174: wire2183 (654.3, 659.7) in the reference channel drives
            u_live_b1_odd.u_sram and u_live_b1_even.u_sram (650.5, 276.1 and 215.3)

The fix is in the floorplan and placement scripts (``flow/README.rst``, section Macro column).
The camera logic and the frame writer move into an 80 µm strip west of the column, a net that
feeds two pairs gets one buffer for each pair at its channel's mouth, the gaps, channels and
mouths get soft blockages, cells that serve no macro are moved out of the column after repair,
the camera pins face the gap above the reference pair, the reference channel is 75 µm wide, and
the column keeps Metal3 to Metal5 whole while the lanes keep the adjustments that speed up
detailed routing. Measured at the global route of the placed design:

.. list-table::
   :header-rows: 1

   * - mouth
     - trial placement
     - this run
   * - frame buffer 0, west and east
     - 0 and 3
     - 0 and 0
   * - frame buffer 1, west and east
     - 0 and 4
     - 0 and 0
   * - reference, west
     - 17
     - 0
   * - reference, east
     - 63
     - 0
   * - overflow markers in the block
     - 2,150
     - 0

.. code-block:: text

   u_ref_even+u_ref_odd west                     4.272      0.514          0
   u_ref_even+u_ref_odd east                     4.016      0.484          0
   track supply 8.304 um/um2, overflow markers in the block 0

The steps were judged at global route. The strip alone made things worse (3,027 markers),
since the camera logic's nets to the lanes then crossed the column. With the buffers at the
mouths and the column cleared of cells that serve no macro, the frame-buffer mouths cleared and
3,317 markers were left on the reference pair. The wider reference channel and strip gave 1,983,
and the camera pins at the gap 161, with 3 and 57 at the reference mouths. The column's own
adjustments then left 14 markers, all in the last gcells of the reference channel, and 40 rip-up
rounds cleared them. A 90 µm reference channel did not help on its own (132 markers with the
earlier adjustments).

Clock tree and hold (R3)
------------------------

The SRAM clock pins are taken off for the tree build and put back on the buffer tree of their
own branch (``memory_clk``, ``score_clk``). A first version hung them on the leaf of their
capture registers, which lies behind those registers' fine clock gate, and so stopped the
macros whenever the captures held. Clocked from their branch, the SRAMs lead the registers
around them, and hold repair after the tree needed 558 buffers, none at an SRAM input, against
about 500 at the SRAM inputs in the review.

After routing, the wires to the clock pins of frame buffer 0 (450 to 510 µm from their branch,
unbuffered) made those SRAMs late, and hold failed at their address pins by up to 0.79 ns:

.. code-block:: text

   Startpoint: u_frame_writer.write_address_q[6]_reg
   Endpoint: u_live_b0_odd.u_sram (rising edge-triggered flip-flop clocked by clk)
   -0.791   slack (VIOLATED)

The ECO stage that was to mend this database was stopped before it finished, so the run ends
at ``final`` with these misses. Each macro clock pin now gets a buffer of its own in front of
it in ``cts.tcl`` (record ``clock_tree.rst``).

Figures by stage
----------------

Setup and hold are in the flow SDC, in ns, slow corner first. Placement has ideal clocks; the
clock tree and global route estimate their wires; ``final`` and ``eco`` are on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS, slow
     - worst hold
     - hold buffers
     - overflow
     - DRC markers
     - cell area (µm²)
     - utilization
     - wire length (mm)
   * - place
     - −1.762
     - −106.7
     - not repaired
     -
     - 0
     -
     - 839,726
     - 49.22%
     - 4.07, estimate
   * - cts
     - −2.357, +1.498
     - −1,233.7
     - +0.068, +0.015
     - 558
     -
     -
     - 927,124
     - 54.34%
     -
   * - grt
     - −3.095, +1.041
     - −1,955.1
     - −1.092, −0.973
     -
     - 0
     -
     - 929,154
     - 54.46%
     - 4.53
   * - route, final
     - −2.778, +1.180
     - −1,576.2
     - −0.989, −0.868
     -
     -
     - 0
     - 929,154
     - 54.46%
     - 3.63

The flow SDC's setup figures come from ``scan_en`` reaching clock-gate enables and scan
multiplexers at the functional period, which exists only in ``shift``. In ``func`` on the
extracted ``final`` database the worst setup slack is −1.052 ns, on ``rst_n`` into
``u_rst_core_in_ring``, and −0.191 ns between registers (``u_cam_if.sof_q_reg`` to
``u_cam_if.claim_search_q_reg``). ``shift`` has +23.468 ns.

Detailed routing reached zero markers in its 13th round (31 minutes on 8 threads). An earlier
run with the SRAM clocks on capture leaves stalled at about a hundred markers after 15 rounds,
which is why the router now stops after 20.

Not met or not checked
----------------------

- Sign-off was not run on this layout, nor the kit's DRC, antenna and LVS decks.
- ``rst_n`` into the ring domain's reset synchronizer fails the crossing bound by about 1 ns in
  ``func``: its input delay counts from the mean clock arrival (4.3 ns at the slow corner) while
  the bound of 8.47 ns ignores clock latency. The constraint needs a decision.
- Port registers lie up to 0.35 ns from the mean clock arrival (``u_cam_if.eol_q_reg``, slow
  corner), above the 300 ps of the sign-off clock check.
- Global routing left one net over its antenna ratio after three repair rounds.
- ``make ci-flow`` now takes about 13 minutes on 8 threads, over its 10-minute target, mostly in
  placement repair and the 40 rip-up rounds of the congestion check.
- The flow of this record was never committed as it ran. Its clock-tree and ECO scripts were
  changed before landing (record ``clock_tree.rst``), so this database cannot be rebuilt.
