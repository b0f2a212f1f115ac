Release 2.0
===========

Release 2.0 is the 133 MHz grade (``grade_133/README.rst``) beside releases 1.1 and 1.2, signed
off as the third level ``chert_ct_133``. It is commit f63ffa5. A clean clone of that commit gave
SIGNOFF PASS at all three levels with every own script passing, release 1.1's final files byte
for byte as in its record, and then ``make signoff-release`` passed at all three levels.

The run
-------

A clean clone of f63ffa5, with the specification's locked limits beside it and ``HOME`` set to an
empty folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` from 05:56:37 by the machine's clock,
and then ``make signoff-release``. No other run used the machine. Release 1.1's layout and the
grade's were built side by side, 8 threads each, and the ECO level after release 1.1's. The three
sign-off commands ran side by side on 5 threads each, and then the own scripts of the three levels
side by side, each level's one after the other on 4 threads.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - minutes
   * - release 1.1's layout, synthesis to ``final.gds``
     - 05:56 to 07:18
     - 81
   * - ECO level, patched sources to ``final.gds``
     - 07:18 to 07:38
     - 20
   * - grade, synthesis to ``final.gds``
     - 05:57 to 08:03
     - 126
   * - three sign-off commands (DRC the longest check, 2,254 to 2,371 s)
     - 08:04 to 08:43
     - 40
   * - own scripts of the three levels
     - 08:43 to 08:57
     - 14
   * - ``make signoff`` in all
     - 05:56 to 08:57
     - 180.6
   * - ``make signoff-release``
     - 08:57 to 09:21
     - 24.1

Within the grade's 126 minutes the clock tree stage ended at 06:19, global route at 06:23, the
detailed route at 06:42, the clock ECO at 07:11, the ECO stage at 07:45 and the repair round on
its routed wires at 08:01. The ECO stage ended at -0.059 ns setup and +0.061 ns hold in the flow's
extraction, with 155 hold buffers, and the repair round took it to +0.073 ns and +0.047 ns with
one buffer at an SRAM input (worst SRAM input 0.477 ns), 22 new or resized cells, 70 nets routed
again and no marker.

Release 1.1's final files of this clone are byte for byte those of the clean clone of release
1.2's run (7ba9603), which were those of the clean clone of 75474fd: ``final.v``, ``final.def``,
the flow's ``synth.v`` and ``scan_chains.txt``.

Verdicts
--------

With ``--record``:

.. code-block:: text

   SIGNOFF PASS chert_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ct_edge_hold: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chert_ct_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's 29 checks are those of the release level: lock, design, size, structure, equiv,
crossings, grid, antenna, parasitics, electrical, slack, corners, routing, bench, placement,
exceptions, constrained, clocks, sdc, power, coverage, lvs, ir, macros, gatesim, rtl, mutants, drc
and goals. The run wrote the grade's 18 rows of ``runs/signoff.csv``; the rows of the two released
levels came out as recorded. ``signoff/pending`` was empty.

With ``--release`` (``make signoff-release``), on the same build:

.. code-block:: text

   SIGNOFF PASS chert_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chert_ct_edge_hold: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chert_ct_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level's ``record`` check compared its 20 figures with the rows just recorded
(``PASS  record  20 of 20 items passed``), and the ECO level's ``frozen`` check passed its 7
items again. Nothing is open at any level, and the release bars leave no item out.

Own scripts
-----------

Every own script passed at every level, and ``clock_slew`` is not applicable at any level, since no
SDC limits the slew on clock paths. The grade's lines (``build/signoff_scripts_grade``, shortened):

.. code-block:: text

   PASS scan_shift: 9 chains shifted with the lengths of build/grade_133/flow/scan_chains.txt
        (measured/expected 728/728 x 6, 727/727 x 2, 492/492) on build/grade_133/flow/final.v
   PASS reset_x: no control output unknown after both resets (synth.v and final.v: 245 core cycles checked)
   PASS loop_delay: loop_cycles 3665, frame_cycles 3660 (at most 3800) on build/grade_133/flow/final.v
   PASS idle_power: idle 3.400 mW, full load 76.803 mW, 4.4% (at most 15%), ... judged at typ_1p20V_25C,
        slow_1p08V_125C gives idle 2.788 mW, full load 63.876 mW, 4.4% (not judged)
   PASS utilization: starting 46.47% in build/grade_133/flow/floorplan.odb (recorded, the outline kept),
        56.30% in build/grade_133/flow/final.odb (at most 60.0%)
   PASS clock_tree: all limits met; insertion 2.957 ns at slow root (limit 3.0 slow, 0 missed); below the
        coarse gate 1.944 ns at slow array (limit 2.0 slow, 0 missed); branch mean from the clk mean
        0.072 ns at slow memory (+0.072) (limit 0.15, 0 missed); delay cells 0.853 ns at slow root
        (limit 1.0, 0 missed); SRAM least lead 0.294 ns at fast u_score (at least 0.000, 0 missed);
        SRAM read lead 0.703 ns at slow u_live_b0_even (at least 0.200, 0 missed); SRAM hold slack
        1.760 ns at fast u_live_b0_even (at least 0.000, 0 missed)
   PASS no_topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype) in build/grade_133/flow/final.gds
   N/A clock_slew: no file in grade_133/sdc limits the slew on clock paths (set_max_transition -clock_path)

The release level's lines are those of release 1.1's record, and the ECO level's those of release
1.2's, with the same figures (chains, loop and frame cycles, idle power, utilization, clock tree).

The grade against release 1.2
-----------------------------

Both columns come from this run: release 1.2 is its ECO level ``chert_ct_edge_hold``, whose
layout is release 1.1's with the edge-hold ECO. Slack is the sign-off's, with OCV and each level's
uncertainty, at 8.47 ns for release 1.2 and 7.50 ns for the grade.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``chert_ct_edge_hold``)
     - release 2.0 (``chert_ct_133``)
   * - ``clk`` period (ns)
     - 8.47
     - 7.50
   * - setup, func, slow / typical / fast (ns)
     - +0.568 / +2.104 / +2.947
     - +0.298 / +1.812 / +2.437
   * - setup, shift, slow / typical / fast (ns)
     - +23.270 / +25.405 / +26.555
     - +23.420 / +25.467 / +26.591
   * - hold, func, slow / typical / fast (ns)
     - +0.331 / +0.206 / +0.114
     - +0.339 / +0.193 / +0.080
   * - hold, shift, slow / typical / fast (ns)
     - +0.331 / +0.206 / +0.114
     - +0.339 / +0.192 / +0.080
   * - worst setup path, func, slow
     - ``u_filter_unit.subtract_q_reg`` to ``u_filter_unit.p_x_q[7]_reg/D``
     - ``lanes[9].u_lane.difference_q[1]_reg`` to ``lanes[9].u_lane.sum_low_q[8]_reg/D``
   * - worst hold path, func, fast
     - ``u_rotator.pair_previous_q[66]_reg`` to ``u_rotator.reference_q[54]_reg/SCD``
     - ``u_rotator.pair_q[17]_reg`` to ``u_corr_seq.live_address_q[5]_reg/SCD``
   * - recovery, func, slow (ns)
     - +2.101
     - +0.976
   * - mean clk arrival, slow (ns)
     - 2.506
     - 2.651
   * - port registers from the mean, clk, slow / fast (ns)
     - 0.162 / 0.070
     - 0.307 / 0.157
   * - clock tree: latest register, below the array gate, worst branch mean (own script, ns)
     - 2.666, 1.903, −0.093 (filter)
     - 2.957, 1.944, +0.072 (memory)
   * - SRAM read lead, least of the 512-word macros, slow (own script, ns)
     - 0.650 (``u_live_b1_even``)
     - 0.703 (``u_live_b0_even``)
   * - SRAM read lead, reference and score macros, slow (own script, ns)
     - 0.627 (``u_ref_odd``), 0.537 (``u_score``)
     - 0.809 (``u_ref_odd``), 0.438 (``u_score``)
   * - SRAM capture hold slack, fast, least (own script, ns)
     - 1.375 (``u_ref_even``)
     - 1.269 (``u_ref_even``)
   * - registers, logic cells, cells at synthesis
     - 6,277, 40,209, 46,829
     - 6,314, 40,828, 47,466
   * - placed cells (sign-off figure)
     - 55,287
     - 56,057
   * - hold buffers (clock tree, global route and ECO stages)
     - 303 (247, 47, 9), release 1.1's
     - 479 (301, 23, 155)
   * - cell area (µm²)
     - 948,922
     - 960,514
   * - utilization, starting and final (own script)
     - 46.13%, 55.62%
     - 46.47%, 56.30%
   * - wire length (µm), vias
     - 3,588,786, 368,021
     - 3,646,562, 373,576
   * - power, workload, typical (mW)
     - 74.240
     - 84.240
   * - idle power, typical (own script)
     - 2.911 of 67.329 mW, 4.3%
     - 3.400 of 76.803 mW, 4.4%
   * - static IR drop, VDD and VSS
     - 0.092% (1.10 mV), 0.071%
     - 0.108% (1.29 mV), 0.073%
   * - loop delay, frame interval (cycles, own script)
     - 3,663, 3,656 (31.03, 30.97 µs)
     - 3,665, 3,660 (27.49, 27.45 µs)
   * - scan chains
     - 7 × 723, 724, 492
     - 6 × 728, 2 × 727, 492
   * - mutants caught, all modules and control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

The grade's worst setup is in a correlator lane's tree from the absolute differences to the low
half-sum, which the grade's RTL patch leaves as release 1.1's, and its worst recovery is on the ring
reset's synchronizer into the core. Hold at the fast corner is 34 ps closer than release 1.2's, on a
scan path into the sequencer. Power rises with the clock, about 13.5% for 12.9% more cycles, and the
idle ratio stays near 4.4%. The hold buffer count of the ECO stage varies from build to build (57 on
the working build of ``runs/grade_133_clock_eco.rst``), since the grade's layout differs between
builds from the global route on.

Hand-off, proofs and picture
----------------------------

- The hand-off views of the grade were written from this build (``make handoff-grade``, 5.7
  minutes) and read back (``make handoff-check-grade``, 8.1 minutes with release 1.2's views, which
  it writes first): ``PASS handoff_check: 88 checks``, among them ``lef/pins_as_reference`` with
  151 pins (149 signal, 2 supply) and their 212 port shapes as in release 1.2's LEF. On this
  clean clone the first try of the read-back did not end: the grade's rule for release 1.2's LEF
  replaced the release's recipe inside ``handoff-edge-hold``, which then called itself. It was
  stopped, and the read-back ran with the rule of 02cdaad, which has no such rule.
- ``make formal-grade`` was not part of this run. Its proofs on the grade's RTL are recorded in
  ``runs/mutants.rst``.
- The layout picture ``runs/grade_133.png`` is this build's.

First run, of c4ed719
---------------------

A clean clone of c4ed719, with the specification's locked limits beside it and ``HOME`` set to an
empty folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` from 01:16 by the machine's clock.
Release 1.1's layout and the grade's were built side by side, 8 threads each, and the ECO level
after release 1.1's. The machine also ran the grade's development runs, a second sign-off and a CI
rehearsal during the run.

