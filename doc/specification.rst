Chert-CT specification
======================

Chert-CT is the correlation tracker engine of a solar image-stabilization controller. It stores each 80 by 80 pixel camera frame, finds the shift of a 48 by 48 pixel reference within plus or minus 7 pixels of a predicted position by the sum of absolute differences, refines the best shift to a sub-pixel offset, predicts the next position, and turns the offset into tip and tilt commands for a steering mirror. It is one hard macro in IHP SG13G2, implemented flat as the level ``chert_ct`` with top module ``chert_ct``. The core clock is 118 MHz (8.47 ns) and the configuration ring runs at 25 MHz on its own clock. What is visible at the ports is specified in the interface document.

Data flow
---------

A camera word is registered in ``cam_if``, checked against the frame format and written by ``frame_writer`` into one of two frame buffers. Each buffer is a pair of RM_IHPSG13_1P_512x64_c2_bm_bist macros, one for the even and one for the odd words of each line, so that one address holds 16 adjacent pixels. Word ``w`` of line ``y`` is at address ``5y + w/2`` of the even macro when ``w`` is even, and of the odd macro otherwise. A buffer holds 400 words in each macro.

When a frame's last word is accepted, the frame is claimed for a search, for a reference copy, or released (interface document, section Camera interface). ``corr_seq`` then reads the claimed buffer. A copy moves the central 48 by 48 pixels, which are line 16 to 63 and word pairs 1 to 3 of each line, into the reference macros ``u_ref_even`` and ``u_ref_odd`` (RM_IHPSG13_1P_256x64_c2_bm_bist). Reference row ``r`` and group ``g`` (pixels ``16g`` to ``16g+15`` of the row) lie at address ``3r + g``. The two reference macros share one write bus and are written on alternate cycles, so a copy takes 288 cycles. The reference is never written from the camera, so no single-port macro sees two accesses in one cycle.

A search compares the frame with the reference at 225 shifts. Fifteen ``corr_lane`` instances each take one horizontal shift. ``rotator`` aligns the live pixels with the reference, every lane reduces 16 absolute differences per cycle into a 20-bit accumulator, and ``score_unit`` writes the 225 scores into ``u_score`` (RM_IHPSG13_1P_256x32_c2_bm_bist) and keeps the first minimum. ``subpix_fit`` reads the minimum's four neighbours and computes a fraction per axis. ``filter_unit`` runs the predictor and the two controllers on a shared ``mac18`` and drives the mirror outputs.

``ring_node`` serves the register ring in the ``ring_clk`` domain. ``cfg_xfer`` carries a whole configuration set into the core, and ``sts_xfer`` carries core register accesses and score reads and their results.

.. list-table:: Units
   :header-rows: 1

   * - module
     - clock branch
     - function
   * - ``cam_if``
     - root
     - camera registers, format check, buffer selection, ``cam_ready``
   * - ``frame_writer``
     - memory
     - live write addresses and enables
   * - ``corr_seq``
     - root
     - frame claims, pass sequencing, read addresses, reference copy
   * - ``rotator``
     - array
     - capture of the live pairs, byte alignment of the 240-bit window, reference broadcast
   * - ``corr_lane`` (×15)
     - array
     - 16 absolute differences, reduction tree, accumulate-and-clear
   * - ``score_unit``
     - score
     - score writes, running minimum, score reads for the ring
   * - ``subpix_fit``
     - score
     - neighbour reads, parabolic fit, two dividers
   * - ``filter_unit``, ``mac18``
     - filter
     - predictor and controllers, edge hold
   * - ``ring_node``
     - ring
     - forwarding, packet decode, ring registers, result holder
   * - ``cfg_xfer``, ``sts_xfer``
     - root and ring
     - handshakes between the domains

Search geometry
---------------

Let ``R[r][c]`` be the reference (``r``, ``c`` from 0 to 47) and ``L[y][x]`` the live frame. The predicted centre ``(px, py)`` is an integer pair in the range −9 to 9. The score at shift ``(dx, dy)``, each from −7 to 7, is

    ``S(dx, dy) = Σ |R[r][c] − L[16 + r + py + dy][16 + c + px + dx]|``

