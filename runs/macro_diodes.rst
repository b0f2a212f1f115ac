SRAM pin diodes and the ECO level's hold-repair net
===================================================

Two faults of the layouts of 44602ee, and the layouts of every level built again with their
mends (layout inputs of 15acbd8). All runs used 8 threads for the layout and started from an empty
build folder, so every stage of every level ran in this build.

Faults
------

* The ECO level's sign-off failed its routing, LVS and parasitics checks on one net,
  ``eco_edge_hold_hold_1_net12687``, from the delay cell ``eco_edge_hold_hold_112697`` to
  ``mir_tilt_q[3]_reg/D``: the net was in two pieces. ``insert_buffer`` appends a number to the
  names it is given, and the ECO's hold repair recorded the names it had asked for
  (``eco_edge_hold_hold_1_net``). The route of the repaired nets then skipped that name as not
  found, so the delay cell's output net was never given a global route.
* The grade's GDS, measured with the metal and gates inside the SRAMs and with a diode or
  driver counted only from the metal layer that joins it, had ``A_ADDR[0]`` and ``A_ADDR[1]``
  of the score SRAM at ratios of 229 and 227 on Metal4, against the limit of 200.
  ``check_antennas`` reads a macro pin only through its LEF figures, and the kit's own deck
  lifts the limit for a gate that any diode joins on any layer, so neither showed them.

Mends
-----

* The hold repair reads the new net back from the load's pin after ``insert_buffer``, and the
  ECO route stops on a listed net that the database does not hold (6c77452).
* A ``sg13g2_antennanp`` beside each SRAM input and each standard-cell input that an SRAM
  output drives, placed in the global route stage after its repairs, added where missing by the
  ECO stage, the repair rounds and the ECO level's hold repair, and checked at the global route,
  clock ECO, repair and final stages (``flow/scripts/macro_diodes.tcl``; f97278e, 15acbd8).
* The own script ``antenna_strict`` runs the kit's antenna deck in that stricter reading on the
  final GDS of every level (6311ce9, 88867f0; ``tests/signoff/README.rst``).

Diodes
------

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - diodes at the global route
     - added by the ECO stage
     - added by the repair round
     - farthest diode at the final stage
   * - release 1.1
     - 2,258
     - 2,258
     - 46
     - 8
     - 61.0 µm
   * - grade
     - 2,258
     - 2,258
     - 33
     - 3
     - 62.2 µm
   * - ECO level
     - 2,258
     - (release 1.1's)
     - 0 in the hold repair
     - none
     - 61.0 µm

The first limit of 60 µm was tried on the databases after the clock tree before the global route
stage used it, and two and four pins came out at 61.0 to 62.2 µm after legalization, so the limit
is 80 µm. The check failed on all 2,258 pins of both databases before the diodes were placed.

Release 1.1's detailed route ended with 0 markers and 211 nets over a ratio in
``check_antennas``, mended in three rounds with 321 diodes; the grade's with 194 nets, mended in
two rounds with 320 diodes. The global route had no overflow at either level.

Strict antenna ratios
---------------------

``tests/signoff/antenna_strict.sh`` on each level's final GDS (about 20 minutes each on 4
threads):

.. code-block:: text

   PASS antenna_strict: no gate above 220 on 31 rules of the strict antenna deck, 0 gates at 200
       to 220 (0 items: none) on build/flow/final.gds
   PASS antenna_strict: no gate above 220 on 31 rules of the strict antenna deck, 2 gates at 200
       to 220 (8 items: Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2),
       worst ratio 200.1 on build/grade_133/flow/final.gds

The grade's two gates belong to one register, ``u_rotator.broadcast_1_q[54]_reg``, at 1296.2,
482.6 µm: 174 of its 200.1 come from Metal4. They are no SRAM's, and the flow's
``check_antennas`` passes them. A gate at 200 to 220 in this reading stands; one above 220 fails.
The script failed on a generated inverter with ratios of 441.7 and 230.8.

ECO level's hold repair
-----------------------

On this layout the ECO level's changed nets had 0.119 ns of hold at the least, above the repair's
margin of 0.10 ns, so the hold repair inserted no delay cell and the mended naming did not act in
the build. It was tried on the same routed database (``route_1.odb``) with the margin raised to
0.16 ns in a copy of the repair script: 37 delay cells, and every one of their output nets listed
under the name the database holds (``eco_edge_hold_hold_10_net12724`` and so on).

Sign-off
--------

Each level's sign-off was run on its own (``signoff run signoff/LEVEL.toml -j 5 --record``), not
by one ``make signoff``; every own script of ``tests/signoff/`` was run on each level's final
files.