Release 1.1's final files of this clone are byte for byte those of the clone of release 1.2's run
(7ba9603), which were those of the clean clone of 75474fd: ``final.v``, ``final.def``,
``synth.v`` and ``scan_chains.txt``.

The layouts were done at 04:02, and the three sign-off commands ran side by side on 5 threads
each:

.. code-block:: text

   SIGNOFF FAIL chert_ct (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chert_ct_edge_hold: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL chert_ct_133 (not signed off): 26 passed; failed: rtl, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The grade's ``slack`` and ``electrical`` misses are on one net of the ECO stage's repair, with the
second repair round that answers them (record *Clock and SRAM input ECOs of the 133 MHz grade*).

``rtl`` failed at the release level on files that passed it before:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4201 s
           fail registers: 570 of 6268 registers' next states differ from the RTL: u_score_unit.memory_row_q[0], u_score_unit.memory_row_q[1], u_score_unit.memory_row_q[2], u_score_unit.memory_row_q[3], centre_x and 565 more
           fail macros: 4 of 1854 macro inputs differ from the RTL: u_ref_odd.u_sram/A_MEN, u_ref_odd.u_sram/A_REN, u_ref_even.u_sram/A_MEN, u_ref_even.u_sram/A_REN
           note: 45 registers of the RTL have no partner: u_ring_node.holder_code_q[2], u_filter_unit.u_mac.sum_q[3], ...

The same command, signoff 1.6d, passed ``rtl`` on the same release 1.1 netlist, layout and RTL in
release 1.2's run (``PASS  rtl  7 of 7 items passed, 1393 s``), and the grade's working build
passed it twice. The grade's level failed it in this run with the same registers and macro pins.
The ECO level, whose RTL differs, passed it. After the run was stopped, the same command with
``--only rtl`` on the same clone's files, the two levels side by side on 4 threads each, passed at
both (``SIGNOFF PARTIAL chert_ct``, ``SIGNOFF PARTIAL chert_ct_133``: 1 passed, each with the note
that 2 of about 21,000 compare points rest on random cycles), in about ten minutes. The failure
came with the run and not with the files; the run took three times as long on the check, on a
machine that ran four sign-offs and a CI rehearsal at once. The next release run will have the
machine to itself.

The run was stopped after the sign-off commands, before the own scripts and ``make
signoff-release``, since it could not give a release. Its rows of ``runs/signoff.csv`` are not
taken.
