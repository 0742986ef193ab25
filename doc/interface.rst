Switchover aligner interface
============================

The switchover aligner (``swa``) takes symbols of eight beams from the framer, holds them in one elastic buffer per beam and sends one complex sample per cycle of ``clk_smp`` to the channelizer, the beams in turn. Each beam's samples are delayed by a slewed fractional delay and rotated by a phase-continuous Doppler offset, following a schedule of segments that a host writes over the control ring. This page gives what is seen at the ports and in the registers. The arithmetic and the pipeline behind it are in the specification.

Cycles are numbered per clock. An input "in cycle n" is the value sampled by the rising edge that ends cycle n, and an output "in cycle n" is the value driven after the rising edge that starts it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - meaning
   * - ``clk_smp``
     - 1
     - in
     -
     - east
     - sample clock, 75 MHz
   * - ``rst_smp_n``
     - 1
     - in
     - async
     - east
     - reset of the sample domain, active low
   * - ``chn_sample``
     - 32
     - out
     - ``clk_smp``
     - east
     - I in bits 31:16, Q in bits 15:0, two's complement; zero while ``chn_valid`` is low
   * - ``chn_beam``
     - 3
     - out
     - ``clk_smp``
     - east
     - beam of the sample; zero while ``chn_valid`` is low
   * - ``chn_valid``
     - 1
     - out
     - ``clk_smp``
     - east
     - the cycle carries a sample
   * - ``chn_slot``
     - 1
     - in
     - ``clk_smp``
     - east
     - the channelizer expects a slot of beam 0 in this cycle
   * - ``chn_holdoff``
     - 1
     - in
     - ``clk_smp``
     - east
     - stops the sample pipeline two cycles later
   * - ``epoch_count``
     - 32
     - in
     - ``clk_smp``
     - north
     - epoch number from the timing unit, read when ``epoch_strobe`` is high
   * - ``epoch_strobe``
     - 1
     - in
     - ``clk_smp``
     - north
     - epoch boundary, one cycle wide
   * - ``clk_ing``
     - 1
     - in
     -
     - west
     - ingress clock from the framer, 62.5 MHz
   * - ``rst_ing_n``
     - 1
     - in
     - async
     - west
     - reset of the ingress domain, active low
   * - ``ing_data``
     - 64
     - in
     - ``clk_ing``
     - west
     - symbol 0 in bits 31:0, symbol 1 in bits 63:32, each I in the upper and Q in the lower half
   * - ``ing_tag``
     - 3
     - in
     - ``clk_ing``
     - west
     - beam of both symbols
   * - ``ing_valid``
     - 1
     - in
     - ``clk_ing``
     - west
     - word offered
   * - ``ing_ready``
     - 1
     - out
     - ``clk_ing``
     - west
     - word accepted when high together with ``ing_valid``
   * - ``clk_ring``
     - 1
     - in
     -
     - north
     - control ring clock, 20 MHz
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - north
     - reset of the ring domain, active low
   * - ``ring_in_data``
     - 8
     - in
     - ``clk_ring``
     - north
     - ring byte
   * - ``ring_in_frame``
     - 1
     - in
     - ``clk_ring``
     - north
     - marks byte 0 of a frame
   * - ``ring_out_data``
     - 8
     - out
     - ``clk_ring``
     - north
     - forwarded ring byte
   * - ``ring_out_frame``
     - 1
     - out
     - ``clk_ring``
     - north
     - forwarded frame marker
   * - ``scan_clk``
     - 1
     - in
     -
     - south
     - test clock, 20 MHz, drives all three trees in shift
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - south
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - south
     - chain outputs, low until the chains are stitched

The block has one parameter, ``NODE_ID`` (4 bits, default 1), the ring node number. ``N_TAPS`` sets the resampler's size and is fixed in the RTL.

Ingress
-------

