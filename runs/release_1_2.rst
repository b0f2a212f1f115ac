Release 1.2
===========

Release 1.2 adds ``CTRL`` bit 1 ``EDGE_HOLD`` (Chert-CT specification, section *Edge hold
(release 1.2)*) as a functional ECO on the routed database of release 1.1, signed off as the
second level ``chert_ct_edge_hold`` beside release 1.1's own level ``chert_ct``. It is commit
7ba9603. The RTL, testbench, model, flow scripts and settings of release 1.1 are unchanged at that
commit (``git diff 3ec75b3 7ba9603 -- rtl tb model tests/cases flow design.json
signoff/chert_ct.toml`` only adds the cases in ``tests/cases/edge_hold/``), and the design review's
findings E1 to E3 are answered as its section *Edge-hold ECO* says.

The run
-------

A clone of the repository, with the specification's locked limits beside it and ``HOME`` set to an
empty folder, first built release 1.1's layout with ``make final`` at eab931c, the last commit
before the ECO work, whose flow, RTL and settings are those of 7ba9603. The same clone was then
fast-forwarded to 7ba9603 and ran ``make signoff SIGNOFF_FLAGS="--record --release"``: make's
content signatures found every stage of release 1.1 up to date, so the target built the ECO level
(its patched sources, resynthesis and ECO stages) and then ran both sign-off commands side by side,
each on 7 threads with the release bars, and the own scripts of both levels. The flow ran on 8
threads. Release 1.1's final files of this clone are byte for byte those of the clean clone of
75474fd (``final.v``, ``final.def``, ``synth.v`` and ``scan_chains.txt``).

The release layout took 141 minutes (12:28 to 14:49 by the clock of the machine, which also ran
the ECO's development runs, a hand-off and a CI rehearsal). ``make signoff`` at 7ba9603 took 51
minutes: the ECO level's build 28 (resynthesis 1 minute, plan and patch under 1, legalization
under 1, the detailed route 22, the rest 4) and the own scripts of both levels 22. Its sign-off
commands stopped at once, because the command refuses ``--record`` with ``--release``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the same two command lines ran again with ``--record`` alone, side by side on 7 threads each
(42.0 and 42.4 minutes, DRC the longest check at 2,513 and 2,534 s), and then
``make signoff-release`` ran ``signoff run --release`` on both levels of the same build, side by
side, in 19.9 minutes on a machine without other runs (DRC 1,022 and 1,076 s).

Verdicts
--------

With ``--record``, release level and ECO level:

.. code-block:: text

   signoff 1.6d: chert_ct (block, ihp-sg13g2); logs in build/signoff/chert_ct
   SIGNOFF PASS chert_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff 1.6d: chert_ct_edge_hold (block, ihp-sg13g2); logs in build/signoff/chert_ct_edge_hold
   PASS  frozen       7 of 7 items passed, 410 s
   PASS  drc          3 of 3 items passed, 2534 s
   SIGNOFF PASS chert_ct_edge_hold: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO level's 30 passed checks are lock, design, size, structure, placement, grid, crossings,
antenna, parasitics, electrical, equiv, bench, coverage, slack, corners, frozen, exceptions, clocks,
constrained, sdc, power, macros, routing, gatesim, ir, lvs, rtl, mutants, drc and goals; the
release level's are the same but frozen, which it does not configure. Both runs wrote their rows of
``runs/signoff.csv``.

With ``--release`` (``make signoff-release``), which also compares the figures with the rows just
recorded:

.. code-block:: text

   signoff 1.6d: chert_ct (block, ihp-sg13g2); logs in build/signoff/release_chert_ct
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chert_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: chert_ct_edge_hold (block, ihp-sg13g2); logs in build/signoff/release_chert_ct_edge_hold
   PASS  frozen       7 of 7 items passed, 298 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chert_ct_edge_hold: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open at either level: ``signoff/pending`` is empty, and the release bars leave no item
out.

Own scripts
-----------

Both levels' scripts ran in the same ``make signoff``, side by side, each level's one after the
other on 4 threads. At the ECO level (``build/signoff_scripts_edge_hold``; lines shortened):

.. code-block:: text

   PASS scan_shift: 9 chains shifted with the lengths of build/eco_edge_hold/flow/scan_chains.txt
        (measured/expected 723/723 x 7, 724/724, 492/492) on build/eco_edge_hold/flow/final.v
   PASS reset_x: no control output unknown after both resets (build/eco_edge_hold/synth.v: 245 core
        cycles checked; build/eco_edge_hold/flow/final.v: 245 core cycles checked)
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800) on build/eco_edge_hold/flow/final.v
   PASS idle_power: idle 2.911 mW, full load 67.329 mW, 4.3% (at most 15%), ... judged at typ_1p20V_25C,
        slow_1p08V_125C gives idle 2.405 mW, full load 55.982 mW, 4.3% (not judged)
   PASS utilization: starting 46.13% in build/flow/floorplan.odb (46 +/- 2% allowed), 55.62% in
        build/eco_edge_hold/flow/final.odb (at most 60.0%)
   PASS clock_tree: all limits met; insertion 2.666 ns at slow root (limit 3.0 slow, 0 missed); below the
        coarse gate 1.903 ns at slow array (limit 2.0 slow, 0 missed); branch mean from the clk mean 0.093 ns
        at slow filter (-0.093) (limit 0.15, 0 missed); delay cells 0.691 ns at slow root (limit 1.0, 0 missed)
   PASS no_topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype) in build/eco_edge_hold/flow/final.gds
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths (set_max_transition -clock_path)

