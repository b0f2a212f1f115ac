First whole sign-off
====================

``make signoff`` was run on a clean clone of commit e341aef, with 8 threads for every flow
stage and ``signoff run -j 8``. It rebuilt the design from synthesis to GDS, ran every check
of ``signoff run signoff/chert_ct.toml`` in ``func`` and ``shift`` at the slow, typical and
fast corners, and then the project's own scripts. The whole target took 112 minutes: 80 for
the flow (detailed routing 42 and the ECO 24 of them) and 23 for the kit's DRC deck, which
ran last.

Flow
----

Setup and hold are the flow's own, in the flow SDC, in ns, slow corner first. Placement has
ideal clocks, the clock tree and global route estimate their wires, and the ECO and final
figures are on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - worst hold
     - hold buffers
     - overflow, DRC markers
     - cell area (µm²)
   * - place
     - +0.244
     - not repaired
     -
     - 0
     - 839,657
   * - cts
     - +0.060, +3.165
     - +0.044, +0.019
     - 796
     -
     - 926,082
   * - grt
     - −0.846, +2.452
     - +0.020, −0.171
     - 424
     - 0
     - 939,946
   * - route
     - −0.502, +2.774 (extracted at the ECO's start)
     - −0.273, −0.170
     -
     - 0 markers after 20 rounds
     - 939,946
   * - eco, before its new route
     - +0.080, +2.774
     - +0.111, +0.031
     - 262
     -
     - 944,593
   * - final
     - −9.833, +0.822
     - −0.196, −0.123
     -
     - 0 markers
     - 944,593

None of the 1,482 hold buffers is in front of an SRAM input. The SRAM clock pins hang on
their branches' buffer trees ahead of the registers around them, so the 1.0 ns of address
and data hold at the macros that the review expected (R3) is met by the clock, and the
buffers went to register paths between branches instead.

Sign-off
--------

``SIGNOFF FAIL chert_ct (not signed off): 22 passed; failed: routing, antenna, drc, lvs,
slack, clocks, electrical, record``. Bench 16 of 16, coverage, mutants, gatesim (24 of 24),
equiv, rtl, structure, crossings (8 of 8), sdc, constrained, exceptions, placement, grid,
macros, power (73.6 mW) and ir passed.

.. code-block:: text

   FAIL  routing      fail shorts: 1 shorts: VDD to VSS on Metal5 at 55.080 22.680 um
   FAIL  lvs          fail shorts: 1 shorts: VDD [_37916_/VDD (1206.72, 693.63)] with VSS [...]
   FAIL  drc          fail rule/TV1.a: 93 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm'
                      at (955.08, 1360.61) in chert_ct, (1854.24, 1360.61) ... and 90 more
   FAIL  antenna      fail nets: 91 nets break an antenna rule: _00210_ on Metal3 at
                      u_corr_seq.reference_address_q[7]_reg/D (ratio 217.82, at most 200.00) ...
   FAIL  slack        fail setup/func/slow_1p08V_125C: -11.333 ns, u_cam_if.sof_q_reg/Q to
                      u_cam_if.claim_search_q_reg/D; 42 of 13063 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.16195 ns, cam_data[4] to
                      u_cam_if.data_q[4]_reg/D; 61 of 12854 endpoints miss
   FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk: 0.86873 ns (at most 0.5),
                      u_cam_if.data_q[4]_reg/CLK at 5.588, mean 4.719; 67 of 127 port registers over
                      fail slew/func/typ_1p20V_25C: 898.19 ps (at most 150),
                      u_rotator.pair_q[110]_reg/CLK; 77 of 6242 pins over
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 55 pins over; worst _71736_/B 10.82 ns
                      fail capacitance/func/slow_1p08V_125C: 13 pins over; worst wire12983/X 783.5 fF
   ERROR record       runs/signoff.csv has no row for chert_ct

``signoff run signoff/chert_ct.toml --record`` was then run once more on the same database
(24 minutes at ``-j 6``). It gave the same failures and figures and wrote the 18 figures of
``runs/signoff.csv``. With the rows of ``signoff/pending`` read, the listed checks read OPEN
(tried on routing and antenna).

Causes
------

- Shorts in routing and lvs. The rails grid joins Metal1 to TopMetal1 with stacked vias, and
  pdngen pads them with Metal5 without seeing the straps grid, whose straps lay on the rail
  rows. 595 VDD stacks overlapped a VSS strap. Signoff reports one short for the pair of nets.
- TV1.a. The last VDD Metal5 strap lay on the top rail and was clipped by the core edge to
  1.22 µm. Its 31 TopVia1 arrays (``via5_6_3200_1220_1_3``) overlap those of the rail stacks at
  the same places, and the 93 cuts merge to the wrong width.
- Setup, slew, capacitance and antennas. The ECO repaired 330 cells on the extracted wires,
  then routed the whole block again from an incremental global route that ended congested
  (``GRT-0115``), with no antenna repair. A ``sg13g2_nand4_1`` in the camera interface then
  drove 0.48 pF over a route of about 3 mm, with 10.8 ns of slew, which is the −11.3 ns path,
  and 91 nets were left over the antenna ratio. Before the ECO's route the block had setup
  −0.502 ns and no slew miss in the flow.
- Port skew. The tree builder pads the register branch with up to 35 ``sg13g2_buf_16`` delay
  cells, and the port registers, which hang there, arrive 0.87 ns after the mean of all
  registers at the slow corner. The fast-corner hold misses at ``cam_data`` follow from it.
- Clock slew at the typical corner. One branch of the array tree, a ``sg13g2_buf_8`` with five
  loads within about 1.2 mm of Steiner length, carries 0.625 pF of routed wire, so the route is
  several times that length.

Fixes that followed
-------------------

- The Metal5 straps sit half a row off the rails, and ``pdn.tcl`` stops on any VDD shape on
  Metal5 that overlaps VSS (seen to fail with 595 at the old offset). No strap is clipped at the
  top edge any more, and the grid has no 1.22 µm TopVia1 array.
- An ECO that routes again from a full global route, with the antenna repair of the
  global-route stage, was tried and taken back, because it made hold worse (record
  ``eco_reroute.rst``).
- The own utilization script counted fill twice and read 17.34%. It now reads 55.36% on this
  database, as the flow does.

Not fixed: the port skew, the clock slew of the detoured branch, and the depth of the array
tree (record ``clock_tree.rst``).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - scan_shift
     - PASS
     - 9 chains, 719 flip-flops each in the core domain and 490 in the ring domain
   * - reset_x
     - PASS
     - no control output unknown, 245 core cycles, synthesized and final netlists
   * - loop_delay
     - PASS
     - ``loop_cycles`` 3,663 and ``frame_cycles`` 3,656 on the final netlist (at most 3,800)
   * - idle_power
     - PASS
     - 4.877 mW idle against 50.805 mW at full load, 9.6% (at most 15%), typical corner,
       extracted parasitics
   * - utilization
     - PASS
     - 46.01% at the floorplan; 17.34% on the final database, wrong (see above)
   * - clock_tree
     - FAIL
     - a register at an SRAM output (``u_live_b1_even.read_data_q[15]_reg``) is 1.354 ns from
       the mean at the slow corner, against its bound of 2% of the period
   * - no_topmetal2
     - PASS
     - no shape on TopMetal2
   * - clock_slew
     - N/A
     - no SDC limits the slew on clock paths