A word is transferred in every cycle of ``clk_ing`` in which ``ing_valid`` and ``ing_ready`` are both high. Both symbols belong to the beam given by ``ing_tag``, and symbol 0 comes first in that beam's stream. ``ing_ready`` is driven from a register and is low while the ingress FIFO is full or either of its sides is in reset. The framer may hold ``ing_valid`` high and change the word only after a transfer.

Every accepted word for an enabled beam reaches that beam's buffer. The buffer holds 510 symbols. A word for an enabled beam is taken when the beam's accepted symbols less its consumed symbols are at most 508. Otherwise the word waits at the head of the FIFO, so ingress stalls until the beam's reader makes room, and the beam's bit in ``OVERFLOW`` is set in every cycle in which it waits. A word for a disabled beam, or for a beam whose restart has not yet reached the state loop, is discarded and sets the beam's bit in ``DISCARD``. Besides the eight words of the FIFO, one head word is held on the ``clk_smp`` side. Note that a full beam therefore holds back the words of every beam behind it.

The writer numbers the symbols of each beam from 0, starting at the beam's enable. At most one word per cycle of ``clk_smp`` is taken from the FIFO. A word for the beam of the word taken in the cycle before waits one cycle, so one beam's words are taken at most every other cycle. A word counts as written 7 to 9 cycles of ``clk_smp`` after its transfer when no word is ahead of it in the FIFO. The writer's time for the words ahead adds to this.

Channelizer output
------------------

The port shows one slot per cycle in which the sample pipeline has advanced, the beams in the order 0, 1, ..., 7, 0, and so on. A slot of a running beam carries its sample with ``chn_valid`` high. A slot of a disabled or priming beam, and every cycle without a slot, has ``chn_valid``, ``chn_sample`` and ``chn_beam`` low. The outputs are driven from registers next to the pins. The beam of the first slot after ``rst_smp_n`` is free; ``chn_slot`` aligns the slots.

The sample pipeline advances at the end of every cycle except these:

- ``chn_holdoff`` high in cycle n stops the advance at the end of cycle n + 2, so the port shows no slot in cycle n + 3. No sample is lost or repeated.
- A realignment stop (below).
- Cycles in which ``rst_smp_n`` is being synchronized or is low. The synchronized reset opens every gate.

``chn_slot`` high in cycle n asks for a slot of beam 0 in cycle n + 8m, the channelizer's slot grid. The block stops the pipeline for ``k = (N - 1 - C) mod 8`` cycles from cycle n + 2 on, where N is the beam of the next slot that the port will show after cycle n, and C counts the stops at the ends of cycles n and later that are already decided in cycle n: a stop at the end of cycle n itself, the hold-off register, the stop counter and a realignment decided in cycle n - 1. A hold-off at the pin in cycle n or later is not counted. Without other stops, k is the beam shown in cycle n, and the port shows beam 0 in cycle n + 8 (n + 16 when k is 6 or 7). If k is not zero, ``STATUS.SLOT_REALIGN`` is set. A strobe that finds the port aligned gives k = 0, and so does a strobe inside the stops of a realignment that will align it. A hold-off that comes after the strobe moves the slots again, and the next strobe realigns them. Every sample still leaves once and in order.

Epoch and segments
------------------

A segment is applied at an epoch boundary. When ``epoch_strobe`` is high in cycle 0, every enabled beam whose next segment is in its registers in cycle 1, and whose start epoch ``s`` satisfies ``epoch_count - s >= 0`` as a signed 32-bit difference, gets a pending apply. A segment whose start has passed therefore applies at the next strobe rather than never. The pending bits are visible to the state loop from cycle 3, whatever the pipeline does in cycles 1 and 2. After that only advancing cycles count:

- Each beam applies the segment in its first pass through the apply stage in an advancing cycle at or after cycle 3.
- From the apply stage to the port a slot takes 19 advances.
- Without stops, every slot shown in cycle 22 or later uses the new segment, and every slot shown before it the old one.

The first new sample of each beam therefore leaves at a fixed latency, given by the beam p that the port shows in cycle 22 when the pipeline does not stop.

