Switchover aligner specification
================================

The switchover aligner (``swa``) is the only aligner in a ground-gateway modulator for a low-orbit constellation. During a handover two gateways precompensate the same beams, so that the satellite sees continuous timing and phase. The block delays and frequency-shifts eight beams: symbols from the framer wait in one elastic buffer per beam and leave towards the channelizer as one complex sample per cycle of ``clk_smp``, 75 Msps over eight beams. The ports, registers and frame formats are in the interface specification. This page gives the data path, the arithmetic, the clocks, the floorplan and the budgets.

The block is built flat in sky130hd with the kit's SRAM macros: about 38,000 standard cells and nine macros, signed off in two modes (``func`` and ``shift``).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - ingress FIFO
     - ``swa_ingress_fifo``
     - ``clk_ing`` to ``clk_smp``
     - 8 words of 67 bits in flip-flops, Gray pointers through two-flop synchronizers
   * - writer
     - ``swa_writer``
     - ``clk_smp``
     - splits each word into two symbols, counts symbols per beam, writes port 0 of the beam memories, stalls on a full buffer
   * - beam memories
     - ``swa_beam_mem`` (8)
     - ``clk_smp``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 written by the writer, port 1 read by the state loop on the pipeline clock
   * - state loop
     - ``swa_state_loop``
     - pipeline clock
     - ring of 8 stages holding every beam's state and tap window, segment apply, delay ramp, pointer, NCO, mu powers
   * - Farrow resampler
     - ``swa_farrow``
     - pipeline clock
     - 4 sub-filters of ``N_TAPS`` taps and the combination in mu
   * - NCO and CORDIC
     - ``swa_cordic``
     - pipeline clock
     - 16 rotation iterations, two per stage
   * - output port
     - ``swa_output``
     - ``clk_smp``
     - port registers, hold-off, slot alignment, pipeline enable, saturation
   * - slew controller
     - ``swa_slew_ctrl``
     - ``clk_smp``
     - segment valid bits, next-segment registers, epoch compare, pending bits, refill
   * - schedule memory
     - ``swa_sched_mem``
     - ``clk_smp``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 for register access, port 1 for the slew controller
   * - registers
     - ``swa_regs``
     - ``clk_smp``
     - control and status registers, schedule access
   * - ring node
     - ``swa_ring_node``
     - ``clk_ring``
     - byte forwarding, frame decode, request and acknowledge crossing to ``clk_smp``
   * - wrappers
     - ``swa_sync``, ``swa_reset_sync``, ``swa_clock_gate``, ``swa_clock_mux``
     - all
     - synchronizers, reset synchronizers, ``sky130_fd_sc_hd__sdlclkp`` gates, ``sky130_fd_sc_hd__mux2`` clock muxes

Only control state has a synchronous reset: valid bits, pointers, counters, state machines and status. Tap windows, FIFO storage and data path registers have none, and every output is zero while it is not valid.

Beam state and pass
-------------------

The state loop holds one beam in each of its eight stages and moves every beam one stage in each advancing cycle, from the last stage back to the first. A beam thus returns to a stage eight advancing cycles later, so no state is read before the previous pass wrote it and the loop needs no bypass. One round of a beam through the loop is a pass, and each pass issues one sample of that beam.

.. list-table:: Beam state
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``running``
     - 1
     - the first segment has applied
   * - ``consumed``
     - 16
     - count of symbols read from the buffer, modulo 2^16
   * - ``preroll``
     - 10
     - zero symbols still to read ahead of symbol 0
   * - ``mu``
     - 32
     - fraction of the read position
   * - ``delay``
     - 41
     - current delay, 9 integer and 32 fraction bits
   * - ``target``, ``rate``, ``frequency``
     - 41, 23, 32
     - values of the active segment
   * - ``phase``
     - 32
     - NCO phase in units of 2^-32 turn
   * - window
     - ``N_TAPS`` x 32
     - the last ``N_TAPS`` symbols read, ``w[N_TAPS-1]`` the newest

A pass of a running beam goes as follows.

