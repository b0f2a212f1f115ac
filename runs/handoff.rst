Hand-off views and their read-back
==================================

Release 1.2 views of the ECO level
----------------------------------

The views of release 1.2 were written from the ECO level's final files: the ECO stages of
f88911f run on the final database of the clean clone of 75474fd (release 1.1's layout). Their
``final.def``, ``final.v``, ``scan_chains.txt`` and list of changed cells are byte for byte those
of the release build of 7ba9603 (``runs/release_1_2.rst``), and their GDS has the same content
(KLayout's layout comparison; the files differ only in their time stamps). ``FLOW`` below names that folder of final files, and ``VIEWS`` and ``OUT`` are
folders outside the checkout:

.. code-block:: text

   make handoff HANDOFF_FLOW=FLOW HANDOFF=VIEWS FLOW_THREADS=4
   make handoff-check CHECK_HANDOFF=VIEWS CHECK_HANDOFF_DB=FLOW/final.odb CHECK_HANDOFF_OUT=OUT FLOW_THREADS=4

In a build of the release commit the same is ``make handoff-edge-hold handoff-check-edge-hold``.
``make handoff`` took 11.2 minutes and ``make handoff-check`` 7.9 minutes on 4 threads, beside a
sign-off run and a CI rehearsal, both with exit status 0:

.. code-block:: text

   ok lib/chert_ct_slow/clock_pins: clk insertion 1.394 to 2.761 ns, ring_clk insertion 0.933 to 1.260 ns
   ok lib/chert_ct_fast/clock_pins: clk insertion 0.609 to 1.238 ns, ring_clk insertion 0.397 to 0.546 ns
   ok scan/chains: 9 chains equal to .../scan_chains.txt in order, ports, clock and length (0 clk 723, 1 clk 723,
      2 clk 723, 3 clk 723, 4 clk 723, 5 clk 723, 6 clk 723, 7 clk 724, 8 ring_clk 492), every scan flip-flop of
      the netlist on one, rising edge, no inversion; ...
   ok spef/corners: net capacitance 706.2 pF slow, 554.9 pF fast, ratio 1.2727 (sign-off's 1.12 to 0.88: 1.2727), nominal 630.5 pF
   ok netlist/slow: chert_ct.v linked with the kit's slow views: 55294 instances, 6277 scan flip-flops; ... worst slack
      0.284 ns setup, 0.2884 ns hold with the func SDC
   ok netlist/fast: ... worst slack 2.8955 ns setup, 0.0892 ns hold with the func SDC
   ok model/func/slow/optimism: model minus flat at most +0.01 ns in every kind: input setup up to +0.008, input hold
      up to +0.006, output setup up to -0.001, output hold up to +0.007; left out ['scan_en', 'test_mode']
   ok model/func/fast/optimism: ... input setup up to +0.005, input hold up to +0.002, output setup up to -0.001,
      output hold up to +0.005
   ok model/shift/slow/optimism: ... output hold up to +0.008
   ok model/shift/fast/optimism: ... output hold up to +0.005
   PASS handoff_check: 87 checks on .../handoff_edge_hold, facts in .../facts.json

The pins, their shapes and the outline are release 1.1's, as the frozen check of the ECO level
requires, and the clock insertion at the pins moved by at most 1 ps. The scan description gains
one flip-flop on chain 7 (``u_cfg_xfer.core_edge_hold_reg``) and two on chain 8
(``u_cfg_xfer.holding_q[193]_reg`` and ``u_ring_node.edge_hold_q_reg``). Release 1.1's views stay
buildable from its commit with ``make handoff``.


Release 1.1 views of 75474fd
----------------------------

The views of release 1.1 were written from the final database of a clean clone's build of commit
75474fd, the release 1.1 layout. Later commits change only hand-off scripts, proofs and records,
so both targets were run in a checkout of dbbbfc6 with its hand-off rules and scripts.
``HANDOFF_FLOW`` named the clone's ``build/flow`` (written so below), and ``VIEWS`` and ``OUT``
are folders outside the clone. The sign-off command ran in the clone at the same time, and neither
target writes into the folder that it reads:

.. code-block:: text

   make handoff HANDOFF_FLOW=build/flow HANDOFF=VIEWS FLOW_THREADS=4
   make handoff-check CHECK_HANDOFF=VIEWS CHECK_HANDOFF_DB=build/flow/final.odb CHECK_HANDOFF_OUT=OUT FLOW_THREADS=4

``make handoff`` took 661 s and ``make handoff-check`` 373 s (564 s and 366 s at 8f6edfc), each on
4 threads with exit status
0. The four flat sessions of the read-back took 69 to 88 s each. ``chert_ct.gds`` and ``chert_ct.v``
equal the clone's ``final.gds`` and ``final.v`` byte for byte. The flow's final report of the build
reads:

.. code-block:: text

   setup_wns_slow_ns 0.413
   hold_wns_slow_ns 0.288
   setup_wns_fast_ns 2.843
   hold_wns_fast_ns 0.089
   drc_markers 0

From the read-back (``...`` marks shortened lines):

.. code-block:: text

   ok lib/chert_ct_slow/clock_pins: clk insertion 1.394 to 2.761 ns, ring_clk insertion 0.932 to 1.260 ns
   ok lib/chert_ct_fast/clock_pins: clk insertion 0.609 to 1.238 ns, ring_clk insertion 0.397 to 0.546 ns
   ok spef/corners: net capacitance 697.4 pF slow, 547.9 pF fast, ratio 1.2727 (sign-off's 1.12 to 0.88: 1.2727), nominal 622.7 pF
   ok netlist/slow: chert_ct.v linked with the kit's slow views: 55167 instances, 6274 scan flip-flops; its SPEF leaves 0 drivers with a load unannotated (12 that drive nothing); worst slack 0.4135 ns setup, 0.2884 ns hold with the func SDC
   ok netlist/fast: ... worst slack 2.883 ns setup, 0.0892 ns hold with the func SDC
   ok model/func/slow/optimism: model minus flat at most +0.01 ns in every kind: input setup up to +0.008, input hold up to +0.006, output setup up to -0.001, output hold up to +0.007; left out ['scan_en', 'test_mode']
   ok model/func/fast/optimism: model minus flat at most +0.01 ns in every kind: input setup up to +0.006, input hold up to +0.002, output setup up to -0.001, output hold up to +0.005; left out ['scan_en', 'test_mode']
   ok model/shift/slow/optimism: ... input setup up to +0.008, input hold up to +0.006, output setup up to -0.001, output hold up to +0.008; left out []
   ok model/shift/fast/optimism: ... input setup up to +0.005, input hold up to +0.002, output setup up to -0.001, output hold up to +0.005; left out []
   PASS handoff_check: 87 checks on .../handoff, facts in .../facts.json

The clock tree of 75474fd leaves no leaf buffer without sinks, so the six clock-tree buffers that
drove nothing at 8f6edfc are gone, and only the twelve unused read-data bits of ``u_score.u_sram``
are without a wire. The antenna repair put its diodes on other camera inputs than before: two on
``cam_data[59]`` and one each on ``cam_data[51]``, ``cam_data[53]``, ``cam_data[61]`` and
``cam_data[63]``, where 8f6edfc had two on ``cam_data[60]``. The pins, outline and scan chains are
unchanged, and the pin table of the integration manual came out the same.

.. list-table:: Read-back of the two release 1.1 builds (ns unless given)
   :header-rows: 1

   * - figure
     - 8f6edfc (layout of 64cad52)
     - 75474fd
   * - flat worst setup, slow and fast
     - +0.427, +2.844
     - +0.414, +2.883
   * - flat worst hold, slow and fast
     - +0.295, +0.083
     - +0.288, +0.089
   * - ``clk`` mean arrival, slow and fast
     - 2.538, 1.104
     - 2.504, 1.095
   * - ``clk`` port registers from the mean, slow and fast
     - 0.202, 0.107
     - 0.163, 0.070
   * - ``clk`` insertion in the model, slow
     - 1.416 to 2.881
     - 1.394 to 2.761
   * - ``clk`` insertion in the model, fast
     - 0.626 to 1.303
     - 0.609 to 1.238
   * - ``ring_clk`` insertion in the model, slow
     - 0.926 to 1.255
     - 0.932 to 1.260
   * - net capacitance, slow and fast (pF)
     - 695.9, 546.8
     - 697.4, 547.9
   * - instances of the netlist, scan flip-flops
     - 55,254, 6,274
     - 55,167, 6,274
   * - drivers without a wire
     - 18
     - 12
   * - model minus flat, largest of the four kinds: func slow, func fast
     - +0.008, +0.005
     - +0.008, +0.006
   * - model minus flat, largest of the four kinds: shift slow, shift fast
     - +0.008, +0.005
     - +0.008, +0.005

The written func SDC now counts the port delays from ``u_rotator.window_q[132]_reg`` and
``u_ring_node.ring_out_data[1]_reg``, the registers nearest the new mean arrivals.

Not checked at 75474fd
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command had not finished on the clone when the views were read back, so the layout of
release 1.1 is checked here by the flow's own reports and the read-back alone. The bad views of
``tests/handoff/bad_views.py`` were not made again from these views, since the checks are those of
8f6edfc, which failed on them (section `Read-back and failing runs`_). Release 1.0's output hold
optimism (0.446 ns) was measured on the layout of 64cad52 and was not measured on this one. What
the read-back leaves unchecked is as at 8f6edfc (section `Not checked`_).

Views of 8f6edfc
----------------

The first views of release 1.1 were written from a build of commit 8f6edfc, whose layout scripts
are those of 64cad52. They are superseded by the views of 75474fd, which keep the kinds of view and
the checks introduced here. The build's ``final.odb`` has the SHA-256 that sign-off recorded for
release 1.0 (``a4b556ab…``), and ``final.gds`` was streamed again from the same DEF (``5d61d2bd…``). The final files
(``final.odb``, ``final.v``, ``final.def``, ``final.spef``, ``final.gds``, ``scan_chains.txt`` and
``reports/``) were copied to a folder of their own, and the views were written from it and read back
with the hand-off rules of the ``Makefile``, which read such a folder as it is:

.. code-block:: text

   FLOW_THREADS=4 make handoff HANDOFF_FLOW=DIR HANDOFF=VIEWS
   FLOW_THREADS=4 make handoff-check HANDOFF_FLOW=DIR HANDOFF=VIEWS CHECK_HANDOFF_OUT=OUT

The last ``make handoff`` took 564 s and its ``make handoff-check`` 366 s, each on 4 threads. With
the defaults, a dry run (``make -n`` with the three ``-o`` options of section `Views of 64cad52`_)
lists the 11 sessions of ``handoff.tcl``, the antenna step and the two copies from ``build/flow`` to
``build/handoff``, and ``make -n handoff-check`` the read-back of ``build/handoff``.

New views
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - what it adds
   * - ``chert_ct.lef``
     - ``ANTENNAPARTIALMETALAREA`` on each routing layer, ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``
       on every signal pin (``flow/scripts/handoff_antenna.py``)
   * - ``chert_ct_CORNER_min.lib``
     - the early model of each corner, beside the late ``chert_ct_CORNER.lib``
   * - ``chert_ct_shift_CORNER.lib``, ``chert_ct_shift_CORNER_min.lib``
     - the shift pairs, from ``flow/sdc/shift.sdc`` with ``scan_en`` and ``test_mode`` free
   * - ``chert_ct_pg.v``, ``chert_ct.cdl``
     - the netlist with supply pins, and the CDL netlist with its pins in the LEF's order
   * - ``chert_ct_scan.txt``
     - the scan chains traced on the database, with the test pins' values in shift and capture

Output hold of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_out[8]`` at the slow corner in ``func``, ``report_checks -path_delay min`` flat (the hand-off
netlist's database, SPEF and written SDC), with release 1.0's model in the one-instance wrapper, and
with the new pair there (ns, shortened, the wrapper's SDC as ``readback.py`` now writes it):

.. code-block:: text

   flat
      0.072    0.072 ^ ring_clk (in)
      0.000    1.157 ^ u_ring_node.x_b2_q[15]_reg/CLK (sg13g2_sdfrbpq_2)
      0.566    1.724 v u_ring_node.x_b2_q[15]_reg/Q (sg13g2_sdfrbpq_2)
      0.243    2.274 v output271/X (sg13g2_buf_1)
               2.275   data arrival time
      0.000    1.101 ^ u_sts_xfer.result_reset_q_reg/CLK (sg13g2_sdfrbpq_1)
      0.050    1.151   clock uncertainty
               1.124   slack (MET)
   release 1.0 model
      0.075    0.075 ^ ring_clk (in)
      2.505    2.580 v u_chert_ct/scan_out[8] (chert_ct)
      1.101    1.151   output external delay
               1.428   slack (MET)
   release 1.1 pair
      0.075    0.075 ^ ring_clk (in)
      2.207    2.282 v u_chert_ct/scan_out[8] (chert_ct)
      1.101    1.151   output external delay
               1.130   slack (MET)

Release 1.0's arc is 2.505 ns, where the flat block's early arrival behind its pin is 2.203 ns
(2.275 less the 0.072 ns of the port's driver), so its slack was 0.304 ns above the flat one; the
early model's arc is 2.207 ns, 0.006 ns above. ``write_timing_model`` takes every clock-to-output arc from
the latest arrival at the output, with the late clock arrival and the late derate, and a Liberty
arc has one delay, which the level above takes for hold as well. No clock latency, derate or load
given to the writer makes one delay both no later than the flat early arrival and no earlier than
the flat late one.

The read-back understated the fault, so that release 1.0 reported 0.156 ns. Its wrapper SDC moved
every output delay by the reference register's late arrival (1.249 ns for ``scan_out[8]``), while
flat timing counts an output's ``-min`` delay from the early one (1.101 ns), which hid 0.148 ns of
the optimism at the ``ring_clk`` outputs and 0.338 ns at the ``clk`` outputs. ``readback.py`` now moves each ``-min`` delay by the early arrival
and each ``-max`` delay by the late one, as the flat timing does.

``flow/scripts/handoff.tcl`` now writes a second model at each corner and mode from the same SDF with
every late delay replaced by its early one, and puts that run's clock-to-output groups into a copy
of the late model, the early model ``_min``. The script says that it edits the text and why. The
level above reads the pair as its max and min library, and OpenSTA then takes clock-to-output and
hold checks from the early model and setup checks from the late one. The early run's own hold
checks are not used, since they would take the capturing clock early too.

Four faults of the writer's input came up on the way to 0.01 ns; three were removed at the input
and one in the text:

- OpenSTA writes a driving cell's own delay into the SDF's ``INTERCONNECT`` from the port, and the
  wrapper, like the level above, adds its own driver again. The SDF is now written twice, with the
  driving cells and without them, and takes the port wires from the second.
- The setup and hold times were the model session's, at the slews of ports without drivers. The
  SDF's timing checks, taken with the drivers, are now annotated with the delays.
- The SDF kept the SDC's 20 fF on every output: ``set_load 0`` after the SDC did not take it out of
  the extracted nets' reduced models (``report_dcalc`` kept ``Ceff=0.0214`` on ``output271``), and
  ``write_timing_model`` added it again from the load table, 0.088 ns at ``scan_out[8]``. The SDC's
  ``set_load`` is now held back in that session.
- ``write_timing_model`` adds the driver's Liberty delay from the model's pin load to each load of
  the table without the SDC's derates, which left output hold up to 0.012 ns optimistic at the slow
  corner (``ring_out_sop``). ``handoff.tcl`` scales that part of each table by the model's cell
  derate, 1.05 late and 0.95 early.

Model minus flat slack, the largest over the ports of each kind (ns); a positive figure is optimism.
Before is release 1.0's model on this build used as its own early model, as the level above used
it, and the shift models did not exist then:

.. list-table::
   :header-rows: 1

   * - model
     - views
     - input setup
     - input hold
     - output setup
     - output hold
   * - ``chert_ct_slow``
     - before
     - −0.009 (``cam_data[60]``)
     - +0.051 (``ring_in_sop``)
     - −0.025 (``ring_out_data[2]``)
     - +0.446 (``scan_out[6]``)
   * - ``chert_ct_slow``
     - after
     - +0.008 (``ring_rst_n``)
     - +0.007 (``ring_in_data[2]``)
     - −0.001 (``scan_out[8]``)
     - +0.007 (``ring_out_sop``)
   * - ``chert_ct_fast``
     - before
     - +0.001 (``cam_data[59]``)
     - +0.013 (``ring_in_data[2]``)
     - −0.021 (``ring_out_data[4]``)
     - +0.219 (``scan_out[6]``)
   * - ``chert_ct_fast``
     - after
     - +0.005 (``ring_in_data[6]``)
     - +0.002 (``ring_in_data[3]``)
     - −0.001 (``scan_out[8]``)
     - +0.005 (``ring_out_valid``)
   * - ``chert_ct_shift_slow``
     - late model alone
     - +0.008 (``ring_in_data[7]``)
     - +0.007 (``ring_in_data[2]``)
     - −0.001 (``scan_out[8]``)
     - +0.430 (``scan_out[6]``)
   * - ``chert_ct_shift_slow``
     - after
     - +0.008 (``ring_in_data[7]``)
     - +0.007 (``ring_in_data[2]``)
     - −0.001 (``scan_out[8]``)
     - +0.008 (``ring_out_sop``)
   * - ``chert_ct_shift_fast``
     - late model alone
     - +0.005 (``ring_in_data[6]``)
     - +0.002 (``ring_in_data[3]``)
     - −0.001 (``scan_out[8]``)
     - +0.200 (``scan_out[6]``)
   * - ``chert_ct_shift_fast``
     - after
     - +0.005 (``ring_in_data[6]``)
     - +0.002 (``ring_in_data[3]``)
     - −0.001 (``scan_out[8]``)
     - +0.005 (``ring_out_valid``)

Antenna data
~~~~~~~~~~~~

The first read-back of the new views failed ``lef/antenna_metal`` on 52 layers of the pins' nets,
each 0.114 µm² short of the DEF:

.. code-block:: text

   FAIL lef/antenna_metal: 52 layers differ (LEF/DEF): cam_data[13] Metal4 0.292/0.4060; cam_data[14] Metal3 4.244/4.3580; ...

The DEF has the detailed router's patches (``RECT ( -100 -570 100 0 )``, 0.2 by 0.57 µm), which
OpenDB's ``dbWirePathItr`` leaves out. ``handoff_antenna.py`` now reads them from the wire's
encoding, and all 149 pins then agreed with the DEF. Figures of a few pins (µm²):

.. list-table::
   :header-rows: 1

   * - pin
     - metal by layer
     - gate
     - diffusion
   * - ``clk``
     - Metal2 0.114, Metal3 24.002, Metal4 47.392
     - 1.4508
     -
   * - ``cam_data[0]``
     - Metal2 0.131, Metal3 9.013
     - 0.1092
     -
   * - ``cam_data[60]``
     - Metal2 24.853, Metal3 11.258, Metal4 10.604
     - 0.1092
     - 4.0308
   * - ``scan_in[8]``
     - Metal2 2.392, Metal3 0.616, Metal4 0.272
     - 0.3146
     -
   * - ``mir_valid``
     - Metal2 0.796, Metal3 2.9
     -
     - 0.7086
   * - ``scan_out[8]``
     - Metal2 0.964, Metal3 0.904, Metal4 1.532
     -
     - 0.7086

The gate and diffusion areas equal those that ``structure.py`` sums from ``chert_ct.v`` with the
kit's LEF for every pin, and the metal areas the union of the DEF wires and the pin shape.

Read-back and failing runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back of the views passed every check:

.. code-block:: text

   ok scan/chains: 9 chains equal to .../scan_chains.txt in order, ports, clock and length (0 clk 723, ..., 8 ring_clk 490), ...
   ok netlist/cdl: 55254 instances and 149 ports as in the scan-inserted netlist, every signal pin on the same net, all 110515 supply pins on VDD or VSS
   ok model/func/slow/optimism: model minus flat at most +0.01 ns in every kind: input setup up to +0.008, input hold up to +0.007, output setup up to -0.001, output hold up to +0.007; left out ['scan_en', 'test_mode']
   ok model/shift/slow/optimism: model minus flat at most +0.01 ns in every kind: input setup up to +0.008, input hold up to +0.007, output setup up to -0.001, output hold up to +0.008; left out []
   PASS handoff_check: 87 checks on .../handoff, facts in .../facts.json

``tests/handoff/bad_views.py`` made two folders of bad views from these final views, and ``make
handoff-check CHECK_HANDOFF=DIR`` failed on both with exit status 2 from make. On ``structure`` (a pin stripped of
its antenna lines, a gate and a metal area doubled, two flip-flops of chain 3 swapped, a supply pin
taken out of each LVS netlist, two CDL pins swapped, a setup arc of an early model changed):

.. code-block:: text

   FAIL lib/func/fast/pair: 1 faults: cam_eol setup_rising from clk differs
   FAIL lef/antenna: 2 faults: cam_data[5]: no ANTENNAPARTIALMETALAREA on Metal3; cam_data[5]: input without ANTENNAGATEAREA
   FAIL lef/antenna_netlist: 2 pins differ (LEF/netlist): cam_data[5] gate 0/0.1092 diffusion 0/0.0000; clk gate 2.9016/1.4508 diffusion 0/0.0000
   FAIL lef/antenna_metal: 4 layers differ (LEF/DEF): cam_data[5] Metal2 0/0.5140; cam_data[5] Metal3 0/11.0360; cam_data[5] Metal4 0/3.1040; mir_valid Metal2 1.592/0.7960
   FAIL netlist/pg: 1 faults: ANTENNA_1/VDD on None, not VDD
   FAIL netlist/cdl: 1 faults: ANTENNA_1/VSS on VDD, not VSS
   FAIL netlist/cdl_pins: pins of .SUBCKT chert_ct differ from the LEF's order: first difference at 0
   FAIL scan/chains: 1 faults: chain 3 differs from the chain file at position 9
   FAIL handoff_check: 8 of 87 checks failed (lib/func/fast/pair, lef/antenna, lef/antenna_netlist, lef/antenna_metal, netlist/pg, netlist/cdl, netlist/cdl_pins, scan/chains), ...

On ``models`` (release 1.0's func models, each its own early model, and the late shift models as
their early ones):

.. code-block:: text

   FAIL model/func/slow/optimism: 145 more optimistic than +0.01 ns: scan_out[6] output hold +0.446, scan_out[4] output hold +0.441, cam_ready output hold +0.430, ...
   FAIL model/func/fast/optimism: 69 more optimistic than +0.01 ns: scan_out[6] output hold +0.219, scan_out[2] output hold +0.214, ...
   FAIL model/shift/slow/optimism: 57 more optimistic than +0.01 ns: scan_out[6] output hold +0.430, scan_out[4] output hold +0.425, ...
   FAIL model/shift/fast/optimism: 57 more optimistic than +0.01 ns: scan_out[6] output hold +0.200, scan_out[2] output hold +0.195, ...
   FAIL handoff_check: 4 of 87 checks failed (model/func/slow/optimism, model/func/fast/optimism, model/shift/slow/optimism, model/shift/fast/optimism), ...

Not checked
~~~~~~~~~~~

The CDL was compared with the scan-inserted netlist, not with the layout; LVS stays the sign-off
command's. The metal areas leave out via landings, and no cut areas or ratios of the block's own
wires are written. The models were compared with flat timing at each port's worst path to each
clock, not path by path, and not at the typical corner. The capture mode was not timed.

Views of 64cad52
----------------

The views of release 1.0 were written from the final database of the clean clone of 64cad52 that
ran ``make signoff SIGNOFF_FLAGS=--record`` (record *Release 1.0*). Both targets ran while the
sign-off command was still in its DRC in the same clone, since they read only ``build/flow`` and
write only ``build/handoff`` and ``build/handoff_check``. A dry run (``make -n``) with the three
``-o`` options listed the nine views and nothing else, no flow stage and no stage signature.

.. code-block:: text

   FLOW_THREADS=4 make -o build/flow/reports/final.txt -o build/flow/final.odb -o build/flow/final.gds handoff
   make handoff-check

``make handoff`` took 77 s (1.3 minutes) and ``make handoff-check`` 82 s (1.4 minutes), both with
exit status 0 and every OpenROAD session on 4 threads. The logs are ``build/handoff/*.log`` and
``build/handoff_check/*.log`` of the clone.

.. list-table::
   :header-rows: 1

   * - view
     - written from
   * - ``chert_ct.gds``
     - ``final.gds``, byte for byte, with the SHA-256 that sign-off recorded for its input
       (``20fd5fa7…``), on which DRC and LVS passed
   * - ``chert_ct.v``
     - ``final.v``, byte for byte
   * - ``chert_ct_slow.spef``, ``chert_ct_fast.spef``
     - ``final.spef`` with the capacitance times 1.12 and 0.88
   * - ``chert_ct_slow.lib``, ``chert_ct.lef``, ``chert_ct_func.sdc``
     - ``final.odb`` (SHA-256 ``a4b556ab…``, sign-off's input) at the slow corner in ``func``
   * - ``chert_ct_fast.lib``
     - ``final.odb`` at the fast corner in ``func``
   * - ``chert_ct_shift.sdc``
     - ``final.odb`` at the slow corner in ``shift``

From the read-back, which passed every check (``...`` marks shortened lines):

.. code-block:: text

   ok lib/slow/clock_pins: clk insertion 1.369 to 2.828 ns, ring_clk insertion 0.882 to 1.194 ns
   ok lib/fast/clock_pins: clk insertion 0.615 to 1.290 ns, ring_clk insertion 0.384 to 0.535 ns
   ok spef/corners: net capacitance 695.9 pF slow, 546.8 pF fast, ratio 1.2727 (sign-off's 1.12 to 0.88: 1.2727), nominal 621.3 pF
   ok netlist/slow: chert_ct.v linked with the kit's slow views: 55254 instances, 6274 scan flip-flops; ... worst slack 0.4273 ns setup, 0.2954 ns hold with the func SDC
   ok netlist/fast: chert_ct.v linked with the kit's fast views: ... worst slack 2.8438 ns setup, 0.0833 ns hold with the func SDC
   ok model/slow/optimism: model minus flat at most +0.1 ns for input setup, input hold, output setup: input setup up to -0.009, input hold up to +0.051, output setup up to -0.025
   ok model/fast/optimism: model minus flat at most +0.1 ns for input setup, input hold, output setup: input setup up to +0.001, input hold up to +0.013, output setup up to -0.021
   PASS handoff_check: 40 checks on .../build/handoff, facts in .../build/handoff_check/facts.json

The SPEF totals equal sign-off's wire capacitance (695.9, 621.3 and 546.8 pF). The written func SDC
counts the port delays from ``lanes[5].u_lane.difference_q[43]_reg`` and
``u_sts_xfer.result_reset_q_reg``. Of the 18 drivers without a wire, twelve are the unused read-data
bits of ``u_score.u_sram`` and six are clock-tree buffers that drive nothing, three more than at
1fc5776 (``clkbuf_1_0__f_memory_clk``, ``clkbuf_4_14__f_clock_ungated_regs`` and
``clkbuf_4_15__f_clock_ungated_regs``).

.. list-table:: Read-back of the two builds (ns unless given)
   :header-rows: 1

   * - figure
     - 1fc5776
     - 64cad52
   * - flat worst setup, slow and fast
     - +0.249, +2.931
     - +0.427, +2.844
   * - flat worst hold, slow and fast
     - −0.073, −0.092
     - +0.295, +0.083
   * - ``clk`` insertion in the model, slow
     - 1.557 to 3.436
     - 1.369 to 2.828
   * - ``clk`` insertion in the model, fast
     - 0.703 to 1.628
     - 0.615 to 1.290
   * - net capacitance, slow and fast (pF)
     - 699.1, 549.3
     - 695.9, 546.8
   * - model minus flat, slow: input setup
     - −0.035 to +0.014
     - −0.037 to −0.009
   * - model minus flat, slow: input hold
     - +0.014 to +0.051
     - +0.016 to +0.051
   * - model minus flat, slow: output setup
     - −0.039 to −0.022
     - −0.033 to −0.025
   * - model minus flat, slow: output hold
     - +0.056 to +0.148
     - +0.063 to +0.156
   * - model minus flat, fast: input setup
     - −0.007 to +0.005
     - −0.007 to +0.001
   * - model minus flat, fast: input hold
     - +0.001 to +0.012
     - +0.002 to +0.013
   * - model minus flat, fast: output setup
     - −0.028 to −0.021
     - −0.027 to −0.021
   * - model minus flat, fast: output hold
     - +0.033 to +0.072
     - +0.035 to +0.077

The model-to-flat figures leave out ``rst_n`` and ``ring_rst_n``. Output hold stays optimistic, up to
0.156 ns at ``scan_out[8]`` at the slow corner, for the reason that section `Model optimism at the
ports`_ gives. The flat timing no longer misses hold at the camera inputs.

Not read back, as for the earlier views: the GDS against DRC or LVS (sign-off checked the same GDS),
the netlist against the GDS, antenna data (the LEF has none), power (the models have none), and
timing in ``shift`` with the models (they are of ``func``). The read-back was not made to fail again
on this build. Its failures on bad inputs are in section `The check fails on bad inputs`_.

Views of 1fc5776
----------------

The views of the build in the record *Sign-off of the flow with closed mouths*, section 1fc5776,
were written and read back in that build's checkout (390f158) with the same two targets and
``FLOW_THREADS=3``, and the read-back ended ``PASS handoff_check: 40 checks``. They are superseded
by the views of 64cad52, and their figures are in the table of section `Views of 64cad52`_.

Model optimism at the ports
---------------------------

The cause was traced, and the fix measured, on the preview sign-off build (c2113f1 with 44cd29d's
ECO), in a clone of 4905279 with this change's ``flow/scripts/handoff.tcl`` and ``tests/handoff/``
and with ``build/flow`` a copy of that build's. ``make handoff`` took 77 s and ``make
handoff-check`` 81 s, each on 3 threads.

.. code-block:: text

   FLOW_THREADS=3 make -o build/flow/reports/final.txt -o build/flow/final.odb -o build/flow/final.gds handoff
   FLOW_THREADS=3 make handoff-check

Two faults in how the models were written made them optimistic. ``write_timing_model`` sets every
derate aside while it times the block, so the arcs were nominal: models written with derates of
0.95 and 1.05, with none, and with 0.5 and 2.0 were the same byte for byte. The wrapper, as the
level above must, sets the instance's derates to 1, so the block's 5% was lost on both sides of
every check. Then ``set_drive 0`` left the SDC's ``sg13g2_buf_4`` driving cells in place, since the
delay calculator takes a driving cell before a drive resistance. The model's clock latencies held
the driver into the clock pin, and the wrapper timed its own driver into the same pin again. The
setup arc of ``cam_valid`` to ``memory_enable_q_reg`` at the slow corner shows both (ns):

.. list-table::
   :header-rows: 1

   * - term
     - flat
     - model before
   * - ``cam_valid`` to ``memory_enable_q_reg/D``
     - 4.043 (late, 1.05)
     - 3.850 (nominal)
   * - ``clk`` to ``memory_enable_q_reg/CLK``
     - 2.770 (early, 0.95), 0.072 of it the driver
     - 2.916 (nominal), the driver in it
   * - library setup
     - 0.411
     - 0.411
   * - setup arc, data less clock plus setup
     - 1.683, or 1.749 without the driver
     - 1.345

Of the 0.402 ns by which the model's slack exceeded the flat one, 0.338 ns are the derates and
0.070 ns the clock pin's driver counted twice, less 0.006 ns for the data pin's.

``handoff.tcl`` now writes the block's delays to an SDF, scales the minimum delays by the early
derate and the maximum ones by the late derate, cell and net delays each by their own, and
annotates them back. The derates are unset while the model is written and set again after it. The
func SDC's ``set_driving_cell`` is held back while the SDC is read and set after the model, before
``write_sdc``. The written func and shift SDCs and the LEF are the same as before the change. On
this build, the annotated timing without derates gave the derated flat figures: worst setup
−0.2006 ns, worst hold +0.1824 ns, and ``cam_valid``'s two paths within 0.01 ps.

Model minus flat slack (ns, ``rst_n`` and ``ring_rst_n`` left out):

.. list-table::
   :header-rows: 1

   * - corner
     - views
     - input setup
     - input hold
     - output setup
     - output hold
   * - slow
     - before
     - +0.169 to +0.402
     - −0.007 to +0.218
     - −0.002 to +0.136
     - −0.037 to +0.089
   * - slow
     - after
     - −0.039 to +0.001
     - +0.007 to +0.054
     - −0.043 to −0.022
     - +0.055 to +0.167
   * - fast
     - before
     - +0.069 to +0.166
     - −0.002 to +0.097
     - +0.001 to +0.061
     - −0.017 to +0.037
   * - fast
     - after
     - −0.008 to +0.005
     - +0.000 to +0.014
     - −0.029 to −0.020
     - +0.035 to +0.086

Two differences remain. The arcs are scalar and were timed with no transition at the pins, where
the flat timing has the driver's 0.11 to 0.13 ns at the clock pins; this leaves input hold up to
0.054 ns optimistic at the slow corner (``ring_in_valid``). With the flat pins' transitions set
for the model, the inputs came within 0.013 ns, but output setup moved to −0.108 ns and output hold
to +0.232 ns, so that was not kept. Output hold is optimistic by up to 0.167 ns at the slow corner,
more than before, since ``write_timing_model`` writes each clock-to-output arc from the late
arrival alone and hold takes that too. ``tests/handoff/model_limits.tcl`` shows both tool limits on
one register with the kit's slow cells:

.. code-block:: text

   block, no derates: arrival at q early 0.4833 late 0.4997 ns
   block, derates 0.95 and 1.05: arrival at q early 0.4592 late 0.5246 ns
   model written with derates equals the one without
   model in a wrapper, no derates: arrival at q early 0.4885 late 0.4997 ns

``make handoff-check`` now fails ``model/CORNER/optimism`` when a model's slack exceeds the flat one
by more than 0.1 ns at any port in input setup, input hold or output setup. It passed on the new
views (``PASS handoff_check: 40 checks``) and failed on the views that the previous ``handoff.tcl``
wrote from the same build, with exit status 2 from make:

.. code-block:: text

   FAIL model/slow/optimism: 176 more optimistic than +0.1 ns: cam_valid input setup +0.402, ...
   FAIL model/fast/optimism: 21 more optimistic than +0.1 ns: cam_valid input setup +0.166, ...

Not checked: the models against flat timing at the typical corner or in ``shift``, with a chip's
own drivers and transitions at the pins, and the ports' paths beyond each one's worst slack.

Provisional views of e341aef
----------------------------

The views were written by ``make handoff`` and read back by ``make handoff-check`` in a clone of
936ffbe with this change's ``flow/scripts/handoff.tcl``, hand-off rules of the ``Makefile`` and
``tests/handoff/`` (not yet committed), and with ``build/flow`` filled by copies of the final
files of e341aef: ``final.odb``, ``final.gds``, ``final.v``, ``final.spef``, ``scan_chains.txt``
and ``reports/``. The copies of ``final.odb`` and ``final.gds`` have the SHA-256 that sign-off
recorded as its inputs (``9ef27f17…`` and ``2896dff8…``). e341aef is not signed off (record
*First whole sign-off*), so every figure here is provisional.

.. code-block:: text

   FLOW_THREADS=4 make -o build/flow/reports/final.txt -o build/flow/final.odb -o build/flow/final.gds handoff
   make handoff-check

The ``-o`` options keep make from rebuilding the layout from checkpoints that the clone did not
have. ``make handoff`` took 1.4 minutes and ``make handoff-check`` 1.8 minutes, each on 4 threads.

Views
~~~~~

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
~~~~~~~~~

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

The models' port slacks in the wrapper against the flat ones were optimistic at the inputs by up
to 0.61 ns for setup and 0.17 ns for hold at the slow corner. Section `Model optimism at the
ports`_ gives the cause and the fix; these views were not written again.

Not read back: the GDS against DRC or LVS, the netlist against the GDS, antenna data (the LEF has
none), power (the models have none), and timing in ``shift`` with the models (they are of ``func``).

The check fails on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
