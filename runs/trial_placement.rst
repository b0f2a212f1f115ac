Trial placement
===============

The first synthesis of the full RTL (``LANES`` = 15) was taken through scan replacement, floorplan, power grid and placement with ``make ci-flow`` on a clean checkout of commit e5984a0.

Cell count and lane count
-------------------------

Yosys reported 47,986 cells after flattening, of which 5,659 ``sg13g2_tiehi`` hold the reset pins of flip-flops without a reset, 950 are ``sg13g2_tielo`` and 10 are buffers, which leaves 41,367 logic cells and the seven macros. One ``corr_lane`` is 2,093 cells (28,742 µm²), so the fifteen lanes are 31,395 cells, about three quarters of the logic. The plan expected 31,000 cells.

Eight lanes would give about 27,400 logic cells, nearer the plan, but a search would then take 30 passes of 240 cycles, 7,200 cycles against the loop-delay goal of 3,800. ``LANES`` therefore stays at 15, and the count stands at 33% over the plan and within the ceiling of 62,000.

.. code-block:: text

   === corr_lane ===        2093 cells   28741.8 um2
   === rotator ===          3092 cells   92512.6 um2
   === chert_ct (flat) ===  47986 cells
        6198  sg13g2_dfrbpq_1
          73  sg13g2_slgcp_1
        5659  sg13g2_tiehi

Floorplan
---------

Standard-cell area with scan flip-flops was 785,965 µm² against the plan's estimate of 620,000 µm², and the macros 836,259 µm². At 46.00% utilization over the core outside the macros the core is 1,885.92 by 1,349.46 µm (1.40:1), and the die 1,906.08 by 1,372.14 µm. The core is taller than the 1,242.92 µm macro column, so the column of three facing pairs was kept (R7).

Placement
---------

.. code-block:: text

   wns_ns -0.235
   tns_ns -1.109
   cell_area_um2 836337
   utilization_pct 48.95
   flow/sdc/func.sdc: worst setup slack -0.235 ns, worst hold slack -0.551 ns
   flow/sdc/shift.sdc: worst setup slack 24.354 ns, worst hold slack -0.551 ns

Setup slack is within the 0.42 ns (5% of the period) allowed at this stage. The worst path ran from the rotator's first-flag register through a buffered wire of about 1.3 mm to the accumulator of lane 13:

.. code-block:: text

   0.376    0.376 v u_rotator.first_6_q_reg/Q (sg13g2_sdfrbpq_2)
   0.327    5.677 ^ wire318/X (sg13g2_buf_4)
   0.212    6.743 ^ wire313/X (sg13g2_buf_4)
   0.196    8.081 ^ _49718_/Y (sg13g2_xnor2_1)
   0.000    8.081 ^ lanes[13].u_lane.score_q[19]_reg/D (sg13g2_sdfrbpq_1)
           -0.235   slack (VIOLATED)

Each lane now registers its own accumulate, clear and load flags (commit after e5984a0). Hold is not repaired before the clock tree.

Channel mouths
--------------

Global routing after placement gave overflow at the channel mouths (R8):

.. code-block:: text

   mouth                                          rudy      ratio   overflow
   u_live_b0_even+u_live_b0_odd east             1.021      0.179          5
   u_live_b1_even+u_live_b1_odd east             0.788      0.138          3
   u_ref_even+u_ref_odd west                     1.218      0.213         21
   u_ref_even+u_ref_odd east                     2.198      0.385         62
   track supply 5.714 um/um2, overflow markers in the block 2398

R8 is not met at this placement: the reference channel's mouths overflow, and the frame-buffer mouths show a few markers. The camera pins sit at the middle of the west edge, in front of the reference channel, and the reference pair's channel carries the read buses of both macros east to the rotator.

Not checked in this run: timing-driven placement, extraction-correlated wire parasitics, hold repair.

.. image:: place_trial.png
