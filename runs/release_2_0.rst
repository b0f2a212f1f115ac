Release 2.0 runs
================

Release 2.0 is the 133 MHz grade (``grade_133/README.rst``) beside releases 1.1 and 1.2. It is
released once a clean clone of one commit gives SIGNOFF PASS at all three levels with every own
script passing, and ``make signoff-release`` passes at all three. No run has done so yet.

Run of c4ed719
--------------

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
