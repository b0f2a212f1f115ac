Rebuilding the same layout
==========================

Two clean builds of the 133 MHz grade at 8 threads gave different layouts: the build of the
release 2.0 run (clean clone of f63ffa5, inside ``make -j3 signoff``) and the working build
beside it, whose stage signatures were equal from synthesis to fill. The ECO stage of one inserted
57 hold buffers and of the other 155. Release 1.1's final files, built by the same flow scripts,
had repeated byte for byte in every clean build.

Where the builds part
---------------------

The databases, netlists and DEFs of the two builds were compared stage by stage, not only their
reports. Synthesis, scan insertion, floorplan and power grid were equal byte for byte. The placed
databases differed in two bytes, which the DEFs show as one buffer turned the other way in its
row::

   < - wire829 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 952320 340200 ) S ;
   > - wire829 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 952320 340200 ) FS ;

The clock tree databases still differed in those two bytes alone, and the global routes in 24.7
million of 45.8 million bytes. Release 1.1 showed the same kind of difference between two clean
builds (``wire725`` as ``N`` in one and ``FN`` in the other at placement, three bytes after the
clock tree), but its global route databases were equal, so the difference did not reach its final
files.

Which step
----------

The placement stage of the grade was run twice from the same power-grid database in two folders,
at 8 threads each, with a database written after every step of ``flow/scripts/place.tcl``. Every
database was equal up to and including detailed placement. After ``optimize_mirroring`` the two
differed in four cells (``_62974_``, ``lanes[2].u_lane.sum_high_q[1]_reg``, ``wire773`` and
``wire829``), each mirrored in one run and not in the other, out of 19,890 that the step mirrored::

   [INFO DPL-0020] Mirrored 19890 instances
   [INFO DPL-0023] HPWL delta               -1.3 %

The global route stage was then run from one clock-tree database in two folders, and from the
other build's, again with a database after each step (first route, slew repair, setup repair, hold
repair, legalization, second route). From equal inputs every step gave equal databases. From the
database with ``wire829`` turned, the first global route already differed, and so did everything
after it. Global routing repeats, and one mirrored buffer is enough to change its result.

``optimize_mirroring`` alone, run four times in fresh single-threaded sessions on one database
(two of them with address-space randomization off), gave equal DEFs each time. Within the
placement stage, after the multi-threaded global placement and the repairs of the same session, it
did not. In the OpenROAD sources read for this search, the step visits nets in order of their
bounding-box length, with nets of equal length in the order of a hash map keyed by object
addresses, and mirrors greedily. Which of two cells on nets of equal length is flipped therefore
follows the state of the session and not the database alone, which fits what was seen.

Other causes were looked at and ruled out: every stage reads and writes relative paths in its own
build folder, and nothing is shared between side-by-side builds but the kit and ``/tmp``, where
Yosys makes folders of its own; no script decides anything on the wall clock (``eco.tcl`` and the
edge-hold route read it for log lines only); settings are printed and read in sorted order, and the
one file glob of the flow (``design_files.tcl``) is sorted.

Fix
---

The grade no longer uses ``optimize_mirroring``: ``place(mirroring)`` is 0 in
``grade_133/settings.tcl``, and ``place.tcl`` and ``cts.tcl`` skip the step. The release keeps its
default of 1, because its layout must stay as released, and its final files have not been
affected so far. That stays a known weakness of release 1.1's flow. The thread count is now set by
make for every stage (``LAYOUT_THREADS``), the GDS is streamed without time stamps, and each level's
views and final-file checksums are compared by the sign-off's ``rebuilt`` check.

Results
-------

Three clean clones of 5747a2f were built at different paths, each with ``LAYOUT_THREADS`` at 8:
the grade alone (``make views-chert_ct_133``), release 1.1 and the ECO level together
(``make -j2 views-chert_ct views-chert_ct_edge_hold``), and the grade once more through global
route (``make grade-133-grt``), the three side by side on the machine with other work.

- The two builds of the grade gave equal synthesized netlists and equal scan, floorplan, power
  grid, placement, clock tree and global route databases, byte for byte.
  The build alone went on to the final stage (the other stopped at global route by design), so
  its later stages have not yet been compared with a second build.
- Release 1.1's placed database again differed from the release 2.0 clone's in ``wire725``'s
  orientation and its clock tree database in three bytes, while its global route, route, fill and
  final files were equal to that clone's, so its final netlist and DEF are byte for byte as in its
  record. Its GDS differs from that clone's in the time stamps alone (4,550 bytes).
- The ECO level's final netlist and DEF equal those of the clean clones of f63ffa5 and 6bc2605,
  and the ECO level's inputs have not changed since release 1.2 (7ba9603).
