Chert-CT design review
======================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the plan and requirements added S1 to S3. Each finding below has a failing case, the fix taken into the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In back-to-back operation frame N+1 completes about 700 cycles into search N and waits about 3,000 cycles for the predictor, a loop delay of about 6,700 cycles against 3,800.
     - serious
     - ``cam_ready`` holds a frame's last word until the correlator can start on it at once, and the loop delay is taken over every frame.
     - ``workload`` (``FIGURE loop_cycles`` over every frame), and the same measurement on the final netlist
   * - R2
     - With no reference or with tracking off, two frames fill both buffers and ``cam_ready`` stays low, so a capture deadlocks or takes a stale frame.
     - serious
     - A complete frame that no search or copy claims is released at once and its buffer refilled.
     - ``roles`` (capture after a long pause with the camera running, tracking stopped and restarted on the newest frame)
   * - R3
     - ``A_DIN`` and ``A_ADDR`` need about 1.0 and 0.85 ns of hold at the slow corner, against a clock-to-output of 0.15 to 0.4 ns, so 478 macro inputs miss hold by up to 0.7 ns.
     - serious
     - About 500 delay cells budgeted in the channels, ``A_BM`` tied high, each macro clock balanced to its own address and data registers.
     - hold slack at both corners in the first routed sign-off run, with the hold buffer count recorded
   * - R4
     - A synthesis clock gate without a test enable, or with it tied low, stops its registers during shift and breaks the chain.
     - serious
     - Fine gates mapped to ``sg13g2_slgcp_1`` with every test enable on ``scan_en``, checked by the flow.
     - flow check after synthesis; scan shift simulation through every chain on the final netlist
   * - R5
     - Tracking cleared mid-frame does not stop that frame's score writes and neighbour reads, so a ring score read meets them on the single-port ``u_score``.
     - serious
     - The core serves a score read only while no frame is in its passes, drain or fit, and answers ``CORE_BUSY`` otherwise.
     - ``scores`` (score reads in every phase of a frame, responses and that frame's command checked)
   * - R6
     - A ring reset just before the core captures the configuration clears the ring registers while the core's load is in flight, so the core keeps a mixed set.
     - serious
     - Each crossing's holding register has no reset; only request and acknowledge are reset.
     - ``reset_read`` and ``reset_apply`` (each reset in each cycle of a status and a configuration transfer)
   * - R7
     - At 46% utilization the estimated core is 1,249 µm tall and the three-pair column needs 1,243 µm, so 2% less cell area leaves the column short.
     - serious
     - The outline is checked against the column at the trial floorplan, with the reference pair moving to the south edge of the lane region if it does not fit.
     - trial floorplan run, utilization from the project's script, placed layout picture
   * - R8
     - The reference channel carried 128 write and 128 read bits across its mouth, 272 wires against 284 horizontal tracks in 60 µm.
     - serious
     - One 64-bit write bus shared by both reference macros, written on alternate cycles, so a copy takes 288 cycles.
     - global-route overflow at the channel mouths in the trial placement
   * - R9
     - In idle the memory branch is gated while ``cam_ready`` is high, so the first word after a pause is lost and the frame fails its format check.
     - serious
     - ``cam_ready`` is low while the memory branch is stopped, and ``cam_valid`` restarts it.
     - ``idle`` (a frame starting in the first cycle after idle)
   * - R10
     - An apply between the x axis ``B2`` and ``A1`` products computes one command from a set that was never written.
     - minor
     - The core takes a new set only while the filter unit is idle. A set taken before a frame's predictor update is used from that frame on.
     - ``apply`` (applies at many phases of a frame, every command matching one whole set)
   * - R11
     - A status read cut by a reset, or sent while the core is in reset, gets no response on a ring with no time-out.
     - minor
     - Every core access completes, with ``CORE_RESET`` where a reset prevented or cut it.
     - ``ring`` and ``reset_read`` (accesses while the core is in reset, and cut by either reset)
   * - R12
     - ``u_score`` was placed on the memory branch in one part of the plan and on the score branch in another.
     - minor
     - ``u_score`` is on the score branch, and the memory branch feeds the six frame and reference macros.
     - structure of the synthesized netlist
   * - S1
     - The host has written two of a biquad's five coefficients when ``rst_n`` pulses. Reloading the holding register from the ring registers at the end of the reset would start the core with a set that was never applied.
     - serious
     - At the end of a core reset the holding register is offered again unchanged. It is loaded only by an apply, or with the defaults after a ring reset.
     - ``reset_apply`` (core reset after partial writes with no apply, and in every cycle of a configuration transfer; following commands checked against the applied set)
   * - S2
     - A read result must leave as a new packet, but a ring without flow control has no free slot for it, and a second read can arrive while the first is in the crossing.
     - serious
     - The node never inserts bytes. The host collects a result with a ``FETCH`` packet that the node fills in passing. One result is held, a second access is refused with ``BUSY`` and an early ``FETCH`` gets ``NOT_READY``.
     - ``ring`` (every status code, every forwarded byte)
   * - S3
     - A second apply while the core has not yet taken the first set reloads the holding register during the core's capture, or is silently ignored.
     - serious
     - The holding register is frozen from the offer until the handshake ends, and an ``APPLY`` in that time is refused with ``BUSY``, including during the offer after a core reset.
     - ``ring`` and ``apply`` (apply while a transfer is in progress)

Clock-tree closure
------------------

The clock tree of the first layout was 4.5 to 5.5 ns deep and padded with up to 35 delay cells a branch. The plan for a shallow tree was reviewed the same way before it was built, and so was each change to the architecture that the closure made. The runs named below are recorded in ``runs/clock_tree_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The reference macros take address, enables and write data from ``corr_seq`` on the ungated clock, about one level from the root in a shallow tree, while ``A_CLK`` comes through the memory gate, its buffer and about 400 µm of wire. The pin then lags its drivers by about 0.3 ns, and ``A_DIN`` hold fails by 0.7 to 1.1 ns at the slow corner on about 75 nets.
     - serious
     - The ungated branch is balanced to the gated ones at the same mean arrival, and every SRAM clock pin hangs on its branch at the coarse gate, ahead of the register tree. The lead of each pin over the registers that drive its inputs is measured at both corners.
     - own clock-tree script (lead per macro, both corners) and sign-off hold at the macro pins
   * - C2
     - Chains stitched by placement cross branches. A root register at about 0.4 to 0.8 ns into the scan input of a gated register at about 1.6 to 1.8 ns misses shift hold by 0.3 to 0.5 ns at the fast corner.
     - serious
     - Every branch reaches the same mean within 0.15 ns by its own levels, hold on chain links is repaired at both corners with the scan enable free in the flow, and each chain begins and ends on an ungated register next to its scan ports.
     - sign-off hold in ``shift`` at the fast and slow corners, own scan-shift script, own clock-tree script (branch means)
   * - C3
     - The own clock-tree script held port registers to 2% of the period around their own mean, while the sign-off allows 0.5 ns around the mean of all flip-flops. Camera registers 0.2 ns late and mirror registers 0.2 ns early pass the sign-off and fail the script, and the script checked no insertion limit or macro lead.
     - serious
     - The script measures what the sign-off does not (insertion, the part below the coarse gates, branch means and skew, delay cells, each SRAM clock's lead) with the sign-off's mean, and leaves port registers to the sign-off.
     - the script failing on the padded tree of e341aef (``runs/clock_tree_script.rst``)
   * - K1
     - One fine gate drove the 1,920 difference registers of all lanes. Giving each lane its own gate by registering the enable in the lane delays every difference and sum enable by one cycle unless the rotator hands it over a stage earlier.
     - serious
     - The rotator exports its accumulate flags one stage earlier, and each lane registers its difference and sum enables once more. Each copy is kept from merging in synthesis.
     - bench 16 of 16 and equivalence on the synthesized netlist
   * - K2
     - A gate with its enable tied high in front of the ungated registers must pass every edge in ``func`` and in ``shift``, or the camera, sequencer and port registers stop.
     - minor
     - Its enable and test enable are both tied high by a tie cell, so the latch is always transparent to a high enable.
     - gate-level simulation of the final netlist and the own scan-shift script
   * - K3
     - A scan chain that ends on a coarse gate's enable register runs from the south ports to the clock root and back, and one that ends on an SRAM capture register presents a register off the mean to the scan port.
     - minor
     - Chain ends are ungated registers that enable no gate, chosen nearest each port.
     - ``scan_chains.txt`` of the placement, the own scan-shift script and the sign-off's clocks check
   * - K4
     - The tree builder balances each branch's latest arrival and pads short branches with delay cells, so a branch of close registers (score) sat 0.28 ns after the mean that the port budgets use. Removing its delay cells one at a time can also move every other branch that shares a cell above the gates, and can take one of them too early.
     - serious
     - After the build, the latest branch loses its delay cell nearest its gate while its mean is more than 0.05 ns late, and only if no branch sharing that cell ends more than 0.10 ns early. Far sinks and nets over the fanout limit are corrected first, so the means are read on the final leaves.
     - own clock-tree script at the clock-tree stage (branch means −0.066 to +0.053 ns slow); sign-off clocks and hold on the routed layout
   * - K5
     - The tree builder sees no macro column, because its obstruction handling merged the column into one box and is off. It puts upper tree buffers at the centre of their loads inside one channel while loads lie in another, so those wires leave by one mouth and come back by the next (0.34 pF on one net), and a net shared by branches into two channels ends in 0.40 ns of slew at its far end. The latest registers of the routed tree were 3.1 to 3.4 ns deep and up to 2.5 ns below the array gate.
     - serious
     - Every tree buffer with pins in more than one part of the column moves to the point of least wire round it, a buffer that feeds a channel from outside stands at that channel's end, fine gates stand beside their first buffer, far sinks keep their leaf's depth, every tree buffer spanning more than 150 µm is a ``sg13g2_buf_16``, and branch trimming walks the whole path to the root.
     - own clock-tree script on the routed layout of 64cad52 (latest register 2.763 ns, 1.999 ns below the array gate, branch means −0.080 to +0.109 ns), sign-off clocks and hold (``runs/clock_tree_channels.rst``, ``runs/closure_signoff.rst``)

Release 1.0
-----------

Release 1.0 (64cad52) was read as chip integration and a physical design engineer read it: the
layout, the worst paths, the records and the hand-off views. The findings and their fixes form
release 1.1. None of them changes the RTL or a limit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Six clock-tree buffers drive nothing (``clkbuf_4_14__f_clock_ungated_regs``,
       ``clkbuf_4_15__f_clock_ungated_regs``, ``clkbuf_1_0__f_memory_clk``,
       ``clkbuf_4_12__f_clock_lanes11646``, ``clkbuf_5_22__f__30815_`` and
       ``clkbuf_5_23__f__30815_``). The far-sink steps of the clock-tree stage moved every sink of
       those leaves to other leaves or to a buffer of their own.
     - minor
     - A leaf left without sinks is removed, with any buffer above it left without a load, and the
       last stranded sinks of a leaf take the leaf itself to their centre. Every stage from
       placement on stops when an output drives nothing but the score SRAM's 12 unused read-data
       bits.
     - ``make check-loads`` failing on the release 1.0 layout (the six outputs), and passing at
       every stage of the release 1.1 build
   * - V2
     - The abstract's signal pins carry no antenna figures, so the chip's router cannot protect the
       block's gates on a pin net.
     - serious
     - Each signal pin gets its net's metal area per layer, gate area and diffusion area from the
       layout and the kit's cell LEF.
     - ``make handoff-check``, which compares pins with the netlist and the kit's LEF and fails on a
       pin without antenna lines (record *Hand-off views and their read-back*)
   * - V3
     - No timing model of scan shift, which chip scan timing needs.
     - serious
     - Liberty models in ``shift`` at the slow and fast corners, from the shift SDC.
     - ``make handoff-check``, the shift models against flat shift timing of the same database
   * - V4
     - The models' output hold is up to 0.156 ns optimistic at the slow corner (``scan_out[8]``) and
       0.077 ns at the fast corner, because ``write_timing_model`` gives an output's late arrival as
       its early one too.
     - serious
     - Each corner and mode gets an early model (``_min``) beside the late one, and the read-back
       bounds every arc's optimism to 0.01 ns.
     - ``make handoff-check`` failing on the release 1.0 models and passing on those of release 1.1
   * - V5
     - No netlist for chip LVS.
     - serious
     - A Verilog netlist with every cell's and SRAM's supply pins connected, and a CDL netlist with
       its pins in the LEF's order.
     - ``make handoff-check``, a structural comparison of both with the scan-inserted netlist,
       failing on a supply pin taken out and on two CDL pins swapped
   * - V6
     - No scan description for test generation.
     - minor
     - ``chert_ct_scan.txt``: each chain's flip-flops in order, its ports, clock, edge and length, and
       the test pins' values in shift and capture.
     - ``make handoff-check``, compared with the chains that the own scan-shift script shifts,
       failing on two flip-flops swapped
   * - V7
     - The clock tree below the array gate met its 2.0 ns limit by 1 ps (1.999 ns) on the routed
       layout, so any placement or tree change could break it. Its latest registers were rotator
       registers in the strip, reached through the reference channel, 0.16 ns after their tree's
       mean.
     - serious
     - Below each coarse gate, the highest tree buffer whose registers arrive on average more than
       0.05 ns after the branch's mean moves up a level, and a move that does not make its latest
       register earlier is taken back.
     - own clock-tree script on the routed layout of release 1.1: 1.903 ns below the array gate, 97 ps of margin (record *Release 1.1*)
   * - V8
     - Placement is not timing-driven, and no record said why.
     - minor
     - A trial with the timing-driven mode gave 0.4 ns more setup at global route but 55 overflows
       in front of the channel mouths, 0.1 ns more below the array gate in the placement estimate
       and 205 hold buffers at global route against 24. The mode stays off.
     - ``runs/timing_driven_placement.rst``
   * - V9
     - Records named machine paths, and the hand-off record opened with provisional views.
     - minor
     - Paths are relative to the checkout, and the hand-off record opens with the release's views.
     - the records
   * - V10
     - Six mutants survive the mutants check, and no record names them or gives them a test.
     - serious
     - Mutant 93 is caught by ``cases_b``, which now drives the camera pins while ``cam_valid`` is
       low. Mutants 0, 14, 17 and 31 are proved equivalent by SBY (smtbmc with z3). Mutant 91 only
       answers a score read one core cycle sooner, which the interface leaves open, so it stays a
       listed miss.
     - mutants check (26 of 30, control 19 of 20), ``make formal`` (``runs/mutants.rst``)
   * - V11
     - With ``HOME`` unset, Magic, which the sign-off's LVS runs, exits on signal 11 before it reads
       the layout, and LVS fails.
     - minor
     - ``make signoff`` stops at once when ``HOME`` names no folder, and the README says so.
     - ``make signoff`` with ``HOME`` unset

Edge-hold ECO
-------------

The plan's ECO section for release 1.2 was read with the specification, interface and RTL of
release 1.1 before the ECO was built, working frames through the released filter sequence. The
function held: a zero error operand leaves ``p`` at the prior and ``v`` unchanged, because the
multiply-accumulate returns its addend exactly for a zero product, blocking the two controller
write steps repeats each axis's previous command, and no set can be taken while the filter runs.
The findings concern how the ECO is made, the bench and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The held controller writes are register enables, which synthesis turned into the fine clock
       gates in front of the 64 x (tip) and 64 y (tilt) controller registers. Their data inputs do
       not change, so a search for registers whose logic changed finds none of them, and the gates
       carry generated names. With the minimum in column 0 (x flagged), y inside and ``EDGE_HOLD``
       1, the release gate still opens at the x controller's write step and ``mir_tip`` changes
       where a repeated value is expected. Copying the resynthesized gate would add a gate and move
       64 clock sinks. For the same reason the new core copy of ``EDGE_HOLD`` belongs under the
       core's take gate. On an ungated leaf it would reload every cycle, so an ``APPLY`` during a
       filter run would hold the x controller but not the x predictor, and the crossings check
       would find the holding bit captured without a qualifier.
     - serious
     - The ECO matches each release fine gate by the registers that it clocks and copies a changed
       enable as logic onto the existing gate's enable pin. New flip-flops are clocked below the
       gate of their register group, or get their enable as a data-side multiplexer.
     - equivalence check of the ECO level (ECO netlist against the resynthesized one), its
       crossings check (194 qualified bits of the holding register), and the part ``hold_apply``
       of the ECO level's ``apply`` run, which changes ``EDGE_HOLD`` across the filter run
       (sign-off of 7ba9603, ``runs/release_1_2.rst``)
   * - E2
     - The ring test writes ones to ``CTRL`` and expects only bit 0 back, so it fails at the ECO
       level with ``EDGE_HOLD`` at bit 1.
     - minor
     - The testbench patch reads bits 1 and 0 back, and the interface says that bits 15 to 2 read
       0.
     - ``ring`` at the ECO level
   * - E3
     - CI at release 1.1 takes about 15 minutes, of which the mutants take about 7. A second level
       repeating lock, design, bench, coverage and mutants, with a resynthesis for its early check,
       comes to at least 23 minutes.
     - minor
     - The release RTL and testbench do not change, so CI runs bench, coverage and mutants on the
       ECO level only, and the early check on both levels (the ECO level on its resynthesized
       netlist), in two lanes side by side.
     - CI rehearsal in the release record (``runs/release_1_2.rst``): 14.3 minutes at the
       lanes' default threads

133 MHz grade
-------------

The plan's speed-grade section was read with the requirements and the locked limits of both
grades (``signoff/chert_ct.limits.toml`` and ``signoff/chert_ct_133.limits.toml``), working the
grade's clock through the budgets of release 1.2. The timing arithmetic, the cycle budget, the
SRAM hold figures, the port budgets, the power and IR estimates and the ring and scan clocks held.
The findings concern the SRAM reads, how the grade is built beside the releases, and its
utilization.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The read budget used a plain flip-flop's setup and no derate on the clock paths. At the
       slow corner a 512x64 frame read takes 6.88 ns with the 5% late derate, and the capture
       register ``sg13g2_sdfrbpq_1`` needs about 0.30 ns of setup, so a read takes about 7.20 ns
       of the 7.275 ns left after uncertainty. With the macro clock at its branch's own arrival,
       the early and late derates take 0.2 ns, and every read bit of the four frame macros fails
       by about 0.13 ns.
     - serious
     - The read is budgeted with the scan flip-flop's setup and the derates. Each 512-word
       macro's clock pin leads its own ``A_DOUT`` capture registers by at least 0.2 ns at the
       slow corner, bounded by capture hold at the fast corner.
     - own clock-tree script (``tests/signoff/clock_tree.sh`` with ``CHECK_READ_LEAD_NS=0.2``)
       on the grade's layout, and sign-off setup slack at the slow corner
   * - G2
     - Merging the edge-hold change into the mainline RTL would remove ``eco/edge_hold/``, so a
       clean checkout could no longer rebuild release 1.1's layout or sign off the ECO level.
     - serious
     - Release 1.1's files and ``eco/edge_hold/`` stay as they are. The grade's sources are
       release 1.2's patched copies with the grade's own patch on top (``grade_133/``). A shared
       script may change only where release 1.1's final netlist and DEF stay the same, which
       held until release 2.1 gave every level a new layout, and ``make signoff`` signs off all
       three levels.
     - the release 2.0 run from a clean clone (``runs/release_2_0.rst``)
   * - G3
     - The grade keeps the outline, but its cells grow with the pipeline registers and the
       repair for the shorter clock, so its starting utilization rises above the 46% that sized
       the outline. A check held to 46 ± 2% fails once the cells grow by about 4%.
     - minor
     - The outline is kept. The grade's starting utilization is measured from its own cells and
       recorded (46.47% at the grade's floorplan of 6bc2605, 47.38% with the first patch of 494a433, against 46.13% for release 1.1),
       and the final utilization keeps the bound of 60%.
     - own utilization script and the flow check with ``CHECK_START_BAND=none``, on the grade's
       floorplan and final layout

Maintenance release 2.1
-----------------------

The plan for release 2.1 was read with the grade's files, the make rules, the sign-off
configurations and records, and the sign-off command's description of its ``rebuilt``, ``record``
and bench checks. Its diagnosis held: the grade's layout differs between clean builds after the
clock tree stage, while release 1.1's final netlist and DEF repeat. The search for the cause is
recorded in ``runs/rebuild.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The GDS is streamed with KLayout's default options, which write the time of writing into
       the file. Two clean builds of the same layout then give GDS files that differ in their
       time stamps alone, so no GDS equals a committed checksum.
     - serious
     - The GDS is streamed without time stamps (``flow/scripts/stream_gds.py``), which changes
       no shape, netlist or DEF.
     - two streams of release 1.1's final DEF giving equal files, and the GDS checksums of two
       clean builds at every level
   * - M2
     - Committing the final netlist of each level adds several megabytes for every build, in a
       repository whose whole history packs to 3.4 MB.
     - serious
     - The LEF and the Liberty models are committed as views, and the final netlist, DEF and
       GDS are covered by a committed SHA-256 list for each level, written by the same make rule
       as the built list (``views/README.rst``). Both are named in ``[[rebuilt]]``.
     - ``rebuilt`` at every level in the release run
   * - M3
     - If make signoff writes the committed views, the check compares each file with itself, and
       a build whose ECO stage inserts 155 hold buffers instead of 57 passes.
     - serious
     - ``make signoff`` writes views and lists only under ``build/views/``, ``make views-commit``
       copies them into ``views/``, and ``make signoff`` fails where ``views/`` differs from
       the checked-out commit.
     - the release run's ``rebuilt`` items, and ``rebuilt`` seen to fail on a committed list
       with one checksum changed (``runs/rebuild.rst``)
   * - M4
     - The layout thread count came from the environment where it was set, and a hand-off record
       ran with 4 threads, so a rebuild with another count or from another checkout path gives
       another netlist. No record named the versions of the tools and the kit.
     - serious
     - ``LAYOUT_THREADS`` in the Makefile sets the count for every stage and enters each stage's
       signature. ``make signoff`` first prints it with the versions of OpenROAD, Yosys,
       KLayout, the kit and the sign-off command, and the release record repeats them.
     - the two proving builds from different checkout paths, one of the grade alone and one
       inside ``make -j3 signoff``
   * - M5
     - The design check allows twelve bench runs at most, all together under 40 seconds. A
       thirteenth run for mutant 96 fails it in CI, and a test in the workload or idle run moves
       the power figure, ``bench_cycles`` and the idle window.
     - serious
     - New tests run inside the existing runs other than the workload and idle runs, after their
       main body. The bench's total time before and after is recorded (``runs/mutants.rst``).
     - the design and bench checks at every level, and the CI rehearsal time
   * - M6
     - The grade had no testbench patch of its own, so a test whose expected cycle differs at the
       grade has no place.
     - minor
     - Such a test goes into a testbench patch of the grade, whose design file is checked
       against the shared run list as the edge-hold one is. No test of release 2.1 needed one:
       the pause test for mutant 96 sends last words after pauses of 14 to 18 cycles, which
       covers the release's branch enable and the grade's, so the grade keeps release 1.2's
       patched testbench.
     - the bench check at the grade (``runs/mutants.rst``)
   * - M7
     - The model's unit tests ran before the patched model was written on a clean clone.
     - minor
     - ``make test-model`` depends on the rule that writes the patched model and runs the unit
       tests of the edge-hold model (``tests/test_model_edge_hold.py``) beside release 1.1's.
     - ``make test-model`` in CI from a clean clone (68 tests)
   * - M8
     - The release records gave no checksums of the released final files.
     - minor
     - The release 2.1 record gives the checksums of every level's final netlist, DEF and GDS,
       and says whether release 1.1's netlist and DEF equal those of its record.
     - ``runs/release_2_1.rst``