1. Apply. If the beam has a pending segment, ``target``, ``rate`` (limited to 4,294,967) and ``frequency`` are loaded from it. ``target`` is word 1 shifted left by 9 bits.
2. Ramp. ``delay' = min(delay + rate, target)`` if ``delay < target``, ``max(delay - rate, target)`` if ``delay > target``, else ``delay``.
3. Advance. With ``step = delay' - delay``, ``s = mu + 2^32 - step``. The advance is ``a = floor(s / 2^32)``, which is 0, 1 or 2, and ``mu' = s mod 2^32``. Of the ``a`` symbols, the first ``min(a, preroll)`` are zeros and decrement ``preroll``. The rest are read from the buffer at addresses ``consumed mod 512`` onwards and add to ``consumed``.
4. Underflow. If the symbols to read from the buffer exceed ``written - consumed`` (the writer's count), the pass keeps ``mu``, ``delay``, ``preroll``, ``consumed`` and the window, and counts an underflow.
5. Window. The ``a`` new symbols are shifted in, oldest first.
6. Issue. The window, ``mu'`` and ``phase`` are issued to the data path. Then ``phase`` advances by ``frequency``, modulo 2^32.

A priming beam's first apply starts it: ``running`` is set, ``consumed``, ``phase`` and the window are cleared, ``delay`` is loaded with ``target``, and with ``T = Ti + Tf / 2^23`` from word 1, ``preroll = Ti`` and ``mu = 0`` if ``Tf`` is zero, else ``preroll = Ti + 1`` and ``mu = 2^32 - Tf * 2^9``. The pass then continues from step 2. A beam that is not running issues a zero sample marked invalid.

The read position is ``consumed - preroll - 1 + mu / 2^32`` in symbols, and the interpolated sample lies ``N_TAPS / 2`` symbols behind it, between ``w[N_TAPS/2 - 1]`` (at ``mu = 0``) and ``w[N_TAPS/2]``.

A symbol is a pair of 16-bit two's-complement numbers, I in bits 31:16 and Q in bits 15:0. I and Q are filtered alike and apart.

Farrow resampler
----------------

The resampler evaluates a cubic in ``mu``. The coefficients are integers ``c[m][k]`` for ``m`` from 0 to 3 and ``k`` from 0 to ``N_TAPS - 1``, scaled by 2^15, designed by the reference model as a least-squares fit to windowed-sinc fractional-delay filters and scaled by the inverse CORDIC gain (1 / 1.646760258). They are committed as the generated package ``swa_coeff_pkg``. The fit covers frequencies up to a quarter of the beam's sample rate (2.34 MHz at 9.375 Msps), the band taken for the framer's pulse-shaped symbols (2.5 samples per symbol with a roll-off of 0.25). ``N_TAPS`` is 4, set from the first synthesis count (see the run records). The passband error is then 0.026 (-31.6 dB), against 0.0052 (-45.7 dB) at six taps.

- Sub-filters: ``v[m] = (sum over k of c[m][k] * w[k] + 2^14) >>> 15``, exact (the generator checks that 21 bits hold every ``v[m]``).
- Powers of mu: ``mu1 = mu'[31:16]``, ``mu2 = (mu1 * mu1) >> 16``, ``mu3 = (mu2 * mu1) >> 16``, unsigned.
- Combination: ``y = v[0] + ((v[1] * mu1 + v[2] * mu2 + v[3] * mu3 + 2^15) >>> 16)``, limited to the 18-bit range [-2^17, 2^17 - 1]. A value outside it sets ``SATURATION``.

``>>>`` is an arithmetic shift, which rounds towards minus infinity.

NCO and CORDIC
--------------

The rotation multiplies the sample ``(yI, yQ)`` by ``exp(j * 2 * pi * phase / 2^32)``.

- Start. ``X = 4 * yI``, ``Y = 4 * yQ`` (22-bit signed), ``z = phase[31:12]`` (20 bits). If ``z[19] xor z[18]`` is 1, ``X = -X``, ``Y = -Y`` and ``z[19]`` is inverted. ``z`` is then read as signed.
- Iterations ``i`` from 0 to 15, with ``A[i] = round(atan(2^-i) * 2^20 / (2 * pi))``: if ``z >= 0``, ``X = X - (Y >>> i)``, ``Y = Y + (X >>> i)``, ``z = z - A[i]``, else ``X = X + (Y >>> i)``, ``Y = Y - (X >>> i)``, ``z = z + A[i]``, all from the values before the iteration.
- Result. ``I = (X + 2) >>> 2`` and ``Q = (Y + 2) >>> 2``, each limited to [-32768, 32767]. A value outside sets ``SATURATION``.

Two guard bits carry the interpolation overshoot and the 45 degree rotation of a full-scale symbol (1.41 times) to the saturation at the port. With the coefficients of four taps the resampler's gain is 1.022 at most inside the band and 1.38 at most for any input (the sum of the taps' magnitudes), so its own 18-bit limit is never reached and only the port's 16-bit limit saturates.