At the release level (``build/signoff_scripts``) every line is release 1.1's of its record, with
the same figures: chains of 8 × 723 and 490, loop 3,663 and frame 3,656 cycles, idle 2.910 of
67.325 mW (4.3%), utilization 46.13% and 55.57%, the clock tree at 2.666 ns, 1.903 ns and 0.097 ns,
no TopMetal2 shape, and clock_slew not applicable. The ECO's three flip-flops join the root and the
clock tree's table counts 5,785 clk pins against 5,784 (the root branch gains the core copy), with the filter branch's mean 5 ps later (2.411 against 2.406 ns,
−0.093 ns from the mean against −0.097 ns).

ECO level against release 1.1
-----------------------------

Release 1.1's column is the release level of the same build, whose layout is release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``chert_ct``)
     - release 1.2 (``chert_ct_edge_hold``)
   * - cells added, removed, resized, moved (frozen check)
     - –
     - 412, 284, 0, 0
   * - nets rerouted (frozen check)
     - –
     - 1,219
   * - registers, logic cells, cells at synthesis
     - 6,274, 40,259, 46,878
     - 6,277, 40,209, 46,829
   * - cell area (µm²)
     - 948,017
     - 948,922
   * - setup, func, slow / typical / fast (ns)
     - +0.642 / +2.105 / +2.947
     - +0.568 / +2.104 / +2.947
   * - setup, shift, slow / typical / fast (ns)
     - +23.317 / +25.425 / +26.566
     - +23.270 / +25.405 / +26.555
   * - hold, func, slow / typical / fast (ns)
     - +0.331 / +0.206 / +0.114
     - +0.331 / +0.206 / +0.114
   * - hold, shift, slow / typical / fast (ns)
     - +0.331 / +0.206 / +0.114
     - +0.331 / +0.206 / +0.114
   * - worst setup path, func, slow
     - ``cam_valid`` to ``memory_enable_q_reg/D``
     - ``u_filter_unit.subtract_q_reg`` to ``p_x_q[7]_reg/D``
   * - mean clk arrival, slow (ns)
     - 2.5054
     - 2.5058
   * - port registers from the mean, clk, slow (ns)
     - 0.163
     - 0.162
   * - clock tree: latest register, below the array gate, worst branch mean (own script, ns)
     - 2.666, 1.903, −0.097
     - 2.666, 1.903, −0.093
   * - clock pins (own script clock_tree)
     - 5,784
     - 5,785
   * - scan chains
     - 8 × 723, 490
     - 7 × 723, 724, 492
   * - power, workload, typical (mW)
     - 74.236
     - 74.240
   * - idle power, typical (own script)
     - 2.910 of 67.325 mW, 4.3%
     - 2.911 of 67.329 mW, 4.3%
   * - static IR drop, VDD and VSS
     - 0.092%, 0.071%
     - 0.092%, 0.071%
   * - loop delay, frame interval (cycles, own script)
     - 3,663, 3,656
     - 3,663, 3,656
   * - bench run time (s, sign-off figure)
     - 16.4
     - 23.3

The worst setup of the ECO level is on the filter's shared adder, where the router moved wires of
nets on which the ECO put no pin (record *Edge-hold ECO on the routed database of release 1.1*);
the block's worst setup fell by 74 ps and stays met. Hold, the clock tree and the ports are
unchanged within 1 ps.

CI
--

``.ci/run`` ran twice from a clean clone with an empty ``HOME`` and ``../shared`` beside it, and
passed both times: at 14a489d, which has every file that CI reads at 7ba9603, with the lanes'
default threads (8 and 6) on a machine without other runs, in 14.3 minutes; and earlier at
8cb5909 with 4 threads in each lane while this clone built its layout and a hand-off ran, in 26.9
minutes. The parts were release 1.1's lock, design and bench; the ECO level's lock, design, bench,
coverage and mutants; the early checks of both levels; and the flow through placement with its
checks.

Not run or not checked
----------------------

- Release 1.2's views were written and read back from the ECO files of the same stages on the
  clean clone of 75474fd, which are byte for byte this build's (record *Hand-off views and their
  read-back*).
- ``make formal-edge-hold`` proved mutants 0 (``fit_curvature``) and 14 (``filter_gate``, with
  the harness given the new hold inputs) again on the patched RTL, each proof passing and its
  visible change failing as expected. The proofs of mutants 17 and 31 were not run again: they
  read only modules that the patch leaves as they are (the SRAM wrappers, ``frame_writer``,
  ``cam_if``, ``corr_seq`` and ``clock_gate``).
