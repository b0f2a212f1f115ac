Chert-CT interface
==================

Chert-CT is seen through five interfaces: the camera stream on the west edge, the mirror command and status outputs on the east edge, the register ring with its own clock and reset on the north edge, and the core clock, core reset and test pins on the south edge. This document gives everything that can be observed at those ports, and it is the reference for verification. The arithmetic behind each result is defined in the specification, section Arithmetic.

Ports
-----

All ports are synchronous to the clock named in the table, apart from the two resets, which are asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.47 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``cam_data``
     - in
     - 64
     - ``clk``
     - eight pixels, pixel ``8w+b`` of a line in bits ``8b+7:8b``
   * - ``cam_valid``
     - in
     - 1
     - ``clk``
     - ``cam_data``, ``cam_sof`` and ``cam_eol`` are valid
   * - ``cam_sof``
     - in
     - 1
     - ``clk``
     - first word of a frame
   * - ``cam_eol``
     - in
     - 1
     - ``clk``
     - last word of a line
   * - ``cam_ready``
     - out
     - 1
     - ``clk``
     - the word on ``cam_data`` is accepted at this edge if ``cam_valid`` is high
   * - ``mir_tip``
     - out
     - 16
     - ``clk``
     - x-axis command, two's complement
   * - ``mir_tilt``
     - out
     - 16
     - ``clk``
     - y-axis command, two's complement
   * - ``mir_valid``
     - out
     - 1
     - ``clk``
     - one-cycle strobe, a new command pair is on ``mir_tip`` and ``mir_tilt``
   * - ``sts_ref_valid``
     - out
     - 1
     - ``clk``
     - a reference is held
   * - ``sts_tracking``
     - out
     - 1
     - ``clk``
     - tracking is enabled and a reference is held
   * - ``sts_edge``
     - out
     - 1
     - ``clk``
     - the last measurement had an edge or flat axis
   * - ``sts_error``
     - out
     - 1
     - ``clk``
     - a frame has been dropped since the flag was last cleared
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_sop``
     - in
     - 1
     - ``ring_clk``
     - the byte is the first of a packet
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded byte present
   * - ``ring_out_sop``
     - out
     - 1
     - ``ring_clk``
     - forwarded first byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - forwarded ring byte
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``ring_clk``
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``ring_clk``
     - scan chain outputs, chain 8 on ``ring_clk``