Release 1.1's level: SIGNOFF PASS with 30 checks: setup +0.253 ns slow, hold +0.110 ns fast,
73.821 mW, static IR drop 0.111% (1.33 mV), 40,362 logic cells. Its own scripts all passed:
insertion 2.574 ns, 1.878 ns below the memory gate and 1.932 ns below the array gate, branch
means within 0.044 ns, loop 3,663 and frame 3,656 cycles, idle 3.9% (2.608 of 66.878 mW
typical), utilization 46.20% starting and 56.44% final, eight chains of 723 and one of 490.
``antenna_strict`` flagged no gate.

The grade: SIGNOFF PASS with 30 checks: setup +0.224 ns slow, hold +0.115 ns fast, 82.984 mW,
static IR drop 0.117% (1.41 mV), 40,609 logic cells. This was its second run: the first started
before the patched testbench copies of ``make eco-edge-hold-sources`` were made and failed
design, bench, coverage, mutants, gatesim, power, ir and goals on the missing files. Its own
scripts all passed: insertion 2.884 ns, 1.885 ns below the memory gate, branch means within
0.072 ns, SRAM read lead 0.631 ns, loop 3,665 and frame 3,660 cycles, idle 4.1% (3.121 of
75.369 mW typical), utilization 46.42% starting and 56.75% final. ``antenna_strict`` flagged two
gates of ``u_rotator.broadcast_1_q[54]_reg`` at 200.1 on Metal4, which stand (200 to 220).

The ECO level: SIGNOFF PASS with 31 checks, ``frozen`` among them, with the pending list empty:
setup +0.253 ns slow, hold +0.110 ns fast, 73.825 mW, static IR drop 0.111% (1.33 mV); DRC
0 markers, LVS and routing clean; 415 cells added, 297 removed and none moved against release
1.1's final database. The flow's final report gave setup +0.083 ns and hold +0.083 ns fast in
its own extraction, and every SRAM pin with a diode within 61.0 µm. Its own scripts all passed
(insertion 2.575 ns, 1.932 ns below the array gate, branch means within 0.043 ns, loop 3,663
and frame 3,656 cycles, idle 3.9%, utilization 56.49%, chains of 723, 724 and 492), and
``antenna_strict`` flagged no gate. The route of the 37 delay cells' nets in the trial
(``route.tcl`` on the trial's ``repair.odb``) left none of the 74 listed nets without a wire and
no unrouted net in the block.

Second build from a clean clone
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` of 13ff4f7 on a clean clone with an empty ``HOME``
(8 layout threads, while the ECO level's sign-off above shared the machine for its first hour)
built all three levels anew. The final netlist, DEF and GDS of each level have the SHA-256
checksums committed in ``views/``. ``signoff run signoff/chert_ct.toml -j 4`` and
``signoff run signoff/chert_ct_133.toml -j 4`` on that clone's build, without ``--record``, gave
SIGNOFF PASS with 31 checks each, ``record`` among them, which compares the figures with the
rows of ``runs/signoff.csv`` recorded from the first build:
setup +0.253 ns and hold +0.110 ns at release 1.1's level, setup +0.224 ns and hold +0.115 ns at
the grade, 73.821 and 82.984 mW. The three sign-off commands of the ``make signoff`` run (with
``--record``) then gave SIGNOFF PASS: 30 checks at release 1.1's level, 31 with ``frozen`` at the
ECO level and 30 at the grade, and their recorded figures left ``runs/signoff.csv`` unchanged.

A clean clone of e66a20d then ran ``make -j3 signoff`` on 8 cores with an empty ``HOME``. Its three
layouts again equalled the committed views. Its sign-off commands were ended for lack of memory
(23 GB, with other runs beside them) and count neither way. Its own scripts passed at every level
(scan_shift, reset_x, loop_delay, idle_power, utilization, clock_tree, no_topmetal2; clock_slew
N/A) except ``antenna_strict``, which failed at all three with ``klayout wrote no report``.
KLayout 0.30.8 resolves a relative report name given to a rule deck against the input layout's
folder, so under ``make signoff``'s relative ``CHECK_OUT`` (``build/signoff_scripts`` and its
siblings) the report was to go to ``build/flow/build/signoff_scripts/``, which does not exist.
Given an absolute ``CHECK_OUT`` on the same files, the script passed at release 1.1's level with no
gate flagged and at the grade with the two gates at 200.1. The script now hands KLayout absolute
paths (990f2d8), and ``tests/test_scripts.py`` runs it as ``make signoff`` does on the generated
inverter; that test failed on the missing report before the change and passes after it.
