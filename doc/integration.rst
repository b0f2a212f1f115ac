Chert-CT integration manual
===========================

Chert-CT is the correlation tracker of a solar image-stabilization controller, delivered as a hard
macro of 1,904.16 by 1,372.14 µm in IHP SG13G2 with seven SRAMs inside. It runs on a 118 MHz core
clock and a 25 MHz configuration-ring clock, takes 64-bit camera words on its west edge, and drives
tip and tilt commands and status on its east edge. It is powered from TopMetal1 straps and leaves
TopMetal2 to the chip. Behaviour at the ports is specified in the Chert-CT interface and the design
in the Chert-CT specification, and only what chip integration needs is repeated here.

.. important::

   **Release 1.2** adds ``CTRL`` bit 1 ``EDGE_HOLD`` (Chert-CT interface, section Edge hold) as a
   functional ECO on the routed layout of release 1.1. Its pins and outline are those of release 1.1,
   the clock insertion at the pins moved by at most 1 ps, and its scan chains 7 and 8 are one and
   two flip-flops longer (section Scan). Its views are written by ``make handoff-edge-hold``
   and read back by ``make handoff-check-edge-hold`` (record *Hand-off views and their read-back*,
   section Release 1.2 views of the ECO level), and its sign-off is in record *Release 1.2*. The
   other figures of this manual are those of release 1.1.

   **Release 2.0** is the 133 MHz speed grade of release 1.2, a layout of its own in the same
   outline and with the same pins (section `Speed grade: 133 MHz (release 2.0)`_).

   **Release 1.1** is the layout of commit |views|. The final database of a clean build of that
   commit passed the sign-off command and every own sign-off script of the project (section
   `Sign-off status`_), and its hand-off views were written and read back from the same build.
   Every figure in this manual comes from that build. **Release 1.0** is commit |previous|. Its
   hand-off views lack the antenna data, shift models, early models, netlists for LVS and scan
   chains that release 1.1 adds.

.. Figures of the builds. Each comes from the run named beside it; when the block is built again,
   renew them here and nowhere else:
   - the read-back of |views|: ``make handoff handoff-check``, then build/handoff_check/facts.json
   - sign-off of |views|: ``make signoff``, then build/signoff/chert_ct/report.json (ir, power)
   - power of |views|: ``make signoff-idle-power``, then build/signoff_scripts/idle_power.result
   - the pin table: tests/handoff/pin_table.py (section Outline and pins)
   - scan chains of |views|: chert_ct_scan.txt of the views (section Scan)

.. |views| replace:: 75474fd
.. |previous| replace:: 64cad52
.. |signoff| replace:: SIGNOFF PASS (record *Release 1.1*, section Verdict)

.. |clk_mean_slow| replace:: 2.504 ns
.. |clk_mean_fast| replace:: 1.095 ns
.. |ring_mean_slow| replace:: 1.186 ns
.. |ring_mean_fast| replace:: 0.504 ns
.. |clk_ports_slow| replace:: 2.439 to 2.666 ns
.. |clk_ports_fast| replace:: 1.081 to 1.165 ns
.. |ring_ports_slow| replace:: 1.125 to 1.258 ns
.. |ring_ports_fast| replace:: 0.483 to 0.540 ns
.. |clk_tree_slow| replace:: 1.394 to 2.761 ns
.. |clk_tree_fast| replace:: 0.609 to 1.238 ns
.. |ring_tree_slow| replace:: 0.932 to 1.260 ns
.. |ring_tree_fast| replace:: 0.397 to 0.546 ns
.. |port_skew_slow| replace:: 0.163 ns
.. |port_skew_fast| replace:: 0.070 ns
.. |ring_skew_slow| replace:: 0.072 ns
.. |ring_skew_fast| replace:: 0.035 ns

.. |model_slow| replace:: 0.008 ns
.. |model_fast| replace:: 0.006 ns
.. |model_shift_slow| replace:: 0.008 ns
.. |model_shift_fast| replace:: 0.005 ns
.. |model_hold_slow| replace:: 0.446 ns
.. |model_hold_fast| replace:: 0.219 ns

