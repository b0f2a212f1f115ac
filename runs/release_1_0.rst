Release 1.0
===========

Release 1.0 is commit 64cad52. A clean clone of it, with the specification's locked limits
beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` with the flow and sign-off on 8 threads.
The whole target took 85 minutes, 49 of them the layout (placement 8, clock tree 6, detailed
route 11, antenna rounds 8 and ECO 12 minutes), and the sign-off command with the own scripts
36 minutes, 26 of them DRC.

Verdict
-------

.. code-block:: text

   signoff 1.6d: chert_ct (block, ihp-sg13g2); logs in build/signoff/chert_ct
   PASS  slack        42 of 42 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  routing      6 of 6 items passed, 460 s
   PASS  lvs          12 of 12 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1547 s
   SIGNOFF PASS chert_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed are lock, design, size, structure, placement, grid, antenna, equiv,
coverage, bench, crossings, parasitics, electrical, corners, slack, constrained, clocks,
exceptions, sdc, macros, power, gatesim, routing, ir, rtl, lvs, mutants, drc and goals.

The same build was then judged once more with the release bars, from a checkout of 88c838d in
that clone (records only since 64cad52, with ``signoff/pending`` empty and ``runs/signoff.csv``
of this run), in 14 minutes on 8 cores:

.. code-block:: text

   signoff run signoff/chert_ct.toml -j 8 --release --out build/signoff_release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chert_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` an open item fails, and the record check compares the run's main figures with
``runs/signoff.csv`` instead of writing them.

Own scripts
-----------

.. code-block:: text

   PASS scan_shift: 9 chains shifted with the lengths of build/flow/scan_chains.txt
        (measured/expected 723/723 x 8, 490/490) on build/flow/final.v
   PASS reset_x: no control output unknown after both resets (build/flow/synth.v: 245 core
        cycles checked; build/flow/final.v: 245 core cycles checked)
   PASS loop_delay: loop_cycles 3663, frame_cycles 3656 (at most 3800) on build/flow/final.v
   PASS idle_power: idle 2.958 mW, full load 67.419 mW, 4.4% (at most 15%), judged at
        typ_1p20V_25C, slow_1p08V_125C gives idle 2.444 mW, full load 56.054 mW, 4.4%
   PASS utilization: starting 46.13% in build/flow/floorplan.odb, 55.62% in build/flow/final.odb
   PASS clock_tree: all limits met; insertion 2.763 ns at slow array (limit 3.0 slow, 0 missed);
        below the coarse gate 1.999 ns at slow array (limit 2.0 slow, 0 missed); branch mean
        from the clk mean 0.109 ns at slow memory (+0.109) (limit 0.15, 0 missed)
   PASS no_topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype) in build/flow/final.gds
   N/A clock_slew: no file in flow/sdc limits the slew on clock paths

The lines are shortened. Idle power is judged at the typical corner, because the share describes
normal operation at the nominal supply, where sign-off's power check also reads power. The slow
corner gives the same 4.4%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner
     - +0.531 ns (``cam_valid`` to ``memory_enable_q_reg``)
   * - hold, fast / typical / slow
     - +0.110 / +0.211 / +0.361 ns
   * - port skew, ``clk``, slow / fast
     - 0.203 / 0.107 ns (at most 0.5)
   * - clock-pin slew, typical
     - 75 ps (at most 150)
   * - static IR drop
     - 0.100% (1.20 mV)
   * - power, typical corner, full load
     - 74.3 mW
   * - standard-cell area
     - 948,958 µm²
   * - wire length
     - 3.55 m
   * - hold buffers, clock tree / global route / ECO
     - 236 / 24 / 132 (1,482 in all at e341aef)

The part of the clock tree below the array gate meets its limit by 1 ps, so a change to the
placement or the tree can take it over again.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` then ran in the same clone on 4 threads, the first
with the final stage's outputs held as made (``-o``) so that nothing of the layout was rebuilt:

.. code-block:: text

   FLOW_THREADS=4 make -o build/flow/reports/final.txt -o build/flow/final.odb -o build/flow/final.gds handoff
   make handoff-check
   PASS handoff_check: 40 checks on build/handoff

They took 77 and 82 seconds. The nine views are the GDS, the abstract LEF, the Liberty models at
the slow and fast corners, the scan-inserted netlist, SPEF at both extraction corners and the SDC
of ``func`` and ``shift``. Read back against flat timing of the netlist with its SPEF, the
models are at most 0.001 ns optimistic on input setup and 0.051 ns on input hold, and pessimistic
on output setup, at either corner (model minus flat slack up to +0.001, +0.051 and −0.021 ns).
Output hold is up to 0.156 ns optimistic at the slow corner and 0.077 ns at the fast one
(``scan_out[8]``), the known limit of the model writer. What the read-back covers
and leaves out is in record *Hand-off views and their read-back*, and the integration notes are
``doc/integration.rst``.
