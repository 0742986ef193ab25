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

The die is 1969.0 by 1863.1 um (3.668 mm2, aspect 1.06). Its height is set by the memories and the channels between them, and its width by the standard-cell area at the starting utilization of 46%. The beam memories stand in two columns of four, beams 0 to 3 on the west and 4 to 7 on the east, with the spine between them. Port 1 of each memory (most address bits and ``csb1`` on the east face, read data, ``clk1`` and two address bits on the north face) faces the spine, so the east column is mirrored about the y axis. Within a column the memories of a pair face their north faces into one read channel (the upper memory flipped about the x axis). The write ports (data, low address bits and mask on the south face, high address bits, ``csb0``, ``web0`` and ``clk0`` on the face away from the spine) look into the middle channel, the north and south edge gaps and the side gaps.

The floorplan script places the memory rows from the south. Each row's top edge lies 0.8 um above a boundary of the router's 6.9 um cells, since tops at 2.5 and 3.6 um above a boundary left overflow in earlier layouts. The columns' faces to the spine are placed on a cell boundary, because a face inside a cell takes most of that cell's vertical tracks. The macro placement then moves each memory onto its pins' tracks, which leaves the west column's face 0.53 um inside the boundary. The channel widths below are those of the placed design. The rows' snap makes the read channels 38.4 and 39.1 um for a setting of 41 um.

Channels
~~~~~~~~

Every channel is sized by the routes that cross it. Horizontal channels have met1 and met3, which give 3.97 tracks per um after the global router's reserve (10% on each), less two of the eight met1 tracks of each row that carries a rail. Vertical ones have met2 and met4, 2.72 tracks per um after the reserve (20% on met2, 10% on met4), less three tracks for each met4 strap.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - tracks
     - carries
   * - read channels, one per pair
     - 38.4 and 39.1
     - 138
     - the read ports of the two facing memories (``dout1``, ``addr1[1:0]``, ``clk1``): 70 routes, all of which leave at the mouth on the spine
   * - south and north edge gaps
     - 19.2 and 19.8
     - 76
     - ``din0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]`` of the outer memories: 40 routes a memory, from the spine
   * - west and east side gaps
     - 21.2 and 23.1
     - 52 and 57
     - write control of the column (10 pins a memory on the outer face): 20 routes on each side of the middle channel
   * - middle channel
     - 80.5
     - 277
     - on the west, the 71 ingress pins and their routes into the spine, and the write ports of beams 1 and 2 (80 routes) with the column's write control (40); on the east, the 40 channelizer pins, beams 5 and 6 (80) and the control (40)
   * - west of the schedule memory
     - 48.3
     - 128
     - the 33 epoch routes, the schedule memory's west pins (9), half of its read port (17) and the write data of beam 3 (40)
   * - east of the schedule memory
     - 30.4
     - 82
     - the 20 ring routes, the schedule memory's east pins (4), half of its read port (17) and the write data of beam 7 (40)

A read channel carries 70 routes along its length, but all of them turn into the spine at its mouth beside the memory's east face, where the spine's own vertical routes pass. At half the width (19 um, about 69 tracks) the mouth would be full. The middle channel needs 48.3 um for the ingress pins at one met3 track each. It is wider because the write ports of four memories and the ingress bus meet at its mouths. The side gaps and edge gaps carry fewer routes than they have tracks, and at least 18 um keeps the rows beside a memory tall enough for taps.

The east channel beside the schedule memory is the fullest, at 81 routes for 82 tracks. Beam 7's write data can also reach the north edge gap through the read channel of beams 6 and 7 and the east side gap, which the router uses where the channel fills.

Soft blockages keep the read channels, the edge gaps, the side gaps beyond the middle channel, and the middle channel more than 100 um from the die edge free of logic, so that the ingress FIFO and the writer are placed in the spine. The rows beside the schedule memory are removed, with their taps, and soft blockages cover the band above it and the channel mouths to 30 um below it. The memory stands 25 um below the top of the memory rows, so that rows with rails remain above it. Its read data pins allow 27.6 fF, about 150 um of wire, while their routes go round the memory to the spine, so each gets a buffer fixed on the row above the pin. Keeping rows and taps in the side channels instead left 158 tracks of overflow (``runs/outline_02_gcell_faces.rst``). The epoch and ring port registers are therefore placed below the memory, 400 um and more from their pins, which the input budgets of 6.9 and 28.5 ns (after the clock uncertainty) allow.

The starting utilization is the synthesized cells with the area that the scan swap adds, over the core that the macros and their 8 um halos leave free. The cells need 463,176 um2 (``runs/place_02_first.rst``), so 46% asks for 1.007 mm2 of free core, and the nine macros with their halos take 2.624 mm2. With the memory rows at 1863.1 um, that gives a width of 1969.0 um, and the die comes to 3,668,444 um2 against the limit of 3,670,000 um2, with 46.4% of the core less the macros and halos. Rows are lost where the halos cut them, so the same cells fill 47.9% of the rows, and 48.8% once the rows beside the schedule memory are removed. The floorplan check reports the figure on the remaining rows. A die of 46% on the rows would be 3.71 mm2, over the area limit.