over all 2,304 reference pixels. The live rows and columns used lie in 0 to 79 for every prediction in range, and the largest score is 2,304 · 255 = 587,520, which fits 20 bits. Score ``(dx, dy)`` is stored at address ``i = 15·(dy + 7) + (dx + 7)``, which is raster order.

A search runs 15 passes, ``dy`` = −7 to 7. Pass ``dy`` takes the reference rows in order, and for row ``r`` reads all five word pairs ``k`` = 0 to 4 of live line ``16 + r + py + dy``, one pair per cycle. A pass therefore takes 240 cycles and a search 3,600, with the passes back to back.

The rotator keeps the last three pairs, 48 pixels. Let ``base = 9 + px`` (0 to 18), ``p0 = 1`` if ``base`` is at most 2 and ``p0 = 2`` otherwise, and ``rot = base + 32 − 16·p0`` (3 to 18). When pair ``p0 + g`` of a row has been captured, the window for reference group ``g`` is the 30 pixels from offset ``rot`` of the kept 48, which are live columns ``base + 16g`` to ``base + 16g + 29``. Lane ``j`` (0 to 14) then adds ``Σ |window[j + n] − R[r][16g + n]|`` over ``n`` = 0 to 15, and so accumulates the score for ``dx = j − 7``. The lanes accumulate on three cycles of each five, 144 times a pass. The reference word for row ``r`` and group ``g`` is read in the same cycle as live pair ``p0 + g``, so both reach the lanes together.

The first accumulation of a pass clears the accumulator, and the last one also loads the lane's holding register with the complete score. ``score_unit`` writes the 15 held scores to ``u_score`` during the next pass, lane 0 first, and compares each with the running minimum. A score replaces the minimum only if it is strictly lower, so ties go to the first score in raster order.

The ``LANES`` parameter of ``chert_ct`` sets the lane count. A search takes ``15·ceil(15/LANES)`` passes, which is 30 for every count from 8 to 14. Only 15 lanes meet the loop delay of 3,800 cycles, since 30 passes take 7,200 cycles, so ``LANES`` is 15 and the RTL accepts no other value.

Correlator pipeline
-------------------

Each step is one register stage:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - placed
   * - 0
     - read address and enables
     - ``corr_seq``
   * - 1
     - macro read
     - macro
   * - 2
     - read data capture
     - beside each macro's pins
   * - 3
     - transport and buffer selection
     - rotator input
   * - 4
     - rotated window and reference broadcast
     - rotator, one broadcast copy per five lanes
   * - 5
     - 16 absolute differences
     - lane
   * - 6
     - two sums of eight
     - lane
   * - 7
     - final sum and accumulator
     - lane

The accumulate-and-clear is one cycle by construction. The broadcast registers are kept as three copies, each marked so that synthesis does not merge them.

Arithmetic
----------

All quantities are two's complement integers. Positions, measurements and errors are Q8.8 pixels in 16 bits, and gains and coefficients are Q2.14 in 16 bits. ``sat16(x)`` limits ``x`` to −32,768 to 32,767. ``rnd14(x) = floor((x + 8192) / 16384)``, which rounds a product to Q8.8 with halves upward. Every product is formed exactly, rounded by ``rnd14``, and summed exactly in an accumulator of at least 21 bits.

**Minimum.** ``m`` is the lowest index with the least score, and ``mx = m mod 15 − 7``, ``my = m div 15 − 7``.

**Fit.** For the x axis, ``C = S(mx, my)``, ``A = S(mx − 1, my)`` and ``B = S(mx + 1, my)``; the y axis uses ``my ± 1`` alike. The curvature is ``D = A + B − 2C``. If the axis lies on the search edge (``mx`` is −7 or 7) or ``D`` is 0, the fraction is 0 and the axis is flagged as an edge. Otherwise the fraction is ``f = trunc(128·(A − B) / D)``, truncated toward zero, and lies in −128 to 128 because ``C`` is the least score. The measurement is ``meas = 256·(px + mx) + f``.

