Mutant survivors
================

The mutants check of sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs the twelve bench runs on each. It was run as
``signoff run signoff/chert_ct.toml --only mutants -j 4 --out OUT`` on commit 8f6edfc, before the
changes below, and again on 09d7f81. The RTL and the draw did not change between
the two runs.

Before
------

::

   PASS  mutants      2 of 2 items passed, 424 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Six mutants survived. Each was repeated with its ``mutants/runs/NUMBER.log.cmd`` and traced
through the RTL to decide whether a difference can reach the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - cause
     - answer
   * - 0
     - ``subpix_fit.v:76``, bit 18 of ``read_data`` stuck at 1 in ``read_data == score_q``
     - The compare can only change when the right or lower neighbour is 2\ :sup:`18` below the
       minimum, or when both neighbours equal it. The first is impossible, and the second happens
       only on the search edge, where the axis is flagged anyway. Scores of 2\ :sup:`18` and more
       do not help, so the mutant is equivalent.
     - proof ``fit_curvature``
   * - 14
     - ``chert_ct.v:214``, ``filter_enable_q`` stuck at 1
     - The filter gate closes only on an idle ``filter_unit``, whose operand registers are then
       zero and whose accumulator holds. Clocking it idle changes nothing.
     - proof ``filter_gate``
   * - 17
     - ``clock_gate.v:8``, ``scan_en`` inverted at the SCE pin of the memory gate
     - With ``scan_en`` low, as the interface requires in functional operation, the memory
       branch runs on every edge. ``cam_if`` and ``corr_seq`` make every macro access on an edge
       at which the gate runs anyway. Shifting through the memory branch is not part of the RTL,
       because the chains are stitched after floorplanning, and a change that shows only with
       ``scan_en`` high is set aside by the mutants check.
     - proofs ``memory_cover`` and ``memory_gate``
   * - 31
     - ``corr_seq.v:110``, ``row_q == 6'd47`` stuck at 0 in ``copy_last_read``
     - A copy reads on past its 144th pair, twice, and writes reference words 144 and 145. A search
       claimed within four cycles of the copy's end would keep a reference write enable on
       through its passes, but a claim needs a whole frame of 800 words, and the copy ends about 290
       cycles after its claim.
     - proofs ``claim_spacing`` and ``copy_tail``
   * - 91
     - ``subpix_fit.v:108``, ``step_q == STEP_RESULT`` stuck at 0
     - The fit steps on through 17 to 31 and stays busy for 14 more cycles. Only the filter and
       score gate enables use its busy flag. The filter gate is open in those cycles anyway, but
       the score gate stays open, so a score read that reaches the core in those cycles is
       answered one core cycle sooner. The interface document gives no exact answer time (normally
       5 to 8 ring cycles after the packet), so no test written from it can tell the two apart,
       nor is the mutant equivalent.
     - none, listed below as a miss; ``score_gate`` shows the difference
   * - 93
     - ``cam_if.v:170``, ``frame_word`` stuck at 1 in the word write
     - The frame writer also writes in cycles without an accepted word, at the place of the next
       word, which that word then overwrites. While ``cam_sof`` is high with ``cam_valid`` low,
       it writes over word 0 of line 0 instead. No run drove the camera pins while ``cam_valid``
       was low, and only a search at the (−9, −9) clamp reads that word.
     - test ``cases_b``

Test for mutant 93
------------------

``cases_b`` now sends the frames of its four cases with gaps in 2% of the words, and while
``cam_valid`` is low it drives random values on ``cam_data``, ``cam_sof`` and ``cam_eol``, which the
interface makes meaningless then (section Ports). Its ``flat`` case searches three frames at the
clamp. On mutant 93 the run fails with::

   ERROR cycle 73958 ring cycle 15660 (626420.025 ns): frame 5 (accepted at cycle 70296):
   mir_tip/mir_tilt/sts_edge e3c8/f000/1, the model expects db48/f000/1 (set 6) (specification, Arithmetic)
   ERROR cycle 74041 ring cycle 15678 (627123.035 ns): register 0x13 read 00f880, expected 00f000 (interface, Registers)
   BENCH FAIL 4 errors

