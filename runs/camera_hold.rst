Camera port: the held last word
===============================

A reference is held, ``TRACK`` is applied and the correlator is still searching the previous
frame. The camera offers word 799 of the next frame without ``cam_eol`` (or with ``cam_sof``), the
port refuses it, and the camera withdraws it for a cycle and then offers the frame's true last
word. At release 1.1, release 1.2 and the 133 MHz grade the true last word was accepted at once,
the frame was released instead of searched, and one ``mir_valid`` came for two frames, with
neither ``DROP_COUNT`` nor ``sts_error`` showing it. The same happened when the malformed word was
offered for its two held cycles and withdrawn as ``cam_ready`` rose.

Cause and mend
--------------

The last-word hold of ``cam_if`` is lifted for a cycle when the word in the port register was
refused and cannot complete the frame (``held_word_cannot_complete``). It took that word as the
one still on offer, which holds only while ``cam_valid`` stays high, because only then must the
camera keep the word. Once ``cam_valid`` had fallen, the register still lifted the hold and left
the place of the last word free for one cycle. The term now also requires ``cam_valid``::

   wire held_word_cannot_complete = held_word & cam_valid & (sof_q | ~eol_q);

No other decision of ``cam_if`` reads the port register as the word on offer: the format check
reads only accepted words, and the grade's idle count reads ``valid_q`` as activity. The line is
release 1.1's and reaches the ECO level unchanged; the grade's RTL patch has it in the context of
a hunk and is renewed with it. The mend adds one input to one gate of the hold's cone and keeps
the two-cycle hold of a malformed word that stays on offer and the one-cycle stall after a
malformed second-last word.

Test
----

The camera run ends with five searched frames back to back. In the last four a malformed word is
offered in place of word 799, withdrawn, and followed by the true last word: no ``cam_eol`` for
one cycle, ``cam_sof`` for one cycle, and each of them for two cycles. The bench requires the
malformed word to be refused, ``cam_ready`` low when the true last word is first offered, that
word accepted no sooner than 3,600 cycles after the previous frame's last word, and five
``mir_valid`` strobes, each checked against the model.

``signoff run NAME.toml --only lock,design,bench`` at each level, on the RTL before the mend
(8e663a3's ``rtl/cam_if.v`` and grade patch) and after it:

.. list-table::
   :header-rows: 1

   * - level
     - before the mend
     - after the mend
   * - release 1.1 (``chert_ct``)
     - FAIL, camera run, 7 errors
     - PASS, 16 of 16
   * - ECO level (``chert_ct_edge_hold``)
     - FAIL, camera run, 7 errors
     - PASS, 16 of 16
   * - 133 MHz grade (``chert_ct_133``)
     - FAIL, camera run, 7 errors
     - PASS, 16 of 16

The first error is the same at every level::

   frame 2: cam_ready high for the last word after an unterminated word offered for one cycle and
   withdrawn, 803 cycles into the previous frame's search (interface, Camera interface)

Frames 3 to 5 fail the same way, so each case fails on its own, and the run ends with one
``mir_valid`` for five frames. The unchanged bench passed on the RTL before the mend. On the
mended RTL the true last word is accepted 3,656 cycles after the previous frame's, the frame
interval. The test adds about 19,000 cycles to the camera run (1,017.0 to 1,178.3 µs simulated at
release 1.1, 919.2 to 1,062.4 µs at the grade), and the twelve runs stay within the 40 seconds
that the bench check allows.

With ``--only lock,design,bench,coverage,mutants`` on the mended RTL (46e7aeb's RTL with the new
test, 3 threads each) every level passed all five checks, with 100% of lines and branches and the
same survivors as before (0, 14, 17, 31 and 91, `mutants.rst <mutants.rst>`_). ``make formal``,
``make formal-edge-hold``, ``make formal-grade`` and ``make formal-grade-idle`` passed on the
mended RTL, every proof proved and every wrong variant refuted.

The test does not check the exact cycle at which the held word is let go, beyond the lower bound
and the strobe count, and it runs at each level's default seed alone.

Layouts
-------

The mend changes the RTL of every level, so every level was built again, once, at 8 threads, from
the layout inputs of 46e7aeb: release 1.1's flow from synthesis (``make eco-edge-hold`` with
``make final``), the edge-hold ECO on its final database, and the grade from synthesis
(``make grade-133``). Placement runs without ``optimize_mirroring`` at every level now, since
every layout is new anyway.