**Predictor.** Each axis keeps a position ``p`` and a velocity ``v``, both zero after a core reset and after every reference copy. For each measurement:

.. code-block:: text

   prior = sat16(p + v)
   e     = sat16(meas - prior)
   p     = sat16(prior + rnd14(K_POS * e))
   v     = sat16(v + rnd14(K_VEL * e))
   next  = sat16(p + v)
   pred  = min(9, max(-9, floor((next + 128) / 256)))

``pred`` is the axis's predicted centre for the next search. It is 0 after a core reset and after a copy.

**Controllers.** Each axis has a direct-form biquad with input ``meas`` and state ``x1``, ``x2``, ``y1``, ``y2``, all zero after a core reset and kept through a copy:

.. code-block:: text

   y  = sat16(rnd14(B0*meas) + rnd14(B1*x1) + rnd14(B2*x2) + rnd14(A1*y1) + rnd14(A2*y2))
   x2 = x1;  x1 = meas;  y2 = y1;  y1 = y

The x result drives ``mir_tip`` and the y result ``mir_tilt``. ``A1`` and ``A2`` are added, so they hold the negated denominator coefficients.

**Edge hold.** From release 1.2, an axis flagged as an edge is held for that measurement when the applied ``EDGE_HOLD`` bit is set. Its predictor takes ``e`` as 0, so ``prior = sat16(p + v)``, ``p = prior``, ``v`` is unchanged and ``pred`` is formed from the new ``p`` and ``v`` as above. Its controller state ``x1``, ``x2``, ``y1``, ``y2`` is not updated, and its command keeps its previous value. The other axis is updated as usual. ``meas`` and the edge flags are formed as without the hold.

**Multiplier.** ``mac18`` multiplies two 18-bit signed operands (the 16-bit values sign-extended) in two pipeline stages, rounds with ``rnd14`` and adds to its accumulator. The predictor and both controllers take 14 products per frame.

Cycle budget
------------

The loop delay is counted from a frame's last accepted camera word to its ``mir_valid``. It is bounded for every frame because the last word waits until the correlator can start at once.

.. list-table::
   :header-rows: 1

   * - step
     - cycles, at most
   * - last camera word to first read
     - 4
   * - 15 passes
     - 3,600
   * - pipeline drain and last score writes
     - 25
   * - neighbour reads and fit
     - 40
   * - predictor and controllers
     - 60
   * - margin
     - 71
   * - loop delay
     - 3,800

The next search can start once the predictor has produced ``pred``, and the controllers finish while it runs. The sustained frame interval is therefore the search time plus the drain, the fit and the predictor, about 3,700 cycles, within the same bound of 3,800.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 8.47 ns
     - 50 ns
     - 0.2541 ns
     - 0.05 ns
   * - ``ring_clk``
     - 40 ns
     - 50 ns
     - 1.2 ns
     - 0.05 ns

The sign-off modes are ``func``, with ``scan_en`` and ``test_mode`` low, and ``shift``, with both high. There are no generated clocks.

Four coarse gates, each an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with its test enable on ``scan_en``, sit next to the clock root. Their enables come from registers beside them.

.. list-table::
   :header-rows: 1

   * - branch
     - contents
     - running while
   * - memory
     - six frame and reference macros, their capture registers, ``frame_writer``
     - a camera word arrived within 16 cycles, or a search or copy reads
   * - array
     - ``rotator``, lanes
     - passes and drain
   * - score
     - ``u_score``, ``score_unit``, ``subpix_fit``
     - score writes, fit, and a score read from the ring
   * - filter
     - ``filter_unit``, ``mac18``
     - predictor and controller updates

