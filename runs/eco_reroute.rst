ECO routed from a full global route
===================================

``make final`` and then ``make signoff SIGNOFF_FLAGS=--record`` were run on a clean clone of
commit a006268, 8 threads. Against e341aef it has the power grid's straps half a row off the
rails, and an ECO that routes every signal net again from a full global route with antenna
repair and keeps 0.05 ns of hold margin. The flow took 165 minutes, 104 of them in the ECO,
whose detailed route stopped after 20 rounds with 17 markers.

.. list-table::
   :header-rows: 1

   * - figure, flow SDC, slow and fast corner
     - e341aef
     - a006268
   * - route: router markers
     - 0
     - 3
   * - ECO, before its route: setup WNS
     - −0.502, +2.774
     - −1.302, +1.887
   * - ECO, before its route: worst hold
     - −0.273, −0.170
     - −0.274, −0.528
   * - ECO: cells changed, hold buffers
     - 330, 262
     - 357, 275
   * - final: setup WNS
     - −9.833, +0.822
     - −2.688, +1.528
   * - final: worst hold
     - −0.196, −0.123
     - −1.520, −0.696
   * - final: router markers, antenna nets
     - 0, 91
     - 17, 69

Sign-off on a006268 no longer finds the VDD-to-VSS short in routing or lvs, nor any TV1.a
marker in the kit's DRC deck, so the grid's fix holds. The deck's only markers there are four
Metal2 to Metal4 spacings at the router's leftover markers. The full route made the rest worse:

.. code-block:: text

   FAIL  slack   fail hold/func/slow_1p08V_125C: -1.7341 ns (at least 0), u_rotator.pair_q[126]_reg/Q
                 to u_rotator.reference_q[58]_reg/SCD; 222 of 12854 endpoints miss
                 fail setup/func/slow_1p08V_125C: -3.0562 ns, cam_data[51] to u_cam_if.data_q[51]_reg/D
   FAIL  routing fail shorts: 9 shorts: _26593_ to _29815_ on Metal2 at 102.720 698.880 um ...
   FAIL  lvs     fail shorts: 7 shorts: net12540 [_67587_/A0 (112.56, 674.73)] with net3462 ...
   FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk: 0.79246 ns (at most 0.5) ...

The ECO destroys every signal net's wires, the clock nets' among them, so the clock branches
are laid anew after the repairs were made on the old ones. That is the likely cause of the
worst hold falling from −0.274 to −1.520 ns, and it was not checked further. The router's
markers all lie at the reference channel's west end and in the strip beside it (90 to 115 µm,
645 to 700 µm).

The ECO therefore goes back to the incremental global route of e341aef, with its 0.03 ns hold
margin, and the grid's fix stays. Keeping the clock nets' wires through the ECO is the next
step to try.
