===========================
Tusker-CGE specification
===========================

Tusker-CGE is the caliper edge-gauging engine of the shaft-measurement camera SoC. It takes
64x64-pixel tiles of a backlit frame from the frame-store DMA, samples each caliper of a model
across its tile, finds one sub-pixel edge point per caliper and fits a circle or a line through
those points with Tukey weights, up to four times. Between iterations every caliper is re-placed on
the fitted contour. The result goes to the inspection sequencer as a header word and the fit
engine's body words.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Instance
     - Module
     - Function
   * - u_loader
     - tile_loader
     - Tile stream input registers and skid buffer, half-row stash, bank writes, tagged tile
       requests, stale-tag and tlast checks
   * - u_tiles
     - tile_buffer
     - Eight ``sram_512x32`` banks (two tiles of four banks), bank address and enable registers,
       read capture, and from release 1.1 the memory test ``u_mbist`` (see `Memory test`_)
   * - u_model
     - caliper_table
     - CALIPERS entries of 64 bits in flip-flops, written over the ring while the engine is idle
   * - u_sequencer
     - caliper_sequencer
     - Caliper stepping, sample positions, tile origins and requests, slot release
   * - u_sampler
     - sampler
     - Tile select, 2x2 steering and bilinear interpolation
   * - u_profile
     - profile
     - 64 bins of 20 bits, accumulate, derivative, polarity filter and peak search
   * - u_edge
     - edge_locator
     - Parabolic sub-pixel offset and edge point in frame coordinates
   * - u_fit
     - fit_engine
     - Edge store, Tukey weights, 48-bit moments, solve, re-placement and result body
   * - u_control
     - control
     - Register file, command and result ports, run sequencing, result header and, from release
       4.0, the edge point readout
   * - u_ring
     - ring_node
     - Register ring node on ``ring_clk`` and the mailbox handshake to ``clk``

Clock gates, synchronizers, reset synchronizers and SRAMs are used only through their wrappers
(``clock_gate``, ``synchronizer``, ``reset_sync`` and ``sram_512x32``). The parameter CALIPERS sets
the number of caliper entries and edge-store entries. It may be set from 16 to 48 and is 16, the
setting that comes nearest the planned size of about 31,000 cells (see `Size`_).

Ports, the register map, the command and result words and the ring frames are specified in the
interface specification (interface.rst). This document gives the function behind them.

Runs
====

A run starts with a RUN command on the command port and ends when the last result word is
accepted. The model (the CONFIG register, the frame size, the fit registers and caliper entries 0
to N-1) is written over the ring beforehand and stays fixed during the run, because every register
write while the engine is busy is refused.

A run of I iterations (1 to 4) over N calipers proceeds as follows:

#. For iteration n = 0 to I-1, and within it for caliper i = 0 to N-1 in order, the sequencer sets
   up the caliper. In iteration 0 it uses model entry i. In later iterations it asks the fit engine
   for the re-placed centre and direction, while length, width and polarity stay the model's.
#. The caliper's tile origin is computed from its actual position and a tile request is sent.
   Every caliper of every iteration makes exactly one request, so a run sends N x I requests, or
   fewer when the run ends early.
#. The caliper is sampled over its tile, and its edge point (or "no edge") goes to the fit engine.
#. After the N-th edge point of an iteration the fit engine solves. If the solve fails, the run
   ends after that iteration with the previous fit.
#. After the last iteration the result is sent: one header word, then the fit engine's body words.

A command that is not a RUN, or a RUN while the model is not valid, produces no tile request and
only an error header. The header's status flags, the register statuses and the caliper entry's
checks are given in the interface specification. A sample counts as saturated for the header when
its position was clamped to the tile (see `Tile-relative sample`_), and a fit fails when the solve
finds fewer points of non-zero weight than the fit needs (3 for a circle, 2 for a line), a spread
not above FIT_FLOOR by more than the rounding of the solve, or a circle's centre 4096 px or more from
the reference in x or in y (fit engine description, Checks).

A frame smaller than 64x64 pixels is outside this specification. The testbench never writes one.

Numbers and arithmetic
======================

Every rounding in the engine is to nearest, with ties away from zero, written rnd() below. Every
narrowing saturates. Integer arithmetic below is exact unless a rounding is written.
``floor(a / 64)`` and ``a >> 6`` round toward minus infinity, also for negative a.

Pixels and coordinates
----------------------

* A pixel is 12-bit unsigned, carried in bits [11:0] of a 16-bit lane. Bits [15:12] are stored but
  never used.
* Frame coordinates are unsigned 12.6 (18 bits, in 1/64 px). The value of pixel (X, Y) is taken at
  the integer point (X, Y), and bilinear interpolation runs between those points.
* Directions are signed with 6 fractional bits (8 bits, in 1/64).

Calipers
--------

A caliper has centre (cx, cy), unit direction d = (dx, dy)/64 along its bins, length L (5 to 64
bins), width W (1 to 16 lines) and polarity (rising, falling or either). Bins are one pixel apart
along d and lines are one pixel apart along the normal (-dy, dx)/64. All positions below are
integers in 1/64 px.

The sample of bin i and line j lies at::

   ox = (L-1)*dx - (W-1)*dy
   oy = (L-1)*dy + (W-1)*dx
   sx = cx - rnd(ox / 2)
   sy = cy - rnd(oy / 2)
   px(i, j) = sx + i*dx - j*dy
   py(i, j) = sy + i*dy + j*dx

The caliper's spans are::

   span_x = |(L-1)*dx| + |(W-1)*dy|
   span_y = |(L-1)*dy| + |(W-1)*dx|

A model entry is legal when L >= 5, polarity is not 3 and both spans are at most 63*64 = 4032. A
legal caliper then fits one tile with every sample inside it. A re-placed caliper is not checked.
Its new direction can make a span exceed 4032 (by at most about 1.8 px, for 64x16 near 13
degrees), and its outer samples are then saturated to the tile as described below.

Tile origin
-----------

The tile origin comes from the lower corner of the caliper's sample bounding box, taken over the
four corner samples (i in {0, L-1}, j in {0, W-1}). With min_x and min_y the smallest px and py of
those corners::

   tox = min(max(floor(min_x / 64), 0), frame_width - 64)
   toy = min(max(floor(min_y / 64), 0), frame_height - 64)

The tile request carries (tox, toy) in pixels. The tile holds frame pixels (tox + c, toy + r) for
c and r from 0 to 63.

Tile-relative sample
--------------------

Per axis (x shown, y is the same with py, toy, yi, fy)::

   X  = px - 64*tox
   xi = X >> 6
   fx = X - 64*xi          (0 to 63)
   if xi < 0:  xi = 0,  fx = 0, the sample is saturated
   if xi > 63: xi = 63, fx = 0, the sample is saturated
   xb = xi + 1, except xb = 63 when xi = 63

Column xb = 63 at xi = 63 is the replicated neighbour. A sample is tainted when it is saturated or
when it uses a replicated neighbour with non-zero weight (xi = 63 and fx > 0, or yi = 63 and
fy > 0).

Bilinear interpolation
----------------------

With Pab the pixel at column (xi if b = 0, else xb) and row (yi if a = 0, else yb), and no
intermediate rounding::

   top    = P00*(64 - fx) + P01*fx         (19 bits)
   bottom = P10*(64 - fx) + P11*fx
   v      = top*(64 - fy) + bottom*fy      (25 bits)
   s      = (v + 128) >> 8                 (12.4 unsigned, at most 65520)

Profile and derivative
----------------------

* The samples are issued line by line, and each line sweeps bins 0 to L-1 in order. Line 0 writes
  each bin and later lines add to it, so P[i] is the sum of the W samples of bin i (20 bits, never
  overflows).
* Bin i is tainted when any of its samples is tainted.
* For i = 1 to L-2 the derivative is d[i] = P[i+1] - P[i-1] (21 bits signed).
* The polarity filter gives g[i] = d[i] for rising, -d[i] for falling and abs(d[i]) for either. The
  magnitude saturates at 2^20 - 1, which a 16-line profile cannot reach.

Peak search
-----------

A bin k from 2 to L-3 qualifies when all of these hold:

* g[k] >= g[k-1] and g[k] >= g[k+1], and g[k] > g[k-1] or g[k] > g[k+1] (a local maximum)
* g[k] >= THRESHOLD
* none of bins k-2 to k+2 is tainted

The peak is the qualifying k with the largest g[k], and the lowest such k on a tie. With no
qualifying bin the caliper reports no edge. The search keeps g[k-1], g[k] and g[k+1] of the running
peak, so the edge locator never reads the profile.

Sub-pixel offset and edge point
-------------------------------

With a = g[k-1], b = g[k] and c = g[k+1] of the peak::

   off = rnd(32*(a - c) / (a - 2*b + c))     (1/64 px, -32 to +32)
   t   = 64*k + off                           (from bin 0 along d)
   u   = t - 32*(L-1)                         (from the centre along d)
   ex  = cx + rnd(u*dx / 64)
   ey  = cy + rnd(u*dy / 64)

The denominator is negative at every qualifying peak. ex and ey saturate to 0 .. 2^18 - 1 and form
the caliper's edge point in 12.6 frame coordinates.

Fit engine
==========