Proofs
------

The proofs are in ``tests/formal`` and run with ``tests/formal/run.sh`` (``tests/formal/README.rst``
lists what each one assumes). All run on smtbmc with z3. Each has a ``wrong`` task, a visible change
checked in the same way, which must fail, and each did. ``score_gate`` compares the score branch
with the fit as written and with mutant 91, 27 cycles from reset::

   PASS fit_curvature proof: sby PASS, as expected
   PASS fit_curvature wrong: sby FAIL, as expected
   PASS filter_gate proof: sby PASS, as expected
   PASS filter_gate wrong: sby FAIL, as expected
   PASS memory_cover proof: sby PASS, as expected
   PASS memory_cover wrong: sby FAIL, as expected
   PASS memory_gate proof: sby PASS, as expected
   PASS memory_gate wrong: sby FAIL, as expected
   PASS claim_spacing proof: sby PASS, as expected
   PASS claim_spacing wrong: sby FAIL, as expected
   PASS copy_tail proof: sby PASS, as expected
   PASS copy_tail wrong: sby FAIL, as expected
   PASS score_gate difference: sby FAIL, as expected
   PASS score_gate same: sby PASS, as expected

The counterexample of ``score_gate difference`` is a score read requested in the cycles after the
fit's done flag, while scoring is low: the mutant answers it one cycle before the design does. The
request there is a free input that drops between cycles, where ``sts_xfer`` would hold it until the
answer, so the trace shows the gate's one-cycle wake-up rather than a whole ring access.

The whole set took 65 minutes, most of it in ``score_gate``. With ``opt_clean`` added to its script
after that run, its two tasks gave the same verdicts in 12 and 16 minutes.

The counterexample of ``fit_curvature wrong`` shows the scores that a test would need if bit 18 of
``score_q`` were stuck at 1 in the other compare: left neighbour 0x60202, minimum and right neighbour
0x20202, so the left neighbour is exactly 2\ :sup:`18` above the minimum. That change is visible,
mutant 0 is not.

The first attempts at ``fit_curvature`` and ``filter_gate`` compared only the outputs and ran for
30 minutes (smtbmc z3) and several minutes (abc pdr) without a verdict. Both close by k-induction
once the registers of the two copies are compared as well. ``filter_gate`` then still needed the
two copies of the multiplier's carry-save tree to be taken as one function.

After
-----

::

   PASS  mutants      2 of 2 items passed, 423 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   93,control,caught,"test=cases_b,seed=12","rtl/cam_if.v:170: u_cam_if.frame_word stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - all mutants caught
     - 26 of 30
     - 26 of 30
   * - control mutants caught
     - 18 of 20
     - 19 of 20
   * - survivors answered
     - none
     - 93 by a test; 0, 14, 17 and 31 by proofs
   * - bench runs, simulated seconds in all (budget 40)
     - 22.1
     - 19.9
   * - coverage, lines and branches
     - not measured
     - 100 % (958 of 958) and 100 % (447 of 447)

The mutants check still counts 0, 14, 17 and 31 as survivors, since its own equivalence analysis
does not finish on this design. The bench times are the sums of the runs' own wall times, from the
mutants run before and from ``signoff run signoff/chert_ct.toml --only design,bench -j 4`` after,
which reported ``PASS  bench  16 of 16 items passed, 85 s`` (12 runs, the one ``dut``, the two
clocks and the reset). Coverage is ``signoff run signoff/chert_ct.toml --only coverage -j 4``.
Both runs after the change, and the second mutants run, shared the machine with two solver processes
of an abandoned proof attempt, so their times are if anything high.

Open
----

- Mutant 91 is a miss. Its only effect at the ports is a score read answered one core cycle sooner
  in the 14 cycles after a fit, which the interface leaves free, and it is not equivalent.
  ``score_gate`` shows the earlier answer with the fit started from an input and the request held
  for single cycles, not on the whole core.