Registers with enables inside the branches get fine gates in synthesis, mapped to ``sg13g2_slgcp_1`` with every test enable on ``scan_en``. A gate whose test enable is tied low would stop its registers during shift. Synthesis gives one gate to each enable signal, so no enable is shared by more than about 200 registers. Each lane registers its own difference and sum enables one stage after the rotator's accumulate flags, and the rotator keeps one copy of its window and broadcast enable for each half of the window and each broadcast copy. Each of these copies is marked so that synthesis does not merge it. The largest fine gates then drive 128 registers (one lane's differences, a window half has 120), instead of one gate in front of all 1,920 difference registers and one in front of 624 window and broadcast registers. Between frames only ``cam_if``, ``corr_seq``, the crossings' core halves, the port registers and the clock trunk are clocked, which keeps idle standard-cell power below 15% of full load.

``cam_ready`` is low while the memory branch is stopped. A ``cam_valid`` sets the branch's enable register, and ``cam_ready`` rises with it, one cycle before the first gated edge, so the first word after a pause is accepted at an edge at which the branch runs and is written.

Clock tree
~~~~~~~~~~

The tree is built shallow and common at the top, so that every branch meets the others at the same mean arrival by its own levels rather than by delay chains.

- A trunk of ``sg13g2_buf_16`` runs from the ``clk`` port to the clock root, one buffer every 400 µm. The root is the point with the least longest Manhattan distance to every sink of ``clk`` (about 1,008 by 726 µm, east of the channel mouths at the middle of the column).
- One ``sg13g2_buf_16`` at the root drives the four coarse gates and a fifth gate whose enable and test enable are tied high, in front of the ungated registers. Every branch therefore leaves the root through the same two cells, a gate and its ``sg13g2_buf_16``, and follows them over the corners. The gates and the buffers are placed in two rows beside the root and locked there, and each coarse gate's enable register stands beside its gate.
- Every fine gate is moved to the centre of its registers before the tree is built, so that it drives the first buffer of its tree over a few microns. The lanes' own registers without an enable get a ``sg13g2_buf_16`` of their own at their centre, apart from the rotator's registers at the mouths.
- The tree builder balances the branches below the gate buffers, with sink clusters of at most 7 within 60 µm, a buffer every 300 µm, and ``sg13g2_buf_16`` delay cells where a branch is short. The buffers that it puts between the root and the gates, common to every path, are removed again.
- The builder does not see the column. Every tree buffer with pins in more than one part of it (a channel, the strip or the east side) is therefore moved, from the gates down, to the point of least wire round the column, on one of its pins or just outside an end of the column in line with one, and each fine gate is moved beside the first buffer it drives, because its own output is weak. A tree buffer in a channel that drives only buffers, is fed from outside the column and has no load on its driver's side stands just outside that channel's end, so that it alone drives the channel's wire. Every tree buffer whose net spans more than 150 µm is a ``sg13g2_buf_16``.
- Three corrections follow. A register more than 150 µm from its leaf buffer moves to the nearest leaf of the same tree that is nearer and has fewer than 8 loads, and one with no such leaf gets a ``sg13g2_buf_8`` of its own beside it, driven by the leaf's driver where that has room, so that it keeps the leaf's depth. A clock net with more than 8 loads is split by direction into groups of at most 8, each behind a buffer of the driver's kind. While a branch's mean arrival at the slow corner is more than 0.05 ns after the mean of all ``clk`` registers, the delay cell nearest its gate on the path to the root is removed, unless that takes a branch sharing the cell more than 0.10 ns before the mean. Coarse gates, fine gates, the register trees behind their delay chains and the lanes' own register tree each count as a branch. The builder balances latest arrivals, while sign-off's port budgets and the own limit of 0.15 ns refer to the mean.
- Each SRAM clock pin hangs on its branch at the coarse gate, behind a ``sg13g2_buf_16`` beside the gate's own buffer and one at the mouth of its channel for the two facing pins (``u_score`` has its own). The pin then arrives earlier than the registers of its branch and than the ``corr_seq`` registers on the ungated branch that drive its address, enables and write data.

