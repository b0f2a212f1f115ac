Own clock-tree script, rewritten
================================

The design review's finding C3 found three readings of one bound: the old
``tests/signoff/clock_tree.tcl`` held the port registers to 2% of the period around their own
mean, the closure plan targets 0.25 ns around the mean of all registers, and sign-off's clocks
check allows 0.5 ns around its own mean of all flip-flops. Port registers are now left to
sign-off, and the script measures what sign-off does not, against sign-off's mean.

What the script measures
------------------------

One OpenROAD session with the slow and the fast corner, ``flow/sdc/func.sdc`` and propagated
clocks. A routed database is extracted as ``final_report.tcl`` does it (``rcx_patterns.rules``,
the kit's nominal rules), and each corner gets sign-off's spread of the capacitance (×1.12 slow,
×0.88 fast); ``CHECK_SPEF_SLOW`` and ``CHECK_SPEF_FAST`` read given SPEFs instead, and
``CHECK_PARASITICS=placement`` allows placement estimates. The arrival at a clock pin is
sign-off's: the active edge, midway between early and late. The mean of ``clk`` is the mean over
its flip-flops without SRAMs and clock gates, and the script stops if it differs from sign-off's
own ``mean_clock_arrival`` by more than 1 fs.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - insertion delay at every ``clk`` flip-flop and SRAM clock pin
     - 3.0 ns at the slow corner (fast reported)
   * - the same less the arrival at the coarse gate's ``CLK`` pin (``u_cg_*.u_icg*``,
       ``sg13g2_slgcp_1``), for the memory, array, score and filter branches
     - 2.0 ns at the slow corner (fast reported)
   * - each branch's mean (root, memory, array, score, filter; fine gates belong to their coarse
       branch) less the mean of all ``clk`` flip-flops
     - ±0.15 ns at both corners
   * - delay, input to output, of the buffers and delay cells that drive a single load, summed on
       the way from the port to any clock pin of a branch
     - 1.0 ns at both corners
   * - each SRAM's ``A_CLK`` arrival before every register that drives its ``A_ADDR``, ``A_DIN``,
       ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_BM`` pins through logic (tie cells left out)
     - ``CHECK_SRAM_LEAD_NS`` or the script's argument, default 0.0 ns, at both corners
   * - the same against the registers that capture ``A_DOUT``
     - reported
   * - ``ring_clk`` flip-flops: insertion, spread, single-fanout buffers
     - reported

The table (``build/signoff_scripts/clock_tree.txt``) has one line for each branch and corner,
with a line for all ``clk`` flip-flops, and one line for each SRAM and corner.
``clock_tree_fine.txt`` gives the 97 fine gates' sub-branches. The script fails without a
database or SDC, with no register on either clock, with a coarse gate or SRAM missing, with a
clock pin reached through any cell but a buffer, inverter, delay cell or clock gate, with a clock
port that drives registers itself, with a tree driver left without parasitics, with no register
driving or capturing an SRAM, and when OpenROAD stops, gives no verdict, or leaves the table
short of a line.

The failing run on e341aef
--------------------------

``make signoff-clock-tree CHECK_DB=build/flow/final.odb``, in a clean clone of e341aef after its
sign-off, on the routed final database, 4 threads, 47 s. The script's own extraction gave a SPEF equal
byte for byte (apart from its date) to sign-off's ``slow_1p08V_125C.spef``, and a run on sign-off's
two SPEFs gave the same table.

