Release 2.1
===========

Release 2.1 is the maintenance release of every level (``doc/specification.rst``, section
*Maintenance release 2.1*): the camera port's mend, layouts that rebuild byte for byte, the SRAM
pins' diodes and the ECO level's mended hold-repair naming. It is commit 990f2d8. A clean clone of
that commit gave SIGNOFF PASS at all three levels with every own script passing, each level's
final files equal to the committed views, and then ``make signoff-release`` passed at all three
levels.

The run
-------

A clean clone of 990f2d8, with the specification's locked limits beside it and ``HOME`` set to an
empty folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` from 04:48:25 by the machine's clock,
then ``make signoff-release``, then the hand-off read-back of every level. No other run used the
machine beyond the model tests (under a minute). Release 1.1's layout and the grade's were built
side by side, 8 threads each, and the ECO level after release 1.1's. The three sign-off commands
ran side by side on 5 threads each, and then the own scripts of the three levels side by side,
each level's one after the other on 4 threads. Times are the build files' and logs' times.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - minutes
   * - release 1.1's layout, synthesis to ``final.gds``
     - 04:48 to 06:05
     - 76
   * - ECO level, patched sources to ``final.gds``
     - 06:05 to 06:23
     - 18
   * - grade, synthesis to ``final.gds``
     - 04:48 to 05:56
     - 67
   * - three sign-off commands (DRC the longest check, 1,494 to 1,664 s)
     - 06:25 to 06:53
     - 28
   * - own scripts of the three levels
     - 06:53 to 07:12
     - 20
   * - ``make signoff`` in all
     - 04:48 to 07:12
     - 144.0
   * - ``make signoff-release``
     - 07:29 to 07:47
     - 17.8

Each level's LEF, Liberty models and SHA-256 checksums of its final netlist, DEF and GDS, written
to ``build/views/``, equal those committed in ``views/`` (``make views-committed`` passed before
and after the sign-off, and ``rebuilt`` passed 6 of 6 items at every level). These final files are
therefore those of the first build of the layout inputs of 15acbd8 (``runs/macro_diodes.rst``)
and of the clean clone of 13ff4f7. The layout pictures that the build writes, ``runs/layout.png``
and ``runs/eco_edge_hold.png``, differ from the committed files in their bytes but in no pixel.

Verdicts
--------

With ``--record``:

.. code-block:: text

   SIGNOFF PASS chert_ct: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS chert_ct_edge_hold: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS chert_ct_133: 30 passed; not applicable: frozen, levels, faults, record

The run wrote every level's 18 rows of ``runs/signoff.csv`` and left the file unchanged.
``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's level
     - ECO level
     - grade
   * - setup, slow (ns)
     - +0.253
     - +0.253
     - +0.224
   * - hold, fast (ns)
     - +0.110
     - +0.110
     - +0.115
   * - power (mW)
     - 73.821
     - 73.825
     - 82.984
   * - cells at synthesis
     - 46,981
     - 46,863
     - 47,247
   * - cell area (µm²)
     - 962,970
     - 963,830
     - 968,290
   * - DRC, LVS, antennas, IR
     - pass
     - pass
     - pass

The ECO level's ``frozen`` check passed its 7 items.

With ``--release`` (``make signoff-release``), on the same build:

.. code-block:: text

   SIGNOFF PASS chert_ct: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS chert_ct_edge_hold: 32 passed; not applicable: levels, faults
   SIGNOFF PASS chert_ct_133: 31 passed; not applicable: frozen, levels, faults

Each level's ``record`` check compared its 20 figures with the recorded rows (``PASS  record  20 of
20 items passed``), and the ECO level's ``frozen`` check passed its 7 items again.

Own scripts
-----------

Every own script passed at every level, and ``clock_slew`` is not applicable at any level, since no
SDC limits the slew on clock paths.

.. list-table::
   :header-rows: 1

   * - script
     - release 1.1's level
     - ECO level
     - grade
   * - scan_shift
     - eight chains of 723, one of 490
     - seven of 723, one of 724, one of 492
     - six of 728, two of 727, one of 492
   * - reset_x
     - pass, 245 core cycles on ``synth.v`` and ``final.v``
     - pass
     - pass
   * - loop_delay (loop, frame cycles)
     - 3,663, 3,656
     - 3,663, 3,656
     - 3,665, 3,660
   * - idle_power (typical)
     - 3.9% (2.608 of 66.878 mW)
     - 3.9% (2.609 of 66.882 mW)
     - 4.1% (3.121 of 75.369 mW)
   * - utilization, starting and final
     - 46.20%, 56.44%
     - 46.20%, 56.49%
     - 46.42%, 56.75%
   * - clock_tree
     - insertion 2.574 ns, 1.932 ns below the array gate, branch means within 0.044 ns
     - insertion 2.575 ns, 1.932 ns below the array gate, branch means within 0.043 ns
     - insertion 2.884 ns, 1.885 ns below the memory gate, branch means within 0.072 ns
   * - no_topmetal2
     - no shape
     - no shape
     - no shape
   * - antenna_strict
     - no gate at 200 or above
     - no gate at 200 or above
     - two gates at 200.1 (standing; 8 items on Metal4, Metal5, TopMetal1, TopMetal2)

``antenna_strict`` wrote its report at every level from ``make signoff``'s relative output
folders (``build/signoff_scripts``, ``build/signoff_scripts_edge_hold``,
``build/signoff_scripts_grade``), which the run of e66a20d had not (``runs/macro_diodes.rst``).

Hand-off
--------

``make handoff-check handoff-check-edge-hold handoff-check-grade`` on the same clone read back the
hand-off views that ``make signoff`` wrote for its views (``tests/handoff/README.rst``).
It passed in 8.5 minutes and remade nothing: 87 checks at release 1.1's level
(``build/handoff``), 87 at the ECO level (``build/handoff_edge_hold``) and 88 at the grade
(``build/grade_133/handoff``), whose 88th compares every pin of its LEF with the ECO level's, the
layout of release 1.2's pins.