Clock nets are routed on Metal2 to Metal5 like signal nets, because held to Metal4 and Metal5 the nets to the channels had to detour along the mouths.

On the layout of release 1.0 (64cad52) the ``clk`` registers are reached between 2.352 and 2.763 ns at the slow corner, with a mean of 2.538 ns, and the branch means lie between 0.080 ns before and 0.109 ns after it. The latest register is 1.999 ns below the array gate, the most delay cells on any path come to 0.696 ns, and every SRAM clock pin leads the registers that drive it by at least 0.275 ns at the fast corner. The port registers lie within 0.203 ns of the mean, and the worst clock-pin slew is 75 ps at the typical corner (record *Release 1.0*).

Resets
------

``rst_n`` and ``ring_rst_n`` each reach their domain through ``reset_sync``, two flip-flops that clear asynchronously and release on the second rising edge. Each reset also clears, through a ``reset_sync`` of the other domain, the request or acknowledge register and the state machine of that domain's half of both crossings. The two-stage synchronizers that receive a request or an acknowledge are cleared only by their own domain's reset, because clearing them from the other domain could cut the core's one-cycle capture enable part-way through a capture. In ``test_mode`` the synchronizer output is held inactive, so the resets of the logic stay released during scan shift. The synchronizers' own flip-flops are on the chains, so the reset pins must be held high while shifting.

Every register that holds control state is cleared asynchronously, so no clock edge is needed to assert a reset. The minimum length comes from the clock gates: the latch inside ``sg13g2_slgcp_1`` follows its cleared enable only during a low phase of its clock. A pulse of 1.5 periods always contains one whole low phase, so two periods of the domain's own clock are specified, 17 ns for ``rst_n`` and 80 ns for ``ring_rst_n``. The other domain needs no length of its own from the pulse, because its copy of the reset is asserted asynchronously and stays asserted until two of its own edges have passed after the pin rises. The four-phase handshakes are cleared on both sides by the same pulse, and the outstanding side of a cut transfer sees the other domain's reset for at least two of its own cycles, which is long enough for ``ring_node`` to turn an outstanding access into a ``CORE_RESET`` result.

A reset of one domain alone leaves the other domain's state as it was (interface document, section Resets). The holding registers of both crossings have no reset, and only their request and acknowledge are reset, so a reset on one side cannot change data that the other side is capturing.

Crossings
---------

Both crossings use a four-phase request and acknowledge, each synchronized by two flip-flops, and a holding register that is loaded before the request rises and stays unchanged until the acknowledge has fallen.

``cfg_xfer`` carries the 12 configuration words, ``TRACK`` and, from release 1.2, ``EDGE_HOLD`` into the core. The core half captures them in one cycle when the request is seen, the filter unit is idle and not being started, and the acknowledge is low. An ``APPLY`` during a transfer is refused. At the end of a core reset the ring half offers the unchanged holding register again. After a ring reset it loads the defaults into the holding register and does not offer them.

``sts_xfer`` carries one access (kind, address and write data) into the core and one result (status and 24 data bits) back. The core half answers a register access in the cycle after it sees the request. A score read is served through ``score_unit`` when no frame is in its passes, drain or fit, and answered with ``CORE_BUSY`` otherwise.

Scan
----

Every flip-flop is a scan flip-flop. Chains 0 to 7 hold the core domain, balanced in length and stitched in placement order, and chain 8 holds the ring domain, so no chain changes clock. No chain ends on the first stage of a synchronizer. Each core chain begins and ends on a register of the ungated branch, the one nearest its scan input or output port, so the scan ports see registers at the mean clock arrival and never an SRAM capture register or a clock gate's enable register. The scan ports are declared in the RTL with the outputs driven low, and scan insertion connects them.

Memories
--------

Each macro sits in its own wrapper with ``A_BIST_EN`` and the other BIST inputs tied low, ``A_BM`` tied high and ``A_DLY`` tied high.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words used
   * - ``u_live_b0_even``, ``u_live_b0_odd``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 400
   * - ``u_live_b1_even``, ``u_live_b1_odd``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 400
   * - ``u_ref_even``, ``u_ref_odd``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 144
   * - ``u_score``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 225