Pipeline
--------

The sample pipeline is the state loop, the resampler and the CORDIC. Its clock is ``clk_smp`` through one clock gate, whose enable is computed on the free-running clock by the output unit. Port 1 of every beam memory is clocked from the same gate, so a stopped cycle stops the memory read too and a read that is in flight is neither lost nor repeated. The port registers, the hold-off and slot registers, the stop counter, the epoch port, the slew controller, the writer and the gate enable run on the free clock. The synchronized reset opens the gate.

.. list-table:: From the epoch strobe (cycle 0) to the port
   :header-rows: 1

   * - step
     - cycles
   * - strobe and count registered at the port, compared with the prefetched starts, pending bits set
     - 3 (cycles 0 to 2, free clock)
   * - apply stage to issue in the loop
     - 5
   * - resampler, sub-filters and mu combination
     - 5
   * - CORDIC
     - 8
   * - hand-over to the output unit and port register
     - 1
   * - wait for the beam's slot
     - 0 to 7

A slot moves from the apply stage to the port in 19 advances, so without stops the first new-segment sample of the beam in the apply stage in cycle 3 leaves in cycle 22 (``L_SEG``). The latency table by slot phase is in the interface specification. Cycles in which the pipeline is stopped after cycle 2 do not count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk_smp``
     - modulator PLL
     - 13.333
     - 0.40
     - 0.05
   * - ``clk_ing``
     - framer
     - 16.0
     - 0.48
     - 0.05
   * - ``clk_ring``
     - control ring
     - 50.0
     - 1.50
     - 0.05
   * - ``scan_clk``
     - tester
     - 50.0
     - 1.50
     - 0.05

Setup uncertainty is 3% of the period. The three functional clocks are asynchronous to each other. Each tree root is a clock mux that selects ``scan_clk`` when ``scan_mode`` is high, so in shift ``scan_clk`` drives all three trees.

Every crossing goes through a wrapper. The FIFO's Gray pointers and the ring crossing's request and acknowledge toggles pass through two-flop synchronizers. The FIFO words and the ring crossing's address, data and read word are held stable while the synchronized pointer or toggle that qualifies them crosses. Each crossing is bounded in the constraints by a maximum delay of one period of the faster clock, without clock latency, and has no hold check.

Each reset is released through a two-flop synchronizer in its own domain and reaches the other side of the FIFO and of the ring crossing through a further synchronizer in that clock. The minimum reset length of 200 ns covers the slowest clock (``clk_ring``, 50 ns) sampling a reset from the fastest twice over.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, ``clk_ing``, ``clk_ring``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all three trees

Scan
----