- ``fit_curvature`` assumes the first-minimum order of the four neighbours that the fit reads,
  which the bench checks through ``MIN_INDEX`` and ``MIN_SCORE`` but no proof covers.
- ``filter_gate`` takes the two multiplier trees as one function, and the memory proofs model the
  macros by their read port alone. The two steps that rest on reading the RTL are named in
  ``tests/formal/README.rst``.
- The proofs are not run by ``make`` or by CI, only by ``tests/formal/run.sh``.

Release 1.2, ECO level
----------------------

At the ECO level the mutants are drawn from the patched RTL and run on the patched testbench,
whose edge-hold tests run inside five of the twelve runs
(``signoff run signoff/chert_ct_edge_hold.toml --only lock,design,bench,coverage,mutants -j 4``
at 8cb5909):

::

   PASS  coverage     lines 100% (963 of 963), branches 100% (455 of 455)
   PASS  mutants      all: 86.667%, 26 of 30 caught (1 proved equivalent, 2 set aside); control: 95%, 19 of 20 caught

The survivors are 0, 14, 17, 31 and 91 as above, with the patch moving only their line numbers,
and none of the 50 drawn mutants lies in the edge-hold logic. The proofs of 0 and 14 read
``subpix_fit`` and ``filter_unit``, which the patch changes, so ``make formal-edge-hold`` runs
them on the patched RTL in a copy of the tree, with the filter harness given the new hold inputs
as free inputs shared by the design and the mutant (``eco/edge_hold/formal.patch``):

::

   PASS fit_curvature proof: sby PASS, as expected
   PASS fit_curvature wrong: sby FAIL, as expected
   PASS filter_gate proof: sby PASS, as expected
   PASS filter_gate wrong: sby FAIL, as expected

The proofs of 17 and 31 read only modules that the patch leaves as they are. Two further draws
were run once to probe the bench: ``--seed 2`` passes (28 of 30, 17 of 20); ``--seed 3`` catches 24
of 30 over all modules, below the bar, with every survivor in release 1.1's logic (``corr_seq``,
two SRAM read-data bits, the request synchronizer's reset, ``sts_xfer`` and ``cam_if``), and the
edge-hold mutants of both draws (``edge_hold_q`` of the ring node, ``hold_y`` of the filter unit)
were caught. Those survivors are listed as a weakness in the README and have no test yet.

Release 2.0, 133 MHz grade
--------------------------

At the grade the mutants are drawn from the grade's RTL and run on release 1.2's patched
testbench, which is locked, at 7.50 ns
(``signoff run signoff/chert_ct_133.toml --only lock,design,bench,coverage,mutants -j 6`` at
6bc2605):

::

   PASS  coverage     lines 100% (981 of 981), branches 100% (459 of 459)
   PASS  mutants      all: 86.667%, 26 of 30 caught (1 proved equivalent, 2 set aside); control: 90%, 18 of 20 caught

The survivors over all modules are 0, 14, 17 and 31 as at the released levels, and in control
logic 91 and a new one, 96: ``counting_awake`` inverted in ``counting_awake | ready_q``, the
grade's branch enable of the camera interface. ``make formal-grade`` runs the proofs on the
grade's RTL in a copy of the tree, with the filter harness given the edge-hold inputs and then
the grade's step numbers (``eco/edge_hold/formal.patch``, ``grade_133/formal.patch``). The
memory cover harness's invariant that a registered ``cam_valid`` comes with a cleared idle count
is replaced by one that a taken word comes with the branch enabled, since the count now lags the
port register by a cycle:

::

   PASS fit_curvature proof: sby PASS, as expected
   PASS filter_gate proof: sby PASS, as expected
   PASS memory_cover proof: sby PASS, as expected
   PASS memory_gate proof: sby PASS, as expected
   PASS claim_spacing proof: sby PASS, as expected
   PASS copy_tail proof: sby PASS, as expected
   PASS memory_cover difference: sby FAIL, as expected