.. |ir_vdd| replace:: 1.10 mV (0.09%)
.. |ir_vss| replace:: 0.85 mV (0.07%)
.. |power_total| replace:: 74.2 mW
.. |idle_typ| replace:: 2.91 mW of 67.3 mW, 4.3%
.. |idle_slow| replace:: 2.40 mW of 56.0 mW, 4.3%

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final database
(``build/flow/final.odb`` and the files written with it), and ``make handoff-check`` reads each one
back as this manual describes (``tests/handoff/README.rst``). The views of release 1.1 were written
from the build of commit |views|.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written from
   * - ``chert_ct.gds``
     - layout, top cell ``chert_ct``, standard cells and SRAMs included
     - ``final.gds``, streamed by KLayout from ``final.def`` with the kit's layer map
   * - ``chert_ct.lef``
     - abstract: outline, signal pins with their antenna data, supply pins on TopMetal1,
       obstructions on Metal1 to Metal5
     - ``final.odb``, ``write_abstract_lef`` with the pins cut out of the obstructions, antenna data
       from the pins' nets (section `Antenna data`_)
   * - ``chert_ct_slow.lib``, ``chert_ct_fast.lib``
     - timing models in ``func`` at 1.08 V, 125 °C and 1.32 V, −40 °C, late delays, port timing
       relative to ``clk`` and ``ring_clk``
     - ``final.odb``, the corner's SPEF and ``flow/sdc/func.sdc``, ``write_timing_model``, one
       corner a session
   * - ``chert_ct_slow_min.lib``, ``chert_ct_fast_min.lib``
     - the early models of the same, to be read as min library beside the late ones
     - the same sessions
   * - ``chert_ct_shift_slow.lib``, ``chert_ct_shift_fast.lib`` and their ``_min`` models
     - timing models in ``shift`` (both clocks at 50 ns), with arcs on ``scan_en`` and ``test_mode``
     - the same with ``flow/sdc/shift.sdc``
   * - ``chert_ct.v``
     - scan-inserted gate netlist, without fill and without supply pins
     - ``final.v``
   * - ``chert_ct_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` ports and every cell's and SRAM's supply pins
       connected
     - ``final.odb``, ``write_verilog -include_pwr_gnd``
   * - ``chert_ct.cdl``
     - CDL netlist of the block for chip LVS, subcircuit ``chert_ct`` with its pins in the LEF's
       order
     - ``final.odb`` and the kit's cell and SRAM CDL (section `Netlists for LVS`_)
   * - ``chert_ct_slow.spef``, ``chert_ct_fast.spef``
     - parasitics of the slow (max RC) and fast (min RC) corners
     - ``final.spef``, see `Parasitics`_
   * - ``chert_ct_func.sdc``, ``chert_ct_shift.sdc``
     - the block's constraints in its two sign-off modes, as the timer read them
     - ``flow/sdc/func.sdc`` and ``shift.sdc``, written by ``write_sdc`` at the slow corner
   * - ``chert_ct_scan.txt``
     - scan chains for test generation: each chain's flip-flops in order, ports, clock, edge and
       length, and the test pins' values in shift and capture
     - ``final.odb``, traced from each ``scan_in`` (section `Scan`_)

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. Signal pins are 0.2 µm wide and
0.8 µm deep on the block edge, on Metal3 (west and east) and Metal4 (north and south). The camera
is on the west edge, the mirror and status outputs on the east edge, the ring with its clock and
reset on the north edge, and ``clk``, ``rst_n`` and the test pins on the south edge.

The table is generated from the hand-off LEF by ``tests/handoff/pin_table.py`` and replaced
whole when the LEF changes; do not edit it by hand.

.. pin table begin

.. generated by tests/handoff/pin_table.py from the hand-off LEF; do not edit by hand

Outline 1,904.16 × 1,372.14 µm (LEF ``SIZE``), origin at the lower left corner.

.. list-table:: Signal pins
   :header-rows: 1

   * - side
     - pin
     - dir
     - layer
     - position along the edge (µm, pin centre)
     - pin shape (µm)
   * - west
     - ``cam_ready``
     - output
     - Metal3
     - 830.76
     - 0.8 × 0.2
   * - west
     - ``cam_eol``
     - input
     - Metal3
     - 832.02
     - 0.8 × 0.2
   * - west
     - ``cam_sof``
     - input
     - Metal3
     - 833.28
     - 0.8 × 0.2
   * - west
     - ``cam_valid``
     - input
     - Metal3
     - 834.54
     - 0.8 × 0.2
   * - west
     - ``cam_data[63:0]``
     - input
     - Metal3
     - cam_data[0] at 835.80, cam_data[63] at 915.18, step +1.26
     - 0.8 × 0.2
   * - north
     - ``ring_clk``
     - input
     - Metal4
     - 1,626.72
     - 0.2 × 0.8
   * - north
     - ``ring_rst_n``
     - input
     - Metal4
     - 1,628.16
     - 0.2 × 0.8
   * - north
     - ``ring_in_data[7:0]``
     - input
     - Metal4
     - ring_in_data[0] at 1,629.60, ring_in_data[7] at 1,639.68, step +1.44
     - 0.2 × 0.8
   * - north
     - ``ring_in_sop``
     - input
     - Metal4
     - 1,641.12
     - 0.2 × 0.8
   * - north
     - ``ring_in_valid``
     - input
     - Metal4
     - 1,642.56
     - 0.2 × 0.8
   * - north
     - ``ring_out_data[7:0]``
     - output
     - Metal4
     - ring_out_data[0] at 1,644.00, ring_out_data[7] at 1,654.08, step +1.44
     - 0.2 × 0.8
   * - north
     - ``ring_out_sop``
     - output
     - Metal4
     - 1,655.52
     - 0.2 × 0.8
   * - north
     - ``ring_out_valid``
     - output
     - Metal4
     - 1,656.96
     - 0.2 × 0.8
   * - east
     - ``mir_tip[0]``
     - output
     - Metal3
     - 663.60
     - 0.8 × 0.2
   * - east
     - ``mir_tip[1]``
     - output
     - Metal3
     - 664.86
     - 0.8 × 0.2
   * - east
     - ``mir_tip[2]``
     - output
     - Metal3
     - 666.12
     - 0.8 × 0.2
   * - east
     - ``mir_tip[3]``
     - output
     - Metal3
     - 667.38
     - 0.8 × 0.2
   * - east
     - ``mir_tip[4]``
     - output
     - Metal3
     - 668.64
     - 0.8 × 0.2
   * - east
     - ``mir_tip[5]``
     - output
     - Metal3
     - 669.90
     - 0.8 × 0.2
   * - east
     - ``mir_tip[6]``
     - output
     - Metal3
     - 671.16
     - 0.8 × 0.2
   * - east
     - ``mir_tip[7]``
     - output
     - Metal3
     - 672.00
     - 0.8 × 0.2
   * - east
     - ``mir_tip[8]``
     - output
     - Metal3
     - 673.26
     - 0.8 × 0.2
   * - east
     - ``mir_tip[9]``
     - output
     - Metal3
     - 674.52
     - 0.8 × 0.2
   * - east
     - ``mir_tip[10]``
     - output
     - Metal3
     - 675.78
     - 0.8 × 0.2
   * - east
     - ``mir_tip[11]``
     - output
     - Metal3
     - 677.04
     - 0.8 × 0.2
   * - east
     - ``mir_tip[12]``
     - output
     - Metal3
     - 678.30
     - 0.8 × 0.2
   * - east
     - ``mir_tip[13]``
     - output
     - Metal3
     - 679.56
     - 0.8 × 0.2
   * - east
     - ``mir_tip[14]``
     - output
     - Metal3
     - 680.82
     - 0.8 × 0.2
   * - east
     - ``mir_tip[15]``
     - output
     - Metal3
     - 682.08
     - 0.8 × 0.2
   * - east
     - ``mir_valid``
     - output
     - Metal3
     - 683.34
     - 0.8 × 0.2
   * - east
     - ``mir_tilt[15:0]``
     - output
     - Metal3
     - mir_tilt[0] at 684.60, mir_tilt[15] at 703.50, step +1.26
     - 0.8 × 0.2
   * - east
     - ``sts_edge``
     - output
     - Metal3
     - 704.76
     - 0.8 × 0.2
   * - east
     - ``sts_error``
     - output
     - Metal3
     - 706.02
     - 0.8 × 0.2
   * - east
     - ``sts_ref_valid``
     - output
     - Metal3
     - 707.28
     - 0.8 × 0.2
   * - east
     - ``sts_tracking``
     - output
     - Metal3
     - 708.54
     - 0.8 × 0.2
   * - south
     - ``scan_in[8:0]``
     - input
     - Metal4
     - scan_in[0] at 1,374.24, scan_in[8] at 1,385.76, step +1.44
     - 0.2 × 0.8
   * - south
     - ``scan_en``
     - input
     - Metal4
     - 1,387.20
     - 0.2 × 0.8
   * - south
     - ``rst_n``
     - input
     - Metal4
     - 1,388.64
     - 0.2 × 0.8
   * - south
     - ``clk``
     - input
     - Metal4
     - 1,390.08
     - 0.2 × 0.8
   * - south
     - ``test_mode``
     - input
     - Metal4
     - 1,391.52
     - 0.2 × 0.8
   * - south
     - ``scan_out[8:0]``
     - output
     - Metal4
     - scan_out[0] at 1,392.96, scan_out[8] at 1,404.48, step +1.44
     - 0.2 × 0.8

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - use
     - layer
     - straps
     - strap centres (µm)
     - width (µm)
     - y extent (µm)
   * - ``VDD``
     - power
     - TopMetal1
     - 31
     - x 55.08 to 1,855.08, step 60
     - 3.2
     - 11.12 to 1361.43
   * - ``VSS``
     - ground
     - TopMetal1
     - 32
     - x 25.08 to 1,885.08, step 60
     - 3.2
     - 10.71 to 1361.02

.. pin table end

In the LEF each signal pin is cut out of its layer's obstruction with the layer's minimum spacing
around it (0.21 µm), so that a router reaches the pin from outside the outline without meeting the
obstruction. Metal1 to Metal5 are otherwise obstructed over the whole outline. TopMetal1 carries
only the supply straps, which are all pins; the gaps between them are not obstructed (section
`Power`_). Nothing of the block is on TopVia2 or TopMetal2.

Antenna data
~~~~~~~~~~~~

Every signal pin of the LEF carries the figures that the chip's router and antenna check need for
the net that it routes to the pin, in µm²:

- ``ANTENNAPARTIALMETALAREA`` on each routing layer: the metal of the pin's net inside the block on
  that layer, the pin shape included (the union of the wire shapes, without via landings);
- ``ANTENNAGATEAREA`` (model ``OXIDE1``): the gate area of every cell and SRAM input on the net,
  by the kit's LEF;
- ``ANTENNADIFFAREA``: the diffusion area on the net, by the kit's LEF, which is the driver's on an
  output and an antenna diode's where the block placed one.

Every input therefore has a gate area and every output a diffusion area. At commit |views| every
output is driven by a ``sg13g2_buf_1`` (0.7086 µm²). Five inputs have a diffusion area, that of the
antenna diodes (``sg13g2_antennanp``) that the block's antenna repair put on their nets: two on
``cam_data[59]`` (4.0308 µm²) and one each on ``cam_data[51]``, ``cam_data[53]``, ``cam_data[61]``
and ``cam_data[63]`` (2.0154 µm²). The flow's antenna check found no violation on the block's own
wires at |views|, and the chip's check adds its wires to these figures. Examples:

.. list-table::
   :header-rows: 1

   * - pin
     - metal by layer
     - gate
     - diffusion
   * - ``clk``
     - Metal2 2.17, Metal3 24.002, Metal4 45.336
     - 1.4508
     -
   * - ``rst_n``
     - Metal2 2.308, Metal3 0.808, Metal4 0.356
     - 0.3146
     -
   * - ``cam_data[0]``
     - Metal2 2.644, Metal3 2.132
     - 0.1092
     -
   * - ``cam_data[59]``
     - Metal2 3.406, Metal3 8.972, Metal4 34.94
     - 0.1092
     - 4.0308
   * - ``scan_en``
     - Metal2 2.392, Metal3 0.616, Metal4 0.356
     - 0.1807
     -
   * - ``scan_in[8]``
     - Metal2 2.392, Metal3 0.616, Metal4 0.272
     - 0.3146
     -
   * - ``cam_ready``
     - Metal2 4.108, Metal3 2.036
     -
     - 0.7086
   * - ``mir_valid``
     - Metal2 0.796, Metal3 2.9
     -
     - 0.7086
   * - ``scan_out[8]``
     - Metal2 0.964, Metal3 0.904, Metal4 1.532
     -
     - 0.7086

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup, hold uncertainty in the SDC
     - registers
   * - ``clk``
     - 8.47 ns (118 MHz)
     - 50 ns
     - 0.2541 ns, 0.05 ns
     - the core: camera, correlator, filter, scan chains 0 to 7
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - 1.2 ns, 0.05 ns
     - the ring node, scan chain 8

The two clocks are asynchronous. Every path between them inside the block goes through a
two-flip-flop synchronizer or a holding register under a four-phase handshake, and is bounded by
``set_max_delay -ignore_clock_latency`` of one core period; the chip needs no constraint between
them for the block's sake. There are no generated clocks. Four coarse clock gates sit beside the
``clk`` pin; the block may stop most of its own tree between frames, which is what keeps its idle
power low (section `Power`_).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

On average the core registers are clocked |clk_mean_slow| after the ``clk`` pin at the slow
corner. Arrivals are of the rising edge at register clock pins, measured from the clock pin of the
block, midway between the early and late arrival with the SDC's 5% derates, with the corner's SPEF,
at commit |views|, as the read-back of the hand-off views measured them. At release 1.0 these means
differed from sign-off's by at most 2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``, slow
     - ``clk``, fast
     - ``ring_clk``, slow
     - ``ring_clk``, fast
   * - mean arrival at all registers (the budgets count from it)
     - |clk_mean_slow|
     - |clk_mean_fast|
     - |ring_mean_slow|
     - |ring_mean_fast|
   * - arrival at the port registers (those an input reaches or that reach an output)
     - |clk_ports_slow|
     - |clk_ports_fast|
     - |ring_ports_slow|
     - |ring_ports_fast|
   * - insertion in the Liberty models (``min_clock_tree_path`` to ``max_clock_tree_path``)
     - |clk_tree_slow|
     - |clk_tree_fast|
     - |ring_tree_slow|
     - |ring_tree_fast|

The port registers of ``clk`` lie within |port_skew_slow| of the mean at the slow corner and
|port_skew_fast| at the fast corner, where 0.5 ns is allowed. Those of ``ring_clk`` lie within
|ring_skew_slow| and |ring_skew_fast| of their mean, where 1.2 ns is allowed. Sign-off measures the
same rule at the typical corner too.

What the Liberty models contain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are ``write_timing_model`` models of the routed block, one corner and mode a session,
so that neither corner sees the other's delays. Each corner and mode has a pair, a late model
(``chert_ct_slow.lib``) and an early model (``chert_ct_slow_min.lib``). Read them as the max and the
min library of the same corner, in OpenROAD or OpenSTA for example:

.. code-block:: tcl

   read_liberty -corner slow -max chert_ct_slow.lib
   read_liberty -corner slow -min chert_ct_slow_min.lib

The early model is the late one but for its clock-to-output arcs, which hold the early arrival at
each output where the late model holds the late one. A Liberty arc holds one delay, and the late
one alone promised up to |model_hold_slow| more output hold than the layout has (release 1.0, slow
corner, section `Timing at the ports`_). Read alone, the late model is optimistic in output hold and
the early one in output setup. Each model holds:

- on ``clk`` and ``ring_clk``: ``clock : true``, the pin capacitance, and the insertion delay of the
  tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` (the earliest and latest register,
  with derates);