The fit engine takes the edge points of each iteration in caliper order, weights them with Tukey
weights against the previous fit, accumulates 48-bit moments relative to the reference point
(REF_X, REF_Y) and solves for a circle or a line on one shared multiplier and divider. It re-places
each caliper for the next iteration and forms the result body. Its number formats, the format of
TUKEY_RECIP, its register FIT_FLOOR (0x009), the solve and its cycle counts are given in the fit
engine description (fit_engine.rst).

Tile buffer and sample pipeline
===============================

A word of a bank holds the pixel pair (2q, 2q+1) of one row, with pixel 2q in bits [15:0] and pixel
2q+1 in bits [31:16], each as the 16-bit lane received. Pixel row r and pair q lie in bank
b = 2*(r mod 2) + (q mod 2) at address 16*(r >> 1) + (q >> 1), so each SRAM holds one quarter of
one tile, and any 2x2 neighbourhood reads each bank at most once in one cycle.

A beat of row r carries pairs 4m to 4m+3, two for each bank of that row's parity. The loader writes
one pair to each of the two banks at once and holds the other two in an eight-entry stash, which
drains into the same banks during the next row while the other parity's banks are written. A tile
is complete 8 cycles after its 512th beat at sustained rate.

The read pipeline, with clock edges counted from the sequencer's output register:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register loaded
     - Unit
   * - 0
     - Sample position (xi, yi, fx, fy), bin, line flags, tile select, taint
     - u_sequencer
   * - 1
     - Bank address and enable of each SRAM (in the channel), sideband
     - u_tiles
   * - 2
     - SRAM input latch, on the early SRAM clock
     - SRAM
   * - 3
     - Read capture beside each SRAM's DOUT (8 x 32 bits), sideband
     - u_tiles
   * - 4
     - Tile select, 2x2 steering, horizontal interpolation (top, bottom)
     - u_sampler
   * - 5
     - Vertical interpolation and rounding to the 12.4 sample
     - u_sampler
   * - 6
     - Profile bin: select, 20-bit add, write back
     - u_profile

A bank address loaded at edge 1 reaches its bin at edge 6, 5 edges later against the bound of 6.
The top level asserts that every sample issued at edge 1 is written to its bin exactly 5 edges
later. The sequencer releases a tile slot to the loader 6 cycles after its last sample issue, when
no read of that slot is left in the pipeline.

During a caliper's last line each bin becomes final in order, so the derivative and peak search run
right behind it. The sequencer starts the first sample of a caliper's last line only when the peak
result register is free, so a short caliper after a long one stalls rather than overwriting an
unread peak.

Throughput and refit
====================