So 0, 14, 17 and 31 change no output at the grade either. Mutant 96 does change what the memory
branch does: the ``difference`` task runs the cover property on the mutated camera interface and
fails 20 cycles after reset, when a start-of-frame word is taken in the last ready cycle after a
gap of exactly 16 cycles without ``cam_valid``, and the branch enable has already fallen, so the
word's write comes on a disabled edge. The locked testbench has no pause of exactly that length
before a frame, so mutant 96 stays listed as a survivor, with a test of such a pause for when the
bench is unlocked after the release. Mutant 91 stays a listed miss, for the reason above.

Testbench after release 2.0
---------------------------

With the testbench no longer locked, the survivors of three draws were answered at every level:
the default draw and the two probe draws ``--seed 2`` and ``--seed 3``. Each draw was run as
``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 4`` on 187cb86 before the change
and on b150916 after it, on sources made by ``make eco-edge-hold-sources grade-133-sources``.
The RTL and the draws did not change. The mutant numbers below are each draw's own, and the
number at the ECO level or the grade is given where it differs from release 1.1's.

Tests
~~~~~

The new tests are parts that run inside existing runs after their main body and start from both
resets, as the edge-hold parts do. None runs in ``workload`` or ``idle``. Every level has the
behaviour that they check, so they are in the shared testbench, and ``eco/edge_hold/tb.patch`` was
renewed on the new lines with its hunks unchanged. The pause test steps through both the
release's limit of 16 edges and the grade's of 17, so the grade needs no patch of its own.

.. list-table::
   :header-rows: 1

   * - run, part
     - what is checked
     - mutant
   * - ``roles``, ``gain_rounding``
     - An even ``K_POS`` is chosen so that its product puts the first predicted centre after a copy
       one step from the centre that ``K_POS`` + 1 gives, with ``K_VEL`` at 0. ``PRED`` and the next
       search follow the predictor's rounding (specification, section Arithmetic). The odd value
       is run as well.
     - 0 of ``--seed 2``, ``core_k_pos`` bit 0 stuck at 1 at a take
   * - ``camera``, ``last_word_pause``
     - A copied and a searched frame whose last words follow pauses of 14 to 18 cycles without
       ``cam_valid`` while the correlator is free, then scores 0 to 14, which the first reads of a
       search give (interface, sections Camera interface and Release 2.0).
     - 96 of the default draw at the grade
   * - ``camera``, ``held_start``
     - A word with ``cam_sof`` and ``cam_eol`` offered in place of a searched frame's last word while
       the correlator is busy. The monitor now fails when a word with ``cam_sof``, or without
       ``cam_eol``, is held in that place for 4 cycles, since it cannot complete the frame
       (interface, section Camera interface).
     - 93 of ``--seed 3``, ``sof_q`` stuck at 0 in ``held_word_cannot_complete``
   * - ``camera``, ``read_data_bytes``
     - ``SCORE_READ`` and core ``READ`` packets with data bytes ``0x03`` and ``0xFF`` while
       ``sts_error`` is set leave the flag set and capture no frame (interface, section Register
       ring).
     - 100 of ``--seed 3``, a score read decoded as a write for ``cmd_clear_error``
   * - ``cases_b``, ``max_scores``
     - Every score after the maximum-score case, where all 225 are 587,520 (interface, section
       Registers).
     - 17 of ``--seed 3``, ``u_score.read_data_q[19]`` stuck at 0

Mutant 96 delays the write of a word taken at the 17th edge after the last ``cam_valid`` by one
enabled edge, because the branch enable falls for one cycle after it. The delay is seen only when
that word is the last of a claimed frame, where the delayed write takes the odd macro in the cycle
of the claim's first read. After a copy that lost its first read, the run fails with::

   ERROR cycle 83621 ring cycle 15679 (627153.750 ns): register 0x17 read 00343a, expected 00329a (interface, Registers)
   ERROR cycle 84053 ring cycle 15760 (630393.750 ns): score 0 read 0213ba, the last search gives 0212d8 (interface, Registers)