- on every other input: ``setup_rising`` and ``hold_rising`` constraints relative to ``clk`` or
  ``ring_clk`` at the block's pin, which include the inner clock insertion; ``rst_n`` and
  ``ring_rst_n`` have them to both clocks, since each reaches a synchronizer in the other domain;
- on every output: a ``rising_edge`` arc from ``clk`` or ``ring_clk``, clock-to-output at the pin,
  as a table of load up to 0.30 pF, its load-dependent part derated as the block's cells are. The
  block's own wire to the pin is in the pin's capacitance, so the table is read at the chip's load
  on the net;
- ``VDD`` and ``VSS`` as pg_pins with the corner's voltage, and the outline's area.

The models were written without the SDC's driving cells and output loads, so that no driver and no
load is counted into any arc, the clock pins' included. The first cell behind each port was timed
with the slew of the SDC's ``sg13g2_buf_4`` driver, and the SDC's driver and 20 fF load are the
budgets' assumptions, not the model's. The models hold the block's own 5% derates: set the cell
derates of the instance to 1 at the level above, or its clock-to-output delays are derated twice.

The shift models are written from ``flow/sdc/shift.sdc`` with ``scan_en`` and ``test_mode`` left
free, which the shift SDC holds at 1 by case analysis. They therefore hold arcs on both to both
clocks, since both reach registers of both domains, beside the arcs of ``scan_in`` and ``scan_out``
and of every functional port at the shift periods. With both free the timer sees more paths than in
shift alone, which can only make an arc more pessimistic. The func models have no arcs on
``scan_en`` and ``test_mode``, which are constant in ``func``. No model has power or pin limits
(``max_capacitance``, ``max_transition``).