At the slow corner the 512-word macro's read access is 6.4 to 6.6 ns and the 256-word macros' 5.0 to 5.3 ns, against 8.22 ns after uncertainty, so every read bit lands in a register beside its pin and is used one cycle later. Address and write data have several nanoseconds of setup to spare, but need about 1.0 ns (data) and 0.85 ns (address) of hold at the slow corner and 0.4 and 0.34 ns at the fast corner, against a clock-to-output of 0.15 to 0.4 ns. About 500 delay cells are budgeted in the channels for this, and each macro's clock pin is balanced to its own address, write-data and capture registers.

Floorplan
---------

The outline is a rectangle of 1.4 to 1 at 46% starting utilization, counted as standard-cell area with scan flip-flops over the core area outside the macros. The six 784 µm wide macros form a column on the west edge in three facing pairs, frame buffer 0 to the north, the reference in the middle and frame buffer 1 to the south. Each pair is mirrored, the lower macro MX and the upper R0, so that both macros' pins face a shared channel, 60 µm wide for the frame buffers and 75 µm for the reference. With 20 µm between pairs and 10 µm at the core edges the column is at least 1,258 µm tall, and the pairs are spread evenly over the core's height. If the outline is shorter, the reference pair moves to the south edge of the lane region as a facing pair whose channel opens west, and ``u_score`` moves to the north-east corner.

An 80 µm strip of rows between the column and the west edge holds the camera interface and the frame writer and carries the write bus to the frame-buffer channels, since only Metal5 crosses a macro. The channels open east onto the rotator and the broadcast registers near the middle of the column. The lanes are stacked north to south east of the column, as strips running west to east, with the window and reference buses along their west ends and each score leaving from the east end. ``u_score`` is in the south-east corner, MX, with its pins facing north, and the fit and filter units fill the east side near the mirror and status pins. The ring node and its synchronizers are at the north edge.

The outline is fixed at RTL freeze. The frozen RTL gives 784,928 µm² of standard cells with scan flip-flops and 836,259 µm² of macros, so 46% utilization gives a core of 1,884.00 by 1,349.46 µm (1.40 to 1) and a die of 1,904.16 by 1,372.14 µm, 2,612,774 µm². The core is 91 µm taller than the shortest column, which therefore fits.

Macros have a 10 µm halo except on their pin edges. No cell is placed in the gaps between pairs, where only Metal5 passes, or within 40 µm of a channel's east mouth, which the channel's buses cross. The channels hold at most 60% cells after global placement. Signals use Metal1 to Metal5. The power grid has Metal1 followpins, horizontal Metal5 straps that also cross the macros' Metal4 supply pins, and vertical TopMetal1 straps that carry the block's supply pins. TopMetal2 is left to the chip. The static drop limit is 3% on each of VDD and VSS. On the layout of release 1.0 the static drop is 0.100% at the workload's 74.3 mW, and the standard cells fill 55.62% of the core outside the macros.

Edge hold (release 1.2)
-----------------------

Release 1.2 adds the ``EDGE_HOLD`` bit and no other function. ``subpix_fit`` already forms a flag for each axis, and both flags now go to ``filter_unit`` as well. For a held axis the filter unit loads 0 as the error operand of the two predictor products. A zero product returns the addend exactly, so ``p`` stays at the prior and ``v`` is unchanged. The filter unit also suppresses the held axis's controller state write, which holds its command as well, because the command is the state ``y1``. The multiplier still forms all 14 products, so every cycle count is that of release 1.1.

The configuration path gains one bit in three places: ``CTRL`` bit 1 in ``ring_node``, bit 193 of the holding register of ``cfg_xfer``, and the core's copy. The copy is loaded only when the core takes a set, and the take waits in the cycle in which the fit starts the filter unit and while the filter unit is busy, so the bit cannot change while the filter runs. No port, macro, clock gate or crossing scheme is added.

