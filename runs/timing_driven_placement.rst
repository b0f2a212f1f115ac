Timing-driven placement
=======================

The global placer runs routability-driven without its timing-driven mode
(``place(timing_driven)`` is 0 in ``flow/config.tcl``). One trial turned the timing-driven mode
on and ran placement, the clock tree and global route from the power grid of release 1.0, with
every other script and setting of the release unchanged
(``FLOW_TRIAL_SETTINGS`` with ``set place(timing_driven) 1``). The release figures come from a
build of commit d2250f8, whose layout scripts and settings equal those of 64cad52, on 8 threads.
The trial ran on 6 threads, since other runs shared the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - release (routability only)
     - trial (timing-driven)
   * - setup WNS at placement, ideal clocks (ns)
     - −0.082
     - +1.091
   * - cell area at placement (µm²)
     - 845,578
     - 827,259
   * - setup WNS after the clock tree (ns)
     - +0.043
     - +0.852
   * - hold buffers at the clock tree
     - 236
     - 180
   * - clock tree at the clock-tree stage, placement estimate: mean, latest, below the array gate (ns)
     - 2.453, 2.638, 1.882
     - 2.363, 2.695, 1.984
   * - global-route overflow
     - 0
     - 55 (Metal3 33, Metal5 20, Metal2 1, Metal4 1)
   * - global-route wire length (µm)
     - 4,383,396
     - 4,446,144
   * - setup WNS after global route and repair (ns)
     - +0.144
     - +0.566
   * - worst fast-corner hold after global route (ns)
     - −0.027
     - −0.087
   * - hold buffers at global route
     - 24
     - 205
   * - nets with antenna violations at global route
     - 185
     - 222

The timing-driven placer gives 1.2 ns more setup slack at placement and 0.4 ns more after global
route, with 2% less cell area. The release's worst path at placement runs inside the filter unit
(``u_filter_unit.subtract_q_reg`` to ``u_filter_unit.p_y_q[7]_reg``, −0.082 ns), and the trial's
worst is a camera-interface path at +1.091 ns. The trial pays for that at the channel mouths. The global router's congestion report
puts the overflow at x = 835 to 871 µm and y = 634 to 734 µm, in front of the mouths of the live and
reference channels, on the read-data buses of ``u_live_b1_*`` and ``u_ref_even`` and on the upper
nets of the rotator's and the ungated registers' clock trees, so the channel mouths' condition of
no overflow (design review R8) is lost. Where the placer put which cells was not examined further. The clock tree is also deeper below the array gate (1.984 ns against 1.882 ns in
the estimate, limit 2.0 ns on the routed layout), and global route needs 205 hold buffers where the
release needs 24.

Decision
--------

Placement stays routability-driven only. The release already meets setup with +0.531 ns on its
signed-off layout, so the timing-driven mode's slack is not needed, and its overflow at the mouths,
its deeper tree and its hold buffers each count against it. Detailed routing was not run on the
trial.