The models are timed with the kit's cell views of ``libs.ref`` (revision 0.1.4), as the flow is.
Sign-off times the block with the ORFS platform copies of the same views (revision 0.1.3) and
mended copies of the SRAM views. On the layout of release 1.1 its worst hold slack was +0.331 ns
at the slow corner where the flat timing of the hand-off views gave +0.288 ns, and +0.114 ns at the
fast corner where it gave +0.089 ns. Its worst setup slack at the slow corner was +0.642 ns against
+0.414 ns. Which of these differences accounts for the gap was not examined.

Port budgets and the mean-arrival rule
--------------------------------------

Every port budget counts from the **mean clock arrival** of the port's clock: the mean, over all
registers of that clock, of the arrival at their clock pins (the first row of the table above). In
the SDC this is written as a delay with ``-reference_pin`` naming the register whose arrival is
nearest that mean (``u_rotator.window_q[132]_reg/CLK`` for ``clk`` and
``u_ring_node.ring_out_data[1]_reg/CLK`` for ``ring_clk`` in the written func SDC of |views|). An
input delay of 3.8 ns therefore means: the chip's data reach the block's pin no later than 3.8 ns
after the block's registers are, on average, clocked. This is the edge at which a chip register is
clocked when the chip's clock tree is balanced to the block's mean insertion delay, so the budgets
are what a balanced chip sees.