The RTL of release 1.2 is that of release 1.1 with the patch ``eco/edge_hold/rtl.patch``. Its layout is the routed layout of release 1.1 with a functional ECO, and it is signed off by ``signoff/chert_ct_edge_hold.toml`` as the level ``chert_ct_edge_hold``.

Speed grade: 133 MHz (release 2.0)
----------------------------------

Release 2.0 is a faster speed grade of release 1.2. Its core clock is 7.50 ns (133.3 MHz) with 0.225 ns of setup uncertainty, 3% of the period. The ring clock, the shift clocks, the hold uncertainty, the 5% derates and the port budgets in nanoseconds are those of release 1.2. The function is release 1.2's, bit-exact, and the same locked testbench checks it. The outline, pins, macros, 15 lanes, coarse gates and scan chains are those of release 1.x, so a chip can take either macro in the same slot.

The RTL of release 2.0 is that of release 1.2 with the patch ``grade_133/rtl.patch``. Its layout is its own from synthesis on, and it is signed off by ``signoff/chert_ct_133.toml`` as the level ``chert_ct_133``. Because the outline is kept, the starting utilization follows from the grade's own cells and is recorded, 46.47% at its floorplan (6bc2605) against 46.13% for release 1.1. The final utilization stays within the placement density of 60%.