.. list-table:: Latency from strobe to a beam's first sample on the new segment, in cycles, without stops
   :header-rows: 1

   * - (b - p) mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - latency
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29

Each stopped cycle after cycle 2 adds one cycle to these figures, so latency counted in advancing cycles is at most 29, within the 32 of the requirements.

The slew controller reads each beam's next segment from the schedule memory into registers, four words per beam, and fetches the following segment once a beam has applied one. A beam waits for its fetch in each cycle in which it is enabled and out of restart, holds no segment (from the cycle after its apply), its next segment's valid bit is set and no ring write to that segment lands. The fetch engine reads one word in each cycle and can start a segment in the cycle in which it reads the last word of the one before, so it starts at most one segment every four cycles. Among the beams waiting in a cycle it starts the first one after the beam that it started last, counting from 0 to 7 and round again (beam 0 first after ``rst_smp_n``), so no beam waits for more than seven fetches. A segment whose fetch starts in cycle f is in the beam's registers from cycle f + 7. Refilling all eight beams takes at most 40 cycles, so strobes must be at least 48 cycles apart.

A beam follows a strobe when the strobe gives it a pending apply or finds it unable to take one yet: in cycle 1 its next segment is valid but not in its registers, or its previous segment is still pending and the one after it is valid. A strobe that finds a beam unable to take its segment sets ``STATUS.REFILL_LATE`` one cycle later. Each segment that a following beam gets into its registers after the strobe is compared with that strobe's ``epoch_count`` in the first cycle in which the segment is in the registers, cycle p. If its start has come, the segment gets a pending apply, visible to the state loop from cycle p + 2 and applied as above, in the beam's first pass through the apply stage in an advancing cycle from then on. The beam follows the strobe until such a compare finds a start that has not come, until its next segment is not valid, or until cycle 1 of the next strobe, which takes its place. A segment that comes in in cycle 0 of the next strobe is thus still compared with the count of the strobe before. A segment that comes into the registers late therefore applies as soon as it is in, and so does every later segment whose start has come, so the schedule catches up after any hold-off: each strobe that a beam cannot take sets ``REFILL_LATE``, and once the refills keep up, each segment is in force from the strobe of its start epoch. A beam that does not follow a strobe compares a segment that comes in later at the next strobe.

Priming and start
-----------------

A beam is priming from its enable until its first segment applies. Its pointer is held and no underflow is counted, and its slots carry ``chn_valid`` low. The writer fills the buffer meanwhile, so the host enables the beam ahead of the first segment's start epoch by at least as long as the wanted fill, and by less than a full buffer, because a full priming beam holds back the words of every other beam.

At the first apply the beam starts reading at symbol 0 with an initial delay equal to the segment's target delay ``T`` (in symbols), so symbol 0 is interpolated ``T + N_TAPS/2`` passes after the apply. The position before symbol 0 reads as zero. Both gateways thus transmit the same symbol at the same epoch, whatever their framers' timing, as long as enough symbols are buffered. If fewer than ``N_TAPS`` symbols have been written when the beam starts, it starts anyway and ``START_SHORT`` is set for it. The count is the writer's count as the state loop sees it in the apply stage of the starting pass.

A beam whose pointer needs a symbol that has not been written underflows: its position, delay and window are held for that pass, the sample is computed again from the unchanged window and mu with the advanced phase, the beam's underflow count is incremented and its bit in ``UNDERFLOW`` is set. A segment applied in that pass, or a start, stays in force.

Once per pass the state loop compares the beam's fill, ``written - consumed`` as it stands before the pass's reads, with the marks. A fill below the low mark sets ``NEAR_EMPTY`` for a running beam, and a fill above the high mark sets ``NEAR_FULL`` for any enabled beam. Both compares are strict. A pass sets its flags and counts its underflow at the end of the third advancing cycle after its apply stage.

Reset
-----