Every output is driven from a register. ``scan_en`` and ``test_mode`` must be held low in functional operation.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` resets the ring domain. Each is asserted asynchronously and released in its own domain through a two-stage synchronizer, so a domain leaves reset at the second rising edge of its clock at which its reset pin is sampled high. The reset of each domain is also asserted asynchronously in the other domain's half of the two crossings, and released there through a synchronizer of that domain.

A reset is effective only if it is held low for at least two periods of its own domain's clock: 17 ns for ``rst_n`` and 80 ns for ``ring_rst_n``. The derivation is given in the specification, section Resets. Both resets may be asserted in any order and at any time.

A reset ends at the first rising edge after the second edge at which the pin was sampled high. From that edge on the domain accepts transfers, and the bench may access it there.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - state
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - camera
     - ``cam_ready`` low, words refused, a partial frame discarded
     - no effect
   * - reference and predictor
     - reference invalid, predictor and both controllers zero
     - no effect
   * - mirror and status outputs
     - all zero
     - no effect
   * - applied configuration in the core
     - defaults until the holding register has been offered again
     - kept
   * - core status and counters
     - zero, ``sts_error`` cleared, capture request cleared
     - kept
   * - ring registers
     - kept
     - defaults
   * - holding register of the configuration crossing
     - kept, offered to the core again when the reset ends
     - loaded with the defaults in the first cycle after the reset ends, not offered
   * - outstanding core access from the ring
     - completes with status ``CORE_RESET``
     - dropped, with its held result
   * - ring forwarding
     - continues
     - ``ring_out_valid`` low, arriving bytes dropped

The score memory and the frame buffers are not cleared by either reset. Scores are undefined before the first measurement after power-up, and after a core reset that cut a search until the next search ends.

Camera interface
----------------

A word is accepted at a rising edge of ``clk`` at which ``cam_valid`` and ``cam_ready`` are both high. The camera must hold ``cam_data``, ``cam_sof`` and ``cam_eol`` stable while ``cam_valid`` is high and ``cam_ready`` is low. ``cam_valid`` may fall before its word is accepted, and the word is then not taken. A frame is 80 lines of 10 words. The first word of a frame carries ``cam_sof``, and word 9 of every line carries ``cam_eol``. Word ``w`` of line ``y`` holds pixels ``8w`` to ``8w+7`` of that line, pixel ``8w`` in bits 7 to 0.

``cam_ready`` is low in the following cases, and high otherwise:

- while the core is in reset;
- while the memory clock branch is stopped. The branch stops after 16 cycles without ``cam_valid`` when no frame is being searched or copied. A high ``cam_valid`` restarts it, and ``cam_ready`` rises within 4 cycles, so the first word after a pause is never lost;
- when the next word would complete a frame that must be searched or copied, and the correlator cannot start on it at once. The last word is held until the previous search has updated the predictor, or the previous copy has ended.

The hold is decided from a word's place in the frame before the word's flags are checked. In the third case, a word offered as the frame's last word that carries ``cam_sof`` or lacks ``cam_eol`` is therefore held for two cycles, and ``cam_ready`` is also low for one cycle after a second-last word that carries ``cam_sof`` or ``cam_eol``.

Frames are checked as they arrive. A word without ``cam_sof`` outside a frame is accepted and discarded. A frame is dropped when ``cam_eol`` is missing from word 9 or present on another word, or when ``cam_sof`` arrives inside the frame. A dropped frame increments ``DROP_COUNT`` and sets ``sts_error``. After a missing or misplaced ``cam_eol`` the writer discards words until the next ``cam_sof``. A ``cam_sof`` inside a frame starts a new frame with that word.

A complete frame is claimed at the moment its last word is accepted:

.. list-table::
   :header-rows: 1

   * - condition when the last word is accepted
     - the frame is
   * - a capture is pending
     - copied into the reference, and gives no command
   * - tracking is enabled and a reference is held
     - searched, and gives one ``mir_valid``
   * - otherwise
     - released, and its buffer is refilled by the next frame

The correlator's first read of a claimed frame follows within 4 cycles of its last word. Because the last word waits until the correlator is free, the loop delay is counted from the accepted last word for every frame.

Mirror and status outputs
-------------------------

``mir_valid`` is high for one cycle when a searched frame's commands are ready, at most 3,800 cycles after the frame's last word was accepted. ``mir_tip`` and ``mir_tilt`` change only in that cycle and hold their value until the next strobe. ``sts_edge`` is updated in the same cycle.

``sts_ref_valid`` rises when a reference copy ends and falls when a copy starts or the core is reset. For a copy, ``sts_ref_valid`` falls 4 cycles after the frame's last word is accepted and rises 291 cycles later. ``sts_tracking`` is the applied ``TRACK`` bit and'ed with ``sts_ref_valid``. ``sts_error`` is set by a dropped frame and cleared by ``CLEAR_ERROR`` or a core reset.

Edge hold
---------

Release 1.2 adds the configuration bit ``EDGE_HOLD`` (``CTRL`` bit 1). The fit flags an axis when the minimum lies on the first or last column (x) or row (y) of the search, or when the axis's curvature is zero, and ``sts_edge`` is the OR of the two flags (specification, section Arithmetic). When the configuration that a searched frame uses has ``EDGE_HOLD`` set, each flagged axis of that frame is held:

- its predictor takes the error as zero, so the position becomes the prior ``sat16(p + v)``, the velocity is unchanged, and ``PRED`` follows from the new position and velocity;
- its controller state is not updated, and at the frame's ``mir_valid`` its command (``mir_tip`` for x, ``mir_tilt`` for y) repeats the value that it has held since the previous strobe (0 after a core reset).

The other axis is updated as in release 1.1. ``mir_valid``, ``sts_edge``, ``MEAS_X``, ``MEAS_Y`` and ``FRAME_COUNT`` behave as in release 1.1 whether or not an axis is held, and the loop delay and the frame interval do not change. A reference copy still zeroes the predictor and keeps the controllers. With ``EDGE_HOLD`` clear every port and register behaves exactly as in release 1.1.

Register ring
-------------

The ring carries packets of seven bytes. A byte is present in a ``ring_clk`` cycle in which ``ring_in_valid`` is high, and the first byte of a packet has ``ring_in_sop`` high. Cycles with ``ring_in_valid`` low may fall between the bytes of a packet. The node never inserts, removes or delays a byte: every byte that arrives while the ring domain is out of reset leaves on ``ring_out`` one cycle later, with its ``valid`` and ``sop``, and the node rewrites some bytes in passing. Since the ring has no flow control, the host reads a result by sending a ``FETCH`` packet, which the node fills in.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - name
     - content
     - leaves the node as
   * - 0
     - ``HOP``
     - hop count, 0 for this node
     - ``HOP`` − 1, modulo 256
   * - 1
     - ``OP``
     - operation
     - unchanged
   * - 2
     - ``ADDR``
     - register address, or score index
     - unchanged
   * - 3
     - ``D2``
     - data bits 23 to 16
     - filled in by ``FETCH``
   * - 4
     - ``D1``
     - data bits 15 to 8
     - filled in by ``FETCH``
   * - 5
     - ``D0``
     - data bits 7 to 0
     - filled in by ``FETCH``
   * - 6
     - ``STATUS``
     - sent as 0
     - the node's status code, if ``HOP`` arrived as 0

A packet is acted on only when its ``HOP`` arrives as 0 and all seven bytes have arrived, at the ``STATUS`` byte. Register writes take effect in that cycle. A ``sop`` before the seventh byte abandons the packet: nothing is done, and the bytes already forwarded keep only the ``HOP`` change and the data that a ``FETCH`` has filled. Bytes of a packet for another node are forwarded with ``HOP`` decremented and otherwise unchanged. A byte without ``sop`` outside a packet is forwarded unchanged.

.. list-table:: Operations
   :header-rows: 1

   * - ``OP``
     - name
     - action
   * - ``0x00``
     - ``NOP``
     - none, status ``OK``. ``ADDR`` is ignored.
   * - ``0x01``
     - ``WRITE``
     - write ``D1``, ``D0`` to the register at ``ADDR``
   * - ``0x02``
     - ``READ``
     - read the register at ``ADDR`` into the result holder
   * - ``0x03``
     - ``FETCH``
     - deliver the held result in ``D2`` to ``D0`` and ``STATUS``, and free the holder. ``ADDR`` is ignored.
   * - ``0x06``
     - ``SCORE_READ``
     - read score ``ADDR`` (0 to 224) of the score memory into the result holder

Any other ``OP`` gives ``BAD_OP`` and no action.

The node holds one result. A ``READ`` of a ring register fills the holder at once. A ``READ``, a ``SCORE_READ`` or a ``WRITE`` to a core register is sent to the core through the status crossing, and the holder is filled when the core answers, normally 5 to 8 ring cycles after the packet. A ``READ``, a ``SCORE_READ`` or a core ``WRITE`` is refused with ``BUSY`` while a core access is outstanding or a result has not been fetched. ``BAD_OP`` and ``BAD_ADDRESS`` are checked before ``BUSY``. A ``WRITE`` ignores ``D2``, and a ``WRITE`` to ``APPLY`` with bit 0 clear does nothing and returns ``OK``. A ``FETCH`` decides at its ``D2`` byte: if the holder is full, ``D2`` to ``D0`` carry the result and ``STATUS`` its code, and the holder is freed when ``STATUS`` leaves. If the packet is abandoned, the result stays held. If the holder is empty, the data bytes pass unchanged and ``STATUS`` is ``NOT_READY`` while an access is outstanding, and ``NO_RESULT`` otherwise.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - ``0x01``
     - ``OK``
     - done, or accepted for the core, or a fetched result without error
   * - ``0x02``
     - ``BUSY``
     - refused: a core access is outstanding or unfetched, or a configuration transfer is in progress
   * - ``0x03``
     - ``NOT_READY``
     - fetch while a core access is outstanding
   * - ``0x04``
     - ``NO_RESULT``
     - fetch with no access outstanding or held
   * - ``0x05``
     - ``BAD_ADDRESS``
     - no register of that kind at ``ADDR``, or a score index over 224
   * - ``0x06``
     - ``BAD_OP``
     - unknown operation
   * - ``0x07``
     - ``CORE_RESET``
     - fetched result of a core access sent while the core was in reset, or cut by either reset
   * - ``0x08``
     - ``CORE_BUSY``
     - fetched result of a score read refused because a frame is in its passes, drain or fit

A fetched result with an error code carries zero data.

Registers
---------

Ring registers hold the configuration that the host writes. They are 16 bits wide and read back through ``READ`` with ``D2`` zero. Coefficients and gains are two's complement Q2.14 (16384 is 1.0).

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0000``
     - bit 0 ``TRACK``: search every claimed frame; bit 1 ``EDGE_HOLD``: hold each flagged axis (section Edge hold); bits 15 to 2 read 0. Release 1.1 reads bit 1 as 0.
   * - ``0x01``
     - ``K_POS``
     - RW
     - ``0x2000``
     - predictor position gain
   * - ``0x02``
     - ``K_VEL``
     - RW
     - ``0x0800``
     - predictor velocity gain
   * - ``0x03`` to ``0x07``
     - ``X_B0``, ``X_B1``, ``X_B2``, ``X_A1``, ``X_A2``
     - RW
     - ``0x4000``, 0, 0, 0, 0
     - x-axis controller coefficients
   * - ``0x08`` to ``0x0C``
     - ``Y_B0``, ``Y_B1``, ``Y_B2``, ``Y_A1``, ``Y_A2``
     - RW
     - ``0x4000``, 0, 0, 0, 0
     - y-axis controller coefficients
   * - ``0x0E``
     - ``XFER``
     - R
     - ``0x0000``
     - bit 0: a configuration transfer is in progress
   * - ``0x0F``
     - ``APPLY``
     - W
     -
     - bit 0 set: transfer the configuration to the core

Core registers are read through the status crossing. ``COMMAND`` is written through it.

.. list-table:: Core registers
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x10``
     - ``STATUS``
     - R
     - bit 0 reference held, bit 1 tracking, bit 2 edge, bit 3 error, bit 4 capture pending, bit 5 frame active
   * - ``0x11``
     - ``FRAME_COUNT``
     - R
     - ``mir_valid`` strobes since the core reset, modulo 65,536
   * - ``0x12``
     - ``DROP_COUNT``
     - R
     - frames dropped for their format since the core reset, modulo 65,536
   * - ``0x13``
     - ``MEAS_X``
     - R
     - last x measurement, Q8.8
   * - ``0x14``
     - ``MEAS_Y``
     - R
     - last y measurement, Q8.8
   * - ``0x15``
     - ``PRED``
     - R
     - predicted search centre, y in bits 15 to 8 and x in bits 7 to 0, each signed
   * - ``0x16``
     - ``MIN_INDEX``
     - R
     - index of the last minimum score
   * - ``0x17``
     - ``MIN_SCORE``
     - R
     - last minimum score, 20 bits in ``D2`` to ``D0``
   * - ``0x18``
     - ``COMMAND``
     - W
     - bit 0 ``CAPTURE``: copy the next complete frame into the reference; bit 1 ``CLEAR_ERROR``: clear ``sts_error``; bits 15 to 2 are ignored

Core registers read zero above their content, so ``MEAS_X`` and ``MEAS_Y`` are not sign-extended into ``D2``, and the result of a ``COMMAND`` write carries zero data. A score read returns score ``i = 15·(dy+7) + (dx+7)`` of the most recent search, zero-extended in ``D2`` to ``D0``. ``FRAME_ACTIVE`` is set from a frame's claim to its ``mir_valid``, and during a copy.

All other addresses give ``BAD_ADDRESS``, as do a ``WRITE`` to a read-only register and a ``READ`` of a write-only one.

Configuration transfer
----------------------

Writes to ring registers change nothing in the core. An ``APPLY`` with bit 0 set copies every ring register into the holding register of the configuration crossing and offers it to the core. The ``APPLY`` packet's status is ``OK``, or ``BUSY`` if an earlier transfer has not completed, in which case nothing is copied and the host must repeat the ``APPLY``. The holding register does not change from the offer to the end of the handshake.

The core takes the offered set only while its filter unit is idle, so every command is computed from one whole set. A set taken before a frame's predictor update starts is used by that frame and by every later one. The ``TRACK`` bit takes effect for frames claimed after the set is taken. ``EDGE_HOLD`` is taken like the coefficients, so a frame uses one value for both axes, in its predictor and in its controllers. ``XFER`` reads 1 until the handshake has completed.

After a core reset the core runs on the defaults until the holding register, which is not changed by that reset, has been offered again and taken. The core therefore restarts with the last applied set, and never with registers that were written but not applied. After a ring reset the holding register holds the defaults, and the core keeps the set that it had.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - last word of a frame, correlator busy
     - ``cam_ready`` holds the word until the correlator can start, if the frame will be searched or copied
   * - capture pending and tracking enabled
     - the capture wins: the next complete frame is copied and gives no command
   * - ``CAPTURE`` during a search
     - the search ends normally, and the next frame to complete is copied
   * - ``CAPTURE`` or ``TRACK`` taking effect in the two cycles before a frame's last word is accepted, with the correlator busy
     - that frame is released, and the command applies to the next frame
   * - ``CAPTURE`` or ``TRACK`` taking effect in the last cycle before a frame's last word is accepted, with the correlator free
     - that frame is claimed with the command
   * - ``TRACK`` cleared during a search
     - the search ends normally with its ``mir_valid``; later frames are released
   * - score read during a frame's passes, drain or fit (the fit ends 21 cycles before ``mir_valid``, 23 at release 2.0)
     - refused with ``CORE_BUSY``; the frame is not disturbed
   * - score read at any other time
     - served from the scores of the last search
   * - transfer offered while the filter unit runs
     - taken after the controllers finish, before the next predictor update
   * - ``APPLY`` that changes ``EDGE_HOLD``, its set taken before a frame's predictor update starts
     - that frame uses the new value
   * - ``APPLY`` that changes ``EDGE_HOLD`` while the filter unit runs
     - the frame whose update has started uses the old value for both axes, in its predictor and its controllers; the new value is used from the next frame's update
   * - core reset with ``EDGE_HOLD`` set in the ring registers
     - the core's copy is 0 until the holding register, which is offered again unchanged when the reset ends, has been taken; the core then uses ``EDGE_HOLD`` as last applied, and a ``CTRL`` written without an ``APPLY`` is not used
   * - ring reset with ``EDGE_HOLD`` set and applied
     - ``CTRL`` reads ``0x0000`` and the holding register is loaded with the defaults, not offered; the core keeps its ``EDGE_HOLD`` until the next ``APPLY`` is taken
   * - ``APPLY`` while a transfer is in progress, including the offer after a core reset
     - refused with ``BUSY``, holding register unchanged. An ``APPLY`` whose ``STATUS`` byte arrives at the first or second ``ring_clk`` edge after ``rst_n`` falls, with no transfer in progress, is still accepted, and its set is offered when the reset ends.
   * - second core access before the first is fetched
     - refused with ``BUSY``
   * - ``FETCH`` before the result has arrived
     - ``NOT_READY``, the access goes on
   * - core access while the core is in reset, or cut by ``rst_n``, or whose ``STATUS`` byte arrives at the first or second ``ring_clk`` edge after ``rst_n`` rises
     - completes with ``CORE_RESET``
   * - core access cut by ``ring_rst_n``
     - dropped with the held result; the core side returns to idle
   * - ring reset while a set is offered or a core access is outstanding
     - the core takes the whole set or keeps its own, a ``COMMAND`` write acts or does not, and the result is dropped
   * - ``CAPTURE`` and ``CLEAR_ERROR`` in one write
     - both act
   * - dropped frame and ``CLEAR_ERROR`` in one cycle
     - the error flag stays set

Release 2.0
-----------

Release 2.0 is the 133 MHz speed grade of release 1.2 (specification, section Speed grade: 133 MHz (release 2.0)). ``clk`` runs at 7.50 ns, and the registers, the ring protocol and the ports are those of release 1.2. The 17 ns minimum of ``rst_n`` is more than two periods of this clock, so it stands. The other differences are in core cycles, at the camera and mirror ports:

- With the memory branch stopped, ``cam_ready`` rises at the second edge at which ``cam_valid`` is high instead of the first, so the first word after a pause is accepted at the third edge at the earliest, within the 4 cycles of section Camera interface.
- When no frame is searched or copied, ``cam_ready`` falls at the 17th edge after the last edge at which ``cam_valid`` was high, instead of the 16th, and the branch stops at the 18th edge if ``cam_valid`` is still low at the 17th. A word offered at the 17th edge is accepted and written, and ``cam_ready`` rises again at the next edge.
- The claim and the last-word hold see the correlator's state one cycle old. A held last word is released one cycle later after the correlator becomes free, and a ``CAPTURE`` or ``TRACK`` must take effect one cycle earlier than in release 1.2 to count for a frame.
- ``mir_valid`` follows a frame's last accepted word two cycles later than in release 1.2, and back-to-back frames follow each other four cycles later. The bound of 3,800 cycles is 28.5 µs at this clock.

Two rows of section Where requests meet read as follows at release 2.0. The first replaces the release 1.2 row for the two cycles before the last word, and the second the row for the last cycle with the correlator free.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``CAPTURE`` or ``TRACK`` taking effect in the three cycles before a frame's last word is accepted, with the correlator busy
     - that frame is released, and the command applies to the next frame
   * - ``CAPTURE`` or ``TRACK`` taking effect in the last cycle before a frame's last word is accepted, with the correlator free
     - that frame is claimed as it would be without the command, and the command applies to the next frame