The schedule memory sits unturned at the north end of the spine, 48.3 um from the west column and 30.4 um from the east one. Port 0 (the ring's reads and writes, 70 pins on the south face) thus faces the slew controller and the ring node below it, and the read port's 34 pins face the north edge. Mirroring it (MX) would turn the 34 read pins (``clk1`` among them) to the spine and the 70 pins of port 0 to the north. In ``runs/outline_01_compact.rst`` the mirrored memory left its side channels the most crowded places on the die, and the unturned one cleared them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer and pitch
     - centred on
   * - west
     - ``clk_ing``, ``rst_ing_n``, ``ing_*``
     - 71
     - met3, one track (0.68 um)
     - the middle channel
   * - east
     - ``clk_smp``, ``rst_smp_n``, ``chn_*``
     - 40
     - met3, two tracks
     - the middle channel
   * - north
     - ``epoch_*``
     - 33
     - met2, two tracks
     - the channel west of the schedule memory
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - 20
     - met2, two tracks
     - the channel east of the schedule memory
   * - south
     - ``scan_*``
     - 35
     - met2, two tracks
     - the spine

The west pins use one track each so that they fit the middle channel with room for the routes that pass them. The other edges keep two tracks.

Power grid
~~~~~~~~~~

Signals route on met1 to met4. The grid has met1 rails on the rows, met4 straps (1.6 um) every 54.4 um with one net every 108.8 um, and met5 straps (1.6 um) every 13.6 um with one net every 27.2 um, which run on over the memories and drop onto their met4 supply pins (``vccd1``, ``vssd1``). The supply pins are the met5 straps' ends at the west and east edges. met4 gives 36% of the spine's vertical tracks. With met4 straps every 27.2 um the global route of the spine's west edge stayed one track over capacity, while the static drop of ``runs/signoff_04.rst`` was 0.25% against 3% (``runs/outline_02_gcell_faces.rst``), so every second met4 strap was removed.

Clock trees
~~~~~~~~~~~

``clk_smp`` enters at the middle of the east edge. Its clock mux stands beside the pin, and the tree builder buffers the trunk to the pipeline clock gate (``sdlclkp_4``) in the spine, below which a balanced tree reaches the pipeline's flops and the memories' read clocks. The free-clock registers hang from the trunk ahead of the gate. ``clk_ing``'s tree covers the ingress FIFO in the spine's west half and the ingress port registers at the west edge, and ``clk_ring``'s the north end of the spine. The tree builder's leaves take at most 24 registers. With 32 it drove about 30 from each leaf and built the sample tree of version 1.5's release layout a level deeper, nine levels, 0.27 ns later at ss on the same placement (``runs/version_15_refill.rst``). Two groups of ``clk_smp`` sinks get branches of their own after the main tree:

* The write clocks of the beam memories lie on the die's outer faces, a millimetre and more from the spine, and the schedule memory's register port at the north end. All nine are on the free clock. In one tree these pins would set the latency, and every register would be padded to them. Their branch starts at the end of the trunk, and clock buffers ahead of its root bring its mean arrival at ss to 0.35 ns before the registers' mean, so that the latest of the nine stays within the insertion limit. On the release layout the branch takes no buffer and comes 0.31 ns before the mean on the clock stage's estimate, within the stage's tolerance of 0.06 ns. The writer's paths into them have nanoseconds of setup slack.
* The 36 channelizer output registers stand at the east edge beside their pins and share one leaf. It is fed from the start of the trunk through a chain of clock buffers, which is aimed 0.11 ns ahead of the registers' mean at ss on the clock stage's estimate, and no later than 3.02 ns, because the output budget counts from the clock's source. The main tree gains more than this branch from routing, so at sign-off the lead is about 0.24 ns. The output budget needs the lead, the outputs' shift hold against the mean costs it (Hold), and the port skew limit of 0.5 ns bounds it.

The clock stage builds both chains by adding one buffer at a time and measuring the arrival after each, then trims the strength of every buffer but the one on the trunk, from the root back. The branches load the trunk and make the main tree later, so the stage measures the registers' mean again with both branches in place and builds both chains anew for it, until the mean moves by less than 0.02 ns.

.. list-table:: Clock trees on the sign-off's extraction of the release layout (``runs/signoff_12.rst``, ``runs/reports/clock_report.txt``), midway between early and late arrival (ns)
   :header-rows: 1

   * - mode
     - tree
     - sinks
     - ss: mean, latest, skew
     - tt: mean, latest, skew
     - ff: mean, latest, skew
   * - func
     - ``clk_smp``, flops and memory clock pins, the output registers included
     - 8,000
     - 3.130, 3.208, 0.322
     - 1.724, 1.779, 0.235
     - 1.145, 1.186, 0.165
   * - func
     - ``clk_smp``, channelizer output registers
     - 36
     - 2.889, 2.892, 0.006
     - 1.547, 1.549, 0.005
     - 1.023, 1.025, 0.004
   * - func
     - ``clk_ing``
     - 627
     - 1.974, 2.331, 0.447
     - 1.087, 1.297, 0.265
     - 0.727, 0.862, 0.173
   * - func
     - ``clk_ring``
     - 211
     - 1.840, 2.054, 0.279
     - 1.015, 1.151, 0.176
     - 0.674, 0.768, 0.124
   * - shift
     - sample tree
     - 8,000
     - 4.783, 4.861, 0.322
     - 2.658, 2.714, 0.235
     - 1.764, 1.804, 0.165
   * - shift
     - ingress tree
     - 627
     - 4.468, 4.824, 0.447
     - 2.505, 2.715, 0.265
     - 1.666, 1.801, 0.173
   * - shift
     - ring tree
     - 211
     - 4.656, 4.869, 0.279
     - 2.611, 2.747, 0.176
     - 1.732, 1.825, 0.124

The limits are 3.5 ns of insertion for ``clk_smp`` (3.05 ns at the output registers, Budgets), 3.0 ns for the other trees and 0.6 ns of skew each. At ss the latest ``clk_smp`` sink is 0.29 ns inside its limit and the output registers 0.16 ns inside their budget. The output registers lead the sample tree's mean by 0.24 ns, and the sign-off's port skew is 0.357 ns against 0.5 ns. The tree stages' figures are estimates on the clock stage's own parasitics: there the output registers lead by 0.117 ns, and routing adds about 0.07 ns to the main tree. Paths into the memories rest on their typical-only views, so the memories' own clock-to-data figures are estimates.

In shift, ``scan_clk`` drives all three trees through their muxes, from its pin on the south edge. The clock report gives each tree's insertion and skew in shift as well as ``scan_clk`` over all three. The insertion limits bound the functional clocks, whose port budgets at 75, 62.5 and 20 MHz depend on them. ``scan_clk`` has no insertion target, because no port is timed against it at speed and its 50 ns period leaves every shift path tens of nanoseconds of setup. What the three trees' different insertions can break in shift is hold between them. The tree builder sees ``scan_clk`` with both modes loaded and delays the roots of the shorter trees, and sign-off checks hold in shift at every corner on the extracted trees. Since version 1.5 the clock stage delays the ingress and ring trees after the tree builder has run, to meet their gated registers, and then balances ``scan_clk``'s branches to their muxes again (``flow/scan_balance.tcl``): it takes out buffers that lie on those branches alone while that brings the two trees' mean arrivals in shift nearer the sample tree's, keeping the slew on the lengthened net within 0.35 ns at ss on the placement's estimate. The balance does not hold the sample tree in place. On the release layout two buffers came out, the sample tree's mean in shift moved 0.28 ns later on the stage's estimate, and at sign-off the ingress and ring trees arrive in shift 0.315 and 0.127 ns before the sample tree at ss (table above). ``scan_clk``'s skew over all registers is 0.492 ns at ss (Hold).

Clock gating
~~~~~~~~~~~~

Apart from the pipeline gate, a register with a load enable is a scan flop that feeds its own output back through a multiplexer, so it is clocked in every cycle. In the workload, 2,934 such flops load in under a quarter of the cycles, most of them far less: the slew controller's next-segment words once a segment, the writer's held words with their beam's symbols, the FIFO words in 7% of the ingress cycles (``runs/power_01_load_share.rst``). Gating them is estimated to save 10.3 mW of the 130.1 mW at tt.

From version 1.2, synthesis infers an ``sdlclkp_4`` for each enable of two bits or more, up to 32 bits a gate, and drops the multiplexers (``CLOCK_GATES=0`` leaves the gates out). Synchronizer and reset synchronizer stages, the groups that load in every cycle and the state loop, which the pipeline gate already clocks, get none. Synthesis ties the test enable low, and the scan swap joins it to ``scan_en``, so every gate is open in shift and the chains pass through the gated flops. The memories' clock pins are never gated.

The gated groups spread up to a millimetre, so the clock tree stage cuts each group into parts of at most 32 flops within 150 um and gives each part a copy of its gate, with a clock buffer between the copy and its flops for the clock pins' edge. From version 1.3 the buffer is the weakest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` that keeps 0.10 ns of estimated slew at its flops' clock pins at tt, and the sample clock's copies are ``sdlclkp_1``, since each drives only its buffer. The ingress and ring copies keep ``sdlclkp_4``, because a slower gate there delays the whole tree (``runs/power_03_sizing.rst``). The copies are fed from branches of their own, aimed at the mean arrival of their tree's registers: the sample clock's branch starts at the end of the trunk, and the ingress and ring clocks' beside their muxes. Where a tree's first buffer drives a single net on to its entry buffer, as the ingress tree's did in version 1.4, the branch starts beside that entry buffer instead. In version 1.5 the ingress tree's first buffer drives more than that net, so its branch starts at the mux, and the ingress tree's skew at ss is 0.447 ns (0.120 ns in version 1.4). Where a slower tree's gated registers still come late, the rest of that tree is delayed to meet them. The sample clock's gated registers may come up to 0.15 ns after the main tree's mean where their branch needs no stage, and on the release layout they come 0.084 ns before it on the clock stage's estimate. With the gates, the main trees are built from ``clkbuf_8`` and ``clkbuf_16`` alone (``runs/power_02_gates.rst``).

What the sign-off's checks prove of the gates:

* The equivalence check proves the final netlist, copies and buffers included, equal to the RTL with ``scan_en`` held at 0: each gated flop loads exactly in the cycles in which its RTL enable is true. It does not look at glitches on the gated clocks, which the gates' latches prevent by design.
* The comparison with the RTL pairs every RTL register with its netlist register, gated or not.
* The crossing check counts a gated clock in its master's domain, so the gates add no crossing. That no gate sits on a synchronizer or reset synchronizer stage follows from synthesis's exclusion list, which names those stages, which the crossing check does not itself test.
* In shift, every gate is transparent because its test enable is ``scan_en``, and the scan shift simulation passes through all 16 chains of the final netlist. Each gate's enable (GATE) has the cell's own setup and hold checks against its clock. A timer session on the final layout of version 1.2 with the sign-off's parasitics and the functional constraints timed all 361 enables: worst setup slack +3.711 ns at ss, worst hold slack +1.559 ns at ss and +0.464 ns at ff (``runs/signoff_07.rst``). The shift mode's enables were not timed in that session; the hold report finds none of them timed across trees.

Sizing for power
~~~~~~~~~~~~~~~~

From version 1.3 the route stage recovers power and area after its setup repair, on the global routes (``flow/recover.tcl``). A cell whose own worst setup path at ss keeps the 0.2 ns margin steps down one drive strength, up to three steps, and it goes back if that path then falls under the margin. Each cell is judged by its own slack, so the channelizer outputs, whose slack the clock tree sets, hold back no other path. Outputs stay under 0.35 ns of estimated slew, and the drivers of memory pins, of ports and of nets spread over 250 um keep their sizes, because the estimates read long routes low and the slew stage mends the nets that come out over its guard. Clock cells and clock gates are not touched. The measurement by class that chose these steps, the attempts and the figures are in ``runs/power_03_sizing.rst``.

Spare cells
~~~~~~~~~~~

From version 1.4 the base layers hold islands of spare cells, so that a fault found after the base masks are made can be fixed in metal and vias alone. Version 1.4 had 60 islands of the same 15 cells, 103.85 um2 each, 6,231 um2 in all, 1.15% of version 1.3's cell area of 540,148 um2 (the plan allows 0.8% to 1.5%). Version 1.5 has 72 islands of 14 cells, 95.09 um2 each, 6,847 um2 in all (below). The mix covers what a fix to a control or datapath bit needs: a register that can join a scan chain, a gate or two of decision logic, a select, a sum or compare bit, and inverters and buffers for polarity and drive. Among the types of each function it takes those that the final netlist of version 1.3 uses most.

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - instances in version 1.3
     - use in a fix
   * - ``sdfxtp_1``
     - 1
     - 8,020 (and 788 of drive 2 and 4)
     - a new or moved register, which can join a chain in metal
   * - ``nand2_1``
     - 2
     - 4,349
     - decision logic
   * - ``nor2_1``
     - 2
     - 1,687
     - decision logic
   * - ``a21oi_1``
     - 1
     - 1,336
     - AND-OR-invert, a gated term
   * - ``o21ai_1``
     - 1
     - 1,631 (and 967 of ``o21ai_0``)
     - OR-AND-invert, a gated term
   * - ``mux2_1``
     - 1
     - 14
     - a select between old and new behaviour
   * - ``xor2_1``
     - 1
     - 1,409
     - a sum, parity or compare bit
   * - ``xnor2_1``
     - 1 (none from version 1.5)
     - 1,171
     - a sum, parity or compare bit, now an ``xor2_1`` and an ``inv_2``
   * - ``inv_2``
     - 2
     - 1,681 (and 4,006 ``inv_1``)
     - polarity, or a pair for delay
   * - ``buf_2``
     - 1
     - 1,322
     - drive
   * - ``buf_4``
     - 1
     - 1,384
     - drive on a longer route
   * - ``conb_1``
     - 1
     - 54
     - the island's tie cell

The full adder (``fa_1``, 2,280 instances) is left out, since a sum bit is built from XOR, XNOR and an AND-OR-invert, and a second flop per island would have taken the area to 7,808 um2, 1.45% and within 320 um2 of the area goal.

Version 1.5 keeps the mix and redraws where the islands stand. Metal revision 1.4.1 showed that a fix is limited by how far a weak output reaches within the slew limit, not by the distance to an island that the plan of version 1.4 held (150 um). ``make spare-reach`` (``scripts/spare_reach.py``) measures the reach at ss within 0.5 ns: the output slew from the cell's view at ss against the pin loads and the wire, whose capacitance is the 95th percentile over the routed signal nets of 50 to 500 um in the sign-off's extraction (0.225 fF/um on metal revision 1.4.1), since a spare's wire is routed last beside the wires already there. The model reads within -12% and +4% of the sign-off's slew on the revision's nets of 60 to 210 um.

.. list-table:: Reach at ss within 0.5 ns, one ``nand2_1`` input as the load (metal revision 1.4.1's layout)
   :header-rows: 1

   * - driver
     - reach
   * - a new load on an existing ``sdfxtp_1`` net of the register unit
     - 45.9 um at the least, 93.6 um median (331 nets)
   * - a new load on any ``sdfxtp_1`` net
     - 34.5 um at the least, 101.6 um median (7,975 nets)
   * - ``a21oi_1``, ``o21ai_1``, ``nor2_1`` output
     - 46.6, 50.4 and 57.7 um
   * - ``nand2_1``, ``inv_2`` output
     - 121.0 and 289.2 um
   * - ``buf_4`` output
     - 495.3 um

A spare's route was up to 26% longer than the Manhattan span of its pins in metal revision 1.4.1, so the plan holds 55 um (Manhattan) from a register to the farthest spare of an island, about 70 um of wire.

Changes of function land in the control logic: the register unit (``u_regs``), the ring node's ``clk_smp`` side (the request and response registers, the crossing's reset stretch and the request synchronizer), the slew controller's flags (``strobe_q``, ``hit_q``, ``refill_late``) and the output unit's hold-off and slot registers (``holdoff_q``, ``slot_q``). These four reach groups (``spare_reach_groups`` in ``flow/settings.tcl``) hold 436 registers. The plan (``flow/spare_plan.py``) reads their places from the placed design after the clock trees and first gives every one of them an island whose farthest spare lies within 48 um, keeping 7 um of the 55 um in hand for spares that the spare stage moves off a register's or clock cell's site (they moved up to 26.9 um in the trials). Each output control gets two such islands, so that a change to both can have a register each. The islands are chosen greedily by the registers they reach, an island goes at the nearest place for any register that an island's laid-out cells leave beyond, and islands whose registers others reach as well are dropped. 49 islands serve the reach groups on the release layout, most of them in the register unit and the ring node at the north end of the spine.

The datapath (the state loop, the resampler, the CORDIC and the writer's beam arrays) seldom changes function. Its islands move to the reach groups, so the lattice over the rest of the regions is coarser than in version 1.4: diamonds of 280 um radius in a row along each channel and on a lattice in the spine, with every row point held within 295 um of an island's farthest spare. The lattice takes what the spare area leaves, within 1.5% of the cell area, once the reach groups have their islands. A datapath fix that taps a drive-1 register's net is then out of reach unless the register happens to lie near an island (15.5% of all registers lie within 55 um of one), and such a fix needs a ``buf_4`` or ``inv_2`` relay. The reach islands count toward the cover. The plan also holds the columns beside the memories to their own distance and adds islands where either fails. On the release layout the total is 72 islands of 14 cells and 6,847 um2, 1.26% of the cell area, and the farthest logic cell lies 286.3 um from an island in the regions and 637.4 um in the columns.

The columns beside the memories, 7.8 and 9.6 um wide, cannot hold the 9.66 um scan flop, so they get no island and their cells are held to 650 um instead (600 um in version 1.4, whose channel ends held more islands). They hold the memories' tie cells, write-clock buffers, repeaters of long nets and antenna loads, and no register.

Three other ways to reach further were weighed and not taken:

* Islands of logic spares alone in the columns. A NAND2, a NOR2, an ``a21oi_1``, an ``inv_2`` and a ``buf_4`` take 9.2 um of row, so two rows of a 7.8 um column would hold them with their tie cell, and about 16 such islands would bring the columns to 150 um for some 500 um2. The columns hold no register and no decision logic, so no reach group lies there, and a repeater or tie that a fix there needs is reached by a channel island's ``buf_4`` (495 um).
* A stronger spare flop (``sdfxtp_2``, 1.9 um2 more an island). In metal revision 1.4.1 the new register's own output met the slew limit. What failed were the taps on the existing registers' drive-1 outputs, which no spare's strength changes, and the clock-pin slew of the leaf that took the flop, which depends on its distance to the leaf.
* A second ``buf_4`` in each island (7.5 um2 an island, about 470 um2 in all). In metal revision 1.4.1 the first-level gates of a wide OR could not leave their island within reach. Over the register unit the reach islands now stand close enough that a wide change spreads its levels over neighbouring islands, each with its own ``buf_4``, and the area went to more islands where changes land.

A change that combines registers of one group, such as the OR of the sticky bits into the read of ``STATUS``, passes its result from island to island on drive-1 outputs. So the islands of each group are joined into chains whose links are at most 55 um between centres, and between two islands of a group up to 137.5 um apart the chain may be at most one link longer than the straight way. Where it is longer, islands go in along the straight way. A rule that only joined each group's islands into one chain was tried first: it took 46 islands for the reach groups, and the dry run below still found the way from the sticky registers to the read registers 116 to 133 um long on a drive-1 output, because the chains ran round.

The spare flops are not clocked. A clocked spare flop draws about 2.2 uW at tt (19.5 mW over 8,808 flops in version 1.3), so 60 of them would cost 0.13 mW, where the power goal had 0.02 mW in hand. An unclocked flop instead needs the ECO to wire its clock pin to the nearest leaf net, which adds one sink to that leaf and moves its load and skew a little. In the ECO rehearsal one such sink, with its leaf routed again, made the leaf's 32 registers 18 ps later at ss (``runs/eco_01_rehearsal.rst``).

Each island's ``conb_1`` drives two nets, ``spare_NN_hi`` and ``spare_NN_lo``. The NAND inputs, the AND inputs of ``a21oi_1`` and the ``B1`` input of ``o21ai_1`` are tied high, and every other input low, so that each input holds the value that lets the others through and a gate used with one input to spare keeps it as it stands. The flop's ``D``, ``SCD``, ``SCE`` and ``CLK`` are tied low. Outputs are left open. The logic spares, the tie cells and their nets are kept (dont_touch). The flops are not, because a kept flop stops the tree builder. The spare stage (``flow/spares.tcl``) runs on the placed design once the clock trees are built. It creates the islands and fixes them (FIRM) on the sites that the plan gives, past the taps and with a free site each side of the tie cell for the npc.2 rule, and a spare whose site holds a register or a clock cell takes the nearest site clear of them. The logic is then legalized around the islands, with every cell on a clock net held in place, and the repair, route, ECO and slew stages see the spares as fixed cells. The stage follows the trees because with the spares in place before them, whether fixed before the placement's legalization or put on free sites after it, the tree builder made a deeper sample tree, 0.1 to 0.2 ns later at ss, which broke the output setup at ss and the insertion target (``runs/spares_01_stage.rst``). The spare check (``make spare-check``) measures the mix, the area, the ties, the distances and the reach of each reach group, with the output controls' two islands, on the final DEF, and fails if any is off its plan. It also reports the share of all registers within the reach. A spare flop used by a fix takes a leaf of the main tree, never the output registers' branch, whose lead the output budget depends on.

The checks see the spares as follows.

* The sign-off's equivalence check and RTL comparison compare outputs and registers. The spares drive no net, so they lie in no compared cone, and the spare flops, which drive nothing, are not compared.
* The structure check finds no constant output or unread input among them, because their outputs are open and their inputs are tied.
* The spare flops' clock pins are tied, so the timing checks find them unclocked and time nothing through them. The flow's constraint check, the clock report and the hold report count them by name and tie net (60) and fail on any other unclocked register.
* The scan shift simulation traces the 16 chains from ``scan_in`` to ``scan_out`` on the final netlist, and the spare flops stay outside them; the tracer counts them apart. The floorplan check reads the placed design, which has no spares yet.
* Power counts the spares' leakage alone, since none of their inputs switches: 3.6 nW for all 900 at tt in the release run of version 1.4.

Hold
~~~~

Hold is repaired after the clock trees with a margin of 0.15 ns in the functional mode and 0.05 ns in shift, with 0.05 ns on the global routes and with 0.03 ns on the routed layout, each time at every corner. Shift takes the smaller margin because a hold buffer between an output register and its port buffer costs the functional output budget. The hold report (``runs/reports/hold_report.txt``) gives, for each corner, the share of the standard-cell area that hold buffers take, by mode and by launching and capturing domain, with separate rows for paths into and out of the memories and for scan links across trees or macros. The scan chains stay within one tree, so no scan link (a path that ends at a scan input, SCD) crosses a tree, and the links that run past a memory have rows of their own. Because scan_clk drives all three trees in shift, the functional crossings between the trees are timed there as well. Every one of them ends at the functional data pin (D) of a scan flop, as listed below, and none ends at a clock gate's enable. With scan_en at 1 each scan flop captures its scan input, so these D pins are never captured in shift, and in the functional mode the crossing exceptions cut their hold checks. Their rows in shift therefore set no requirement, and a hold buffer that only these paths need serves no mode. Within the sample tree, the links out of the 36 channelizer output registers leave a branch that leads the main tree by the output lead, about 0.24 ns at ss. They are timed by sign-off's hold check in shift like every other path, and the report counts any hold buffer on them under ``clk_smp`` to ``clk_smp``.

The hold report times an output's hold as the sign-off does, against the early clock arrival at the port's reference register. Against the mean arrival that the port budgets count from, the functional outputs in shift keep less margin. For ``chn_sample[12]``, the worst of them on version 1.1, the sign-off's parasitics give:

.. list-table::
   :header-rows: 1

   * - version, corner
     - reference register
     - early, late arrival (ns)
     - hold slack, early (ns)
     - hold slack, mean (ns)
   * - 1.1, tt
     - ``u_slew_ctrl.count_q[23]``
     - 2.400, 2.653
     - +0.160
     - +0.034
   * - 1.1, ff
     - ``u_slew_ctrl.gen_beam[1].start_epoch[12]``
     - 1.557, 1.721
     - +0.095
     - +0.013
   * - 1.2, tt
     - ``u_writer.gen_beam[7].room_left``
     - 2.518, 2.784
     - +0.129
     - -0.004
   * - 1.2, ff
     - ``u_writer.gen_beam[6].hold_data[20]``
     - 1.675, 1.851
     - +0.058
     - -0.030
   * - 1.3, tt
     - ``u_regs.gen_count[3].value[7]``
     - 2.505, 2.770
     - +0.137
     - +0.005
   * - 1.3, ff
     - ``u_slew_ctrl.gen_beam[5].frequency[0]``
     - 1.667, 1.842
     - +0.062
     - -0.026
   * - 1.4, tt
     - ``u_slew_ctrl.gen_beam[6].start_epoch[11]``
     - 2.499, 2.763
     - +0.136
     - +0.004
   * - 1.4, ff
     - ``u_slew_ctrl.gen_beam[3].state[0]``
     - 1.665, 1.841
     - +0.061
     - -0.027
   * - 1.5 first release layout, tt
     - ``u_state_loop.state[6][68]``
     - 2.586, 2.859
     - +0.149
     - +0.012
   * - 1.5 first release layout, ff
     - ``u_slew_ctrl.data_q[19]``
     - 1.722, 1.903
     - +0.066
     - -0.024
   * - 1.5 layout of 2dab236, tt
     - ``u_state_loop.state[5][72]``
     - 2.564, 2.835
     - +0.172
     - +0.037
   * - 1.5 layout of 2dab236, ff
     - ``u_writer.gen_beam[5].port_data[15]``
     - 1.706, 1.885
     - +0.082
     - -0.008
   * - 1.5, tt
     - ``u_ring_node.request_address[8]``
     - 2.513, 2.779
     - +0.237
     - +0.104
   * - 1.5, ff
     - ``u_slew_ctrl.gen_beam[4].rate[5]``
     - 1.668, 1.844
     - +0.122
     - +0.034

The slack against the mean is the reported slack less half the spread between the early and late arrival at the reference register. The figures come from a timer session on the layout's DEF with the shift constraints and the sign-off's SPEF read before and after them, as the hold report does. From version 1.4 ``make output-hold`` (``scripts/output_hold_mean.tcl``) times every channelizer output so at tt and ff after each sign-off, and the rows of versions 1.3 and 1.4 come from it; it stops on a SPEF older than the layout, since one of another layout would still read. In version 1.2 the figure against the mean is negative at tt and ff: the sign-off's hold check, against the early arrival, passes, but the output registers' lead over the mean arrival, which the port budgets assume, is spent in shift. This is a weakness of the shift margin at the channelizer ports, not a failed check; the sign-off's worst shift output hold on version 1.2 is ``chn_beam[2]`` at ff, +0.051 ns.

In version 1.3 the output registers are aimed 0.21 ns ahead of the mean in place of 0.24 ns. The sign-off's worst shift output hold is then +0.137 ns at tt and +0.062 ns at ff (``chn_sample[19]``), and the hand-off constraint check, in the router's timer, which takes the late arrival at the reference register less the common path, reads +0.058 and +0.007 ns, where version 1.2's views read -0.006 ns at ff. Against the mean the outputs kept +0.005 and -0.026 ns on version 1.3, and keep +0.004 and -0.027 ns on version 1.4, whose trees are version 1.3's. Lifting the figure at ff by the 0.03 ns it lacks would need about twice that at ss from the output setup margin, since the clock and data delays at ff are about half those at ss, and would take output setup at ss to about +0.1 ns. The lead was therefore cut only as far as the router's reading needed.

Version 1.5 was to lift the figure to at least 0 at tt and ff with setup at ss held. On its release layout the outputs keep +0.104 ns at tt and +0.034 ns at ff against the mean, with output setup at ss at +0.163 ns (``runs/version_15_refill.rst``). Output setup at ss follows the output registers' own arrival, since the functional output budget counts from the clock's source, while the shift hold counts from the mean arrival of the scan clock's registers, so the two trade through the output registers' lead, about 0.03 ns of setup at ss for each 0.01 ns of hold at ff. The eight-level sample tree (Clock trees) arrives 0.19 ns earlier at ss than the nine-level tree of the layout of 2dab236, so the output registers can lead by less, 0.11 ns on the clock stage's estimate, and keep their setup. That layout, with a lead of 0.18 ns on its deeper tree, kept +0.043 ns of output setup and -0.008 ns of hold at ff (``runs/version_15.rst``).

The mean that the tester's budgets count from is that of every ``scan_clk`` register, the ingress and ring trees' 838 among them. The clock stage balances ``scan_clk``'s branches to those trees' muxes after it has delayed the trees (Clock trees). On the layout of 2dab236 the two trees arrived in shift 0.095 and 0.229 ns after the sample tree at ss, and on the release layout they arrive 0.315 and 0.127 ns before it, which puts the mean 0.008 ns before the sample tree's own at ff and adds as much to the outputs' hold against it.

The crossings that shift times end as follows (endpoints at ss).

===================  ================================================================  =====
Pair                 Endpoints                                                         Count
===================  ================================================================  =====
clk_ing to clk_smp   FIFO words into ``head_data`` and ``head_tag``                    55
clk_ing to clk_smp   first flops of the write pointer and ingress reset synchronizers  5
clk_ring to clk_smp  held address, data and write into the request registers           47
clk_ring to clk_smp  first flops of the request toggle and ring reset synchronizers    2
clk_smp to clk_ring  held read word into ``read_word``                                 32
clk_smp to clk_ring  first flops of the acknowledge and sample reset synchronizers     2
clk_smp to clk_ing   first flops of the read pointer and read reset synchronizers      5
===================  ================================================================  =====

Slew
~~~~

The slew limit is 0.5 ns at every pin. The repair on the routed layout keeps 5% of it in hand on the place-and-route tool's own extraction, which reads less slew than the sign-off's extraction on long nets (0.433 against 0.510 ns on a 940 um write data net of beam 7). A slew stage after the ECO therefore reads the slow corner from the open extractor with the kit's largest rules, as the sign-off extracts, and mends every signal net with a pin over 90% of the limit. A repair buffer that legalization moved far off its route (one on the north edge gap ended in the row column at the west edge, 700 um away) is removed, so that its driver feeds the load. Any other such net gets a buffer at the row site that best halves its route round the memories, which for beam 7's write data is the band above the schedule memory. The stage leaves the clock nets' wires as they are, and it fails if a pin stays over the guard. The slew report (``runs/reports/slew_report.txt``) lists every pin within 15% of the limit on the sign-off's parasitics (``runs/slew_01_stage.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
   * - channelizer output at ss
     - 13.333 - 8.7 - 0.4 = 4.23 ns for clock insertion, clock-to-output, buffer and wire, with 5% late derate; with 0.85 ns from clock to output and 0.22 ns for the buf_8 port buffer at ss, both derated (``runs/route_03_clock_branches.rst``), insertion at the output flops is at most (4.23 - 1.07) / 1.05 = 3.0 ns. In version 1.5 the output flops are ``sdfxtp_2``, whose clock to output takes 0.80 ns derated, and the buffer 0.23 ns, so the figure is (4.23 - 1.03) / 1.05 = 3.05 ns (``runs/version_15.rst``). The port skew limit puts them at most 0.5 ns ahead of the registers' mean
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

In the release layout (``runs/signoff_06.rst``) the synthesized cells with the scan swap fill 48.8% of the floorplan's rows (463,208 um2), and all placed cells 59.0% after placement, by the floorplan check's count. The routed standard cells take 564,635 um2.

Equivalence
-----------

The sign-off compares the final netlist with the RTL in two ways, both with ``scan_en`` held at 0 and the scan outputs left out. Its equivalence check is a full proof. Its comparison with the RTL leaves 842 of 27,000 compare points undecided on the layout of version 1.1 (``runs/signoff_06.rst``), and those rest on 20,000 random cycles of simulation, which found no difference. All of them are arithmetic registers: 718 in the resampler (476 bits of the partial sums ``partial_i`` and ``partial_q``, 198 of the products and 44 of the output sums), 93 of the CORDIC stages' inputs and 31 of the state loop's powers of ``mu``. Synthesis builds the products in radix-4 digits and each chain of sums as one adder tree, and it turns the constant-coefficient products into sums and differences of shifted samples. The comparison's own reading of the RTL keeps rows of AND gates and separate adders, so the two share no internal signals above the low bits and the prover stops within its budget. A synthesis setting that favours provable structure recovered 63 of the resampler's points on a floorplan netlist, for 3.8% more cells, and was not adopted.

Shift is outside both proofs. It is covered by the scan shift simulation through every chain of the final netlist and by setup and hold in the ``shift`` mode. Capture in test mode has no test.

RTL freeze
----------

The RTL is frozen at commit f88c965: the files in ``rtl/`` are those of that commit. A later change to them needs a reason from a report, a review or a failing test, stated in its commit message. Coverage of lines and branches (at least 90% each) runs in CI from the freeze on.

The freeze was lifted twice for one change: the two status bits and the layout's revision in ``ID``. Metal revision 1.4.1 carried it as a patch on a copy of the RTL and did not fit the spare cells, so version 1.5 takes it into ``rtl/`` (Metal revision 1.4.1, Version 1.5). It was lifted once more in version 1.5 for the slew controller's late refills and fetch order (interface specification, Epoch and segments), after the testbench's ``late_refill`` case failed.

Metal revision 1.4.1
--------------------

Version 1.4.1 changed three register fields (interface specification, Registers): ``STATUS.BEAM_FLAGS`` (bit 3, the OR of the 16 bits of ``OVERFLOW`` and ``UNDERFLOW``), ``STATUS.HOLD_OFF`` (bit 4, w1c, set by the hold-off register at the pin) and ``ID`` bits 7:0, the layout's revision, from 0x01 to 0x02. It was made in metal and vias alone on the final layout of version 1.4, from the spare cells of that version, and is built from commit d6bcc72. Ports, pins, the outline and every cell's place stayed as they were. It did not fit the spares within the slew limit and is not signed off, and version 1.5 takes the same change into the RTL (Version 1.5).

Sources
~~~~~~~

At commit d6bcc72 the tree kept the RTL, testbench, constraints and flow of version 1.4, so that ``make`` rebuilt version 1.4's final DEF, and the revision's start was that rebuild, held to the checksum of version 1.4's released DEF. The RTL and testbench changes stood as patches that ``make`` applied to a copy, and the revision's RTL was synthesized alone as the reference of the equivalence check. A compressed copy of the start DEF (4.9 MB with xz) was weighed and not kept, because it is a routed database, which the project does not commit, and it would hide a change in the flow that a rebuild shows at once.

Change list
~~~~~~~~~~~

``eco/status_bits/changes.tsv`` writes the changed cones as a netlist of spare cells, in the names of version 1.4's netlist: new nets, spares with the nets of their pins, and existing pins moved to new nets. An input that the list leaves out stays on its tie. The revision's RTL reads ``STATUS`` through the same response register as before, so each new read bit is added where the register unit's read logic had a constant for offset 3:

* read bit 3 takes ``BEAM_FLAGS`` in place of the 0 that ``STATUS`` gave: the OR of the 16 sticky bits in NOR and NAND levels, then an ``a21oi_1`` with offset 3 (``u_regs._0212_``) on the response register's inverted input;
* read bit 4 takes ``HOLD_OFF`` the same way, through a ``mux2_1`` selected by offset 3;
* ``ID`` bits 1:0 change from 01 to 10: each of the two inputs that carried them passes a ``mux2_1`` whose other input stays tied low and whose select is the decode of address 0x0100 (``u_regs._0753_``).

``HOLD_OFF`` is a new register, built as the other sticky bits are. An ``o21ai_1`` keeps it unless a write of bit 4 hits offset 3 (``u_regs._1286_`` is the inverted write mask bit 4, ``u_regs._0213_`` the inverted offset 3), and an ``a21oi_1`` sets it from the hold-off and clears it on the reset (``net16379``). The hold-off register stands at the east edge, 600 um from the register unit, so its buffered copy (``net24205``) is inverted by an ``inv_2`` beside it and sent on by two ``buf_4`` repeaters. The register is a spare ``sdfxtp_1`` on the clock leaf of ``u_regs.overflow[4]`` (``clknet_leaf_9__2508_``), and it joins scan chain 4 between ``u_regs.overflow[3]`` and ``u_regs.overflow[4]`` in metal, which makes that chain 570 flops long and the chains 8,809 flops in all.

The revision takes 27 spares from 8 islands and moves 5 pins of existing cells:

.. list-table::
   :header-rows: 1

   * - function
     - spares (island)
   * - ``BEAM_FLAGS`` tree, 15 cells
     - ``nor2_1`` (43, 43, 44, 44, 46, 46, 52), ``a21oi_1`` and ``o21ai_1`` as NOR2 (43, 43, 44), ``nand2_1`` (43, 44, 44, 46, 52)
   * - read bit 3
     - ``inv_2`` (44), ``a21oi_1`` (52)
   * - hold-off route
     - ``inv_2`` and ``buf_4`` (31), ``buf_4`` (41)
   * - ``HOLD_OFF`` register
     - ``o21ai_1`` and ``a21oi_1`` (40), ``sdfxtp_1`` (43)
   * - read bit 4
     - ``inv_2`` (43), ``mux2_1`` (44)
   * - ``ID``
     - ``mux2_1`` (52, 47)

The moved pins are the inverted inputs of the response register's bits 3 and 4 (``u_regs._1807_/A1_N``, ``u_regs._1839_/A1_N``), the inputs of bits 1 and 0 that carried the ``ID`` term (``u_regs._1733_/A1``, ``u_regs._1702_/A1``) and the scan input of ``u_regs.overflow[4]``. The ECO makes 27 nets and routes 41 existing ones again: 26 signal nets that gained a load, the scan enable net561, the clock leaf and the 13 tie nets that lost pins.

Choice of spares
~~~~~~~~~~~~~~~~

``flow/eco_choose.py`` gives every spare of the list a free instance of its cell. The cost of an instance is the length of its connections, each to the nearest pin of an existing net or to the other spares of a new net, weighted by the crowding on the better of the two L-shaped routes: the share of the tracks on met1 to met4 that the start layout's wires take in 10 um tiles, times two. A quadratic term spreads repeaters along a long route, each further spare from one island costs 40 um, and a connection beyond the reach of its driver costs 20 times its excess. The reach is 150 um for a drive-1 cell and for a new load on an existing net, 250 um for drive 2, 450 um for drive 4 and 40 um from a clock leaf. The choice runs in rounds until no spare moves. A NOR2 or NAND2 of the list may take an ``o21ai_1`` or ``a21oi_1`` with its third input left on its tie. One ``o21ai_1`` of version 1.4's island 44 is left out, because the router left a met1 spacing fault between its B1 and Y wires in three calls. From version 1.5 the reach can also be given for a cell by name, the list can be settled from several orders (``--starts``) and an annealing of single moves among each spare's 40 nearest free cells follows (``--anneal``), because moving one spare at a time leaves a chain of gates where the first choices put it, and a table can take the list's names to another layout's (``--rename``).

Why the change does not fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold-off register and the ``ID`` change fit the spares in reach. ``BEAM_FLAGS`` does not, within the slew limit of 0.5 ns at ss. It needs a gate input on each of the 16 sticky registers' outputs, which are ``sdfxtp_1`` flops on nets of 15 to 50 um. On the first layout such a net reached 0.5 ns at about 105 um of wire (``u_regs.overflow[3]`` 0.53 ns at 112 um, ``overflow[0]`` under the limit at 98 um), so a new branch may be about 55 um long. Island 44 is the only one within that reach, 32 to 72 um from the 16 registers; island 43 lies 67 to 125 um away and every other island more than 150 um. Island 44's 14 logic cells would all be needed as taps, and the NOR outputs of the tree's first level, which reach about 60 um within the limit, would then have no cell left to carry them out of the island. The spare plan's 150 um spacing suits a fix of a few signals, not an OR over 16 registers of one unit. The three attempts and their figures are recorded in ``runs/eco_02_status_bits.rst``.

Version 1.5
-----------

Version 1.5 is an all-layer revision. It takes the change of metal revision 1.4.1 into the RTL (``STATUS.BEAM_FLAGS``, ``STATUS.HOLD_OFF``, and ``ID`` 0x5357_4103 with the layout's revision 0x03), redraws the spare islands by the reach of weak outputs (Spare cells), and lowers the channelizer output registers' clock lead (Hold). It also repairs the slew controller: a segment that comes into its registers after the strobe that it was due at is compared with that strobe's count at once, and the fetch engine takes the waiting beams in turn (interface specification, Epoch and segments). Ports, the outline, the floorplan and every pin's place are those of version 1.4, and the hand-off abstract equals version 1.4's pin by pin (``scripts/lef_compare.py`` against ``tests/fixtures/swa_1.4.lef``). The whole flow runs again from synthesis.

Five flow changes came with it, each where a layout of version 1.5 stopped or missed a goal (``runs/version_15.rst``):

* The route stage's guides keep 0.05 of met2 in hand in place of 0.1, because one gcell edge at the middle channel's west mouth, beside five of the writer's gate copies, stayed one track over.
* The slew stage splits nets of several loads as well. The enable of six writer gate copies, one of them at the east edge 950 um from its driver, read 0.506 ns in OpenROAD's timer and under the guard in the place-and-route tool's.
* Power recovery lets a cell step down wherever its path keeps the setup margin, with outputs under 0.35 ns and nets up to 250 um (0.1 ns, 0.3 ns and 150 um before). The synthesis of version 1.5 drew 2,994 um2 more for units that did not change, and the first layout drew 120.005 mW and 549,670 um2 of cells, over both goals.
* The spare plan gives the reach groups their islands first, joins each group's islands into chains, and coarsens the lattice (Spare cells). ``xnor2_1`` left the mix, since an ``xor2_1`` with an ``inv_2`` stands in for it.
* The clock stage balances ``scan_clk``'s branches to the ingress and ring muxes in shift after it has delayed those trees (Clock trees), since on the first release layout they pulled the mean arrival that the outputs' shift hold counts from 0.017 ns later at ff (Hold).
* The tree builder's leaves take at most 24 registers in place of 32. With the repaired slew controller's netlist it built a sample tree of nine levels, 0.27 ns later at ss on the clock stage's estimate than the eight-level tree that clusters of 24 give on the same placement, and that layout missed the 3.5 ns insertion limit and output setup at ss (``runs/version_15_refill.rst``).
* The output registers lead the main tree's mean by 0.11 ns again and are aimed no later than 3.02 ns at ss on the clock stage's estimate, since their setup counts from the clock's source (Hold).
* The slew stage mends the nets still over its guard again, in up to three rounds, because its own buffers and routes left two resampler nets over the guard on the nine-level layout.

A dry run of the choice of spares (``make eco-dry-run``) takes metal revision 1.4.1's change list to version 1.5's final layout. The list's nets and cells of version 1.4 are taken by role to pins of registers that keep their names (``eco/status_bits/names_1.5.tsv``): the read logic of a response bit to that bit's register, the ``HOLD_OFF`` terms to the new register's data input, and the hold-off, scan enable and clock leaf to the pins that carry them. Each connection is held to the reach measured on the revision's first layout (55 um onto an existing net, 60 um from a drive-1 output, 250 and 450 um from drives 2 and 4, 40 um from a clock leaf). No layout is built from it. On the release layout it took 27 spares from 20 islands with every connection within reach, after 48 orders of the list and an annealing of 16,000 moves (``runs/reports/eco_dry_run.txt``). Twelve orders and 4,000 moves had left two connections of the OR 62 um from their driver. The ``BEAM_FLAGS`` taps, the OR's levels and the read of bit 3 took islands 24 to 49 over the register unit, the hold-off route an ``inv_2`` and two ``buf_4`` from islands 18, 19 and 26 by the output controls and on the way north, and the ``HOLD_OFF`` register the flop of island 37. The same list on a plan of reach islands alone, without the chains, left 3 connections beyond reach, the longest the OR's output at 116 um from a drive-1 gate.

Release
-------

Version 1.5 is built by ``make signoff`` from this tree and is signed off: a clean checkout of commit ed73d4b gave SIGNOFF PASS, every project script passed, and the release run and the hand-off checks followed on that build (``runs/signoff_12.rst``). It draws 119.37 mW at tt with 542,639 um2 of cells, the spares' 6,847 um2 included. The sha256 of its final DEF, the base of any later metal revision, is dda381ea3b541c500b67ae3f18230ec8cb20341717852b52790a5c0f829d143a.

The first hand-off of version 1.5 was built from commit 2dab236 and signed off (``runs/signoff_11.rst``), with the slew controller before its repair, so it holds a late segment until the next strobe. Its final DEF had the checksum d899eb4998abf0d02e792360c1472159314b676a5d0b59a16d878bde57d7ad0f. A layout before it, without the balance of the scan clock's branches, had the checksum 19bfcc25349c92d36cb3628c3e015ade8e208bb50b6f7117ec1f51904738f1e6. Both are superseded and neither is the base of a revision.

Metal revision 1.4.1 is built from commit d6bcc72: version 1.4's layout, checked by checksum, with the change of the Metal revision 1.4.1 section. It is not signed off. The slew limit fails on the ``BEAM_FLAGS`` tree (1.424 ns at ss) and the clock-pin slew limit on the leaf of the new register (151.65 ps at tt), and both stand in ``signoff/pending`` (``runs/eco_02_status_bits.rst``, ``runs/signoff_10.rst``). Every other check passes, and it draws 119.85 mW at tt with 546,806 um2 of cells. Version 1.4 stays signed off.

Version 1.4 is built from commit 3256a98 and is signed off: ``make signoff`` from a clean checkout gave SIGNOFF PASS, and the release run and the hand-off checks followed on that build (``runs/signoff_09.rst``). It adds the spare cells of the Spare cells section to the layout of version 1.3, with the RTL of version 1.2, and draws 119.83 mW at tt with 546,806 um2 of cells, the spares' 6,231 um2 included. The metal-only ECO that a fix will use was rehearsed on a copy of its final layout (``runs/eco_01_rehearsal.rst``).

Version 1.3 is built from commit 1b642fa and was signed off: ``make signoff`` from a clean checkout gave SIGNOFF PASS, and the release run and the hand-off checks followed on that build (``runs/signoff_08.rst``). It sizes cells for power and area (Sizing for power, Clock gating) with the RTL of version 1.2 and draws 119.98 mW at tt with 540,148 um2 of cells.

Version 1.2 is built from commit fef5761 and released without sign-off: it adds the clock gates of the Clock gating section, with the RTL of version 1.1, and draws 120.62 mW at tt against the power goal of 120 mW, which stays open. Every other check of the sign-off and every project script passed on it from a clean checkout (``runs/signoff_07.rst``).

Version 1.1 is built from commit 6975631 and was signed off before the power goal was set. Its clean-checkout run, the release run and the hand-off checks are recorded in ``runs/signoff_06.rst``. It draws 130.1 mW; the power goal was set after it.

Version 1.0 was built from commit 949670a and released without sign-off, with two nets up to 9 ps over the slew limit at ss (``runs/signoff_05.rst``). Version 1.1 keeps its RTL, constraints and layout up to the ECO stage, and adds the slew stage.
