Hand-off views and their read-back
==================================

The views were written by ``make handoff`` and read back by ``make handoff-check`` in a clone of
936ffbe with this change's ``flow/scripts/handoff.tcl``, hand-off rules of the ``Makefile`` and
``tests/handoff/`` (not yet committed), and with ``build/flow`` filled by copies of the final
files of e341aef: ``final.odb``, ``final.gds``, ``final.v``, ``final.spef``, ``scan_chains.txt``
and ``reports/``. The copies of ``final.odb`` and ``final.gds`` have the SHA-256 that sign-off
recorded as its inputs (``9ef27f17…`` and ``2896dff8…``). e341aef is not signed off (record
``first_signoff.rst``), so every figure here is provisional.

.. code-block:: text

   FLOW_THREADS=4 make -o build/flow/reports/final.txt -o build/flow/final.odb -o build/flow/final.gds handoff
   make handoff-check

The ``-o`` options keep make from rebuilding the layout from checkpoints that the clone did not
have. ``make handoff`` took 1.4 minutes and ``make handoff-check`` 1.8 minutes, each on 4 threads.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - written from
     - session
   * - ``chert_ct.gds``
     - ``final.gds``, copied
     -
   * - ``chert_ct.v``
     - ``final.v``, copied
     -
   * - ``chert_ct_slow.spef``, ``chert_ct_fast.spef``
     - ``final.spef`` with every capacitance times 1.12 and 0.88
     - ``CORNER=slow MODE=spef``, ``CORNER=fast MODE=spef``
   * - ``chert_ct_slow.lib``, ``chert_ct.lef``, ``chert_ct_func.sdc``
     - ``final.odb``, the slow views, ``chert_ct_slow.spef``, ``flow/sdc/func.sdc``
     - ``CORNER=slow MODE=func``
   * - ``chert_ct_fast.lib``
     - ``final.odb``, the fast views, ``chert_ct_fast.spef``, ``flow/sdc/func.sdc``
     - ``CORNER=fast MODE=func``
   * - ``chert_ct_shift.sdc``
     - ``final.odb``, the slow views, ``chert_ct_slow.spef``, ``flow/sdc/shift.sdc``
     - ``CORNER=slow MODE=shift``

What changed against the views of e341aef's own ``handoff.tcl`` (``build/handoff`` of that build):

- SPEF: two corners instead of one nominal ``chert_ct.spef``. Sign-off extracts once with the
  kit's nominal rules, which are the flow's (its typical SPEF equals ``final.spef`` but for the
  date), and writes ``*C_UNIT 1.12 PF`` (slow, max RC) and ``0.88 PF`` (fast, min RC). The hand-off
  scales the values instead and keeps ``1 PF``. Total net capacitance 753.5 and 592.1 pF, sign-off's
  753.536 and 592.064 pF.
- Each Liberty model is timed with its corner's SPEF; before, both used the nominal one.
- The SPEF is read before the SDC, as sign-off does, so that ``write_sdc`` names the register
  nearest the mean clock arrival on extracted wires: ``lanes[3].u_lane.score_q[2]_reg`` and
  ``u_ring_node.x_a2_q[11]_reg``. Read without parasitics, they were
  ``u_frame_writer.write_address_q[0]_reg`` and ``u_ring_node.addr_q[0]_reg``. Sign-off's slow
  session chose their neighbours ``score_q[8]`` and ``x_a2_q[10]``.
- LEF: no obstruction on TopMetal1, which held only the supply pins and covered them, and each
  signal pin cut out of its layer's obstruction with the layer's minimum spacing.
- Liberty: ``VDD`` and ``VSS`` as pg_pins with ``voltage_map`` instead of signal inputs, and the
  outline's area (2,612,774 µm²) instead of the instances' (2,433,566 µm²).

Read-back
---------

``PASS handoff_check: 38 checks``. Facts in ``build/handoff_check/facts.json``.