The other tests fail on their mutants at release 1.1 with these first lines::

   ERROR cycle 34401 ring cycle 7284 (291372.235 ns): register 0x15 read 00ff01, expected 00ff00 (interface, Registers)
   ERROR cycle 104624 ring cycle 22154 (886161.045 ns): cam_ready low with 799 words of frame 2 in, 5 cycles after the last word, while the memory branch runs (interface, Camera interface)
   ERROR cycle 117172 ring cycle 24811 (992442.605 ns): sts_error is 0, expected 1 (interface, Mirror and status outputs)
   ERROR cycle 152908 ring cycle 32378 (1295126.525 ns): score 0 read 00f700, the last search gives 08f700 (interface, Registers)

Proofs
~~~~~~

``idle_count`` is a new proof, and ``copy_tail`` has five new tasks on the mutated ``corr_seq``
of the probe draws (``tests/formal/README.rst``). ``copy_tail`` compares the pass address only
while a search runs, and with ``ROW_MUTANT`` it takes the copy's row from its live address. Its
``proof`` task on mutant 31 passes as before. Mutant 11 of ``--seed 3``, the filter gate's SCE
pin on an inverted ``scan_en``, holds the filter gate open in functional operation, which is the
case that ``filter_gate`` proves for mutant 14. ``tests/formal/run.sh copy_tail idle_count`` on
release 1.1's RTL gave the lines below, and ``make formal-grade-idle`` passed both tasks of
``idle_count`` on the grade's ``cam_if``. The ECO level keeps release 1.1's ``cam_if`` and
``corr_seq``, and the grade keeps its ``corr_seq``. The script now runs at most two tasks of a
proof at a time.

::

   PASS copy_tail proof: sby PASS, as expected
   PASS copy_tail wrong: sby FAIL, as expected
   PASS copy_tail write_data: sby PASS, as expected
   PASS copy_tail write_even: sby PASS, as expected
   PASS copy_tail pass_address: sby PASS, as expected
   PASS copy_tail row_alternate: sby PASS, as expected
   PASS copy_tail row_stuck: sby PASS, as expected
   PASS idle_count proof: sby PASS, as expected
   PASS idle_count wrong: sby FAIL, as expected

The ``wrong`` task of ``copy_tail`` runs without ``ROW_MUTANT``, so no visible change was run on the
two row tasks' harness. ``make formal``, ``make formal-edge-hold`` and ``make formal-grade`` were
not run as a whole after the change.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (187cb86), all and control
     - after (b150916), all and control
     - survivors after
   * - release 1.1, default
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 0, 14, 17, 31, 91
   * - release 1.1, ``--seed 2``
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 3, 94, 99, 103, 109
   * - release 1.1, ``--seed 3``
     - 24 of 30 (FAIL), 17 of 20
     - 25 of 30 (FAIL), 19 of 20
     - 10, 11, 15, 18, 21, 102
   * - ECO level, default
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 0, 14, 17, 31, 91
   * - ECO level, ``--seed 2``
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 3, 95, 100, 104
   * - ECO level, ``--seed 3``
     - 24 of 30 (FAIL), 17 of 20
     - 25 of 30 (FAIL), 19 of 20
     - 10, 11, 15, 18, 21, 102
   * - grade, default
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 0, 14, 17, 31, 91
   * - grade, ``--seed 2``
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 3, 94, 98, 103
   * - grade, ``--seed 3``
     - 24 of 30 (FAIL), 17 of 20
     - 25 of 30 (FAIL), 19 of 20
     - 10, 11, 15, 18, 21, 102