For the chip this means:

- Balance the chip's clock to the block's registers by giving the ``clk`` pin (and ``ring_clk``)
  the **mean** arrival of its corner as the pin's insertion delay, not the model's
  ``max_clock_tree_path``, which lies about 0.3 ns later at the slow corner.
- With that balance, a chip path into the block has the input budget, counted from the common edge,
  and a path out of the block has the output budget before the next edge.
- Chip-level timing with the Liberty model needs no budget: the model's arcs already hold the
  block's side. The budgets say how the port timing was shared when the block was signed off.

.. list-table:: Budgets in ``func`` (ns from the mean arrival of the port's clock)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``cam_data``, ``cam_valid``, ``cam_sof``, ``cam_eol``
     - ``clk``
     - 3.8, 0
     -
   * - ``cam_ready``
     - ``clk``
     -
     - 3.8, 0
   * - ``mir_*``, ``sts_*``
     - ``clk``
     -
     - 3.4, 0
   * - ``ring_in_*``
     - ``ring_clk``
     - 20.0, 0
     -
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 20.0, 0
   * - ``rst_n``; ``ring_rst_n``
     - ``clk``; ``ring_clk``
     - 3.8, 0
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``; ``scan_in[8]``
     - ``clk``; ``ring_clk``
     - 3.8, 0
     -
   * - ``scan_out[7:0]``; ``scan_out[8]``
     - ``clk``; ``ring_clk``
     -
     - 3.4, 0

Every input is assumed driven by a ``sg13g2_buf_4`` and every output loaded with 20 fF. In
``shift`` every port has 20 ns, input and output, max, and 0 min, from the mean arrival of its clock
at 50 ns. ``rst_n`` into the ring domain's synchronizer is bounded by one ring period instead, and
the other paths between the clocks by one core period (section `Clocks`_).

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Worst slack of the paths from each input and to each output in ``func``, flat (hand-off netlist,
SPEF and SDC with the kit's views of ``libs.ref``), at commit |views|:

.. list-table::
   :header-rows: 1

   * - ports
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - camera inputs
     - +0.540 (``cam_valid``)
     - +0.399 (``cam_data[1]``)
     - +2.883
     - +0.112 (``cam_data[1]``)
   * - ``cam_ready``
     - +3.412
     - +0.814
     - +4.034
     - +0.285
   * - mirror and status outputs
     - +3.937
     - +0.504
     - +4.468
     - +0.156
   * - ring inputs, outputs
     - +13.471, +18.183
     - +0.459, +0.459
     - +16.782, +18.551
     - +0.130, +0.158
   * - scan inputs, outputs
     - +2.605, +3.541
     - +0.463, +0.771
     - +3.672, +4.312
     - +0.118, +0.298

Every port meets setup and hold at both corners in this timing. Sign-off of release 1.1 met both
at all three corners (section `Sign-off status`_).

The Liberty pairs in a one-instance wrapper, with these budgets moved to the wrapper's clock ports
(``tests/handoff/README.rst``), give no port a slack more than |model_slow| above flat timing at the
slow corner and |model_fast| at the fast corner, in input setup, input hold, output setup and output
hold, and in ``shift`` likewise (|model_shift_slow| and |model_shift_fast|). Measured the same way on
the layout of release 1.0, that release's single models promised up to |model_hold_slow| more output
hold than the layout has at the slow corner and |model_hold_fast| at the fast corner (record
*Hand-off views and their read-back*, section Views of 8f6edfc).

Netlists for LVS
----------------

``chert_ct_pg.v`` is the scan-inserted netlist with a ``VDD`` and a ``VSS`` port and the supply pins
of every cell and SRAM connected: ``VDD`` and ``VSS`` of the cells, and ``VDD!``, ``VDDARRAY!`` to
``VDD`` and ``VSS!`` to ``VSS`` of the SRAMs. ``chert_ct.cdl`` is the same netlist as one subcircuit
``chert_ct``, whose pins are the LEF's pins in the LEF's order, supplies last. Each instance lists
its nets in the pin order of its master's subcircuit in the kit's CDL (``sg13g2_stdcell.cdl`` and
the SRAMs' files), which the chip's LVS deck must include. Fill cells hold no devices and are left
out of both, as they are of ``chert_ct.v``. The read-back compares both with ``chert_ct.v``
instance by instance and pin by pin, and finds every supply pin on its supply net. LVS of the layout
against this netlist was run by the sign-off command on the block, and at the chip it stays with
the chip's sign-off.

Parasitics
----------

Sign-off extracts the routed block once with the kit's nominal rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``) and spreads the capacitance for its
corners: 1.12 times for the slow corner (max RC) and 0.88 times for the fast corner (min RC), with
the resistance as extracted. The hand-off SPEF files are that extraction (``final.spef``, the same
rules) with every capacitance, ground and coupling, scaled by those factors and ``*C_UNIT 1 PF``
kept. At commit |views| the total net capacitance is 697.4 pF slow and 547.9 pF fast
(622.7 pF nominal). Names are the netlist's. The nets of the twelve unused read-data
bits of ``u_score.u_sram`` drive nothing and have no parasitics. Use ``chert_ct_slow.spef`` with the
slow views and ``chert_ct_fast.spef`` with the fast ones.

Power
-----

The block is fed only through its TopMetal1 straps, which are its supply pins: vertical, 3.2 µm
wide, at a pitch of 60 µm for each net, ``VDD`` and ``VSS`` alternating 30 µm apart over the whole
core height (table in `Outline and pins`_). Below them the block has horizontal Metal5 straps, also
over the SRAMs' Metal4 supply pins, and Metal1 rails. The chip connects its own grid, normally
horizontal TopMetal2 straps, to every TopMetal1 strap with TopVia2 arrays (TopVia2 0.9 µm square,
enclosed by 0.5 µm of TopMetal1 and TopMetal2). Every strap should be reached; the block's drop was
computed with all of them held at the supply.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - supply
     - 1.2 V typical, 1.08 V slow, 1.32 V fast
     - the kit's corners
   * - power, workload run, typical corner
     - |power_total| (standard cells and SRAMs)
     - sign-off ``power``, |views|
   * - static drop inside the block, from ideal supply at the TopMetal1 pins
     - VDD |ir_vdd|, VSS |ir_vss|; limit 3% per rail
     - sign-off ``ir``, |views|, at that power
   * - idle standard-cell power against full load, judged at typical
     - |idle_typ| (limit 15%)
     - own script ``idle_power``, |views|
   * - the same at the slow corner, not judged
     - |idle_slow|
     - own script ``idle_power``, |views|

The 3% static limit of the specification is the block's own, counted from its pins. The drop from
the chip's supplies to the TopMetal1 pins, dynamic drop, electromigration of the straps and of the
chip's vias onto them, and decoupling are the chip's; the block has no decap cells. Its TopMetal1
straps cover about 10% of its area, while the kit asks 25% to 70% global TopMetal1 density
(TM1.c, TM1.d): fill or straps over the block are the chip's, keeping 1.64 µm (TM1.b) from the
block's straps. The block was extracted without anything above it.

TopMetal2
---------

TopMetal2 and TopVia2 are left to the chip: the block has no shape on them (checked in the GDS and
the LEF). The chip may route and strap over the whole block on TopMetal2. It must keep the kit's
rules there, among them the recommended TM2.bR: 5.0 µm between TopMetal2 lines where at least one
is wider than 5.0 µm and they run side by side for more than 50 µm, which wide supply straps over
the block meet. TopMetal2 density is global, 25% to 70% (TM2.c, TM2.d). Coupling from TopMetal2
to the block's Metal5 is not in the block's SPEF.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain; both are active low.

- Each is asserted asynchronously and may be asserted in any order and at any time.
- Minimum length: two periods of the domain's own clock, **17 ns for rst_n and 80 ns for
  ring_rst_n**, with that clock running. The clock gates' latches take their cleared enables only
  in a low phase of their clock, and a pulse of 1.5 periods always holds one whole low phase. The
  other domain needs no length of its own: its copy of the reset is asserted asynchronously and
  released through its own synchronizer.
- Release: each domain leaves reset at the first rising edge of its clock after the second edge at
  which its pin was sampled high, through two synchronizer flip-flops. From that edge on it accepts
  transfers. The release is timed at the pins like a data input (budget 3.8 ns in ``func``).
- Release order: none is required. A reset of one domain leaves the other's state as it was. At the
  end of a core reset the ring offers its configuration holding register to the core again; after a
  ring reset the holding register holds the defaults and is not offered. At power-up, with both
  reset, the core runs on the defaults either way. A core access from the ring while the core is in
  reset, or cut by ``rst_n``, completes with ``CORE_RESET``; one cut by ``ring_rst_n`` is dropped.
- In ``test_mode`` the synchronizer outputs are held inactive, so the logic stays out of reset
  during scan shift; the synchronizer flip-flops are on the chains and are cleared by the pins, so
  **both reset pins must be held high while shifting**.

The effect of each reset on every state is tabulated in the Chert-CT interface, section Resets.

Scan
----

Every flip-flop is a scan flip-flop, 6,274 in all at commit |views|, on 9 chains. The chains were
stitched in placement order after floorplanning and do not change clock. The clock gates' test
enables are on ``scan_en``, so every gate is open while shifting.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flip-flops)
     - in, out
   * - 0 to 7
     - ``clk``
     - 723 each
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``ring_clk``
     - 490
     - ``scan_in[8]``, ``scan_out[8]``

At release 1.2 chain 7 holds 724 flip-flops and chain 8 492, 6,277 in all, and the other chains are
unchanged.

- Shift: ``scan_en`` and ``test_mode`` high, ``rst_n`` and ``ring_rst_n`` high, both clocks at
  50 ns (20 MHz) or slower; the ``shift`` SDC times this. A pattern shifted in appears at
  ``scan_out`` after exactly the chain's length in cycles of its clock (own script ``scan_shift`` on
  the final netlist). Chains 0 to 7 need 723 cycles and chain 8 490; the two clocks are asynchronous
  and may shift together.
- Functional operation: ``scan_en`` and ``test_mode`` low. Both are held constant by case analysis
  in ``func``, so the func models have no arcs on them; change them only between shift sequences.
  The shift models carry their arcs.
- Capture: a capture cycle with ``test_mode`` high and ``scan_en`` low is no sign-off mode and has
  not been timed. ATPG patterns, fault coverage and the SRAMs' BIST (its inputs are tied off) are
  not part of this hand-off.

``chert_ct_scan.txt`` describes the chains for test generation. It is traced on the final database
from each ``scan_in`` through the scan data pins (``SCD``) of the flip-flops, through any buffer or
delay cell between them, to the ``scan_out``, and the read-back compares it with the chain file
that ``scan_shift`` shifts through. It is plain text, one record a line:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``mode shift scan_en 1 test_mode 1 rst_n 1 ring_rst_n 1``
     - the test pins' values while shifting
   * - ``mode capture scan_en 0 test_mode 1 rst_n 1 ring_rst_n 1``
     - their values in a capture cycle
   * - ``chain 0 clock clk edge rising length 723 in scan_in[0] out scan_out[0] inversions 0``
     - a chain: its clock and the edge its flip-flops take, its length in flip-flops, its ports,
       and the number of inverters on its links
   * - two spaces and an instance name
     - the chain's flip-flops in order, the first next to ``scan_in``; each is a
       ``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2`` of ``chert_ct.v``, shifting from ``SCD`` to ``Q``

Configuration over the ring
---------------------------

The block is one node of an 8-bit register ring on ``ring_clk``: bytes arrive on ``ring_in_*`` and
leave one cycle later on ``ring_out_*``, some rewritten. A packet is seven bytes, ``HOP``, ``OP``,
``ADDR``, ``D2``, ``D1``, ``D0``, ``STATUS``, the first with ``ring_in_sop`` high; a node acts on a
packet whose ``HOP`` arrives as 0 and decrements it otherwise. The protocol, registers and status
codes are in the Chert-CT interface, section Register ring.

Bring-up after both resets:

#. Wait until both domains are out of reset (section `Resets`_) and the core has taken the
   configuration that the ring offers at the end of the core reset: ``READ XFER`` (``0x0E``) and
   ``FETCH`` until it reads 0. An ``APPLY`` before then returns ``BUSY``, unless its ``STATUS``
   byte arrives at the first or second ``ring_clk`` edge after ``rst_n`` falls with no transfer in
   progress. Such an ``APPLY`` is accepted, and its set is offered when the core reset ends.
#. Write the ring registers that differ from their defaults (``WRITE``, ``OP 0x01``, data in
   ``D1`` and ``D0``): the predictor gains ``K_POS`` (``0x01``) and ``K_VEL`` (``0x02``) and the
   controller coefficients ``X_*`` (``0x03`` to ``0x07``) and ``Y_*`` (``0x08`` to ``0x0C``), Q2.14.
   A write to a ring register returns ``OK`` in the same packet and changes nothing in the core.
