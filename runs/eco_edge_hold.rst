Edge-hold ECO on the routed database of release 1.1
===================================================

Release 1.2 adds ``CTRL`` bit 1 ``EDGE_HOLD`` as a functional ECO on ``build/flow/final.odb`` of
release 1.1 (``eco/edge_hold/README.rst``). The figures below come from the ECO's stages run on
the final database of the clean clone of 75474fd (release 1.1's layout, the same files that
``make final`` builds at the release commit) with the scripts of this commit, 8 threads; the
release record (``runs/release_1_2.rst``) repeats them from a clean clone of the release commit.

Plan
----

The patched RTL, synthesized with the release's own script and settings, has 46,829 cells against
46,878 at release 1.1 (ABC's mapping differs across the whole netlist, which is why the cones
are found by function and not by structure). ``netlist_diff.py`` simulates both netlists on the
same 16,384 random values of every register, input and macro output, in sixteen groups of
different densities of ones, so that one step of the filter's one-hot sequence with all others
idle occurs often enough:

.. code-block:: text

   registers: 6274 release, 6277 patched
   new registers: 3 (u_cfg_xfer.core_edge_hold_reg u_cfg_xfer.holding_q[193]_reg u_ring_node.edge_hold_q_reg)
   registers with a changed next state: 17
     enable of release gate _71783_ (patched _71679_), 64 registers
     enable of release gate _71785_ (patched _71681_), 64 registers
     new u_cfg_xfer.core_edge_hold_reg sg13g2_dfrbpq_1 under release gate _71762_, clock shared with u_cfg_xfer.core_bq_x[0]_reg
     new u_cfg_xfer.holding_q[193]_reg sg13g2_dfrbpq_1 under release gate _71761_, clock shared with u_cfg_xfer.holding_q[0]_reg
     new u_ring_node.edge_hold_q_reg sg13g2_dfrbpq_1 under release gate None, clock shared with u_cfg_xfer.load_defaults_q_reg
   cells to copy: 393

The 17 changed next states are the 16 bits of the multiplier's operand register
(``u_filter_unit.operand_q``, zero for a held axis) and bit 1 of the ring node's read-data
register (``CTRL`` bit 1 read back). The two gates are the fine gates in front of the x and y
controller registers (design review E1): their enable is copied onto the release gates' ``GATE``
pins, and the gates and their trees stay. The ring register ``edge_hold_q`` shares its write
enable with ``track_q`` alone, below the four flip-flops at which synthesis makes a gate, so it
gets its enable as a data-side multiplexer on an ungated ring clock leaf.

A first plan on 4,096 uniform random values found only 10 of the 16 operand bits: with every
step register at random, one step with the other eleven idle occurs about once in 4,096 values.

Patch, place and route
----------------------

.. code-block:: text

   patch: u_cfg_xfer.core_edge_hold_reg on clock leaf clknet_5_0_0__30839_ (8 sinks), driven by clkbuf_5_0_0__30839_
   patch: u_cfg_xfer.holding_q[193]_reg on clock leaf clknet_5_8_0__30838_ (7 sinks), driven by clkbuf_5_8_0__30838_
   patch: u_ring_node.edge_hold_q_reg on clock leaf clknet_3_0__leaf_ring_clk_regs (5 sinks), driven by clkbuf_3_0__f_ring_clk_regs
   patch: u_cfg_xfer.core_edge_hold_reg into chain 7 after u_cfg_xfer.core_bq_y[47]_reg
   patch: u_cfg_xfer.holding_q[193]_reg into chain 8 after u_ring_node.y_b2_q[15]_reg
   patch: u_ring_node.edge_hold_q_reg into chain 8 after u_rst_ring.stage2_q_reg
   patch: u_filter_unit.step_q\[7\] is full, its load fanout3147/A and the new loads go through eco_edge_hold_fanout_1
   patch: net3171 is full, its load _66005_/B and the new loads go through eco_edge_hold_fanout_2
   patch: acc_addr\[0\] is full, its load _65167_/A and the new loads go through eco_edge_hold_fanout_3
   patch: 412 cells added, 285 removed, 733 nets touched
   place: 412 new cells legalized, displacement from the estimate median 5.6 um, largest 35.9 um
   route: 733 nets lost their wires, 412 of them made again, 733 nets to route
   route: 0 markers after the detailed route (38 min)
   repair: after, changed nets: setup 1.285152 _70498_/A, hold 0.111510 {u_filter_unit.p_y_q[0]_reg/SCD}
   repair: 0 delay cells
   antennas: 0 nets over a ratio before, 0 after 0 rounds, 0 diodes, 0 markers

Ten of the copied nets drove 11 to 16 loads, as synthesis leaves them before repair, and were
split by 12 new buffers. Three signals had every buffered copy at the fanout limit of 8, so the
nearest copy hands one of its loads to a new buffer, which then takes the new loads; those three
existing pins gain one buffer delay. The detailed route took 7 rounds (2,258, 902, 842, 80, 2, 2
and 0 markers).

