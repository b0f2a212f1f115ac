Placement of the 133 MHz grade
==============================

After the first layout (``runs/grade_133_first_layout.rst``) the camera interface's registers
no longer merge with the status registers. Three placements followed, each judged at placement
and the first also at global route. All ran the release's flow scripts with the grade's
settings in ``build/grade_133/tree``, on 8 threads unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and settings
     - placed WNS (ns)
     - cells placed
     - cell area (µm²)
     - wire at placement (µm)
     - half-perimeter (µm)
   * - release 1.1, for comparison
     - 8.47 ns
     - −0.082
     - 51,913
     - 845,578
     - 4,049,366
     - 2,871,467
   * - A, commit ac7c0b7
     - patch with the rotator's shift copies, routability-driven
     - +0.007
     - 54,892
     - 872,246
     - 4,459,161
     - 3,185,170
   * - B, A with timing-driven global placement
     - ``place(timing_driven) 1``
     - −0.114
     - 54,264
     - 851,968
     - 4,375,022
     - 3,014,207
   * - C, A without the shift copies, 6 threads
     - routability-driven
     - −0.104
     - 52,535
     - 852,342
     - 4,105,238
     - 2,919,999

Run A's clock tree met setup (+0.049 ns slow) and hold (+0.116 ns slow, +0.033 ns fast).
Global route had no overflow, with 4,991,054 µm of wire against release 1.1's 4,388,486 µm, and
the repairs on the first route met setup (+0.031 ns) and hold (+0.002 ns). The second route, from
the start, then read −0.941 ns of setup and −0.696 ns of hold at the fast corner. Its worst paths
had nets of 0.46 to 0.49 pF on single-strength drivers, for example the camera input buffer of
``cam_data[18]`` with a slew of 3.06 ns, and the copy data multiplexer of
``u_corr_seq.reference_write_data_q[4]``. Detailed routing was not started.

Half-perimeters by unit show where run A's 11% of extra wire came from: 117,518 µm in nets
inside ``u_rotator`` (+24% against release 1.1), 120,244 µm in nets between unnamed cells, and
41,366 µm in the lanes. Run A's rotator had four copies of ``window_shift``, one for each quarter
of the window, from the RTL change for the release layout's −0.135 ns class. Synthesis built a
byte shifter for each copy, so each quarter's multiplexers reached into the whole 360-bit
``kept`` word. Without the copies (run C) the rotator returns to one shifter, 2,357 instances
and 0.35 m of wire less, and the path from ``window_shift_q`` to ``window_q`` keeps +0.311 ns
at placement. The worst paths of run C are the lanes' accumulate (``sum_low_q`` to
``score_q``, −0.104 ns), within the plan's 0.375 ns.

Timing-driven placement (run B) shortened the wire by 2% and the cell area by 2.3%, but
doubled the camera interface's half-perimeter (29,569 to 56,041 µm): it pulled the interface's
registers east, and the camera strip then moved them back west without their unnamed gates,
and ``drop_count_q`` missed by 0.114 ns. It was stopped at the clock tree.

Decision
--------

The shift copies are taken out of ``grade_133/rtl.patch``, and placement stays
routability-driven as in release 1.1. The locked bench passes all twelve runs on the changed
patch, with the same loop delay and frame interval. The next run is run C's RTL and settings on
8 threads from synthesis.