#. ``WRITE APPLY`` (``0x0F``) with bit 0 set copies every ring register into the holding register and
   offers it to the core, which takes it while its filter unit is idle. ``BUSY`` means an earlier
   transfer has not completed: repeat it. ``XFER`` reads 1 until the transfer is complete.
#. Send ``CAPTURE``: ``WRITE COMMAND`` (``0x18``) with bit 0 set. It goes to the core; its result is
   held in the node until a ``FETCH`` (``OP 0x03``) frees it, and any other core access meanwhile is
   refused with ``BUSY``. The next complete camera frame is copied into the reference, and
   ``sts_ref_valid`` rises when the copy ends.
#. Set ``CTRL.TRACK`` (``0x00`` bit 0), at release 1.2 with ``CTRL.EDGE_HOLD`` (bit 1) if a
   flagged axis is to hold, and ``APPLY`` again. Frames claimed after the core takes the
   set are searched, each giving one ``mir_valid`` with ``mir_tip`` and ``mir_tilt``, at most 3,800
   ``clk`` cycles after the frame's last accepted word; ``sts_tracking`` is high.

Status is read at any time: the core registers ``STATUS`` (``0x10``) to ``MIN_SCORE`` (``0x17``) by
``READ`` and ``FETCH``, and scores by ``SCORE_READ`` (``OP 0x06``, refused with ``CORE_BUSY`` while
a frame is in its passes, drain or fit). ``CLEAR_ERROR`` (``COMMAND`` bit 1) clears ``sts_error``.