The mutants check counts a proved mutant as a survivor, since its own equivalence analysis does not
finish on this design, so ``--seed 3`` stays under its bar of 26 with five survivors over all
modules that no test can reach. Every survivor after the change is answered as follows.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - answer
   * - default, 0, 14, 17, 31
     - as in section Before
     - proofs, as before
   * - default, 91
     - fit busy for 14 more cycles
     - listed: a score read answered one core cycle sooner, which the interface leaves open
   * - ``--seed 2``, 3
     - ``row_q + 6'd1`` of the copy with bit 1 stuck at 0
     - proof ``copy_tail row_alternate``
   * - ``--seed 2``, 94 (95 at the ECO level)
     - bit 4 of ``idle_count_q`` inverted in its increment
     - proof ``idle_count``
   * - ``--seed 2``, 99 (100 at the ECO level, 98 at the grade)
     - ``copy_read_3_q`` stuck at 1 as the condition of the odd reference write data
     - proof ``copy_tail write_data``
   * - ``--seed 2``, 103 (104 at the ECO level)
     - ``stage1_q`` of ``cfg_xfer``'s request synchronizer never reset
     - open, no proof yet
   * - ``--seed 2``, 109 (release 1.1 only)
     - ``reference_write_even_q`` stuck at 0 while searching
     - proof ``copy_tail write_even``
   * - ``--seed 3``, 10
     - bit 7 of ``pass_address_q`` inverted at a copy claim
     - proof ``copy_tail pass_address``
   * - ``--seed 3``, 11
     - SCE pin of the filter gate on an inverted ``scan_en``
     - proof ``filter_gate``
   * - ``--seed 3``, 15
     - bit 43 of ``u_live_b1_even.read_data_q`` cleared in cycles without a capture
     - open, no proof yet
   * - ``--seed 3``, 18
     - ``stage2_q`` of ``cfg_xfer``'s request synchronizer never reset
     - open, no proof yet
   * - ``--seed 3``, 21
     - a score read goes from ``STATE_SCORE`` to state 7, which acknowledges as ``STATE_DONE`` does
     - listed: the answer comes one core cycle sooner, which the interface leaves open, as for 91
   * - ``--seed 3``, 102
     - ``row_q + 6'd0`` in the copy
     - proof ``copy_tail row_stuck``

The three open ones change no output as far as the RTL reads. Mutants 103 and 18 let one stage of
the request synchronizer differ only between the assertion of a core reset and its first clock
edge, while the configuration registers and the acknowledge are held in reset, and the ring side
clears the request asynchronously with the same pin. A proof needs both clocks, the four reset
synchronizers and a ratio of the clocks. Mutant 15 changes the even macro's captured data only in
cycles after one without a capture, and the search and the copy use an even capture only in the
cycle after it is made. No test can catch them.

Bench time
~~~~~~~~~~

The bench time is the sum of the twelve runs' wall times from
``signoff run signoff/LEVEL.toml --only design,bench -j 4``, on 187cb86 before and b150916 after.
Every run passed at every level after the change, and ``--only coverage`` gave 100% of lines and
branches at every level on b150916 (958 of 958 and 447 of 447 at release 1.1, 963 and 455 at the
ECO level, 981 and 459 at the grade).

.. list-table::
   :header-rows: 1

   * - level
     - before, s
     - after, s
     - budget, s
   * - release 1.1
     - 14.9
     - 17.3
     - 40
   * - ECO level
     - 21.4
     - 24.1
     - 40
   * - grade
     - 21.1
     - 24.4
     - 40