Two tile slots alternate between calipers. While one is sampled the other is loaded for the next
caliper, and a slot is requested again as soon as the caliper using it has released it. We define
the following quantities, each in clk cycles:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Quantity
     - Definition
   * - D
     - DMA first-beat latency, from the tile request handshake to the first beat (at most 8 in the
       testbench's DMA model)
   * - FILL_LATENCY
     - From a tile's last beat to the first sample issue of its caliper, with the sampler idle.
       It includes the 8-cycle stash drain and is fixed by the loader and sequencer design at
       10 cycles: ``slot_full`` rises 9 edges after the edge that takes the last beat, and the
       sequencer's first read issue follows one edge later.
   * - Q
     - From a slot's release to the next tile request handshake for that slot, with tile_req_ready
       high

A slot goes round one loop of D + 511 + FILL_LATENCY + (L*W - 1) + 6 + Q cycles: 512 beats, the
fill, L*W samples and the release. With s(k) the first sample issue of caliper k, caliper k+2
waits both for the sampler and for its own slot::

   s(k+2) = max(s(k+1) + L*W, s(k) + L*W + 516 + D + FILL_LATENCY + Q)

Calipers 0 and 1 are requested together, so caliper 1 starts as soon as caliper 0 ends. For 64x8
calipers (L*W = 512) the gaps s(k+1) - s(k) then alternate between 512 and
516 + D + FILL_LATENCY + Q, and they keep alternating, because the equation above holds the sum of
two gaps at 1028 + D + FILL_LATENCY + Q. Tile requests follow the releases, so the intervals
between requests alternate in the same way. The budget of 540 cycles a caliper applies to the
longer gap and holds when

   D + FILL_LATENCY + Q <= 24

which leaves 16 cycles for FILL_LATENCY and Q together with the testbench's D = 8.

A refit is the drain and solve between iterations: from the last sample issue of iteration n to
the tile request handshake of the first re-placed caliper of iteration n+1. It contains the last
caliper's pipeline (5 edges to its bin) and peak search, the edge locator, the moment update of the
last edge point, the solve and the first re-placement. Its budget is 250 + 24 x N cycles. The fit
engine description gives its share of that budget. The first re-placed tile then loads with nothing
to hide it, and that time is reported separately.

The testbench measures at the ports only, in its workload run:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Measured as
   * - caliper_cycles
     - Largest interval between successive tile request handshakes of back-to-back 64x8 calipers
       in steady state (from the third request of an iteration on). Limit 540.
   * - refit_cycles
     - Largest interval from (last beat of the last caliper's tile of an iteration + FILL_LATENCY
       + L*W - 1) to the next iteration's first tile request handshake. The first term is never
       later than the true last sample issue, so the figure is never below the true refit.
   * - refit_calipers
     - N of the model that gave refit_cycles. The limit is refit_cycles - 24 x refit_calipers
       <= 250.
   * - first_tile_cycles
     - From the first re-placed tile request handshake to its tile's last beat + FILL_LATENCY.
       Reported, with no limit.

Each figure is printed as ``FIGURE name value``.

Clocks
======

* ``clk`` drives everything but the ring node. Its pin is at the north centre. It runs at
  135.1 MHz (7.40 ns) from release 2.0 on (`The 135 MHz grade`_), and ran at 117.5 MHz (8.51 ns)
  in releases 1.0 to 1.2.
* ``ring_clk``, 25 MHz (40 ns), asynchronous to ``clk``, drives the ring node and the ring side of
  the mailbox.

The only crossing is the mailbox. A ring-side request toggles a flag that reaches the clk side
through a 3-stage synchronizer, and the clk side's acknowledge toggle comes back through a 2-stage
one. Address and data are held stable from the request toggle until the acknowledge, so they are
sampled without synchronizers (a qualified crossing). Every crossing path is timed with a maximum
delay of one clk period (7.40 ns, and 8.51 ns before release 2.0), clock latency ignored, and its
hold check is cut.

Resets
======

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Each asserts
asynchronously and is released through a ``reset_sync`` (two flip-flops) of its own domain. A flop
is reset only by its own domain's reset. While a domain is in reset, none of its ports accepts a
transfer: tile_tready, tile_req_valid, cmd_ready and result_valid (clk) and ring_out_valid
(ring_clk) are low. The frame-store DMA channel and the command and result peer share ``rst_n``,
and the ring master and every node share ``ring_rst_n``.

Each side of the mailbox synchronizes the other side's reset in two stages and uses it as a
synchronous clear. While the other side is in reset, a side copies the other's toggle level as its
seen level and raises no strobe. After its own reset a side does the same for 4 cycles before it may
raise a strobe.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every clk-domain register returns to its reset value. A run in progress ends with no result,
       the caliper table is empty and the model is not valid. The ring keeps forwarding frames. A
       mailbox transaction pending on the ring side, and any request for this node that arrives
       while the clk side is in reset, is answered with status 3 (aborted). Nothing is replayed
       after release.
   * - ``ring_rst_n`` alone
     - The ring node returns to reset and a frame in progress is lost. After release the node
       ignores ring input until it sees a cycle with ring_in_valid low, so a cut frame is dropped
       whole. A register access already handed to the clk side completes there but gets no
       response. The engine, a run in progress and the registers are unaffected, and no access is
       executed twice or from cleared data.
   * - both
     - Both domains return to reset. Nothing is pending afterwards.

Each reset must last at least 4 ring_clk cycles (160 ns). We derive that as follows:

* Every flop is reset asynchronously, so the sample pipeline, the loader, the fit engine and the
  ring node clear at assertion, and no pipeline sets a length.
* The length is set by the other domain's reset flag, which the mailbox needs to avoid a replay.
  For ``rst_n`` alone that flag is sampled on ring_clk. The first ring_clk edge inside the pulse
  can go metastable and resolve low, so the pulse must hold over a second edge for a sure capture
  (2 cycles, 80 ns).
* The captured flag must then stay high for at least one more ring_clk cycle, so that the ring
  side tracks the cleared acknowledge level and ends the pending transaction (3 cycles).
* One more cycle covers the setup and hold window at the edges of an asynchronous pulse and the
  release through the ring side's own synchronizer (4 cycles, 160 ns).

For ``ring_rst_n`` alone the clk side samples the flag on clk, and 160 ns is at least 18 clk
cycles, well over the 3 it needs. A transfer attempted in the first cycle after a reset ends is not
accepted until the ``reset_sync`` has released the domain (2 cycles of its clock).

Modes, scan and clock gating
============================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - func
     - test_mode = 0 and scan_en = 0 (case analysis), clk at 7.40 ns (8.51 ns in releases 1.0 to
       1.2) and ring_clk at 40 ns
   * - shift
     - test_mode = 1, both clocks at 20 ns from their ports, scan_en timed as an input, every clock
       gate open through its test enable, reset synchronizers bypassed and SRAM enables held off

The design has full scan in 9 chains on scan_in[8:0] and scan_out[8:0], stitched by location after
the first global placement. Chains 0 to 7 hold the 8,565 ``clk`` flops, 1,070 or 1,071 each, and
chain 8 holds all 217 ``ring_clk`` flops. The clk chains are balanced within 0.1%. Chain 8 is a
fifth of their length, so the nine chains are not balanced with each other, and a shift takes as
many cycles as the longest chain (1,071).

In release 1.1 the memory test's 318 flops joined the nearest clk chains, which hold 1,108 to
1,112 flops each, so a shift takes 1,112 cycles. The 80 spare flops are on no chain.

No chain mixes the two clocks. They are asynchronous, so a chain that crossed from one to the other
would need a lockup latch and a fixed phase between clk and ring_clk on the tester. Moving about
850 clk flops into chain 8 would shorten the longest chain by less than 10% (from 1,071 to about
976), which is not worth that constraint. No chain ends on the first stage of a synchronizer. In
the RTL scan_out is tied low and scan_in is unused.

Every clock gate is a ``clock_gate`` whose test enable is scan_en, and synthesis infers none.
A gate is placed wherever a register group of 8 bits or more loads under one enable: each profile
bin, each caliper entry, each edge-store entry, each moment, the loader's stash, each SRAM's read
capture register, the multiplier's two pipeline stages, the divider, the fit engine's instruction,
result words, geometry answer and model entry, each setup step of the sequencer, the edge
locator's divider and point registers, the configuration registers, the command and result
words and the clk side of the mailbox. The gate's enable is the group's load condition, so the
group has no hold multiplexer. The gates of the loader's beat and drain counts and of the seven
configuration registers also open while rst_n is low, so that a register which starts from an
unknown state in simulation is cleared like a free-running one.

``make clock-gating`` counts the gated flops on the final netlist. In the sign-off layout (run
record clock-gating) 7,716 of the 8,565 clk flops (90.1%) are behind a gate:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Unit
     - clk flops
     - Gated
   * - u_profile
     - 1,695
     - 99.7%
   * - u_edge
     - 299
     - 98.7%
   * - u_fit
     - 2,466
     - 96.6%
   * - u_model
     - 1,196
     - 85.6%
   * - u_tiles
     - 652
     - 84.8%
   * - u_ring (clk side)
     - 93
     - 82.8%
   * - u_loader
     - 895
     - 81.8%
   * - u_sequencer
     - 836
     - 80.5%
   * - u_control
     - 287
     - 73.9%
   * - u_sampler
     - 144
     - 54.2%
   * - u_reset_clk
     - 2
     - 0%
   * - Total
     - 8,565
     - 90.1%

The 520 free-running flops load on every cycle (synchronizers, valid pipelines, the SRAM address
and enable registers, the sampler's bin select). The 329 flops that still hold without a gate are
narrow registers (state machines, counters and flags), registers whose enable is high whenever the
unit is idle, and registers with a different enable on each bit. Each is listed with its reason in
the clock gating record. The 217 ring_clk flops have no gate. Release 2.1 gates every register with a
hold on both clocks (section Clock gating of `Power recovery (release 2.1)`_).

Memory test
===========

Release 1.0 ties the BIST ports of the eight SRAM macros off, so the arrays have no production
test and no self-test in the field. Release 1.1 adds an at-speed memory built-in self-test, made as
an ECO on the release 1.0 layout. The unit ``u_mbist`` (module ``sram_bist``) sits inside
``u_tiles`` on ``clk``. It drives each macro's own BIST inputs (A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
A_BIST_REN, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM), so the functional pins keep their 1.0 logic and
timing, and it reads through the 1.0 read capture registers.

A test is started over the ring and reported in four registers (interface specification, Memory
test registers). The arrays are numbered 0 to 3 for tile 0, banks 0 to 3 (``u_bank_t0_b0`` to
``u_bank_t0_b3``), and 4 to 7 for tile 1, banks 0 to 3.

Algorithm
---------

We run March C-, which finds stuck-at, transition, address decoder and the usual coupling faults
between cells. D0 is the background word and D1 its complement. The address runs from 0 to 511
(up) or from 511 to 0 (down).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Element
     - Order
     - Operations at each address
   * - M0
     - up
     - write D0
   * - M1
     - up
     - read D0, write D1
   * - M2
     - up
     - read D1, write D0
   * - M3
     - down
     - read D0, write D1
   * - M4
     - down
     - read D1, write D0
   * - M5
     - up
     - read D0

The March runs first with the solid background (D0 = 0x00000000) and then with the checkerboard
background, in which D0 at address a is 0x55555555 for odd a and 0xAAAAAAAA for even a, so that
neighbouring bits and neighbouring addresses always hold opposite values. A third pass, M6, tests
the bit mask. At each address, upwards, it writes 0x00000000 with every mask bit set, then
0xFFFFFFFF with the mask P(a), and reads P(a) back, where P(a) is 0xAAAAAAAA for odd a and
0x55555555 for even a. Every mask bit is therefore clear at half of the addresses, and a mask bit
that does not mask shows as a 1 where a 0 was expected. The March shows that every mask bit passes
a write, since it always writes with the full mask.

Each pass can be selected on its own, and so can each array. The selected arrays run in parallel
from one broadcast stream, one operation per clk cycle with no gap between elements or passes. A
full test is 2 x 10 x 512 + 3 x 512 = 11,776 operations. With the start, the enable set-up and the
read latency it takes 11,782 clk cycles from the accepted start to done, 100.3 us at 117.5 MHz.

Stream and compare
------------------

The controller in the logic band sends the operation one cycle ahead to a register set in each
SRAM channel, beside the 1.0 bank registers. Each of the four sets holds the address, the write
and read enables, A_BIST_EN and A_BIST_MEN of its two arrays, and one value for the even and one
for the odd bits of the data and of the mask, since every word of the test is made of those two
values. Gates in the channel fan the two values out to the 32 data and 32 mask pins of both
macros, so each macro's BIST pins see short channel nets and the same clock advance as its
functional pins. A_BIST_CLK and A_CLK of a macro are one net, because the Liberty times A_DOUT
from A_CLK alone.

Read data come back through the 1.0 capture registers, whose clock gate also opens for a test
read, so the ECO adds no load on A_DOUT. One cycle after capture each array's word is compared
with the expected word, delayed by the fixed read latency, and the result is registered. The
compare covers the 24 bits that the engine reads, [11:0] and [27:16], which hold the two 12-bit
pixels of a word. The top four bits of each 16-bit lane are written like the others, so a fault
that couples from them into a read bit is still found, but the design never reads them and
release 1.0 has no capture registers for them. A fault in those bits can't change a result, and a
test that rejected it would only cost yield. A test
does not stop at a failure. Each array has a fail flag that collects every failing read, and the
first failing read is kept with its array, element, background, address and failing bits (the
read word XOR the expected word). When several arrays fail on the same read, the lowest array
number is kept.

The BIST enable rule
--------------------

The macro's datasheet forbids an operation in the cycle before and the cycle after A_BIST_EN
changes, and its Liberty gives A_BIST_EN no timing check. We keep that rule by construction:

* The controller raises A_BIST_EN one idle cycle before its first operation and lowers it one idle
  cycle after its last.
* The functional A_MEN of every macro is held low from one cycle before A_BIST_EN rises to one
  cycle after it falls, by a gate in the SRAM wrapper. The engine is idle during a test anyway,
  since no command can be taken.
* On ``rst_n``, A_BIST_MEN and A_MEN clear at once with the asynchronous reset, but A_BIST_EN comes
  from flops without a reset that follow the controller, and falls at the second clk edge after
  ``rst_n`` asserts, 17 ns or less, well inside the 160 ns minimum reset.
* In mode shift scan_en holds A_BIST_EN and A_BIST_MEN low, as it holds the functional enables.

The testbench asserts the rule on every macro in every run, resets in the middle of a test
included.

Starting and stopping
---------------------

A test starts on a write of MBIST_CONTROL with bit 0 set. The write is carried out one cycle after
it reaches the register file, and it is refused with status 1 while the engine is busy or a test
is running, and, for a start, while a tile is loading or when a command is taken at the command
port in the same cycle. The command wins that race. The ring node puts an access on the register
bus four cycles before it strobes it, so cmd_ready goes low while a start waits on the bus, before
the write reaches the register file, and no command can be taken once the start has been decided. From an accepted start to the end of the test cmd_ready
stays low, so no command is taken and no tile is requested. Ring accesses to the other registers
and the caliper table go on as usual. The outcome of every pair of requests that can meet is in
the interface specification (Requests that meet).

``rst_n`` aborts a test and returns the test registers to their reset values. ``ring_rst_n`` alone
does not touch the test, which runs to its end. After a test the arrays hold test data. A run never
reads data that it did not load, because every caliper's tile is requested and loaded afresh, so
the next run needs nothing cleared and is exact against the model.

Reading a failure
-----------------

A test with no failure ends with MBIST_STATUS done set and fail clear. With fail set, the per-array
flags name every array that read wrong at least once, and MBIST_FAIL_WHERE and MBIST_FAIL_BITS
locate the first failing read. One failing bit at one address points to a cell, the same bit at
many addresses to a column or, when only M6 fails, to a mask bit, and many bits at one address to a
row or the decoder. The element and background of each injected fault class, as the testbench
reads them, are listed in the test plan. The arrays have no redundancy, so a production test
rejects any failure. In the field, a failing test means that results from tiles held in that array
can't be trusted.

Power in the test
-----------------

The test keeps every selected array busy in every cycle, far more than a run, which reads at most
four arrays a cycle. Its power at the typical corner and the static drop at that activity are
recorded in run record release-1.1.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Release
     - Change
   * - 1.0
     - The design as specified here, without the memory test. The BIST ports of the SRAMs are tied
       off.
   * - 1.1
     - The memory test (`Memory test`_), made as an ECO on the 1.0 layout: new cells in free sites,
       no 1.0 cell moved. It also placed 40 islands of spare cells for later metal-only changes.
   * - 1.2
     - STATUS[2] becomes write-1-to-clear, and STATUS[31:24] reads the revision 0x12 (interface
       specification, Register map). Made as a metal-only ECO on the 1.1 spares: no cell is added,
       removed, resized or moved, and only wires and vias from Metal1 to Metal5 change.
   * - 2.0
     - The 135 MHz grade (`The 135 MHz grade`_): the function of release 1.2, rebuilt from RTL to
       GDS with ``clk`` at 7.40 ns in release 1.2's outline and pin places. The same layout is also
       signed off at 117.5 MHz.
   * - 2.1
     - Power recovery of the grade (`Power recovery (release 2.1)`_): the same function, cycle
       figures, outline and pins as release 2.0, with array reads reused, the arrays idle between
       accesses, clock gating on every register with a hold, and the 117.5 MHz product signed off
       with its own 8.51 ns constraints. A full rebuild from RTL.
   * - 3.0
     - The compact derivative (`The compact derivative (release 3.0)`_): release 2.1's netlist
       in an outline 15% smaller, beside release 2.1's full outline, which stays as it was.
   * - 4.0
     - The edge point readout (`Edge point readout (release 4.0)`_): read-only EDGE registers at
       0x200 that give each caliper's last edge point, and the revision 0x40. The rest of the
       function, the cycle figures and both outlines are release 3.0's.

Release 1.2 answers two costs to software. In 1.0 and 1.1 only ``rst_n`` clears the refused-write
flag, and ``rst_n`` also clears CONFIG, FRAME, the Tukey and threshold registers and every caliper
entry, so a program had to load the whole model again to clear one flag. No register carried a
revision either, so a program told 1.1 from 1.0 only by probing 0x020 and could not tell a later
release at all. The revision sits in STATUS rather than ID, because programs and the testbench take
CALIPERS from ID[15:0]. A STATUS write while a command is being processed is still refused with
status 1 and sets the flag, so the flag can't be cleared under a running command.

Release 2.0 is made for the SoC's faster product, which clocks the frame pipeline at 135 MHz. It
changes no register, command or result. ID stays 0x7C6E0000 + CALIPERS, and STATUS[31:24] still
reads 0x12, because the revision names the register interface, which the grade leaves as it is.
From release 2.0 on, main carries the grade alone. Its sources are release 1.2's with the 1.1 and
1.2 patches merged in, and the merged RTL was proved equal to release 1.2's resynthesized netlist
before any timing change (run record grade-sources). The 1.1 and 1.2 ECO flows and patches are no
longer in main. Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits, 92a6c7f, 6fa0a95
and 9cefd77.

The 135 MHz grade
=================

Release 2.0 runs ``clk`` at 7.40 ns (135.1 MHz) at the slow corner (1.08 V, 125 C), with 5% OCV and
the same uncertainty as before, 255 ps for setup and 50 ps for hold. It keeps release 1.2's outline
(2,189.04 x 1,368.15 um) and pin places, so it drops into the same place of the SoC floorplan. The
same layout is signed off at 117.5 MHz as well, with the testbench at 8.51 ns, since the grade's
constraints are at least as strict in every figure. Every cycle bound of this specification stands:
540 cycles for a 64x8 caliper, 250 + 24 N for a refit and 11,800 for the memory test at the command
port.

Port budgets
------------

The port budgets keep their values in ns, because the SoC's side of a port does not get shorter
with the clock. The tile budget, for example, holds the DMA's FIFO path, which crosses the pixel
memory. The block keeps the period less the budget and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Ports
     - Budget outside the block
     - Left to the block
   * - Tile stream and tile request
     - 5.53 ns
     - 7.40 - 5.53 - 0.255 = 1.615 ns
   * - Command and result
     - 3.83 ns
     - 7.40 - 3.83 - 0.255 = 3.315 ns
   * - Ring
     - 20 ns
     - 40 - 20 - 0.255 = 19.745 ns
   * - scan_in[7:0], scan_out[7:0] in func
     - 4.255 ns
     - 7.40 - 4.255 - 0.255 = 2.89 ns
   * - Scan ports in shift, at 20 ns
     - 10 ns
     - 20 - 10 - 0.255 = 9.745 ns

The clk chains' scan ports keep 4.255 ns in func, half of the 8.51 ns period, so that one SDC serves
both grades. They carry no data in that mode. The mailbox crossings and both reset inputs are
bounded by one period, 7.40 ns.

Every tile input goes straight to a flop and every tile output comes straight from one, as in every
release. In releases 1.0 to 1.2 these registers stood about 1 mm south of their pins, and little of
the 1.615 ns would be left for that wire. Release 1.0's tile inputs had +1.373 ns of setup slack at
8.51 ns (run record views-corners), which would be about +0.26 ns at 7.40 ns. In the grade they are
placed within about 100 um of their pins (floorplan description, section Tile port registers).

SRAM read and clock advance
---------------------------

The SRAM's clock to A_DOUT is 6.41 ns at slow, 6.73 ns with the 5% derate. A read into a capture
scan flop, whose setup is about 0.38 ns, leaves this much before the SRAM clock advance::

   7.40 - 0.255 - 6.73 - 0.38 = 0.03 ns

The advance therefore rises from the 0.8 to 1.0 ns of releases 1.0 to 1.2 to 1.1 to 1.3 ns at the
slow corner, at A_CLK and A_BIST_CLK, which are one net a macro. The SRAM input hold only gains
from a larger advance, and the SRAM inputs pay for it from their setup slack (about 6 ns at 8.51 ns
in release 1.0). The project's SRAM clock check holds the advance to 1.1 to 1.3 ns at slow and
checks hold at all 960 SRAM inputs, 120 a macro. A_BIST_EN is not among them, since the Liberty
gives it no check.

Bin accumulate
--------------

The bin accumulate stays one cycle (select, 20-bit add and write back at edge 6), as in every
release. The sampler registers the bin select one-hot with the sample at edge 5, so no decode lies
in the loop. The plan estimated the loop at about 4.6 ns with the derate. In the grade's layout the
worst bin path, from ``u_sampler.smp_bin_onehot[30]`` to ``u_profile.g_bin[32].bin_q[17]``, takes
6.19 ns from its clock pin at the slow corner with the derate and sign-off's wire values, and
meets the period with 0.399 ns to spare (run record grade-layout).

Transitions
-----------

The functional SDC sets a max transition of 0.74 ns on the design, about a tenth of the period, and
the flow repairs data nets to it. Releases 1.0 to 1.2 had data transitions up to 1.08 ns. The limit
holds on clock nets too, where the tree's transitions stay far below it, and the SDC sets no
separate limit on clock paths.

Fit engine fetch
----------------

The fit engine's program counter runs one word ahead of its instruction register, so no branch
decision lies between the program table and that register, and a taken conditional branch costs one
bubble cycle (fit engine description, section Execution). At the first placed run at 7.40 ns the
fetch was the worst register-to-register path (-0.338 ns). After the fetch ahead the worst placed
path is the multiplier's operand path, from the instruction register to the multiplier's first
stage, at about -0.1 ns at placement (run record grade-layout). The bench on the grade's RTL at
416b9f1 gives the figures below, beside release 1.2's (run record release-1.2):

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Figure
     - Bound
     - Release 1.2
     - Release 2.0
   * - caliper_cycles
     - 540
     - 537
     - 537
   * - refit_cycles, 8 calipers
     - 250 + 24 x 8 = 442
     - 218
     - 224
   * - mbist_cycles
     - 11,800
     - 11,787
     - 11,786

Area and placement
------------------

The outline, core, SRAM row, channels, sliced arrays and power grid are release 1.2's. Standard-cell
area at the floorplan is budgeted at no more than about 865,700 um2, which keeps cells and SRAMs
within the floorplan check's 53% +- 1 of the core (floorplan description, section Area budget of the
grade). The memory test and the spare islands count in it. The first synthesis at 7.40 ns gave
849,339 um2 before the spares (53.41%), and the placed design fills 53.74% with them (run record
grade-layout). Timing is therefore closed in the RTL and by placement, not by sizing up the whole
design.