.. code-block:: text

   corner branch    regs srams  min_ns mean_ns  max_ns skew_ns   off_ns  ins_ns below_ns pure_ns cells  run_ns   run
   slow   all_clk   5752    -   4.210   4.717   5.585   1.375        -       -        -       -     -       -     -
   slow   root       564    0   4.936   5.157   5.585   0.649   +0.440   5.585        -   4.062    40   3.557    36
   slow   memory     464    6   4.809   5.143   5.455   0.646   +0.425   5.455    3.832   2.970    27   1.472    14
   slow   array     4016    0   4.210   4.595   5.328   1.118   -0.123   5.328    4.088   2.467    22   1.617    16
   slow   score      319    1   4.732   4.828   4.967   0.236   +0.110   4.967    1.766   3.080    31   1.439    15
   slow   filter     389    0   4.655   4.751   4.828   0.174   +0.034   4.828    1.610   2.658    25   1.789    18
   slow   ring       490    0   1.251   1.281   1.328   0.077        -   1.328        -   0.826     8   0.826     8
   fast   all_clk   5752    -   1.715   2.007   2.528   0.814        -       -        -       -     -       -     -
   fast   root       564    0   2.172   2.279   2.528   0.357   +0.272   2.528        -   1.730    40   1.532    36
   fast   memory     464    6   2.089   2.262   2.453   0.364   +0.255   2.453    1.757   1.256    27   0.633    14
   fast   array     4016    0   1.715   1.925   2.402   0.687   -0.082   2.402    1.887   1.018    22   0.693    16
   fast   score      319    1   2.061   2.111   2.182   0.121   +0.103   2.182    0.780   1.329    31   0.627    15
   fast   filter     389    0   2.020   2.076   2.113   0.093   +0.068   2.113    0.717   1.126    25   0.770    18
   fast   ring       490    0   0.539   0.554   0.575   0.036        -   0.575        -   0.351     8   0.351     8

   corner sram            branch   clk_ns   drv lead_min lead_max   cap  cap_min  cap_max
   slow   u_live_b0_even  memory    4.384    84    0.616    1.071    64    1.006    1.060
   fast   u_live_b0_even  memory    2.029    84    0.188    0.355    64    0.402    0.423
   slow   u_live_b0_odd   memory    4.385    84    0.625    1.070    64    1.004    1.049
   fast   u_live_b0_odd   memory    2.030    84    0.195    0.354    64    0.400    0.417
   slow   u_live_b1_even  memory    4.069    84    0.899    1.386    64    0.922    0.989
   fast   u_live_b1_even  memory    1.835    84    0.379    0.549    64    0.347    0.372
   slow   u_live_b1_odd   memory    4.068    84    0.899    1.387    64    0.929    0.983
   fast   u_live_b1_odd   memory    1.835    84    0.379    0.549    64    0.350    0.369
   slow   u_ref_even      memory    3.145    74    1.895    2.198    64    1.664    1.733
   fast   u_ref_even      memory    1.421    74    0.796    0.915    64    0.668    0.691
   slow   u_ref_odd       memory    3.146    74    1.894    2.234    64    1.663    1.711
   fast   u_ref_odd       memory    1.422    74    0.796    0.939    64    0.667    0.684
   slow   u_score         score     4.411    30    0.444    0.549    20    0.400    0.404
   fast   u_score         score     1.944    30    0.168    0.234    20    0.171    0.176

   missed: slow root insertion 5.585 ns at u_cam_if.data_q[4]_reg/CLK, limit 3.0
   missed: slow root mean 5.157 ns is +0.440 ns from the mean 4.717 ns of all clk registers, limit 0.15
   missed: slow root 4.062 ns in 40 single-fanout buffers on the path to u_cam_if.eol_q_reg/CLK, limit 1.0
   missed: slow memory insertion 5.455 ns at u_frame_writer.write_data_q[45]_reg/CLK, limit 3.0
   missed: slow memory below the coarse gate 3.832 ns at u_frame_writer.write_data_q[45]_reg/CLK, limit 2.0
   missed: slow memory mean 5.143 ns is +0.425 ns from the mean 4.717 ns of all clk registers, limit 0.15
   missed: slow memory 2.970 ns in 27 single-fanout buffers on the path to u_frame_writer.b0_even_write_q_reg/CLK, limit 1.0
   missed: slow array insertion 5.328 ns at u_rotator.pair_q[17]_reg/CLK, limit 3.0
   missed: slow array below the coarse gate 4.088 ns at u_rotator.pair_q[17]_reg/CLK, limit 2.0
   missed: slow array 2.467 ns in 22 single-fanout buffers on the path to u_rotator.accumulate_4_q_reg/CLK, limit 1.0
   missed: slow score insertion 4.967 ns at u_score.read_pending_q_reg/CLK, limit 3.0
   missed: slow score 3.080 ns in 31 single-fanout buffers on the path to u_score.read_pending_q_reg/CLK, limit 1.0
   missed: slow filter insertion 4.828 ns at u_filter_unit.step_q[8]_reg/CLK, limit 3.0
   missed: slow filter 2.658 ns in 25 single-fanout buffers on the path to u_filter_unit.addend_q[0]_reg/CLK, limit 1.0
   missed: fast root mean 2.279 ns is +0.272 ns from the mean 2.007 ns of all clk registers, limit 0.15
   missed: fast root 1.730 ns in 40 single-fanout buffers on the path to u_cam_if.eol_q_reg/CLK, limit 1.0
   missed: fast memory mean 2.262 ns is +0.255 ns from the mean 2.007 ns of all clk registers, limit 0.15
   missed: fast memory 1.256 ns in 27 single-fanout buffers on the path to u_frame_writer.b0_even_write_q_reg/CLK, limit 1.0
   missed: fast array 1.018 ns in 22 single-fanout buffers on the path to u_rotator.accumulate_4_q_reg/CLK, limit 1.0
   missed: fast score 1.329 ns in 31 single-fanout buffers on the path to u_score.read_pending_q_reg/CLK, limit 1.0
   missed: fast filter 1.126 ns in 25 single-fanout buffers on the path to u_filter_unit.addend_q[0]_reg/CLK, limit 1.0
   FAIL clock_tree: 21 limits missed; insertion 5.585 ns at slow root (limit 3.0 slow, 5 missed);
   below the coarse gate 4.088 ns at slow array (limit 2.0 slow, 2 missed); branch mean from the
   clk mean 0.440 ns at slow root (+0.440) (limit 0.15, 4 missed); single-fanout buffers 4.062 ns
   at slow root (limit 1.0, 10 missed); SRAM least lead 0.168 ns at fast u_score (at least 0.000,
   0 missed); clk mean 4.717 ns slow, 2.007 ns fast; extracted (rcx_patterns.rules, C x1.12 slow,
   x0.88 fast) on build/flow/final.odb

