Edge-hold ECO
=============

Release 1.2 adds ``CTRL`` bit 1 ``EDGE_HOLD`` (``doc/specification.rst``, section *Edge hold
(release 1.2)*) as a functional ECO on the routed database of release 1.1's level. That level's
RTL, testbench, model, flow scripts and settings are the base, built by the release's own flow,
and this folder holds everything that the change adds.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the change of the RTL, for ``patch -p1`` from the repository root
   * - ``model.patch``
     - the change of the bit-exact model
   * - ``tb.patch``
     - the testbench's edge-hold tests, which run inside five of release 1.1's twelve runs after
       their own tests, and the ring test's read-back of ``CTRL`` bits 1 and 0
   * - ``bench_plusargs.txt``
     - the ECO level's runs, the twelve of release 1.1
   * - ``design_file.py``
     - checks that ``design.json`` here is release 1.1's design file on the patched copies
       (``--write`` renews it)
   * - ``formal.patch``
     - the filter harness of the mutant proofs with the new hold inputs, for
       ``make formal-edge-hold``
   * - ``gen_cases.py``
     - generator of the cases in ``tests/cases/edge_hold/``, from the patched model
   * - ``design.json``
     - the ECO level's design file, on the patched copies
   * - ``eco.mk``
     - the make rules, included by the Makefile
   * - ``settings.tcl``
     - the ECO's own settings
   * - ``scripts/``
     - the stages below

Make applies the patches to copies in ``build/eco_edge_hold/src/`` and synthesizes the patched
RTL with the release's own synthesis script and settings in a copy of the tree
(``build/eco_edge_hold/synth.v``), which is the ECO level's ``files.synth``.

Stages
------

``make eco-edge-hold`` runs these stages in order, each from the checkpoint of the one before,
starting from ``build/flow/final.odb`` of release 1.1. Every stage writes to
``build/eco_edge_hold/flow/`` and is made again when the contents of its scripts or settings change.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - plan
     - ``scripts/netlist_diff.py``
     - ``plan.json``: the registers whose next state changed, the release clock gates whose
       enable changed (matched by the registers that they clock), the new registers with the
       register group whose clock they share, and the fan-in cones to copy
   * - patch
     - ``scripts/patch.tcl``
     - ``patch.odb``: the cones copied with their own names, the changed pins moved onto them,
       the old logic without a load removed, new scan flip-flops on a clock leaf of their
       group with fewer than 8 sinks and in the nearest chain of their clock
       (``scan_chains.txt``), and each existing signal joined at its nearest buffered copy
   * - place
     - ``scripts/place.tcl``
     - ``place.odb``: the new cells legalized near their estimates with every start cell locked
   * - route
     - ``scripts/route.tcl``, ``repair.tcl``, ``antennas.tcl``
     - ``route.odb``: the changed nets routed again with every other wire kept, delay cells on
       the changed endpoints that are short of the hold margin, and antenna repair
   * - fill
     - ``scripts/fill.tcl``
     - ``eco.odb``: fill back in the gaps, where each gap that no new cell entered gets its old
       fill cells
   * - final
     - the release's ``final.tcl``, ``final_report.tcl`` and ``stream_gds.py``
     - ``final.odb``, ``final.v``, ``final.def``, SPEF, ``reports/final.txt``, ``final.gds``
   * - check
     - ``scripts/netlist_diff.py --check``
     - ``netlist_check.txt``: every register's next state and enable of the final netlist
       against the resynthesized one, on random values (the sign-off's equivalence check is
       the proof)
   * - picture
     - ``scripts/picture.tcl``
     - ``change.png`` and ``runs/eco_edge_hold.png``: the change region with the new cells in red

The ``[frozen]`` exceptions of ``signoff/chert_ct_edge_hold.toml`` are written by
``python3 eco/edge_hold/scripts/frozen_except.py --cells build/eco_edge_hold/flow/eco_cells.txt
--config signoff/chert_ct_edge_hold.toml`` from the patch stage's list of cells.