Each domain has its own reset, asynchronous at the pin and sampled by a two-flop synchronizer in its own clock, so that both its assertion and its release reach the logic two to three cycles after the pin. A reset of one side of the ingress FIFO or of the ring crossing reaches the other side through a further synchronizer in that side's clock. Until the reset reaches a port's logic, the port works as before. ``chn_valid`` can stay high for two more edges of ``clk_smp`` after ``rst_smp_n`` falls. After ``rst_smp_n`` falls, ``ing_ready`` can still be high at the first six edges of ``clk_ing``, and a word accepted then is lost with the rest of the FIFO, because the read side is already in reset. The framer shares ``rst_ing_n`` and offers no word while it is low. ``ing_ready`` can still be high at the first two edges of ``clk_ing`` after ``rst_ing_n`` falls, and a word that is offered anyway at those edges either reaches its beam, when the read side takes it before its own reset arrives, or is lost, depending on the phase of the clocks. ``chn_holdoff`` and ``chn_slot`` are sampled in every cycle, in reset too, so a hold-off in the last cycles of a reset stops the pipeline after the release. The minimum length at the pin is 200 ns for every reset, which is 15 cycles of ``clk_smp``, 12.5 cycles of ``clk_ing`` and 4 cycles of ``clk_ring``. All three clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_smp_n``
     - registers (every beam disabled, marks at their defaults, status and counts zero), segment valid bits, next-segment registers, beam states, writer counts, both sides of the ingress FIFO, both sides of the ring crossing
     - schedule memory contents, beam memory contents
   * - ``rst_ing_n``
     - both sides of the ingress FIFO and its head word, so words not yet written are lost
     - everything else in the sample domain, and the ring domain
   * - ``rst_ring_n``
     - ring node, both sides of the ring crossing; an open request is dropped
     - registers and everything in the sample and ingress domains

While any part behind a port is in reset, that port accepts nothing: ``ing_ready`` is low, ``chn_valid`` is low, and ring frames pass unchanged and are not served. A reset ends for a port when the port's own logic leaves it, which is later than the pin because of the synchronizers and the echo through the other clock: ``ing_ready`` can rise 7 to 9 cycles of ``clk_ing`` after ``rst_ing_n`` rises and 4 to 6 after ``rst_smp_n`` rises, and the ring node serves again 7 or 8 cycles of ``clk_ring`` after ``rst_smp_n`` rises, by the clocks' phases, and 10 after ``rst_ring_n`` rises. ``rst_smp_n`` reaches the write side of the FIFO two or three cycles of ``clk_ing`` after the read side, and a word accepted in that gap is lost with the rest of the FIFO. At power-up all three resets must be asserted together.

Control ring
------------

The ring node forwards every byte two cycles of ``clk_ring`` later: ``ring_out_data`` and ``ring_out_frame`` in cycle n + 2 are ``ring_in_data`` and ``ring_in_frame`` of cycle n, except for the bytes that the node writes into a frame that it serves. A frame is 16 bytes, the first marked by ``ring_in_frame``. A marker before byte 15 of a frame ends that frame and starts another. Idle bytes may lie between frames.

.. list-table:: Frame bytes
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: bits 7:4 node number, bits 3:2 command (``01`` write, ``10`` read, others no operation), bits 1:0 zero
   * - 1, 2
     - word address, high byte first
   * - 3 to 6
     - write data, most significant byte first
   * - 7 to 10
     - forwarded unchanged
   * - 11
     - status, written by the node for a served frame: bit 7 ``ACK``, bit 6 ``LATE``, bits 5:0 zero
   * - 12 to 15
     - read data, most significant byte first, written by the node for a served read

The node serves a frame whose node number equals ``NODE_ID`` and whose command is a read or a write. Other frames pass unchanged. A served write sets ``ACK``. A served read sets ``ACK`` and places the word in bytes 12 to 15. If the word has not come back from ``clk_smp`` when byte 11 leaves the node, the node sets ``LATE`` and writes zero into bytes 12 to 15. A request opens once byte 2 (read) or byte 6 (write) is in the node's input register. If a marker cuts a frame after its request opened, the request still executes, but no ``ACK`` is written and read data are dropped. The header's bits 1:0 are not checked. The node holds at most one open request and one waiting request. A frame that finds both taken is not served and keeps its bytes.

