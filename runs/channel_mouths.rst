Channel mouths
==============

The trial placement left global-route overflow at the mouths of the reference channel (34 markers on its west side and 61 on its east side at commit 0c56f14) and 2,064 markers in the block, mostly over the reference macros and in their channel (R8). The camera pins sit at the middle of the west edge, in front of the reference channel, and the camera and frame-writer logic spread into the channel, while the channel also carries both reference read buses east to the rotator.

The floorplan and placement scripts were changed at commit a4ec24b:

- the strip of rows west of the macro column is 80 µm wide, and the camera and frame-writer cells are kept in it;
- the reference channel is 75 µm wide, the frame-buffer channels stay at 60 µm;
- the mouths get soft placement blockages 40 µm deep and a lower cell density inside the channels;
- the lane region gets its own routing-layer adjustments (Metal2 0.5, Metal3 0.41), the rest Metal2 0.3 and Metal3 to Metal5 0.15.

.. list-table::
   :header-rows: 1

   * - figure
     - 0c56f14
     - a4ec24b
   * - reference mouths, west and east
     - 34, 61
     - 0, 0
   * - frame-buffer mouths
     - 2, 7
     - 0, 0
   * - overflow markers in the block
     - 2,064
     - 0
   * - func WNS at placement
     - +0.197 ns
     - +0.244 ns
   * - cell area
     - 833,592 µm²
     - 839,726 µm²

Both runs are ``make ci-flow`` on a clean copy. The overflow figures are the global router's estimate after placement. The routed database of the same flow showed zero overflow at global routing (4.65 m of wire), and detailed routing was running when this record was written.

The flow SDC leaves ``scan_en`` free, so its report shows ``scan_en`` reaching the scan multiplexers late at the functional period (−1.76 ns). That path exists only in shift, where the period is 50 ns, and the ``func`` and ``shift`` constraints both pass it.

Not checked here: timing after the clock tree, which is being reworked because the tree hung the SRAM clock pins below fine clock gates.

.. image:: place.png
