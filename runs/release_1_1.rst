Release 1.1
===========

Release 1.1 fixes the findings V1 to V11 of the review of release 1.0 (Chert-CT design review,
section Release 1.0). Its layout is that of commit 75474fd: the clock-tree stage leaves no leaf
without sinks and moves late subtrees below the coarse gates up a level, and every stage from
placement on fails on an output that drives nothing. The RTL and every limit are those of release
1.0. Later commits change only the hand-off scripts and their checks, the mutant proofs and their
make target, and the records.

A clean clone of 75474fd, with the specification's locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--record`` with the flow and the sign-off on 8 threads. The machine
also ran trials, a CI rehearsal and the hand-off views during the run, so the durations are longer
than those of release 1.0: the layout took 142 minutes (placement
23, clock tree 22, global route 5, detailed route 36, antenna rounds 21 and ECO 25 minutes), and the
sign-off command 59 minutes, most of them DRC (3,526 s), which ran beside the other checks.

Verdict
-------

.. code-block:: text

   signoff 1.6d: chert_ct (block, ihp-sg13g2); logs in build/signoff/chert_ct
   PASS  slack        42 of 42 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 597 s
   PASS  routing      6 of 6 items passed, 959 s
   PASS  lvs          12 of 12 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 3526 s
   SIGNOFF PASS chert_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed are lock, design, size, placement, structure, antenna, grid, equiv,
bench, coverage, crossings, macros, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc, power, gatesim, routing, ir, mutants, rtl, lvs, drc and goals. The
mutants check names survivors 0, 14, 17 and 31 over all modules and 91 in control logic, with 26
of 30 and 19 of 20 caught (record *Mutant survivors*, with the proofs for the first four).

Own scripts
-----------

.. code-block:: text

   PASS scan_shift: 9 chains shifted with the lengths of build/flow/scan_chains.txt
        (measured/expected 723/723 x 8, 490/490) on build/flow/final.v
   PASS reset_x: no control output unknown after both resets (build/flow/synth.v: 245 core
        cycles checked; build/flow/final.v: 245 core cycles checked)
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800) on build/flow/final.v
   PASS idle_power: idle 2.910 mW, full load 67.325 mW, 4.3% (at most 15%), judged at
        typ_1p20V_25C, slow_1p08V_125C gives idle 2.404 mW, full load 55.979 mW, 4.3% (not judged)
   PASS utilization: starting 46.13% in build/flow/floorplan.odb (46 +/- 2% allowed), 55.57% in
        build/flow/final.odb (at most 60.0%)
   PASS clock_tree: all limits met; insertion 2.666 ns at slow root (limit 3.0 slow, 0 missed);
        below the coarse gate 1.903 ns at slow array (limit 2.0 slow, 0 missed); branch mean from
        the clk mean 0.097 ns at slow filter (-0.097) (limit 0.15, 0 missed)
   PASS no_topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype) in build/flow/final.gds
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths (set_max_transition -clock_path)

The lines are shortened, and all eight come from the clone's ``make signoff``, whose whole target
took 227 minutes. Idle power is judged at the typical corner, as in release 1.0.

Clock tree
----------

The own clock_tree script on the final database (slow corner, extracted wires):

.. code-block:: text

   slow   all_clk   5784  2.303 2.504 2.666
   slow   root       564  2.345 2.475 2.666  -0.028
   slow   memory     464  2.502 2.558 2.619  +0.055  below the gate 1.776
   slow   array     4048  2.341 2.516 2.643  +0.013  below the gate 1.903
   slow   score      319  2.338 2.432 2.494  -0.072  below the gate 1.660
   slow   filter     389  2.303 2.406 2.480  -0.097  below the gate 1.444

.. list-table::
   :header-rows: 1

   * - figure (own clock_tree script, routed final database)
     - release 1.0 (64cad52)
     - release 1.1 (75474fd)
     - limit
   * - latest register
     - 2.763 ns
     - 2.666 ns
     - 3.0 ns
   * - below the array gate
     - 1.999 ns
     - 1.903 ns
     - 2.0 ns
   * - branch means from the clk mean
     - −0.080 to +0.109 ns
     - −0.097 to +0.055 ns
     - 0.15 ns
   * - delay cells on one path
     - 0.696 ns
     - 0.691 ns
     - 1.0 ns
   * - SRAM least lead, fast corner
     - 0.275 ns
     - 0.293 ns
     - 0
   * - hold buffers: clock tree, global route, ECO
     - 236, 24, 132 (392)
     - 247, 47, 9 (303)
     -

The part below the array gate now has 97 ps of margin, at ``u_rotator.reference_q[49]_reg``
(the trials are in ``runs/clock_tree_late_subtrees.rst``). Every output of the final database
drives a load but the score SRAM's 12 unused read-data bits.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (64cad52)
     - release 1.1 (75474fd)
   * - setup, slow corner, ``func``
     - +0.531 ns
     - +0.642 ns
   * - hold, fast / typical / slow, ``func``
     - +0.110 / +0.211 / +0.361 ns
     - +0.114 / +0.206 / +0.331 ns
   * - hold, fast, ``shift``
     - not recorded
     - +0.114 ns
   * - port skew, ``clk``, slow
     - 0.203 ns
     - 0.163 ns (at most 0.5)
   * - clock-pin slew, typical
     - 75 ps
     - 76 ps (at most 150)
   * - static IR drop
     - 0.100% (1.20 mV)
     - 0.092% (1.10 mV, VDD), 0.071% (0.85 mV, VSS)
   * - power, typical corner, full load
     - 74.3 mW
     - 74.2 mW
   * - standard-cell area
     - 948,958 µm²
     - 948,017 µm²
   * - wire length
     - 3.55 m
     - 3.56 m
   * - wire capacitance, slow / typical / fast
     - 695.9 / 621.3 / 546.8 pF
     - 697.4 / 622.7 / 547.9 pF

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran from a checkout of the later hand-off scripts on
that clone's final files (``HANDOFF_FLOW`` naming its ``build/flow``), on 4 threads, in 661 and
373 seconds, while the sign-off ran: ``PASS handoff_check: 87 checks``. The models are at most
0.008 ns optimistic against flat timing in every kind, mode and corner. The record is
*Hand-off views and their read-back*.

Not run
-------

``signoff run --release`` was not run on this build.