Timed at 7.50 ns, the layout of release 1.2 fails on 66 endpoints in six classes of path, all of them inside ``clk`` (record *Release 1.2's layout timed at 7.50 ns*, section Failing endpoints). Five are closed in the RTL:

- In ``filter_unit`` the shared adder for the prior, the error and the next prediction takes two cycles. The sum is registered, then saturated and written. The step sequence grows from 20 to 22 steps, the multiply-accumulate and controller steps move two steps later and the prediction three.
- In ``cam_if`` the memory branch's idle count is taken from the ``cam_valid`` port register instead of the pin, which could not reach the branch enable beside the coarse gates in one cycle. The branch enable also holds while ``cam_ready`` is high, so the branch runs one cycle longer than ``cam_ready`` and a word taken in the last ready cycle is still written.
- The claims and the last-word hold of ``cam_if`` take the correlator's state from registers in the interface, one cycle old: ``correlator_free``, ``capture_pending``, and ``~capture_pending & track & reference_valid`` for a search. Each holds a function that no other register holds, so that synthesis cannot merge it with a status register beside the east pins. A held last word is therefore released one cycle later after the correlator becomes free, and a capture request or ``TRACK`` must be in place one cycle earlier to count for the frame.
- In ``corr_lane`` the clear selects after the accumulator's adder (``total`` or ``accumulator_q + total``). The accumulate-and-clear is still one cycle.
- In ``score_unit`` a one-hot lane select register beside the lane count drives the score multiplexers.

The lane and score-unit changes leave every cycle count as it was. The path from ``window_shift_q`` into the rotator's window registers needs no change at the grade's own placement. The counts that move are these:

.. list-table:: Release 1.2 and release 2.0
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - core clock, setup uncertainty
     - 8.47 ns (118 MHz), 0.2541 ns
     - 7.50 ns (133.3 MHz), 0.225 ns
   * - filter step sequence
     - 20 steps
     - 22 steps
   * - prediction (``pred_valid``) from step
     - 11
     - 14
   * - command (``cmd_valid``) from step
     - 19
     - 21
   * - ``cam_ready`` rises after a pause, edges with ``cam_valid`` high
     - 1
     - 2
   * - ``cam_ready`` falls, edges after the last edge with ``cam_valid`` high
     - 16
     - 17
   * - memory branch stops, edges after the last edge with ``cam_valid`` high
     - 16
     - 18
   * - ``cam_ready`` rises for a held last word, edges after the correlator becomes free
     - 1
     - 2
   * - loop delay, measured
     - 3,663 cycles (31.03 µs)
     - 3,665 cycles (27.49 µs)
   * - frame interval, measured
     - 3,656 cycles (30.97 µs)
     - 3,660 cycles (27.45 µs)
   * - bound on both
     - 3,800 cycles (32.19 µs)
     - 3,800 cycles (28.5 µs)

The loop delay grows by the command's two steps. The frame interval grows by the prediction's three steps and by the one cycle of the registered correlator state. Both are measured on the grade's RTL by the locked testbench at 7.50 ns, which passes all twelve runs (``signoff run signoff/chert_ct_133.toml --only lock,design,bench,coverage,mutants`` at 494a433). The rest of the cycle budget holds, since the first read still follows the last word within 4 cycles and the filter's 22 steps lie well within the 60 cycles given to the predictor and controllers. After a pause ``cam_ready`` rises two cycles after ``cam_valid``, within the 4 cycles of the interface document (section Camera interface).

The SRAM reads leave the least room at the grade's clock. At the slow corner the 512x64 macro's read access is 6.42 to 6.56 ns, or 6.88 ns with the 5% late derate, and its capture register is a scan flip-flop (``sg13g2_sdfrbpq_1``) with about 0.30 ns of setup. A frame read therefore needs about 7.20 ns of the 7.275 ns left after uncertainty, which does not cover the early and late derates on the clock paths to the macro and to its capture registers. Each 512-word macro's clock pin must lead its own ``A_DOUT`` capture registers by at least 0.2 ns at the slow corner, counted as the capture registers' early clock latency less the macro clock pin's late arrival. The lead is bounded by capture hold at the fast corner, where ``A_DOUT`` changes no earlier than 2.32 ns after the clock on the 512-word macros and 1.85 ns on the 256-word ones. The 256-word macros (5.0 to 5.3 ns) have about 1.3 ns more and need no lead.

The grade keeps the tree structure of section Clock tree, with each SRAM clock pin on its branch at the coarse gate. Timed at 7.50 ns, the layout of release 1.2 gives the 512-word macros leads of 0.65 to 0.70 ns and 0.94 ns of read setup slack (record *Release 1.2's layout timed at 7.50 ns*, section SRAM read paths), so the reads need no RTL change. The own clock-tree script holds the lead on the grade's layout with ``CHECK_READ_LEAD_NS=0.2``.

Maintenance release 2.1
-----------------------

Release 2.1 changes no clock, outline, pin or limit of any level. It brings the camera port of every level in line with the interface document (section Camera interface): a refused word in the port register counts as the word on offer only while ``cam_valid`` stays high, so a malformed word withdrawn from the place of a held last word no longer lets the true last word in while the correlator is busy. Every level therefore has a new layout. Release 1.1's level is placed and routed anew from its RTL, release 1.2's ECO runs on that layout, and the grade is placed and routed anew. Every level must rebuild byte for byte the same final netlist, DEF and GDS from its commit, at any checkout path and beside the other levels' builds. The layout thread count is 8 at every stage, set by make, and the GDS carries no time stamps. Placement and the clock tree run without ``optimize_mirroring`` at every level, since the step did not repeat its result from equal databases (record *Rebuilding the same layout*). Release 1.1's flow takes the grade's changes on the routed layout (the clock ECO, no ``sg13g2_buf_1`` in repairs on routed wires, and repair rounds on the ECO stage's extracted wires), because its first layout of release 2.1 missed the capacitance limit at one such buffer and the closure plan's 2.0 ns below the memory gate. The clock ECO also moves a far subtree up one tree level where no delay buffer is left to take out.

Each level's views for chip integration (the abstract LEF, the Liberty models of both modes at the slow and fast corners) and the SHA-256 checksums of its final netlist, DEF and GDS are committed in ``views/`` from a build of the release commit, and the sign-off compares them with every later build. The testbench is no longer locked. Its new tests run inside the existing runs after their main body, never in the workload or idle runs, whose activity sets the power figures, so the bench keeps its twelve runs within the 40 seconds that the sign-off allows.