The gap between the address and the read data covers a read that follows a write at once. For the periods of the specification, a request crosses to ``clk_smp`` in at most 3 cycles of ``clk_smp`` (40 ns), the register access takes at most 6 cycles (80 ns, with one cycle of wait for the schedule memory), and the acknowledge crosses back in at most 3 cycles of ``clk_ring`` (150 ns), plus one cycle to load the data byte (50 ns). A read's round trip is thus at most 320 ns, or 7 ring cycles. A write's request opens after byte 6 and closes by byte 13 of its frame, which is before byte 2 of a frame that follows at once (byte 18 in the write frame's count). The read's request opens after byte 2 and its data are ready by byte 10, two bytes ahead of byte 12. ``LATE`` covers clocks slower than the specification's.

Registers
---------

Registers are 32 bits wide and addressed by word. Reserved bits and unused addresses read zero, and writes to them are ignored. "w1c" bits are sticky and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000 to 0x00FF
     - ``SCHEDULE``
     - rw
     - not reset
     - schedule memory, 8 segments of 4 words for each beam, address ``beam * 32 + segment * 4 + word``
   * - 0x0100
     - ``ID``
     - ro
     - 0x5357_4103
     - block identifier; bits 7:0 are the layout's revision, 0x01 for versions 1.0 to 1.4, 0x02 for 1.4.1 and 0x03 for 1.5
   * - 0x0101
     - ``ENABLE``
     - rw
     - 0
     - bits 7:0 beam enable
   * - 0x0102
     - ``MARKS``
     - rw
     - 0x01F0_0010
     - bits 8:0 low mark (16), bits 24:16 high mark (496)
   * - 0x0103
     - ``STATUS``
     - w1c
     - 0
     - bit 0 ``SATURATION``, bit 1 ``SLOT_REALIGN``, bit 2 ``REFILL_LATE``, bit 3 ``BEAM_FLAGS`` (read-only), bit 4 ``HOLD_OFF``
   * - 0x0104
     - ``OVERFLOW``
     - w1c
     - 0
     - bits 7:0, ingress stalled on the beam's full buffer
   * - 0x0105
     - ``UNDERFLOW``
     - w1c
     - 0
     - bits 7:0, the beam underflowed
   * - 0x0106
     - ``NEAR_EMPTY``
     - w1c
     - 0
     - bits 7:0, a running beam's fill was below the low mark
   * - 0x0107
     - ``NEAR_FULL``
     - w1c
     - 0
     - bits 7:0, a beam's fill was above the high mark
   * - 0x0108
     - ``START_SHORT``
     - w1c
     - 0
     - bits 7:0, fewer than ``N_TAPS`` symbols were buffered at the beam's start
   * - 0x0109
     - ``DISCARD``
     - w1c
     - 0
     - bits 7:0, a word for the disabled beam was discarded
   * - 0x010A
     - ``BEAM_STATE``
     - ro
     - 0
     - bits 7:0 running, bits 15:8 apply pending, bits 23:16 next segment fetched (pending included)
   * - 0x0110 + b
     - ``FILL``
     - ro
     - 0
     - bits 15:0, symbols of beam b written and not yet read; 0 while the beam is disabled
   * - 0x0118 + b
     - ``UNDERFLOW_COUNT``
     - rw
     - 0
     - bits 15:0, underflows of beam b, saturating at 0xFFFF; any write clears it
   * - 0x0120 + b
     - ``SEGMENT_INDEX``
     - ro
     - 0
     - bits 2:0, index of beam b's next segment

Writing 1 to an ``ENABLE`` bit that was 0 restarts the beam: it counts as disabled until its next pass through the state loop's apply stage, and then primes at segment index 0 with its symbol count and buffer empty. Symbol numbering starts when the restart ends. Writing 0 stops the beam at once. Samples that the beam issued before the write still leave, with ``chn_valid`` high. Disabling or restarting drops the beam's pending apply and its prefetched segment. A beam's ``FILL`` counts from its enable. The live near-empty and near-full states are not readable, only their sticky bits. A sticky bit whose event comes in the same cycle as its clearing write stays set, and an ``UNDERFLOW_COUNT`` write that meets an underflow leaves the count at 1.

``STATUS.BEAM_FLAGS`` (metal revision 1.4.1 and version 1.5) is read-only and reads 1 while any bit of ``OVERFLOW`` or ``UNDERFLOW`` is set. It follows those bits: it reads 0 again once both registers are cleared, and a write to it is ignored. One read of ``STATUS``, a ring round trip of at most 320 ns, thus tells the host whether the per-beam registers need a read. ``STATUS.HOLD_OFF`` (metal revision 1.4.1 and version 1.5) is w1c. It is set in each cycle in which the channelizer's hold-off, as registered at the pin, is high, so a hold-off at ``chn_holdoff`` in cycle n sets it at the end of cycle n + 1 and it reads 1 from cycle n + 2. It follows the w1c rules above: a hold-off in the cycle of its clearing write leaves it set, and ``rst_smp_n`` clears it. In versions 1.0 to 1.4, bits 3 and 4 read 0.

A read of word 3 of a segment returns the live valid bit in bit 31, zero in bits 30:23 and the rate as written in bits 22:0. A register access takes 1 cycle of ``clk_smp`` from the request, a schedule read 4 and a schedule write 1 or 2.

Schedule segments
-----------------

.. list-table:: Segment words
   :header-rows: 1

   * - word
     - content
   * - 0
     - start epoch, compared with ``epoch_count``
   * - 1
     - target delay, unsigned, 9 integer and 23 fraction bits, in symbols
   * - 2
     - Doppler frequency, signed, phase step per pass in units of 2^-32 turn
   * - 3
     - flags: bit 31 valid, bits 22:0 delay rate, unsigned, in units of 2^-32 symbol per pass; bits 30:23 zero

A rate above 4,294,967 (1,000 ppm) is taken as 4,294,967. At each pass the beam's delay moves by the rate towards the target and stops there.

The valid bit of each segment is held in a register of the slew controller, not in the memory. Writing word 3 sets it to bit 31 of the data, ``rst_smp_n`` clears every one, and the controller clears it when the segment applies. If the host's write and the clear meet in one cycle, the write wins.

The host writes a segment in this order: words 0, 1 and 2, then word 3 with the valid bit set. It must not write a segment whose valid bit is set except to clear that bit first. A write to any word of the segment that a beam holds prefetched, or is fetching, and not yet pending makes the controller fetch it again after the write, so a rewritten segment is never applied from a stale copy. A write to a pending segment changes the memory only, and the pending copy is applied. Segment indices wrap from 7 to 0, and a segment whose valid bit is clear is not fetched, so a beam keeps its last segment until the host writes the next one.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - writer and reader on one beam memory
     - cannot meet on one address: the reader reads only written symbols and the writer keeps two symbols clear of the next read address
   * - ring write and slew controller read on one schedule word in one cycle
     - the write waits one cycle, and the read returns the old word
   * - ring read and slew controller read on the schedule memory
     - both served in the same cycle, on the two ports
   * - ring write to a prefetched segment
     - the segment is fetched again after the write
   * - ring write to a pending segment
     - the pending copy applies, the memory takes the write
   * - valid-bit write and clear on apply in one cycle
     - the write wins
   * - strobe and unfinished refill, or strobe and pending apply
     - ``REFILL_LATE`` is set, and the beam's next segment applies as soon as it is in its registers if its start has come by that strobe (Epoch and segments)
   * - hold-off or realignment and a segment change
     - stopped cycles after cycle 2 do not count towards the boundary
   * - hold-off and realignment together
     - the realignment counts the stops already decided, and a later hold-off adds its own; every sample leaves once
   * - two ring frames for the node in a row
     - served in order, one request open at a time
