First layout of the 133 MHz grade
==================================

The grade's RTL of commit 494a433 went through the release's flow scripts with the grade's
settings (``make grade-133-grt``, 8 threads, in ``build/grade_133/tree``) to global route. It
was stopped there, because global route left overflow and both setup and hold far from met.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - TNS slow (ns)
     - worst hold, slow / fast (ns)
     - overflow
     - cell area (µm²)
     - utilization
   * - synthesis
     - 
     - 
     - 
     - 
     - 808,286 (49,404 cells, 5,838 scan flip-flops on ``clk``, 492 on ``ring_clk``)
     - 47.38% starting
   * - placement, ideal clocks
     - −0.023
     - −0.023
     - not repaired
     - 0 (estimate)
     - 870,235
     - 51.01%
   * - clock tree
     - −0.279
     - −0.279
     - +0.116 / +0.036
     - 
     - 961,750
     - 56.37%
   * - global route and repair
     - −0.571
     - −1.587
     - −1.178 / −0.920
     - 55 (Metal5 49, Metal3 5, Metal4 1)
     - 972,324
     - 56.99%

Release 1.1 at the same stages: −0.082 ns at placement (at 8.47 ns), +0.042 ns after the tree,
+0.127 ns and no overflow after global route, with 4,388,486 µm of wire against the grade's
5,098,723 µm.

Placement met the plan's bound of 0.375 ns, so the clock tree was built.

Cause of the setup miss
-----------------------

After the tree the one failing path ran from the camera interface's word count to
``u_cam_if.claim_search_q``, through 3.1 ns of wire buffers to a gate at x = 1,677 µm, beside the
east pins, and back to the register in the camera strip:

.. code-block:: text

   7    0.037    0.744    0.656    5.310 ^ _73271_/Y (sg13g2_nor3_1)
   2    0.035    0.604    0.762    6.072 v _76397_/Y (sg13g2_nand3_1)
   1    0.185    0.247    0.482    6.554 v wire897/X (sg13g2_buf_4)
   ...
   1    0.043    0.455    0.411    8.196 ^ _76406_/Y (sg13g2_nor3_2)
   ...
   1    0.176    0.283    0.317    9.517 ^ wire846/X (sg13g2_buf_4)
                                    -0.279   slack (VIOLATED)

Synthesis had merged the camera interface's new copy of ``reference_valid`` with the top's
``sts_ref_valid_q``, which is the same function, so one register drove both the status output on
the east edge and the claim logic, and the global placer put the claim gates beside the east
pins. Marking the copy ``keep`` did not help, since ``opt_merge`` then removes the other
register and keeps this one. The camera interface now registers functions of its own
(``correlator_free``, ``capture_pending``, and ``~capture_pending & track & reference_valid``),
which no other register holds, and the claims use them directly (``grade_133/rtl.patch``). The
locked bench passes all twelve runs on the changed RTL with the same loop delay and frame
interval.

Global route
------------

The first global route after the tree overflowed in one column of tiles, x = 1,000.8 to
1,008.0 µm, y = 345 to 885 µm, horizontally on Metal5 and Metal3. That column is the first of the
lanes' region, whose routing adjustment is higher (``place(lane_adjustment)``), and the
overflowing nets are the rotator's ``reference_q`` and ``kept`` buses on their way from the
spine to the broadcast registers and window multiplexers. The grade's global placement put the
rotator's input registers further west than release 1.1's (mean x of ``u_rotator.reference_q``
325 µm against 602 µm, ``u_rotator.pair_q`` 358 µm against 522 µm), and 750 nets span that
column within the overflowing rows against 598 in release 1.1's placement.

After the repairs and the second route, one branch of the memory clock
(``clkbuf_1_1__f_memory_clk``, from the frame buffer channel's mouth to the frame writer's fine
gate in the camera strip) read 1.679 ns, against 0.137 ns in release 1.1, and the camera words
into the frame writer missed hold by 1.178 ns at the slow corner. A fresh global route of the
same database gave that net 0.106 pF, the length of its direct path, so the detour came from
the second route under congestion and not from the tree. The camera valid input reached
``u_cam_if.ready_q`` through two hold delay cells (1.35 ns) that the tree's hold repair had put
on the pin's net for the port register, and missed setup by 0.571 ns.

Detailed routing was not started. The next run takes the RTL change above from synthesis on.