.. list-table::
   :header-rows: 1

   * - view
     - read with
     - result
   * - LEF
     - own parser
     - ``chert_ct``, ``CLASS BLOCK``, 1,904.16 × 1,372.14 µm; 149 signal pins on one edge each,
       Metal3 west and east, Metal4 north and south; ``VDD`` 31 and ``VSS`` 32 straps on TopMetal1;
       obstructions on Metal1 to Metal5 only, no pin under them; nothing on TopVia2 or TopMetal2
   * - GDS
     - KLayout
     - one top cell ``chert_ct``; bounding box and ``DIEAREA`` equal to the LEF ``SIZE``; all 212
       LEF pin rectangles on their pin datatype and all 151 pins labelled on them, no other label;
       no shape on layers 133 or 134 in any cell
   * - netlist
     - own parser, ``sta``
     - 149 port bits, the LEF's pins with their directions; links at both corners, 56,089
       instances, 6,242 scan flip-flops
   * - SPEF
     - OpenROAD ``read_spef`` on ``final.odb``; ``sta`` on the netlist
     - every driver with a load annotated at both corners; the twelve unused read-data bits of
       ``u_score.u_sram`` drive nothing; capacitance ratio 1.2727
   * - SDC
     - OpenROAD on ``final.odb``
     - func at both corners and shift at the slow corner: no STA warning, no unconstrained endpoint
   * - Liberty, with the LEF
     - own parser; OpenROAD with a one-instance wrapper
     - corner names, voltages and temperatures of the kit's cell views; the LEF's pins; arcs to
       ``clk`` or ``ring_clk`` for all 145 ports with an SDC delay; clock insertion 3.078 to 5.769
       ns (slow), 1.392 to 2.622 ns (fast); all 61 delay arcs slower at slow; in the wrapper both
       clocks reach the model's clock pins propagated, all 57 outputs are launched at the model,
       and no port but the clocks, ``scan_en`` and ``test_mode`` is unconstrained

Flat timing of the hand-off netlist with its SPEF and func SDC: worst setup −11.435 ns (slow),
+1.460 ns (fast); worst hold −0.235 ns (slow), −0.189 ns (fast). Sign-off, with the ORFS copies of
the cell views (revision 0.1.3 against the kit's 0.1.4 here), had −11.333, +1.518, −0.130 and
−0.162 ns.

The models' port slacks in the wrapper against the flat ones, with each budget counted from the
reference register's flat arrival and the wrapper's derates set to 1 on the instance (model minus
flat, ns, ``rst_n`` and ``ring_rst_n`` left out):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - slow
     - +0.179 to +0.606
     - −0.021 to +0.173
     - −0.012 to +0.125
     - +0.051 to +0.159
   * - fast
     - +0.073 to +0.242
     - −0.007 to +0.091
     - −0.002 to +0.077
     - +0.001 to +0.057

The models are optimistic at the inputs by up to 0.61 ns for setup and 0.17 ns for hold; the
cause was not found. ``doc/integration.rst`` asks the chip to time the port paths flat.

Not read back: the GDS against DRC or LVS, the netlist against the GDS, antenna data (the LEF has
none), power (the models have none), and timing in ``shift`` with the models (they are of ``func``).

The check fails on bad inputs
-----------------------------

Three folders of views were checked with ``make handoff-check CHECK_HANDOFF=DIR
CHECK_HANDOFF_OUT=DIR``; each run ended ``FAIL handoff_check`` with exit status 2 from make.

.. list-table::
   :header-rows: 1

   * - views
     - failed checks
   * - these views with pin ``cam_data[5]`` taken out of the LEF
     - 8 of 38: ``gds/no_other_labels`` (a GDS label the LEF lacks), ``netlist/ports``,
       ``lib/slow/pins``, ``lib/fast/pins``, ``model/slow/link``, ``model/fast/link``,
       ``model/slow/constrained`` and ``model/fast/constrained`` (``cam_data[5]``)
   * - these views with the slow model copied over ``chert_ct_fast.lib``
     - 2 of 38: ``lib/fast/corner`` (library ``chert_ct_slow``, 1.08 V, 125 °C where the kit's fast
       cells are 1.32 V, −40 °C) and ``lib/slow_slower_than_fast`` (61 of 61 arcs not slower)
   * - the views that e341aef's own ``handoff.tcl`` wrote (read-only release folder)
     - 12 of 31: no corner SPEF (so no flat, netlist or model session could run),
       an obstruction on TopMetal1, all 149 signal pins under their layer's obstruction, and
       ``VDD`` and ``VSS`` as signal pins of the Liberty models

Idle power at two corners
-------------------------

``make signoff-idle-power`` with the extended ``tests/signoff/idle_power.*`` on the same copies
took 7.4 minutes on 4 threads, the Verilator builds included:

.. code-block:: text

   PASS idle_power: idle 6.086 mW, full load 66.106 mW, 9.2% (at most 15%), traces of build/flow/final.v,
   extracted parasitics of build/flow/final.odb; judged at typ_1p20V_25C, slow_1p08V_125C gives idle
   4.954 mW, full load 55.171 mW, 9.0% (not judged)

The target is judged at the typical corner. The first sign-off read 4.877 of 50.805 mW, 9.6%, at the
same corner on the same traces: its script left the extraction in the OpenROAD session, where the
timer sees no wire capacitance at all (``report_net`` gives 0 wire capacitance after
``extract_parasitics``, and 0.011 pF on ``clknet_0__30878_`` once the written SPEF is read). The
script now writes the extraction and reads it into each corner, as ``final_report.tcl`` does.