Every flip-flop is a ``sky130_fd_sc_hd__sdfxtp`` scan flop, with the synchronous reset as logic in front where it holds control state. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` whose test enable is ``scan_en``. There are 16 chains, each within one clock domain, so that no link crosses trees and no lockup latch is needed: 14 on ``clk_smp``, one on ``clk_ing`` and one on ``clk_ring``. Chains are stitched by location after the first global placement, and none ends on a synchronizer's first stage. The macros are not in a chain. The scan ports are declared in the RTL, with ``scan_out`` tied low until stitching.

Floorplan
---------

The die is a rectangle of 2007.98 by 1965.90 um (aspect 1.02), set by the memories. Its width is two beam memories (683.1 um each), the spine (561.8 um) and a 40 um gap to each edge. Its height is four beam memories (416.54 um each), two read channels of 60 um, the middle channel of 100 um and a 40 um gap to each edge. The beam memories stand in two columns of four, beams 0 to 3 on the west and 4 to 7 on the east, with a vertical spine of about 560 um between them. Port 1 of each memory (address on the east edge, read data on the north edge) faces the spine, so the east column is mirrored about the y axis. Within a column the memories of a pair face their north edges into one channel (the upper memory flipped about the x axis), and the channels between the pairs and at the middle carry the write ports (data on the south edge, control on the west edge). Because the write control pins lie on each memory's outer edge, both columns stand at least 30 um from the die edge.

The schedule memory, unturned, sits at the north end of the spine with at least 40 um of channel on each side. The ring node and the slew controller sit south of it. The spine holds the state loop, the resampler and the CORDIC. A horizontal channel across the middle brings ingress from the west edge to the FIFO and the writer, and takes the output port to the east edge. Channels between macros are at least 40 um, and soft blockages keep their mouths free of logic.

Signals route on met1 to met4. The power grid uses met4 and met5, and met5 straps cross the macros to reach their met4 supply pins (``vccd1``, ``vssd1``). The supply pins are met5 straps ending at the west and east edges.

``clk_smp`` enters at the middle of the east edge and runs on a trunk to the spine, where a balanced tree reaches the flops and the memories' read clocks. ``clk_ing``'s tree covers the west half of the middle channel and ``clk_ring``'s the north end of the spine. Two groups of ``clk_smp`` sinks get branches of their own, built after the main tree.

* The write clocks of the beam memories lie on the die's outer edges, a millimetre and more from the spine, and the schedule memory's register port lies at the north end. All nine are on the free clock. In one tree these pins set the latency, and every register is padded to them. Their branch starts at the end of the trunk, and clock buffers ahead of its root bring its mean arrival at ss to within half a buffer delay of the registers' mean.
* The 36 channelizer output registers stand at the east edge beside their pins and share one leaf. It is fed from the start of the trunk through a chain of clock buffers, which brings the registers 0.24 ns ahead of the registers' mean at ss on the clock stage's estimate. The main tree gains about 0.2 ns more than this branch from routing, so at sign-off the lead is about 0.43 ns. The output budget below needs the lead, and the port skew limit of 0.5 ns bounds it.

The clock stage builds both chains by adding one buffer at a time and measuring the arrival after each.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
   * - channelizer output at ss
     - 13.333 - 8.7 - 0.4 = 4.23 ns for clock insertion, clock-to-output, buffer and wire, with 5% late derate; with 0.83 ns from clock to output and 0.21 ns for the buf_8 port buffer at ss, both derated (``runs/route_03_clock_branches.rst``), insertion at the output flops is at most (4.23 - 1.04) / 1.05 = 3.0 ns, and the port skew limit puts them at most 0.5 ns ahead of the registers' mean
   * - channelizer input at ss
     - 13.333 - 8.7 - 0.4 = 4.23 ns plus the capture flop's insertion
   * - channelizer input hold at ff
     - 1.2 ns less the capture flop's insertion and hold, filled by delay cells
   * - epoch, ingress and ring inputs
     - 45%, 45% and 40% of their clocks outside the block (6.0, 7.2 and 20.0 ns)
   * - on-chip variation
     - 5% early and late on cells and nets; macros, which have only a typical view, 25% late at ss and 20% early at ff (estimates)
   * - standard-cell area
     - about 0.56 mm2 after repair, with about 9,000 scan flops
   * - hold buffers
     - at most 8% of the standard-cell area, by corner and domain pair
   * - static IR drop
     - 3% (54 mV) per rail at tt with the workload's activity, from the block's own supply pins, each SRAM taken at 2.5 mW

The latency budget is 3 + 5 + 5 + 8 + 1 = 22 cycles to the first beam, plus up to 7 for the slot, which is 29 against 32.

The utilization is the standard-cell area over the core area that the macros and their halos leave free. The macros take 2.47 mm2. In the build of ``runs/signoff_04.rst`` the synthesized and scan-swapped cells fill 37.4% of the free rows at the floorplan, and the placed cells with their port and repair buffers 44.1% (0.563 mm2 of 1.277 mm2, by the floorplan check's count), against the 46% that the requirements ask at the start. At 46% the cells would fit a die of 2008 by 1798 um, which cannot hold the two columns of memories and their channels (1966 um), so the starting utilization stays below the target and is listed as open. The cell area is about 0.1 mm2 below the plan's estimate because ``N_TAPS`` is 4.

RTL freeze
----------

The RTL is frozen at commit f88c965: the files in ``rtl/`` are those of that commit. A later change to them needs a reason from a report, a review or a failing test, stated in its commit message. Coverage of lines and branches (at least 90% each) runs in CI from the freeze on.