Proofs of the open survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three survivors left open above were traced through the RTL again and now have proofs in
``tests/formal``. Their lists were reproduced on 6760819 with
``signoff run signoff/chert_ct.toml --only mutants --seed N`` (``-j 4`` for ``--seed 2``, ``-j 2``
for ``--seed 3``), which gave the survivors and texts of the table above, among them::

   note: survivor 103 (control): rtl/sync_2ff.v:13: u_cfg_xfer.u_sync_request.stage1_q is never reset
   note: survivor 15 (all): rtl/sram_512x64.v:38: u_live_b1_even.read_data_q[43] stuck at 0 in 'read_data_q <= macro_read_data;', in the logic of u_live_b1_even.read_data_q (Yosys's $mux, pin A, bit 43 of 64)
   note: survivor 18 (all): rtl/sync_2ff.v:13: u_cfg_xfer.u_sync_request.stage2_q is never reset

A lost reset leaves the stage as a plain flip-flop, so the first stage of mutant 103 samples
``request_q`` at every ``clk`` edge while the core reset is held, and not only before the first
edge as stated above. The request is cleared from the same ``rst_n`` pin through
``u_rst_core_in_ring``. After the pin rises the ring half offers the holding register again and
raises the request at the fourth ``ring_clk`` edge at the earliest, while the core reset ends at the
second ``clk`` edge. ``request_reset`` proves that ``cfg_xfer`` gives the same outputs when every
``ring_clk`` interval holds a ``clk`` edge, which the clock periods of the interface always give
(interface, section Ports). Without that relation its ``difference`` task fails. Both pins are released together
and ``ring_clk`` makes four edges before the second ``clk`` edge, so the mutant samples the offered
request in reset and sees it one cycle early. A ring reset then cuts the request, and the mutant
takes a holding register that the design never takes. That sequence is outside the interface, so
no test can give it.

Mutant 18 loses the reset of the second stage. The first stage is cleared while the core reset is
held, so the second stage differs from the design only between the assertion of the reset and the
next ``clk`` edge, and the take that it may enable then meets the acknowledge and the
configuration registers in reset. ``request_reset stage2`` proves that with both clocks free.

Mutant 15 clears bit 43 of ``u_live_b1_even.read_data_q`` at an edge of the memory branch without
a capture. ``corr_seq`` takes the capture for a copy only in the cycle after it is made, and the
rotator takes it into ``pair_q`` at every edge of the array branch. A search reads a pair in every
cycle, so a window is built from three fresh captures, except at the start of a search with the
early groups. There the oldest pair predates the search, and the window offset of 13 to 15 leaves
out its bit 43. ``live_capture`` proves that ``corr_seq`` and the rotator give the same outputs on
the wrapper as written and mutated, with the memory gate enable free apart from the reads and
captures that ``memory_cover`` covers. A bounded run with two added assertions showed that a copy's
use of a buffer 1 capture and a buffer 1 window at an offset of 5 or more, which takes bit 43 of
the newest pair, are both reached under its assumptions.

``tests/formal/run.sh request_reset live_capture`` on 285dc96 gave the lines below in 342 s. The
passing tasks of ``request_reset`` took 83 s each on ``abc pdr``, and ``live_capture proof`` closed
by k-induction at 16 steps (8 cycles) in 244 s.

::

   PASS request_reset proof: sby PASS, as expected
   PASS request_reset stage2: sby PASS, as expected
   PASS request_reset difference: sby FAIL, as expected
   PASS request_reset wrong: sby FAIL, as expected
   PASS live_capture proof: sby PASS, as expected
   PASS live_capture wrong: sby FAIL, as expected

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - before
     - after
   * - ``--seed 2``, 103 (104 at the ECO level)
     - open, no proof yet
     - proof ``request_reset``, with a ``clk`` edge in every ``ring_clk`` interval
   * - ``--seed 3``, 15
     - open, no proof yet
     - proof ``live_capture``
   * - ``--seed 3``, 18
     - open, no proof yet
     - proof ``request_reset stage2``

The ECO level and the grade keep the request handshake, ``sync_2ff``, ``reset_sync``,
``corr_seq``, ``rotator`` and the wrappers of release 1.1. ``request_reset`` was run once more in a
copy of the tree on the ECO level's ``cfg_xfer``, with the harness widened to its 194-bit set and
``core_edge_hold``, and its four tasks gave the same verdicts. That copy of the harness is not kept,
``make formal-edge-hold`` and ``make formal-grade`` do not run the two proofs, and ``make formal``
was not run as a whole. The mutants check still counts the three as survivors, so ``--seed 3``
stays at 25 of 30.