Two parts that release 1.1 added by ECO are placed by plan in the grade:

* The memory test controller stands in a fence in the logic band just north of the SRAM row, at
  the middle of the channel mouths, and its per-pair registers in the channels beside the SRAM
  pins, so no memory test net crosses the die. Release 1.1 had the controller in the north-west of
  the logic band, and its repair added 1,923 buffers and delay cells, mostly on the long nets from
  the controller to the channels and on the fanout of the test's data and mask values (run record
  eco1-layout).
* The 40 spare islands (520 spares) are placed before global placement, FIXED and on no scan chain,
  and listed in the hand-off views.

The flow's extraction takes the technology LEF's via resistances (20 ohm a cut on Via1 to Via4), as
sign-off does, so the routed repair sees the wire resistance that sign-off times.

Power recovery (release 2.1)
============================

Release 2.1 is release 2.0 with less power. The function is the same on every cycle, and so are the
cycle figures, the ports, the outline, the pins and their order, and the limits. It is a full
rebuild from RTL, signed off on one layout at 7.40 ns (``tusker_cge-f135``) and at 8.51 ns
(``tusker_cge``). The target is 10% under release 2.0 at each clock on release 2.0's workload,
case file and power window, with both counted as below: at most 45.9 mW at 7.40 ns and 40.6 mW at
8.51 ns. The memory test may not take more than in release 2.0, counted the same way.