.. list-table:: Cells
   :header-rows: 1

   * - kind
     - count
   * - added: copied gates
     - 393
   * - added: scan flip-flops (``sg13g2_sdfrbpq_1``)
     - 3
   * - added: buffers for the fanout limit
     - 15
   * - added: tie cell of the holding register's new bit
     - 1
   * - removed: gates of the old cones
     - 251
   * - removed: their fanout and wire buffers
     - 33
   * - removed: antenna diode on a removed net
     - 1
   * - resized, moved
     - 0

The fill went back into every gap that no new cell entered with the same cells, names and places;
779 fill cells of the gaps that new cells entered were replaced by 657 others. The sign-off's
frozen check counts 412 cells added, 284 removed (it leaves the diode out), none resized or moved,
and 1,219 nets rerouted: the 733 changed nets and the neighbours whose wires the router moved.

.. list-table:: Flow's own figures, release 1.1 and the ECO (``reports/final.txt``)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup, slow corner (ns)
     - +0.413
     - +0.284
   * - hold, fast corner (ns)
     - +0.089
     - +0.089
   * - cell area (µm²)
     - 948,017
     - 948,922
   * - final utilization
     - 55.57%
     - 55.62%
   * - signal wire length (µm)
     - 3,548,749
     - 3,588,785
   * - scan chains
     - 8 × 723 + 490
     - 7 × 723 + 724 + 492

The worst setup path is the same at both, ``u_filter_unit.subtract_q_reg`` to ``p_x_q[7]_reg``
through the shared adder, on none of whose nets the ECO put a pin. Its data arrives 133 ps later
because the router moved the wires of its nets aside for the new ones (the capacitance of every
net on the path grew by 3% to 8%), and its launch clock 13 ps later. Keeping every other wire
fixed would have protected it, but in the release's own ECO stage the router could not finish a
new net among fixed wires (``eco(keep_wires)`` in ``flow/config.tcl``), so the wires stay free
here too and the loss is recorded.

.. image:: eco_edge_hold.png

The change region around the filter unit, with the 307 of the 412 new cells that lie within 150 µm
of their median place drawn in red; the rest are near the configuration transfer and the ring node.

What failed first
-----------------

The first layout of the ECO was judged by the sign-off command on its own copy of the database
(``--only timing,layout``) and failed three ways, each fixed in the scripts:

- routing: ``397 of 55431 signal nets open``, every new net. The global router's incremental
  mode knows only the nets that exist when ``-start_incremental`` runs; a net made by the patch
  stage in an earlier session has no guide and was left unrouted, with no router marker. The
  route stage now makes each net without a guide again inside the incremental window, under its
  own name, and stops when a changed net has no global route afterwards.
- fanout: ``22 pins over; worst fanout3135/X 26 (at most 8)``. Every new load had been joined to
  the buffered copy nearest to it, whatever its loads. The patch stage now joins a copy with room,
  splits new nets over the limit, and relieves a full copy as above.
- port buffers: ``ring_in_valid`` met new logic with no buffer between. The ports reach the logic
  through their hold delay cells, which now count as copies of a port's net, and a port's own net
  is never joined.

The same run passed placement, grid, antennas, slack in every mode and corner, and macros.

The layout of f88911f then passed all 23 checks of the logic, timing, layout and deck groups
(``--only logic,timing,layout,decks`` on 6 threads, DRC the longest at 3,665 s):

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.568 ns (at least 0), u_filter_unit.subtract_q_reg/Q to u_filter_unit.p_x_q[7]_reg/D
   pass hold/func/fast_1p32V_m40C: 0.11434 ns (at least 0), u_rotator.pair_previous_q[66]_reg/Q to u_rotator.reference_q[54]_reg/SCD
   pass registers: 6279 of 6279 registers' next states proved equal to the synthesised netlist
   pass qualified/u_cfg_xfer.holding_q[*]_reg: 194 crossings
   pass total: 74.24 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.09175 % (at most 3), 1.1 mV at clkbuf_0_memory_clk (920.88, 732.812)
   PASS  frozen       7 of 7 items passed, 358 s
   PASS  drc          3 of 3 items passed, 3665 s

Every own script passed on its files too (``make signoff-scripts-edge-hold``): chains of 7 × 723,
724 and 492 shifted, loop 3,663 and frame 3,656 cycles, idle power 4.3%, utilization 55.62%, and
the clock tree within its limits (latest register 2.666 ns, 1.903 ns below the array gate).

Not checked here
----------------

Sign-off of the whole ECO level, the own scripts on its final files and the hand-off views are in
the release record. ``netlist_diff.py --check`` is a simulation on random values, seen to fail on
release 1.1's final netlist against the patched synthesis (22 differences); the proof is the
sign-off's equivalence check.