Speed grade: 133 MHz (release 2.0)
----------------------------------

Release 2.0 runs release 1.2's function on a core clock of 7.50 ns (133.3 MHz). Its outline and
pins are those of release 1.2, so a chip can take either macro in the same slot. The hand-off
read-back compares the grade's LEF with release 1.2's ``chert_ct.lef``, named as
``CHECK_HANDOFF_REFERENCE_LEF``, and its check ``lef/pins_as_reference`` requires the same pins
with the same direction, use and port rectangles on the same layers. The ring clock, the shift
clocks, the port budgets in nanoseconds, the scan ports and the test pins' values are unchanged.

For the chip the grade differs in these points:

- ``clk`` has a period of 7.50 ns with 0.225 ns of setup uncertainty in the block's SDC. Two core
  periods are 15 ns, so the 17 ns minimum of ``rst_n`` in section `Resets`_ still holds.
- Some cycle counts at the camera and mirror ports grow (Chert-CT interface, section
  Release 2.0). After a pause ``cam_ready`` rises two cycles after ``cam_valid`` instead of one,
  a last word held for the correlator waits one cycle longer, and ``mir_valid`` comes two cycles
  later. The loop delay stays within 3,800 cycles, which is 28.5 µs at this clock.
- Power rises with the clock: the sign-off's figure for release 2.0 (commit f63ffa5) is 84.2 mW
  at the typical corner, against 74.2 mW for release 1.2 (record *Release 2.0*). Idle power is
  4.4% of full load.
