Incremental ECO
===============

The ECO stage of e341aef destroyed every signal wire and routed the whole block again, because
the router stopped on its own wires with DRT-1010 when it read them back. This record finds
the cause of DRT-1010 and shows an ECO that keeps the wires it does not need to touch. Every
run below starts from a copy of the ``fill.odb`` of e341aef (the release build), with OpenROAD
26Q2 on at most 4 threads on a machine shared with an 8-thread run.

DRT-1010
--------

The router's own wires read back without a fault. On ``fill.odb`` with the fillers removed, an
empty incremental global route and ``detailed_route`` ended after one round with no marker in
4.5 minutes; with a buffer each on an SRAM address net, on ``cam_data[4]`` and on one lane net,
and only those six nets' wires destroyed, the router ended with no marker after four rounds in
6.5 minutes. The fault comes from the extraction that the ECO runs first in the same session.
The smallest case is ``route.odb`` of e341aef, ``extract_parasitics`` with the kit's rules, and
``detailed_route``:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(128.225, 215.33) end=(129.6, 215.88), layer Metal2 on net net5417
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(123.97, 646.25) end=(124.32, 646.8), layer Metal2 on net net11099

and, in the ECO itself, 37 messages such as

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(308.065, 646.25) end=(308.16, 646.8), layer Metal2 on net net5150

``net5150`` joins a tie cell to ``u_ref_even.u_sram/A_BIST_DIN[19]``, a Metal2 pin centred at
x = 308.065 µm, between the tracks at 308.16 and 307.68. The router ends its wire at the pin
centre with no extension and jogs to the track, in paths of two points each:

.. code-block:: text

   route.odb   PATH Metal2 (308065 646250 ext 0) (308065 646800)
               PATH Metal2 (308065 646800) (308160 646800)
               PATH Metal2 (308160 646800) (308160 653100) ...
   extracted   PATH Metal1 (309600 653100) ITERM L_LO Via1_XY (308160 653100) (308160 646800)
                    (308065 646800) (308065 646250 ext 0) ITERM A_BIST_DIN[19]

``extract_parasitics`` orders each net's wire into long paths. The router's reader
(``io::Parser::updateNetRouting``) ends a segment at a turn only when the next point has no
extension, so the turn at (308.065, 646.8) is missed, and the segment from (308.16, 646.8) to
(308.065, 646.25) is diagonal. Read with the same rule, the extracted ``route.odb`` has 1,552
such segments on 1,408 nets, all at macro pins (1,399 nets) or ports (9 nets), where the pin
centre is off the track and the router writes an extension; the database as routed has none.
The floorplan cannot remove them: the SRAM pins step by 0.51 and 0.855 µm against the 0.48 µm
track pitch, and 5 of the 348 pins of a frame-buffer macro lie on a track. The ECO therefore extracts in an
openroad of its own, from ``fill.odb`` before the change and from ``eco.odb`` after it, and
reads the SPEF; no wire it routes ever passes the extractor.

ECO
---

``flow/scripts/eco.tcl`` now repairs slew, setup and hold on the extracted wires, with the
global route's estimate for the nets it changes, and with every existing cell locked (hold
repair runs the placer over every unlocked cell, and moved 336 cells in run 2). It then
legalizes the new and resized cells, destroys the wires only of nets whose pins changed or whose
cells changed master or place, routes them incrementally (global, then detailed), and repairs
antennas with ``sg13g2_antennanp`` on the routed wires, with every cell locked, in up to three
rounds. Fill follows. Setup repair removes no buffer, since joining two routed nets stops the
incremental global route (GRT-0013), and ``repair_clock_nets`` is left out: it changed nothing
at e341aef, and on the global route's estimate it buffers two clock nets. The route stage got
the same antenna rounds after its detailed route in 18dc72e.

.. list-table::
   :header-rows: 1

   * - figure, flow SDC, slow and fast corner, extracted
     - before the ECO (fill.odb)
     - ECO of e341aef, whole block routed again
     - incremental ECO, run 6
   * - setup WNS (ns)
     - −0.502, +2.774
     - −9.833, +0.822
     - −0.043, +2.791 (one endpoint)
   * - worst hold (ns)
     - −0.273, −0.170
     - −0.196, −0.123
     - +0.113, −0.043 (one endpoint)
   * - slew, capacitance, fanout violators
     - 38, 3, 12 (worst slew 3.23 ns)
     - sign-off: 55 slew (worst 10.8 ns), 13 capacitance
     - 9, 1, 8 (worst slew 1.25 ns, limit 1.2)
   * - cells new, resized, moved
     -
     - 330 new or resized
     - 319 new (259 delay cells, 60 buffers), 22 resized, 0 moved, 150 diodes
   * - nets routed again
     -
     - 55,981
     - 743, then 386 in the antenna rounds (1,129)
   * - other wires changed by the router
     -
     - all
     - 293; of 82 clock nets changed, 79 kept their pins and changed by a median 0.84 µm
       (at most 76 µm, 190 of 19,220 µm in all)
   * - router markers, antenna nets
     - 0, 80
     - 0, 91
     - 0, 0 (82 before the rounds)
   * - time
     -
     - 22 min on 8 threads
     - 51 min on 4 shared threads, 20 to the first detailed route's end

The ECO's global route ended congested (GRT-0115), as at e341aef, but no routed net detoured:
the worst slew is 1.25 ns. The one setup miss is the camera interface's
``u_cam_if.word_q[0]_reg`` to ``claim_search_q_reg``, which the repair saw at +0.045 ns on the
estimate. The one hold miss, at the fast corner, ends at ``u_rotator.pair_q[110]_reg``, on the
array branch with 898 ps of clock slew.

Runs
----

Run 1 extracted in the session and stopped with DRT-1010. Run 2 had no locks: 336 cells moved,
1,310 nets were touched and one marker stayed. Run 3 fixed the clock nets' wires and set every wire
free again when markers were left; the second pass went from 19 markers to 38 and was stopped.
The router reads the design once a session and keeps the nets it has read, so a wire set free
after its first pass most likely stays fixed for it; this was not checked further. Run 4 stopped on a script edit during the run. Run 5 fixed the clock nets' wires
(``eco(keep_wires) clock``) and left 19 Metal2 shorts between new signal wires and fixed clock
wires after 20 rounds, such as ``u_rotator.reference_q[127]`` with
``clknet_leaf_34_array_clk_regs`` at (972.38, 705.04) µm; its antenna round then stopped with
DRT-0352 (input route guides are congested), which ``-allow_congestion`` on the antenna repair
avoids. With every wire fixed, the case of three buffers kept six shorts in the camera pins' strip
after five rounds, where it had none after four with no wire fixed. Run 6 is the ECO as committed, with ``eco(keep_wires) none``.

Not checked
-----------

The ECO has not run on the tree of 57827f8 or through sign-off, and the kit's DRC deck has not
read run 6. An antenna round re-routes far more nets than it joins diodes to (363 for 82 nets
in run 6); which callback of the incremental global route drops the other wires was not
found. The diodes add fanout on nets that were at the limit of 8. The route stage's antenna
rounds were run by 18dc72e, not here.