The root branch's registers sit behind 35 ``sg13g2_buf_16`` in a row (``delaybuf_271_clk`` to
``delaybuf_305_clk``), right after the ``clk`` port, which give 3.56 ns of its 4.06 ns of
single-fanout delay; the rest is the tree's own single-fanout buffers. The array branch, with
the lowest mean, still has 15 such cells in a row behind its gate's buffer on the way to some of
its registers. The latest root register, 0.868 ns after the mean at the slow corner, agrees with
sign-off's port skew of 0.87 ns on e341aef. Every
SRAM clock pin comes before all its driving registers (least lead 0.168 ns, ``u_score`` at the
fast corner), so the default lead of 0.0 ns is met; a lead of 0.3 ns would fail at ``u_score``
and both ``u_live_b0`` macros.

Other runs
----------

- ``cts.odb`` of e341aef with ``CHECK_PARASITICS=placement``, as a smoke test of the estimate
  path: FAIL with 21 misses, insertion 5.203 ns, since it is the same padded tree. No database
  with a good tree was at hand, and making one takes a new clock-tree stage; ``clock_tree.rst``
  breaks the path to the latest registers down to 4.08 ns on placement estimates.
- The pass path was run only from a copy of the script with the limits raised to 9.0, 9.0,
  1.0 and 9.0 ns, on the same ``cts.odb``: ``PASS clock_tree: all limits met; ...``, exit 0. The
  same copy with a lead of 0.3 ns failed on three SRAMs, as above.
- The script failed as it should on a missing database, a lead that is no number, only one of
  the two SPEFs, a file that is no SPEF (``stopped: STA-1670``), the unrouted ``cts.odb`` without
  ``CHECK_PARASITICS``, and ``place.odb`` on estimates (``the clk port drives 96 clock pins with
  no tree between``).

Not checked
-----------

- Port registers: sign-off's clocks check holds them to its bound, and this script no longer
  looks at them.
- The single-fanout figure counts every buffer that drives one load, so the repeaters that the
  tree builder puts on long wires count as well as padding: on e341aef the levels of the tree
  bring one or two of them each, about 0.12 to 0.15 ns apiece at the slow corner. The longest unbroken run is reported apart
  (``run_ns``) to tell padding from repeaters. Wire delay between the buffers is not counted, and
  inverters would not be counted (there are none in the tree).
- Arrivals are the rising edge from a rising source edge, which suits every clock pin in the
  design (no inverter, no falling-edge register). An inverter on the way flips the edge measured at
  the pins below it, which has not been tried on a real tree.
- The capture registers' figures are not judged, and neither are the ring's.
- A driving-register search uses every timing arc, so registers whose path to an SRAM pin runs
  only through logic that ``func``'s case analysis disables would count too; for the two macros
  tried on e341aef (``u_live_b0_even``, ``u_score``) the sets were the same either way.
- The shift mode.
