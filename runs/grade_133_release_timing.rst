Release 1.2's layout timed at 7.50 ns
======================================

Before any RTL change for the 133 MHz grade, release 1.2's final layout
(``build/eco_edge_hold/flow/final.odb``, unchanged) was timed against the grade's functional
constraints (``grade_133/sdc/func.sdc``: ``clk`` at 7.50 ns with 0.225 ns of setup uncertainty,
the release's port budgets, derates and crossings) at the slow and the fast corner, on the flow's
extraction of that layout (``final_slow.spef``, ``final_fast.spef``). The script is
``grade_133/scripts/release_timing.tcl``, run on 8 threads at commit 8a04516 with the files of
this commit. It lists every failing endpoint by the unit of its start and end point, and the
clock lead of each SRAM over its ``A_DOUT`` capture registers. The shift mode keeps its 50 ns
clocks and was not timed.

Failing endpoints
-----------------

.. code-block:: text

   == slow setup: 66 failing endpoints, worst -0.657 ns
   u_filter_unit  -> u_filter_unit   44 endpoints  worst -0.657  total -21.347  subtract_q_reg/Q -> p_x_q[7]_reg/D
   port cam_valid -> top              1 endpoints  worst -0.456  total  -0.456  cam_valid -> memory_enable_q_reg/D
   u_cam_if       -> u_cam_if         3 endpoints  worst -0.420  total  -0.525  sof_q_reg/Q -> claim_search_q_reg/D
   lanes[0]       -> lanes[0]         6 endpoints  worst -0.281  total  -1.134  clear_reg/Q -> score_q[19]_reg/D
   u_score_unit   -> u_score_unit     5 endpoints  worst -0.219  total  -0.491  lane_q[0]_reg/Q -> memory_data_q[0]_reg/D
   u_corr_seq     -> u_rotator        3 endpoints  worst -0.135  total  -0.274  window_shift_q[2]_reg/Q -> window_q[216]_reg/D
   lanes[1]       -> lanes[1]         2 endpoints  worst -0.130  total  -0.160  clear_reg/Q -> accumulator_q[19]_reg/D
   lanes[3]       -> lanes[3]         2 endpoints  worst -0.058  total  -0.108  clear_reg/Q -> score_q[19]_reg/D
   == fast hold: 0 failing endpoints, worst 0.089 ns
   == slow hold: 0 failing endpoints, worst 0.288 ns
   == fast setup: 0 failing endpoints, worst 1.903 ns

Hold is unchanged by the period, and the fast corner has 1.9 ns of setup slack. Every failing
class is a register-to-register or input path inside ``clk``.

.. list-table::
   :header-rows: 1

   * - class
     - cause in the path report
     - fix in ``grade_133/rtl.patch``
   * - filter, ``subtract_q`` to ``p_x_q``, 44 endpoints
     - operand selection, a 17-bit add with carry in, saturation and the result's destination
       mux in one cycle
     - the shared adder takes two cycles: the sum is registered (``sum_q``), then saturated and
       written. The step sequence grows from 20 to 22 steps, the multiplier and controller steps
       move two steps later, and ``pred_valid`` three
   * - ``cam_valid`` to ``memory_enable_q``
     - the pin's 3.8 ns budget leaves 3.475 ns for about 900 µm to the coarse gates
     - the idle count, and so the branch enable, is taken from the port register ``valid_q``.
       ``cam_ready`` rises two cycles after ``cam_valid`` instead of one, and the branch stays
       awake one cycle after ``cam_ready`` falls, so that a word taken in the last ready cycle is
       written
   * - camera interface, ``sof_q`` to ``claim_search_q``
     - the claim logic met ``copying`` and ``capture_pending`` from the sequencer about 1.4 ns of
       wire away, and the result came back as far
     - the correlator's state is registered in the camera interface (``correlator_free``,
       ``capture_pending``, and ``~capture_pending & track & reference_valid``), and the claims
       and the last-word hold use those registers, one cycle old. The first version copied
       ``reference_valid`` alone, which synthesis merged with ``sts_ref_valid_q``
       (``runs/grade_133_first_layout.rst``)
   * - lanes, ``clear`` to ``score_q`` and ``accumulator_q``
     - the clear flag's buffer tree to twenty bits (1.3 ns) ahead of the 20-bit add
     - the clear selects after the adder (``total`` or ``accumulator_q + total``), so its tree
       runs beside the carry chain; the accumulate-and-clear stays one cycle
   * - score unit, ``lane_q`` to ``memory_data_q``
     - the 4-bit lane count drives twenty 15-way multiplexers through buffer trees
     - a one-hot lane select register beside the count
   * - sequencer to rotator, ``window_shift_q`` to ``window_q``
     - one 4-bit register drives the 240-bit byte rotation
     - none. Four copies of the shift, one for each quarter of the window, were tried first, and
       synthesis then built a shifter for each quarter: 2,357 more instances and 0.35 m more wire
       at placement. Without them the path keeps +0.311 ns at placement
       (``runs/grade_133_placement.rst``)

SRAM read paths
---------------

The lead is the capture register's early clock latency less the macro clock pin's late arrival,
both at the slow corner, over every read path of the macro:

.. code-block:: text

   u_live_b0_even.u_sram  512x64  clock pin 1.706 ns, lead min 0.691 mean 0.697 ns, read setup slack 0.970, fast hold slack 1.797
   u_live_b0_odd.u_sram   512x64  clock pin 1.706 ns, lead min 0.689 mean 0.698 ns, read setup slack 0.984, fast hold slack 1.799
   u_live_b1_even.u_sram  512x64  clock pin 1.738 ns, lead min 0.650 mean 0.657 ns, read setup slack 0.940, fast hold slack 1.793
   u_live_b1_odd.u_sram   512x64  clock pin 1.738 ns, lead min 0.650 mean 0.658 ns, read setup slack 0.951, fast hold slack 1.793
   u_ref_even.u_sram      256x64  clock pin 1.720 ns, lead min 0.640 mean 0.648 ns, read setup slack 2.247, fast hold slack 1.375
   u_ref_odd.u_sram       256x64  clock pin 1.720 ns, lead min 0.627 mean 0.637 ns, read setup slack 2.241, fast hold slack 1.381
   u_score.u_sram         256x32  clock pin 1.733 ns, lead min 0.537 mean 0.539 ns, read setup slack 1.999, fast hold slack 1.396

Release 1.x's tree, which hangs each SRAM clock pin beside its coarse gate, gives every 512-word
macro a lead of 0.65 ns or more, over three times the grade's 0.2 ns, and the frame reads keep
0.94 ns of setup slack at 7.50 ns. No read path fails, so the reads need no RTL change. The grade
keeps that tree structure, and the clock-tree script holds the lead to 0.2 ns.

Bench on the grade's RTL
------------------------

The first version of the patch failed the locked testbench's ``idle`` run (frame 5's tilt
``fec3`` against the model's ``fec2``, then every later frame). Each file of the patch was tried
alone: the filter, rotator, lane and score-unit changes passed every run, and the camera
interface failed. With the idle count taken from ``valid_q``, the branch enable fell on the same
edge as ``cam_ready`` when the count reached its limit in the cycle a word was taken, so that
word was never written. The branch enable now also holds while ``cam_ready`` is high. With that,
all twelve runs pass (``signoff run signoff/chert_ct_133.toml --only lock,design,bench``), with a
loop delay of 3,665 cycles and a frame interval of 3,660 (release 1.2: 3,663 and 3,656).