- The LEF and the four Liberty models of release 1.1 and of the ECO level, written by the hand-off
  rules of their release commits (3ec75b3 and 7ba9603, ``make handoff`` with ``HANDOFF_FLOW`` on
  this build's final files), equal those that ``make views`` wrote, byte for byte. The hand-off
  scripts have not changed since those commits.

.. list-table::
   :header-rows: 1

   * - level
     - final netlist (SHA-256, first 16 digits)
     - final DEF
     - final GDS
   * - release 1.1
     - 588f275ba05db9a8
     - 67b8c82df7ac648f
     - a3170ffee219cc7e
   * - ECO level
     - f69049eadbb0d3e7
     - 73cdb75ac1ae2b00
     - 287cf6c69c19c47d
   * - grade
     - not committed
     - not committed
     - not committed

The full checksums are in ``views/*/final.sha256``. The views of release 1.1 and the ECO level are
the committed ones, and a build inside ``make -j3 signoff`` compares its own with them.

The grade's new layout
----------------------

Without mirroring the grade's layout is new from placement on, and it does not close as it
stands. Global route ended at +0.047 ns setup and -0.012 ns hold at the fast corner with no
overflow (release 2.0: +0.026 and +0.007 ns), and the clock ECO as in release 2.0. The ECO stage's
repair reached +0.031 ns on its estimate, but after its route the extraction gave -1.881 ns
(TNS -5.844 ns) on camera-strip paths, behind hold buffers whose nets carry 0.55 to 0.58 pF::

   u_cam_if.data_q[59]_reg/Q (sg13g2_sdfrbpq_1)   0.555 pF  slew 3.489  delay 2.503
   hold12541/X (sg13g2_dlygate4sd3_1)             0.579 pF  slew 3.650  delay 4.113
   hold11973/X (sg13g2_dlygate4sd3_1)                                  delay 2.307
                                                   -1.881   slack (VIOLATED)

The second repair round brought its estimate to +0.193 ns, but after its own route the extraction
gave -0.308 ns (``cam_data[26]`` to ``u_cam_if.data_q[26]_reg``) and the router left 124
markers. Release 2.0's build had met the same stages at -0.059 and +0.073 ns with no marker. The
cause, hold buffers of camera-strip nets placed far from their registers, is the class that
release 2.0's second repair round was made for, here much larger. The grade's views stay
uncommitted, and its misses are listed in ``signoff/pending``, until that layout is closed and
built twice.

``signoff run signoff/chert_ct_133.toml -j 5`` on that build (its clone at 5747a2f, 42 minutes)
confirmed it::

   FAIL  slack        41 of 42 items passed, 397 s
           fail setup/func/slow_1p08V_125C: -0.26452 ns (at least 0), cam_data[26] to u_cam_if.data_q[26]_reg/D; 1 of 13239 endpoints miss
   FAIL  electrical   11 of 19 items passed, 356 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_cam_if.data_q[19]_reg/Q 590.2 fF (at most 300)
   FAIL  routing      4 of 9 items passed, 849 s
           fail shorts: 2 shorts: VDD to clknet_4_10__leaf__31426_ on Via4 at 142.080 1088.220 um, VSS to clknet_4_10__leaf__31426_ on Via4 at 156.960 1048.320 um
   SIGNOFF FAIL chert_ct_133 (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, rebuilt, record

LVS failed on the same short and DRC on five Metal4 and Metal5 spacing errors at that clock net.
Every other check passed, among them equiv, crossings, the bench, gatesim, coverage, mutants, power
and IR drop. Of the ECO stage's 1,032 hold cells, 178 lie more than 60 µm from their drivers, some
950 µm away in the west strip, where the global route stage's 394 reach 244 µm at most. Release
2.0's build had 84 such cells, so the mechanism was there before and did less harm.

A third clean build, of 8865cd0 from another path, gave placement, clock tree, global route,
detailed route, antenna route, fill and clock ECO databases equal to those of the first build of
the grade, byte for byte.

``rebuilt`` seen to fail
------------------------

The check was tried on the grade's files of the release 2.0 clone, with views and checksums copied
into a scratch clone. With the lists equal it passed 6 of 6 items. With one digit of the DEF's
checksum changed in the committed list::

   FAIL  rebuilt      5 of 6 items passed, 0 s
           pass views/chert_ct_133/chert_ct.lef: equals build/views/chert_ct_133/chert_ct.lef
           pass views/chert_ct_133/chert_ct_slow.lib: 0 entries differ from build/views/chert_ct_133/chert_ct_slow.lib
           fail views/chert_ct_133/final.sha256: differs from build/views/chert_ct_133/final.sha256

``make views-committed`` in that clone, whose ``views/chert_ct_133`` was not committed, failed::

   views/ differs from commit fd9f49d:
   ?? views/chert_ct_133/