Counting power
--------------

Sign-off's power check takes each pin's duty and toggle rate from the workload. For an SRAM it
prices the clock energy of each access state (A_MEN, A_WEN, A_REN) from the duties of those pins as
if they were independent. In release 2.0 that charges about 15% of the cycles at the 47.6 pJ of
the state with all three high, which the design never enters, and under-prices the arrays by
5.7 mW on the workload at 7.40 ns. It would also reward a change of pin duty that saves no energy:
A_REN high only for reads drops sign-off's figure by 6.1 mW while the arrays save 0.13 mW.

``make array-power`` therefore counts each array's clock edges by access state, and its input
transitions, in the window of a sign-off power run, from the same workload run simulated on the
RTL, and prices them from the array's typical Liberty (write 42.32 pJ, read 36.01 pJ, an idle
clock with A_REN high 0.32 pJ and with A_MEN, A_WEN and A_REN low nothing). The block figure is
sign-off's power less its array internal power plus the counted array power. Both figures are
reported for every run. The SoC budgets with the counted one. Release 2.0 counts 51.12 mW at
7.40 ns (sign-off 45.45 mW), 45.14 mW at 8.51 ns (40.12 mW) and 60.96 mW during the memory test
(52.65 mW) (run record power-baseline).

Array reads
-----------