- The grade is built from synthesis on, so its hold buffers (479 against release 1.2's 303),
  clock insertion (2.957 ns at the slow corner against 2.666 ns), parasitics, Liberty models,
  netlists and scan chain lengths (six of 728, two of 727 and one of 492 flip-flops) are its own,
  and the figures of the other sections of this manual do not apply to it. The grade is signed
  off with SIGNOFF PASS at commit f63ffa5, with ``--record`` and with ``--release``.

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - what
     - state
     - commit
   * - whole sign-off (``make signoff SIGNOFF_FLAGS=--record``)
     - |signoff|, 29 checks passed and none open. The checks frozen, rebuilt, levels, faults and
       record do not apply
     - |views|
   * - routing, LVS, DRC, antennas
     - passed, clean. DRC ran the kit's 862 KLayout rules without density, and the SRAMs are
       black boxes to DRC and LVS
     - |views|
   * - setup, slow corner
     - passed, +0.642 ns (``u_rst_core.stage2_q_reg`` to ``memory_enable_q_reg``, a recovery check)
     - |views|
   * - hold
     - passed, +0.114 ns fast, +0.206 ns typical and +0.331 ns slow
     - |views|
   * - port registers from the mean clock arrival, slow corner
     - passed, 0.163 ns
     - |views|
   * - clock-pin slew, typical corner
     - passed, 76 ps (limit 150 ps)
     - |views|
   * - slew, capacitance and fanout
     - passed. The worst slew is 0.497 ns at ``A_ADDR[6]`` of ``u_live_b1_even`` against 0.595 ns
       at the slow corner
     - |views|
   * - own scripts (``make signoff-scripts``)
     - scan_shift, reset_x, loop_delay, idle_power, utilization, clock_tree and no_topmetal2
       passed, and clock_slew does not apply. clock_tree met every limit at the slow corner: the
       latest register is clocked 2.666 ns after the ``clk`` pin (limit 3.0 ns), the latest
       below the array gate (``u_rotator.reference_q[49]_reg``) 1.903 ns after the gate (limit
       2.0 ns), and every branch mean lies within 0.097 ns of the mean (limit 0.15 ns)
     - |views|
   * - hand-off views (``make handoff``) and their read-back (``make handoff-check``)
     - written and read back, PASS with 87 checks (record *Hand-off views and their
       read-back*, section Release 1.1 views of 75474fd)
     - |views|

Release 1.1 is recorded in record *Release 1.1*, and release 1.0 (|previous|) in record
*Release 1.0*. Nothing is open at either.

Not checked for integration, at any commit:

- the block inside a chip: chip-level DRC, LVS, antenna, density and timing with the chip's clock
  tree; the interaction with anything on TopMetal1 or TopMetal2 above it;
- LVS of the layout against ``chert_ct.cdl``; the read-back compares the CDL with the scan-inserted
  netlist only, and the sign-off command's LVS used its own netlist;
- antenna figures beyond those written: no ``ANTENNAPARTIALCUTAREA``, no via landings in the metal
  areas, and no ``ANTENNAMAXAREACAR`` of the block's own wires;
- power in the Liberty models; dynamic IR drop and electromigration;
- timing of any capture mode, and ATPG patterns for the scan chains;
- the models against flat timing beyond each port's worst slack to each clock, at the typical corner,
  and with a chip's own drivers and loads at the pins.