The first build of the grade put 1,396 cells in the strip after the move west and then 366 more
from the column's gaps and halos, which ``clear_column`` moves to the strip's east edge at their
own height. Spread before ``clear_column``, the strip still reached 83% between 900 and 950 µm.
The spread was moved after it and the grade placed again. The strip's occupancy by 50 µm of y
(``x < 80 µm``):

.. list-table::
   :header-rows: 1

   * - placed database
     - fullest 50 µm of y
     - next
   * - grade, clean build of 5747a2f, no spread
     - 94.6% (850 to 900 µm)
     - 81.8% (900 to 950 µm)
   * - grade, spread before ``clear_column``
     - 82.6% (900 to 950 µm)
     - 81.1% (700 to 750 µm)
   * - grade, spread after ``clear_column`` (this build)
     - 63.8% (400 to 450 µm)
     - 63.4% (850 to 900 µm)

Flow figures of each level (slow corner setup, fast corner hold, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1's level
     - ECO level
     - grade
   * - placement
     - +0.092 ns (estimate)
     - not placed anew
     - -0.050 ns (estimate)
   * - global route
     - +0.286 ns, hold +0.000 ns, 82 hold buffers, no overflow
     - patch: 415 cells added, 297 removed (goals renewed to 436 and 312 from this plan)
     - +0.047 ns, hold +0.030 ns, 150 hold buffers, no overflow
   * - detailed route
     - 0 markers, 3.500 m
     - release 1.1's wires, 728 nets routed again
     - 0 markers, 3.515 m
   * - ECO stage, before and after its repair
     - -0.251 to +0.030 ns, hold +0.092 ns, 0 markers
     - the ECO's own route and repair of the changed nets
     - -0.244 to +0.008 ns, hold +0.096 ns, 0 markers (clock ECO first: 3 load moves, 1 gate move, 2 chain trims)
   * - final
     - +0.030 ns, hold +0.092 ns
     - +0.030 ns, hold +0.092 ns, 0 markers, netlist check 0 differences on 6,277 registers
     - -0.002 ns on one endpoint, hold +0.095 ns, 0 markers

Sign-off
--------

``signoff run signoff/NAME.toml -j 5 --record --out build/signoff/NAME`` at each level, three side
by side, and the own scripts of each level afterwards, on that working build. The grade's first
run still held the seven pending rows of the old layout, five of which failed as rows with
nothing under them, so it was run again with them removed (``build/signoff/chert_ct_133_pass``).
The electrical rows of the two release levels were added while the ECO level's run was under
way, so both runs end in FAIL rather than OPEN.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow
     - hold, fast
     - misses
     - own scripts
   * - release 1.1's level
     - SIGNOFF FAIL, 29 passed
     - +0.140 ns
     - +0.113 ns
     - capacitance: ``fanout12074/X`` (``sg13g2_buf_1`` of the ECO stage's repair, in the west
       strip) 332.6 fF
     - clock_tree FAIL (memory branch 2.032 ns below its gate, mean +0.187 ns), clock_slew N/A,
       the other six PASS
   * - ECO level
     - SIGNOFF FAIL, 30 passed, ``frozen`` and goals (415, 297, 0) among them
     - +0.140 ns
     - +0.113 ns
     - capacitance: the same buffer, 332.6 fF
     - clock_tree FAIL (2.032 ns, +0.186 ns), clock_slew N/A, the other six PASS
   * - grade
     - SIGNOFF FAIL, 29 passed
     - +0.180 ns
     - +0.098 ns
     - capacitance: ``u_corr_seq.reference_write_data_q[59]_reg/Q`` 344.9 fF slow, 308.8 fF
       typical
     - all PASS (clock tree 2.891 ns, 1.874 ns below the array gate, memory mean +0.047 ns, SRAM
       read lead 0.657 ns), clock_slew N/A

``rebuilt``, DRC, LVS, routing, antennas, slack, bench, coverage, mutants and ``equiv`` passed at
every level. The release levels' capacitance miss is a ``sg13g2_buf_1`` fanout buffer that the ECO
stage put in the strip, the kind that the grade keeps out with ``eco(dont_use)``, and their
clock-tree miss is the one that the grade's clock ECO stage answers (``runs/grade_133_clock_eco.rst``).
Neither stage is in release 1.1's flow yet. The grade's miss is a register output whose routed
net the second repair round left at 0.35 pF in the flow's own report. All three stand in
``signoff/pending``; the layouts were built once, and their repetition from a clean clone is not
yet shown.