Samples are issued length-first one pixel apart, so consecutive 2x2 neighbourhoods share words:
along x a sample reads two or four banks, about one new word on average, and along y one row of
two is new. Each of the eight banks keeps a valid bit beside its address register. A bank that a
sample uses is not enabled when the bit is set and the word's address equals the address register,
and its read capture register is then not clocked, so the sampler sees the word that the last read
of that bank brought. The address register loads only for a read that is made or for a write, so
while the bit is set it holds the address of the word that the capture register holds, or will hold
when the read in flight is captured. The bit is set by a read that is made and cleared by
``rst_n``, by any write to that array (a write hit, whatever else happens in the cycle), by any
memory test access or capture (A_BIST_EN, A_BIST_MEN, the capture enable or the hold around the
enable's edges, on any array) and while scan_en is high. A read is always made in a cycle that
clears the bit. On the workload this removes 50.5% of the reads (122,283 asked, 60,548 made).

A_REN is high only for a read, so an array with A_MEN low takes no clock energy, and the address
and write data registers of an array load only for an access, so its inputs hold while it is idle.

Steering
--------

The sideband that travels with a sample to the capture edge carries the steering in seven bits
(tile, row parity of the pixel and of its lower neighbour, pair and lane of the pixel and of its
right neighbour), with the cases xi = 63 and yi = 63 decoded at the bank-address edge. Its last
stage, loaded at the capture edge, holds one 16-bit one-hot select for each of the four pixels,
naming the tile, bank and lane of that pixel. Each select drives only its own pixel's 12-bit
AND-OR. In release 2.0 the sideband's tile and xi bits drove every steering multiplexer through
about 1.5 ns of repair buffers and started the worst setup path. Carrying the selects one-hot
through all three stages would need 258 sideband flops against 144, so they are decoded once, at
the last stage, from the compact field.

Clock gating
------------

Every register that holds under an enable is behind a clock gate, on clk and on ring_clk, and so
are the pipeline registers that load only behind a valid sample. The rules:

* A gate's enable is its group's load condition, and the group has no hold multiplexer.
* Every gate added in release 2.1, fine or coarse, on either clock, is also open while its
  domain's synchronized reset is asserted, so that a register that starts from an unknown state is
  cleared as a free-running one is.
* The fit engine has a coarse gate above its fine gates. It is open on a run start, an iteration
  start, a geometry request and the two cycles of its delay, an offered edge point (edge_ready is
  combinational, so the point is taken in the cycle it is offered), any pending task flag, the
  core busy, a result word on offer (held by result_ready too) and reset.
* The loader has a coarse gate above its fine gates. It is open on a load request, tile_req_valid,
  a non-zero request queue, a valid stash entry, a non-zero finish count, a beat in the port
  registers, a run start, a slot release and reset. Without the run start and the slot release,
  the release at the end of an iteration would be lost and the run would stop.
* The 132 tile port registers, beat_ready, tile_tready and tile_req_valid stay on clk without a
  gate. The first beat arrives before a gate opened by it could clock anything, and a gate's
  insertion delay would come out of the tile request output's 1.615 ns.
* The sampler and the profile have no coarse gate. The gap between calipers is at most 14 of 526
  cycles, and the peak search runs into the next caliper.

Valid bits, pulses, synchronizer stages and registers that load on every cycle stay free-running.
``make clock-gating`` holds at least 93% of the clk flops behind a gate and fails on a register of
either clock that holds under an enable without a gate, unless it stands in
``scripts/ungated_registers.txt`` with its reason.

Results
-------

On the workload, counted, release 2.1 takes 41.95 mW at 7.40 ns and 37.07 mW at 8.51 ns, 17.9% under
release 2.0 at each clock, and 55.65 mW during the memory test against 60.96 mW (run record
power-layout). Reads fell from 0.269 to 0.133 of each array's clock edges, and the flip-flops'
power from 12.42 to 9.76 mW. In the final netlist 8,631 of 8,931 clk flops (96.6%) and 207 of 217
ring_clk flops are behind a gate. The registers that hold without a gate are listed with their
reasons in ``scripts/ungated_registers.txt``: tile_req_valid, whose gate delay would come out of
the tile request output's 1.615 ns, and the eight one-bit kept_valid registers of the read reuse.

The 117.5 MHz product
---------------------

The same layout serves the 117.5 MHz product. Its sign-off configuration sets ``CLK_PERIOD`` to
8.51 ns in both modes, and the SDCs take clk's period, the reset bounds and the crossing bounds
from it. The port budgets stay in ns, as in every release. Its bench and the workload that gives
its power run at 8.51 ns, and the hand-off views carry its SDC for each mode and corner beside the
grade's.

The compact derivative (release 3.0)
====================================

Release 3.0 adds a second outline for the same macro. Release 2.1's synthesized netlist, unchanged
(RTL frozen at 92c53f2, the same synthesis script and settings), is laid out in 85% of the full
outline's area, for SoCs that take the 135 MHz grade or the 117.5 MHz product and need the area
back. Its users see the same function, cycle figures, pins, pin order and edges, clocks, modes,
port budgets and supplies. Only the outline, the pin positions along each edge, the grid's strap
positions over the SRAMs and the feed points change.

* The compact is signed off as ``tusker_cge-c135`` (the grade's limits at 7.40 ns) and
  ``tusker_cge-c117`` (the product's limits at 8.51 ns, with the memory test bound of 11,800
  cycles). Their limits differ from ``tusker_cge-f135`` and ``tusker_cge`` only in the outline:
  the die at most 2,545,700 um2 (85% of 2,994,936 um2) and a width-to-height ratio of 1.59 to
  1.61, long side north.
* The compact departs on purpose from the outline of the statement of work, which is fixed at RTL
  freeze at 53% of the core at the floorplan. The departure holds for the two compact levels only.
  The full outline keeps its 53% +- 1 band, stays release 2.1's layout byte for byte and is the
  product's outline. The compact fills 64% of its core at the floorplan and has a band of its own
  in the floorplan check (floorplan description, section Compact outline).
* Power is counted as in release 2.1, on its workload, case file and power window, and may not
  exceed release 2.1's 41.95 mW at 7.40 ns and 37.07 mW at 8.51 ns, nor 55.65 mW during the memory
  test. The static drop is at most 2% a rail at the compact's own feed points.
* Setup at 7.40 ns at slow, hold at slow and fast, the SRAM clock advance of 1.1 to 1.3 ns and
  sign-off's other limits are the grade's. The clock tree keeps its 150 ps skew target among the
  flops, and sign-off's clock skew figure may not be worse than release 3.0's of the same outline
  (0.206 ns full, 0.151 ns compact).

Edge point readout (release 4.0)
================================

Release 4.0 lets the inspection software read over the ring the edge point that each caliper found
in the last iteration of the last run, with its found and weight flags and a run count. Runout and
straightness sum up the contour in one figure each. The points show where along it a local defect
lies (a dent, a burr, a chipped shoulder), and the SoC writes them to its process log. The
registers are EDGE_i word 0 and word 1 at 0x200 + 2i and 0x201 + 2i, and STATUS[31:24] reads 0x40
(interface specification, Edge point registers). Nothing else that users see changes: the result
words, the cycle figures, the pins, clocks, modes, port budgets and supplies, and both outlines
are release 3.0's.

What the store holds
--------------------

The readout reads the fit engine's edge store through the store's own read port. Each entry holds
the caliper's point as 18-bit offsets from the run's REF_X and REF_Y, clamped to +-(2^17 - 1)
(fit engine description, Points), with the flags found, placed and non-zero weight.
At the end of a run the entries 0 to N-1 already hold the last iteration's points and flags, so the
fit engine's routines and microprogram are unchanged:

* run_start clears the flags of every entry, so entries N and above read as not found after any
  run.
* In every iteration each caliper delivers an edge point or "no edge". The edge write sets or
  clears found, clears the weight flag and, for a found point only, writes the point. EDGE then
  writes the weight flag from the point's Tukey weight against the previous fit, which is 1.0 for
  every found point of iteration 0.
* REPLACE writes the re-placed centre into the entry (placed set, found and weight flag cleared)
  before the caliper's next edge arrives. The final pass runs REPLACE over every entry with the
  mode port at 1, which branches to the spread before the PLACE write, so it leaves each entry as
  the last iteration wrote it.
* A failed solve ends the run, so the store keeps the iteration whose solve failed.

The entry of a caliper that found no edge still holds an older point, its previous edge point or
its re-placed centre. The readout masks x and y to 0 there, so that software sees no stale
coordinate.

The points stay relative to the reference. Frame coordinates would need the run's reference
latched, 36 scan flops that the full outline has no room for, or would be wrong once REF_X or
REF_Y is written after the run (design review, case 39). Software adds the reference that it
wrote for the run.

Run count
---------

The control unit counts run starts in 4 bits, modulo 16, on run_start, which only a RUN with a valid
model raises. A bad command or a RUN with the model not valid, which end in an error header,
therefore leave the count and the store as they were. The counter is behind its own clock gate and
clears on ``rst_n``. Both words of every EDGE register carry it, because a readout of 16 calipers
takes 32 ring accesses and a RUN can be taken whenever the engine is idle. A readout whose words
carry two counts was interrupted by a run (design review, case 42).

Read path
---------

An EDGE read is taken only while the engine is idle. In its access cycle it raises point_load, which
loads the fit engine's store index register (index_q) with i. The store's read mux then shows entry
i, and one cycle later the control unit registers word 0 or word 1, with the run count and the mask,
through the read data mux and register that every other register uses. An EDGE read while the engine
is busy is refused with status 1 and returns 0, and the store's index stays with the engine.

The access cycle can be the cycle in which a command is taken at the command port. The engine is not
busy yet, so the read is taken. The command goes to state CHECK on the next edge, and run_start,
registered from CHECK, is high in the second cycle after the command. Its edge clears the store's
flags and advances the run count. The read data are registered at the end of the first cycle after
the command, so the read returns the previous run's word with status 0. An index switched on busy
instead would hand the store to the engine's index in exactly that cycle (design review, case 41).
The assertion load_while_idle in ``rtl/fit_engine.sv`` checks that a load never meets an active
engine: no run, no routine running or starting, no offered edge point and no run_start.

The engine is not busy during a memory test, and the test does not use the store, so an EDGE
read then is done as when idle.

Area budget
-----------

The readout adds no register array and no adder. It reuses the store's read mux and the control
unit's read data mux and adds the address decode, the 6-bit load of the store index, the
18-bit select of x or y with its mask, the 4-bit run counter with its clock gate, one access flag
and the status term.

The full outline's core is frozen (`RTL freeze`_), and release 3.0 fills 53.93% of it at the
floorplan, as the floorplan check measures it, against the band's ceiling of 54.00%::

   core                          2,128.80 x 1,307.88 um = 2,784,215 um2
   54.00% of the core                                     1,503,476 um2
   53.93% of the core                                     1,501,527 um2
   room under the ceiling                                about 1,950 um2

The release budgets everything the readout adds at about 1,800 um2 at the floorplan. 300 nand2_1
cells alone would reach 54.008% (design review, case 40). The budget keeps about 150 um2 in hand,
about what the rounding of the 53.93% can hide (0.005 point of the core is 139 um2). The budget is
checked with ``make floorplan-check`` on the full outline at the first synthesis, before any layout.
An overrun is recovered in the RTL or in the synthesis settings of logic off the critical paths, and
never by cutting function. The compact outline fills 64.00% of its core against its own band's 65%,
so the full outline sets the budget.

Verification
------------

After each run of the main case files the testbench reads every EDGE word and compares it with
the model, which keeps the last run's store and counts the valid run starts. One case writes
REF_X and REF_Y after a run and before the reads. The testbench adds these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - edge_sweep
     - An EDGE read swept across each cycle around a RUN command: status 0 with the previous run's
       word up to the cycle the command is taken, status 1 from the next. load_while_idle is
       active in every run.
   * - edge_interrupt
     - A RUN taken in the middle of a readout, whose words then carry two run counts
   * - edge_busy
     - EDGE reads while busy (status 1, data 0, STATUS[2] unchanged) and EDGE writes while busy
       (status 1, STATUS[2] set)
   * - edge_resets
     - ``rst_n`` alone, which zeroes every EDGE word and the run count, and ``ring_rst_n`` alone,
       which changes none

The design check allows twelve runs of the main bench, so each of the four tests runs after an
existing test in one of the twelve runs (verification record, release 4.0). The floorplan check of
the first synthesis read the full outline at 53.97% (run record readout-layout).

Fit engine corrections (release 4.1)
====================================

Release 4.1's fit engine solves as the fit engine description gives it. Against release 4.0 the
user sees these rules:

* Centre range: a circle whose centre lies less than 2^18 T (4096 px) from the reference in x and
  in y is fitted. A centre 4096 px or more from the reference in x or in y ends the solve with fit
  failed, before any result word is written (fit engine description, Points and Checks).
* Spread check: the solve fails when the spread of the points is not above the floor F =
  FIT_FLOOR / 64 px^2 by more than an allowance for its own rounding (det <= F^2 + E fails a
  circle, h <= F + 8 a line). Every singular set of points therefore fails, also with FIT_FLOOR =
  0: collinear points for a circle, coincident points or points with isotropic second moments for
  a line. With FIT_FLOOR = 0 an arc narrower than about 20 degrees with the reference at its centre
  can fail as well (fit engine description, Checks).
* Sign rules: the line's direction word keeps the sign rule on the rounded 1.14 words, tx > 0, or
  tx = 0 and ty > 0, so an exactly vertical line reads 0x00004000 (Line and Results); the
  re-placement turns the direction round by the sign rule on the direction as rounded to 1/64
  (Re-placement).

Every result word of every case of release 4.0 is as it was, and so are the pins, clocks, modes,
port budgets, supplies, register map and STATUS[31:24] (0x40). The fit engine's cycle figures are
those of the generated program walked path by path (fit engine description, Routines), each at or
below release 4.0's program but for a solve that fails its range check, which waits for its
reciprocal, and the refit stays within 250 + 24 N cycles. The program has 453 words and uses 30
registers.

Floorplan, clock tree and power
===============================

The floorplan (SRAM row, channels, logic band and sliced arrays), the clock tree with its SRAM
clock advance, and the power grid are specified in the floorplan description (floorplan.rst).

Synthetic frames
================

The testbench and the reference model draw their frames from one integer formula, so a case file
carries eight parameter words instead of pixels. The frame shows a backlit shaft: a dark disc (the
shaft seen end-on) or a dark half-plane (seen side-on) on a bright background, with a linear blur
ramp across the edge, deterministic noise, and an optional dark dust square that produces outlier
edges.

Parameter words
---------------

Bits not listed must be zero. Coordinates of the origin are in 1/64 px, like frame
coordinates, but signed so that a centre may lie outside the frame.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - word
     - bits
     - field
   * - 0
     - [0]
     - kind K (0 circle, 1 line)
   * -
     - [13:8]
     - blur width B in pixels (0 to 63, 0 gives a sharp step)
   * -
     - [23:16]
     - noise amplitude A in grey levels (0 to 255)
   * - 1
     - [31:0]
     - ox: circle centre x, or x of a point on the line (signed, 1/64 px)
   * - 2
     - [31:0]
     - oy: circle centre y, or y of a point on the line (signed, 1/64 px)
   * - 3
     - [19:0]
     - circle: radius R (unsigned, 1/64 px, at least 64)
   * -
     - [15:0], [31:16]
     - line: normal nx and ny (signed, 1/16384)
   * - 4
     - [11:0], [27:16]
     - background level G and foreground level F
   * - 5
     - [11:0], [23:12], [31:24]
     - dust square left column DX, top row DY and size DS in pixels (DS = 0: no dust)
   * - 6
     - [31:0]
     - seed S (unsigned)
   * - 7
     - [11:0], [27:16]
     - frame width FW and height FH in pixels

The origin words must satisfy abs(ox) < 2^22 and abs(oy) < 2^22. The line normal should be a unit vector
(nx^2 + ny^2 close to 2^28) for the ramp to be B pixels wide, but the formula uses the values as
given.

Pixel formula
-------------

Every quantity is a signed 64-bit integer and no intermediate value exceeds 2^62 in magnitude.
The only division is ``a div b`` with a >= 0 and b > 0, which truncates (equal to floor here).
``>>`` is an arithmetic right shift (floor division by a power of two, also for negative values),
and ``low32(p)`` is p - ((p >> 32) << 32), applied only to non-negative p.

The pixel at column X and row Y (0 <= X < 4096, 0 <= Y < 4096) is computed as follows. Where
X >= FW or Y >= FH, the whole 16-bit lane is 0 and nothing else is computed.

#. Offsets from the origin, in 1/64 px::

      dx = 64*X - ox
      dy = 64*Y - oy

#. Signed distance numerator N and its scale U per pixel of distance. For a circle, N/(128 R) is
   the distance from the circle in pixels to first order (the squared distance, linearised at the
   radius), and for a line N/U is the exact distance from the line::

      circle: N = dx*dx + dy*dy - R*R     U = 128*R
      line:   N = dx*nx + dy*ny           U = 2^20

#. Edge level E, a ramp centred on the edge and B pixels wide, with F on the side where N < 0
   (inside the disc)::

      if B = 0:          E = (N >= 0) ? G : F
      else:
        T = 2*N + B*U
        D = 2*B*U
        if T <= 0:       E = F
        else if T >= D:  E = G
        else:            E = F + (((G - F) * ((T * 4096) div D)) >> 12)

#. Dust. If DS > 0 and DX <= X < DX + DS and DY <= Y < DY + DS, then E = F.

#. Noise hash, all values unsigned below 2^32 (xor written ``^``)::

      h = S ^ (X + (Y << 12))
      h = low32(h * 0x2C1B3C6D)
      h = h ^ (h >> 15)
      h = low32(h * 0x297A2D39)
      h = h ^ (h >> 12)

#. Noise and clamp::

      n = (((h >> 16) * (2*A + 1)) >> 16) - A        (n lies in -A .. A)
      pixel = min(max(E + n, 0), 4095)

#. The 16-bit lane carries the pixel in bits [11:0] and h >> 28 in bits [15:12]::

      lane = ((h >> 28) << 12) + pixel

The upper four bits are noise on purpose. The engine must ignore them, and a fault that lets them
into a sample shows up as a mismatch against the model.

The testbench serves a tile request (x, y) as rows Y = y to y + 63, each as eight beats of
columns X = x + 8m to x + 8m + 7 (lane k of beat m is column x + 8m + k).

Example values
--------------

The two frames below check an implementation of the formula. The first is a circle in a 256x256
frame with B = 3 and A = 20. Its words and its lanes along row Y = 90 for X = 35 to 47 are::

   words: 00140300 00001914 00001680 00000f00 012c0ed8 00000000 00000005 01000100
   lanes: aedd feec aede 8eda ce18 195d 84e3 c137 3120 6128 111b 311f d139

The second is a line through (100, 0) with normal (0.866, 0.5), B = 4 and no noise. Its words
and its lanes along row Y = 0 for X = 94 to 105 are::

   words: 00000401 00001900 00000000 2000376d 012c0ed8 00000000 00000000 01000100
   lanes: 312c 212c 012c 912c 3216 050c f802 caf7 4ded 3ed8 4ed8 1ed8

Size
====

We counted cells at the first synthesis of the whole design and again after the fit engine's last
change. Logic cells are counted as the sign-off size check counts them, without buffers and tie
cells, with flip-flops and clock gates included. The synthesis script keeps every register the RTL
names.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Unit
     - First synthesis, CALIPERS = 32
     - Before the gates, CALIPERS = 16
     - Plan
   * - u_fit
     - 22,450
     - 16,798
     - 12,000
   * - u_model
     - 6,700
     - 3,791
     - 4,000
   * - u_sequencer
     - 3,775
     - 3,812
     - 1,000
   * - u_profile
     - 3,614
     - 3,622
     - 5,500
   * - u_edge
     - 2,367
     - 2,249
     - 2,000
   * - u_sampler
     - 2,268
     - 2,249
     - 2,500
   * - u_loader
     - 1,776
     - 1,759
     - 2,500
   * - u_control
     - 1,431
     - 1,200
     - 500
   * - u_ring
     - 1,300
     - 1,101
     - 500
   * - u_tiles
     - 909
     - 913
     - 1,000
   * - top and reset synchronizers
     - 191
     - 157
     -
   * - Total
     - 46,791
     - 37,651
     - 31,000

Before the clock gates the total was 37,651 at CALIPERS = 16, 39,881 at 24, 41,875 at 32 and
45,951 at 48, about 260 cells a caliper. CALIPERS is therefore set to 16, the legal setting nearest
the plan. The design was then about 6,700 cells (21%) over the plan's 31,000, and nothing was
padded or cut to change that. Most of the excess was in three units:

* the fit engine (+4,800): the microprogram ROM of 443 words, the 31-entry register file and the
  shared multiplier with its operand normalization are larger than planned;
* the sequencer (+2,800): the library has no enable flip-flop, so every held register of the
  caliper setup needs a hold multiplexer;
* control and the ring node (+1,300): the register file, the command and result skid registers
  and the mailbox's held words on both sides of the crossing.

The clock gates added after the RTL freeze (see `RTL freeze`_) removed the hold multiplexers of
1,448 flops. The sign-off run of the gated RTL counts 35,056 logic cells (36,812 synthesized cells
with buffers and tie cells), 13% over the plan, against 37,613 before the gates. The unit table
above was counted before the gates and was not counted again by unit.

The planned size of this specification is therefore corrected to the count measured at
CALIPERS = 16 on the RTL as it stands: 35,056 logic cells. The limits' cells figure of 62,000 is
not a planned size. It sets the ceiling of the sign-off size check, which allows 1.5 times it
(93,000 synthesized cells).

Release 2.0 is synthesized at 7.40 ns. Before the fetch ahead its synthesis counted 36,619 logic
cells, and with it 36,681 (38,443 cells with buffers and ties), against 36,249 for release 1.2's RTL
resynthesized at 8.51 ns (run records grade-layout and eco2-layout).

RTL freeze
==========

The RTL is frozen at commit cc77b6d (CALIPERS = 16). From then on an RTL change needs a reason from a
report, a review finding or a failing test. At the freeze every bench run passes, the runs together
cover 99.5% of the RTL's lines and 98.2% of its branches, and the mutant draws pass.

The outline is frozen with it. The floorplan generator (``flow/floorplan.py``) run on the synthesized
netlist of the frozen RTL gives the same outline as the layout runs use:

* cells at the floorplan 835,041 um2 (37,615 cells without buffers, the 8,782 flip-flops counted at
  their scan twins' area) and SRAMs 637,759 um2, 1,472,800 um2 in all;
* at 53% this needs a core of about 2,778,900 um2; with the core about 60 um narrower and shorter
  than the outline (the ring margin, with the core origin snapped to 30.24 um) and the outline's
  width 1.6 times its height, the generator steps the height up to 1,368.15 um;
* outline 2,189.04 x 1,368.15 um (1.6:1, long side north), 2,994,935 um2; core 2,128.80 x
  1,307.88 um, so cells and SRAMs fill 52.9% of it.

The die area of 2,994,935 um2 joins the limits as a goal (die_area_um2), with the die's width and
height.

The RTL changed once after the freeze. The clock gating count on the final netlist (run record
clock-gating) found 1,412 flops in register groups that load under one enable without a gate,
against the requirement of clock gating throughout. Commits 11d45bb to 1de7350 put those groups
behind gates and change no register's value on any cycle. Every bench run passes on the new RTL,
coverage is 99.6% of lines and 98.3% of branches, and the mutant draws pass. The outline stays
frozen: the gated netlist fills 52.1% of the same core at the floorplan, within the 53% +- 1 that
the floorplan check allows. The RTL is frozen again at 1de7350.

The RTL of release 2.0 is frozen at 416b9f1, the commit of the fit engine's fetch ahead. It is the
merged RTL of release 1.2 (run record grade-sources) with that one change. From then on an RTL
change needs a reason from a report, a review finding or a failing test. The outline is not derived
again for the grade. It is release 1.2's, and the grade's sign-off holds the pins, their order and
the outline to a pin-and-outline DEF written from release 1.2's final DEF.

The RTL of release 2.1 is frozen at 92c53f2, once the first placement at 7.40 ns had read the
steering path: from the one-hot select registers into the sampler's first registers -0.384 ns at
the slow corner with ideal clocks, against -1.121 ns from release 2.0's sideband, both before the
setup repair that follows the clock tree (run record power-layout). It is release 2.0's RTL with the
changes of `Power recovery (release 2.1)`_. The locked bench passes on it with release 2.0's cycle
figures. Each group of changes was also run beside release 2.0 in every bench run before it was
merged, with every output equal on every cycle (verification record, section Release 2.1).

Test plan
=========

The self-checking testbench (tb/) is written from this specification and the interface
specification. It reads the case files in tests/cases, which the case generator
(tests/gen_cases.py) writes from the reference model (model/), and compares every ring response
and result word with them. Each case file also has a list of its tile requests in order. A case
file sets every register and entry that it reads, so the files can run in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case file
     - Covers
   * - workload
     - A circle model of CALIPERS calipers, mostly 64x8, over 4 iterations, then a line model of
       eight 64x8 calipers facing both ways
   * - limits
     - L = 5 and 64, W = 1 and 16 in a 16-caliper model over 2 iterations, a 1-caliper model
       (which cannot solve), a 2-caliper line and a 3-caliper circle over 4 iterations. A caliper
       near the shaft centre that never finds its edge over 3 iterations, so that its later
       re-placements start from its previous re-placed centre. The 16-caliper circle over 2
       iterations with the fit reference half a pixel off, so that each stored point is
       re-placed from both values of its bit 5. Calipers whose boxes touch each
       border of a 720 x 700 frame, cross each border and cross a corner, and a shaft in the far
       corner of a 4095 x 4095 frame whose edge points lie more than 2048 px from the fit
       reference
   * - geometry
     - 64x8 calipers at 0, 45, 90, 180 and 270 degrees and 64x16 at 30 degrees with fractional
       centres and no saturation, a 64x16 caliper re-placed near 13 degrees with its samples
       saturated, and a dust edge 33 px off the contour on caliper 0 in iteration 1 with the
       contour edge found in iteration 2. A circle of 15 calipers near the diagonals of a disc
       (a weight sum just under 2^20) and four of them over 2 iterations with Tukey weights just
       under 1.0, an arc of 21 degrees of R 1100 px with the reference on the arc, and an exactly
       vertical line
   * - profile
     - Back-to-back 64x16 calipers with edges at bins 2 and 61, a 32-bin caliper after a bright
       64-bin one, L = 4 refused and L = 5 measured, a 5x1 caliper right after a 64x16 one, an edge
       before bin 1 with no local maximum, 64-bin calipers with edges at bin 61 next to the
       replicated column and row, once with whole-pixel and once with fractional positions, and
       single-line calipers across a faint blurred edge, whose weak, lopsided peaks move the
       low bits of the sub-pixel offset
   * - singular
     - A 3-caliper circle with one edge missing, a good circle against a determinant floor of
       2^23 (which saturates), an empty frame, every residual above the Tukey constant, a circle
       whose centre lies more than 4096 px from the reference, a line through points with
       Cxx = Cyy and Cxy = 0, a line through two identical points and a circle through three
       collinear points, each ending with "fit failed"
   * - registers
     - Every register written and read back, read-only and unmapped addresses, every caliper
       entry, every entry just inside and just past the span limit on each axis, illegal entries
       refused, commands other than RUN and RUNs with the model not valid

The generator checks that each case shows what it is meant to (for example that the dust edge is
taken in iteration 1 and the contour edge in iteration 2) and fails otherwise. Because its expected
words come from the model, which runs the fit engine's own program, it also holds the fits of the
geometry and singular runs named above to figures of their own: a double-precision fit of the edge
points that the calipers found, within the fit engine description's Accuracy tables, the fail
rule of its Checks, or the sign rule of its Line section. ``make cases-check`` writes the cases
again, compares them with tests/cases and runs the model's unit tests (model/test_fit.py holds the
same kinds of sets as fixed points). The testbench's own
runs add what a case file cannot express:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - workload
     - The workload case with the figures of `Throughput and refit`_, and the activity for power
   * - stream_errors
     - Stale-tag beats, tlast early and late, DMA gaps and tile request stalls
   * - busy
     - Result backpressure, a command and ring accesses while a run is in progress
   * - engine_reset
     - ``rst_n`` alone at beat 200 of a tile with a second request accepted, in the cycle of a
       tile request handshake, and a command in the first cycle after reset, each followed by the
       cases again
   * - ring_reset
     - ``ring_rst_n`` alone in mid-frame and at every clk offset of a mailbox handshake, and a
       frame in the first ring_clk cycle after release
   * - reset_lengths
     - Each reset alone and both together at the minimum length of 160 ns, in mid-run
   * - forwarding
     - Frames for other nodes and responses forwarded around the ring, then the cases, a second
       request while one is pending (twice), and that second request moved one ring_clk cycle
       later at a time until the first response is ready before it ends, so the status-4
       response waits behind it
   * - stalls
     - The geometry case with DMA gaps, tile request stalls, result backpressure and a DMA
       first-beat latency of 3 cycles
   * - limits, geometry, profile, singular
     - Each case file alone, at the testbench's default timing

Memory test runs
----------------

Release 1.1 adds the memory test to the testbench. The workload run ends with a full test of every
array, after its 1.0 checks, and prints the test's length as mbist_cycles, counted at the command
port from the cycle cmd_ready is held off to the cycle it rises again (11,787, five more than the
11,782 from the accepted start to done). Every other 1.0 run is unchanged. The bench's own model of
the SRAM macro, which behaves as the kit's, asserts on every macro in every run that A_MEN and
A_BIST_MEN are low at the clock edges on either side of a change of A_BIST_EN, and that no write
asks for read data. A second bench of the same top (``tusker_cge_mbist_tb``) has these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - clean
     - A full test on every array and on chosen passes and arrays, the count and spacing of the
       operations on each macro, and a measurement run exact against the model afterwards
   * - faults
     - One fault in each array in turn, each with its report computed by the bench's own
       reference of the algorithm, then one stuck bit per array in every bit position
   * - registers
     - Reset values, read-only refusals, every settings field, starts with no pass or no array, the
       array mask, two arrays failing on one read, and the report kept until the next start
   * - race
     - Writes and a command during a test, writes during a tile load, a start after a run's last
       tile, and a start and a settings write swept across every cycle around a RUN command, each
       followed by a measurement run exact against the model
   * - engine_reset
     - ``rst_n`` alone at 160 ns at several points of a test, A_BIST_EN low by the third edge, no
       operation after the reset, then a measurement run
   * - ring_reset
     - ``ring_rst_n`` alone at several points of a test, which runs to its end, then a measurement
       run
   * - unmapped
     - The unmapped case file (reads and writes of 0x00A to 0x01F, 0x024 to 0x0FF and past the
       caliper table, each refused with status 2). From release 4.0 its probe at 0x200 reads
       EDGE_0 word 0 with status 0.

The faults run places these faults. Each is reported with the array, element, background, address
and failing bits below, as the bench's reference computes them from the specification:

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 12 10 12

   * - Array
     - Fault
     - Passes run
     - Element
     - Address
     - Failing bits
   * - 0
     - Bit 5 of word 0x0A3 stuck at 0
     - solid
     - M2, solid
     - 0x0A3
     - 0x00000020
   * - 1
     - Bit 18 of word 0x15C stuck at 1
     - checkerboard, M6
     - M1, checkerboard
     - 0x15C
     - 0x00040000
   * - 2
     - Bit 27 of word 0x1F0 cannot rise
     - checkerboard
     - M3, checkerboard
     - 0x1F0
     - 0x08000000
   * - 3
     - Bit 0 of word 0x067 cannot fall
     - all
     - M3, solid
     - 0x067
     - 0x00000001
   * - 4
     - A rise of bit 12 (not compared) inverts bit 11 of its word 0x123
     - checkerboard
     - M1, checkerboard
     - 0x123
     - 0x00000800
   * - 5
     - A rise of bit 9 of word 0x0C8 inverts bit 9 of word 0x0C7
     - solid, M6
     - M2, solid
     - 0x0C7
     - 0x00000200
   * - 6
     - Accesses to 0x011 also reach 0x1EE (decoder)
     - checkerboard
     - M4, checkerboard
     - 0x1EE
     - 0x0FFF0FFF
   * - 7
     - Mask bit 26 does not mask
     - M6
     - M6
     - 0x001
     - 0x04000000

Coverage and mutants
--------------------

Sign-off counts line and branch coverage over all runs and draws mutants from the RTL. A mutant
that survives gets a better test, and the RTL is never changed to remove one. A few points can't
be reached through the ports, or only with inputs that this specification excludes:

* The edge-point clamp of the edge locator (both arms that clamp). A peak needs bins k-2 to k+2
  untainted, so bins k-1 and k+1 lie inside the tile, and the edge point lies between them. With a
  unit direction every edge point is therefore at least 1 px inside the frame, and never near 0
  or 2^18 - 1.
* The divider's guard against a negative divisor. The solve checks that the weight sum and the
  determinant are positive and normalizes both into [2^22, 2^23) before it divides, so bit 23 of
  the divisor is never set.
* A frame narrower or lower than 64 px. The specification excludes it, so the limit of the tile
  origin for such a frame is not tested.
* The word counter reset of the fit engine's result stream. The counter wraps to 0 on the same
  edge that ends the stream, and nothing else writes it, so the reset at the start of a stream
  can't change an output.
* The reset of the control unit's register access flag (``access_q``). The ring node is reset with
  it and reads its answer only in a state that it can't reach in the first cycle after a reset, so
  no port shows a flag that starts unknown.
* The reset of the control unit's bad-command flag. It is loaded on the edge that takes a command,
  before anything reads it.

From release 2.0 a third testbench of the same top (``tests/bench``) drives the control unit
through the ports: the result port held with its last word in the skid register, the model count
and opcode checks, the release of each reset with and without test_mode, and a reset with clk held
low in test mode. It catches two of the three mutants that release 1.2's control-only draw left at
seed 4 (``skid_valid`` without its reset, ``result_valid && result_last`` held at 1), and the third,
``access_q`` without its reset, is the point above.

runs/verification.rst records the runs, the figures and the disposition of every survivor.

