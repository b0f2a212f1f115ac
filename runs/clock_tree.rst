Clock tree at the root
======================

The clock-tree database of the first layout (record ``first_layout.rst``) was read again with
the flow SDC and propagated clocks, first on the placement estimate and then on a global route
of its own. Hold, which the clock-tree stage had left at +0.068 ns, read −1.50 ns on the global
route, and the insertion delay rose from about 4.6 ns to 7.0 ns at some registers.

Gates away from the root
------------------------

``cts.tcl`` places the four coarse gates in the first row beside the ``clk`` port, but in the
written database every gate lay in the middle of its branch:

.. code-block:: text

   u_cg_array.u_icg at 1366.1 15.1          (cts.log, before the tree)
   u_cg_array.u_icg 885.12 748.44           (cts.odb)
   u_cg_memory.u_icg 305.76 676.62
   u_cg_filter.u_icg 1773.6 865.62
   u_cg_score.u_icg 1768.32 385.56

Each gate is a ``sg13g2_slgcp_1``, the kit's only clock gate with a test enable. At its new
place it drove 0.11 pF to the root buffer of its branch's tree, 440 µm away, in 0.73 ns with a
0.72 ns slew, and 1.14 ns on the global route. Its own clock input came over 670 µm of wire.

The fix gives each gate a ``sg13g2_buf_16`` in the row above it, which is the gate's only load,
and locks the gate. The tree builder skips a net that already has a buffer of its own list
(``CTS-0105 Net "memory_clk" already has clock buffer ... Skipping``), so the new buffers are
marked as netlist cells. On a trial from the same placement the gates stayed at the root, and
the gate's stage fell to 0.34 ns (0.13 ns slew).

Deepest branch
--------------

The tree builder balances every register to the latest one, with chains of up to 30
``sg13g2_buf_16`` delay cells on the shallow branches. The latest registers are the lanes'
difference registers, 1,920 flip-flops behind one fine gate, 22 cells from the port:

.. list-table::
   :header-rows: 1

   * - part of the path, slow corner, placement estimate
     - ns
   * - ``clk`` port to the first buffer (0.25 pF)
     - 0.33
   * - four levels to the coarse gate
     - 0.81
   * - coarse gate
     - 0.64
   * - array branch to the fine gate, three levels
     - 0.70
   * - fine gate
     - 0.23
   * - eleven levels below the fine gate
     - 1.38
   * - total
     - 4.08

Two trials of the clock-tree stage from the same placement did not shorten the tree:

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - latest register (ns)
     - hold buffers
   * - first layout, gates moved by the tree builder
     - 5.09
     - 565
   * - buffers at the port and at each gate
     - 4.94
     - 700
   * - buffer at each gate, gates locked (committed)
     - 5.50
     - 794

The depth of the difference registers' tree, not the gates, sets the insertion delay, and the
balancing then pads the rest. The gates are kept at the root for the idle power that the plan
rests on, at the cost shown, and the depth is left as it is for this pass.

Detours at global route
-----------------------

On the global route, some tree nets were far longer than their pins' spread. One ``sg13g2_buf_8``
drove 0.51 pF of wire to six loads spread over about 900 µm of half-perimeter and took 0.87 ns,
and a leaf with two loads 56 µm apart took 0.87 ns behind it. Clock nets now route on Metal4 and
Metal5 (``place(clock_routing_layers)``), which the lane adjustments leave mostly free.

Other changes in the same commit
--------------------------------

- Each SRAM clock pin hangs on the nearest net of its own branch's buffer tree through a buffer
  of its own, and never on another SRAM's buffer, which had put two buffers in series in front
  of ``u_live_b0_odd``.
- Global routing repairs slew and hold on its parasitics and then routes again from the start.
  The incremental route after the repairs ended congested (``GRT-0115``), and antenna repair
  then spent more than 30 minutes in maze routing on one thread before the run was stopped.

Not checked
-----------

The effect of the Metal4 and Metal5 clock layers was not tried apart from the whole run that
followed. The trials of this record ran the clock-tree stage only, with the flow SDC of the
time, whose setup figures are set by ``scan_en`` paths.
