==================================
Tusker-CGE interface specification
==================================

Tusker-CGE has five interfaces: the tile request and tile stream to the frame-store DMA on the
north edge, the command and result ports to the inspection sequencer on the east edge, and the
register ring on the west edge, beside the test pins. All of them but the ring run on ``clk``. The
ring runs on ``ring_clk`` and reaches the clk domain through a mailbox inside the ring node. This
document states what is seen at the ports and in the registers. The function behind them is in
the specification (specification.rst), and the fit engine's result words are in the fit engine
specification (fit_engine.rst).

Every valid/ready interface follows the usual rule: a word is transferred on a rising edge of its
clock where both valid and ready are high, and a sender keeps valid and the word stable until that
edge. The engine keeps this rule on every port it drives.

Ports
=====

Reset values hold while the port's own domain is in reset and until its ``reset_sync`` releases
it. tile_tready and cmd_ready are first high in the cycle after the clk domain's ``reset_sync``
lets go, that is after the third rising clk edge after rst_n rises. Inputs marked registered go
straight into a flip-flop at the pin.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - clk
     - in
     - 1
     - 
     - 
     - Engine clock, 117.5 MHz (8.51 ns)
   * - rst_n
     - in
     - 1
     - async
     - 
     - Active-low reset of the clk domain, shared with the DMA channel and the command peer
   * - ring_clk
     - in
     - 1
     - 
     - 
     - Ring clock, 25 MHz (40 ns), asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - 
     - Active-low reset of the ring_clk domain, shared with the ring master and every node
   * - tile_tdata
     - in
     - 128
     - clk
     - 
     - Eight pixels of one beat, lane k in bits [16k+15:16k], pixel in bits [11:0] (registered)
   * - tile_tuser
     - in
     - 2
     - clk
     - 
     - Tag of the tile request this beat belongs to (registered)
   * - tile_tvalid
     - in
     - 1
     - clk
     - 
     - Beat valid (registered)
   * - tile_tlast
     - in
     - 1
     - clk
     - 
     - Last beat of a tile, expected on beat 512 (registered)
   * - tile_tready
     - out
     - 1
     - clk
     - 0
     - Beat ready. High on every cycle out of reset
   * - tile_req_valid
     - out
     - 1
     - clk
     - 0
     - Tile request valid
   * - tile_req_tag
     - out
     - 2
     - clk
     - 0
     - Tag of the request, returned on tile_tuser with every beat of its tile
   * - tile_req_x
     - out
     - 12
     - clk
     - 0
     - Tile origin column tox in pixels
   * - tile_req_y
     - out
     - 12
     - clk
     - 0
     - Tile origin row toy in pixels
   * - tile_req_ready
     - in
     - 1
     - clk
     - 
     - Request accepted by the DMA
   * - cmd_valid
     - in
     - 1
     - clk
     - 
     - Command valid (registered)
   * - cmd_data
     - in
     - 32
     - clk
     - 
     - Command word (registered)
   * - cmd_ready
     - out
     - 1
     - clk
     - 0
     - Command ready, high on alternate cycles while the engine is idle (see Command port)
   * - result_valid
     - out
     - 1
     - clk
     - 0
     - Result word valid
   * - result_data
     - out
     - 32
     - clk
     - 0
     - Result word, header first
   * - result_last
     - out
     - 1
     - clk
     - 0
     - Last word of the result
   * - result_ready
     - in
     - 1
     - clk
     - 
     - Result word accepted by the sequencer
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - 
     - Ring byte valid (registered)
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - 
     - Ring byte (registered)
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 0
     - Ring byte valid toward the next node
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - 0
     - Ring byte toward the next node
   * - scan_en
     - in
     - 1
     - 
     - 
     - Scan shift enable. Also opens every clock gate and holds the SRAM enables off
   * - test_mode
     - in
     - 1
     - 
     - 
     - Scan mode. Bypasses both reset synchronizers, so the reset pins act directly
   * - scan_in
     - in
     - 9
     - 
     - 
     - Scan chain inputs, chains 0 to 7 on clk and chain 8 on ring_clk
   * - scan_out
     - out
     - 9
     - 
     - 0
     - Scan chain outputs, same order as scan_in

Every output comes straight from a flip-flop. Two inputs feed logic before a flip-flop:
tile_req_ready, which ends the request in the cycle after its handshake, and result_ready, which
advances the result output register. In functional mode test_mode and scan_en are 0.

Tile request and tile stream
============================

The engine asks for one 64x64-pixel tile per caliper and iteration, on the caliper's actual
position (specification, Tile origin). A request carries the tile's origin in pixels and a 2-bit
tag. Tags count up by one for every request from 0 after ``rst_n`` and wrap at 3.

The DMA answers a request with exactly 512 beats in raster order. Row r of the tile is beats 8r
to 8r+7, and lane k of beat m within a row holds pixel column 8m+k. Every beat carries the
request's tag on tile_tuser, and tlast is set on beat 512 only. Beats of one tile may have gaps
between them. Tiles are sent in the order they were requested.

* The engine keeps at most two requests outstanding, that is, accepted and not yet streamed to
  their 512th beat. It raises tile_req_valid for a third only after the first tile's last beat.
* tile_req_valid stays high with a constant request until tile_req_ready is seen high, and falls
  in the next cycle unless a new request follows.
* tile_tready is high in every cycle out of reset, so the DMA is never stalled. Each beat is
  either written into the tile buffer or dropped.
* A beat is written when its tag equals the tag of the oldest outstanding request. It then counts
  toward that tile, whose 512th such beat completes it.
* A beat with any other tag is dropped and sets the tile stream error flag. This covers stale
  beats left from before a reset, beats with no request outstanding, and beats of a request whose
  handshake has not yet happened.
* A tile ends on its 512th written beat whatever tlast says. tlast on an earlier beat, or tlast
  low on beat 512, sets the tile stream error flag and changes nothing else.

The tile stream error flag is cleared when a run starts and is reported in the run's header. A
run whose tile had a missing or extra beat has misaligned samples, and its result must be
discarded.

Command port
============

A command is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - opcode
     - 0x1 RUN. Every other value is a bad command
   * - [27:8]
     - 
     - Ignored
   * - [7:0]
     - tag
     - Copied into the result header

cmd_ready comes from a flip-flop and is high only on alternate cycles, because the command pins are
registered and a transfer is seen one cycle after it happens. It is first high in the cycle after
the first cycle in which nothing holds it low (STATUS[0] low, no memory test running and no start
of one waiting on the register bus, ``reset_sync`` released), and then on every other cycle.
cmd_ready is low from the cycle after a command is taken until the result's last word has been
accepted. A command offered during that time waits at the port. Every command, the bad ones
included, gives exactly one result.

The model is checked right after a RUN is taken. When it is not valid (CONFIG's
caliper count N is 0 or over CALIPERS, or an entry 0 to N-1 is not valid), the result is a single
error header with the model invalid flag and no tile is requested. Otherwise the run starts.

Result port
===========

A result is a header word followed by the fit engine's body words (fit engine specification,
Result words). result_last marks the final word. An error result is the header alone, with
result_last set.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - format
     - 0x1 circle, 0x2 line (CONFIG kind), 0xF error
   * - [27:24]
     - 
     - 0
   * - [23:16]
     - tag
     - Tag of the command
   * - [15:8]
     - found
     - Edge points found in the last iteration (0 in an error header)
   * - [7:6]
     - iterations
     - Iterations done minus one (0 in an error header)
   * - [5]
     - bad command
     - The opcode was not RUN (error header)
   * - [4]
     - model invalid
     - A RUN found the model not valid (error header)
   * - [3]
     - samples saturated
     - A sample position was clamped to its tile during the run
   * - [2]
     - tile stream error
     - A stale-tag beat, or a tlast not on beat 512, during the run
   * - [1]
     - moment saturated
     - An edge point was clamped to +-(2^17 - 1) T of the reference during the run (fit engine
       description, Points)
   * - [0]
     - fit failed
     - A solve failed, and the body holds the previous fit

result_ready may be held low for any number of cycles. result_valid, result_data and
result_last then hold their word, and the words behind it wait in a skid register and in the fit
engine, so no word is lost or sent twice. The engine is busy until the last word is accepted.

Register map
============

Registers are 32 bits wide at 10-bit word addresses, reached over the ring. Fields not listed read
0. Every register, every caliper entry and every valid bit is 0 after ``rst_n``. ``ring_rst_n``
changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 7 65

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7C6E0000 + CALIPERS
   * - 0x001
     - STATUS
     - RW
     - [0] busy, [1] model valid, [2] refused write (sticky, write 1 to clear), [13:8] status flags
       of the last header sent, [31:24] revision (read-only)
   * - 0x002
     - CONFIG
     - RW
     - [0] kind (0 circle, 1 line), [5:4] iterations minus one, [13:8] caliper count N
   * - 0x003
     - FRAME
     - RW
     - [11:0] frame width, [27:16] frame height, in pixels (64 or more each)
   * - 0x004
     - REF_X
     - RW
     - [17:0] fit reference x (12.6)
   * - 0x005
     - REF_Y
     - RW
     - [17:0] fit reference y (12.6)
   * - 0x006
     - TUKEY_C
     - RW
     - [15:0] Tukey constant c in 1/64 px
   * - 0x007
     - TUKEY_RECIP
     - RW
     - [15:0] 1/c in the fit engine's format
   * - 0x008
     - THRESHOLD
     - RW
     - [19:0] least peak strength g
   * - 0x009
     - FIT_FLOOR
     - RW
     - [23:0] floor of the solve's spread check (fit engine description, Checks)
   * - 0x020
     - MBIST_CONTROL
     - RW
     - Memory test control, release 1.1 (see `Memory test registers`_)
   * - 0x021
     - MBIST_STATUS
     - RO
     - Memory test status, release 1.1
   * - 0x022
     - MBIST_FAIL_WHERE
     - RO
     - First failure: array, element, background and address, release 1.1
   * - 0x023
     - MBIST_FAIL_BITS
     - RO
     - First failure: failing bits, release 1.1
   * - 0x100 + 2i
     - CAL_i word 0
     - RW
     - Caliper entry i, word 0, for i < CALIPERS
   * - 0x101 + 2i
     - CAL_i word 1
     - RW
     - Caliper entry i, word 1. The write checks the entry
   * - 0x200 + 2i
     - EDGE_i word 0
     - RO
     - Edge point of caliper i, word 0, for i < CALIPERS, release 4.0 (see `Edge point
       registers`_)
   * - 0x201 + 2i
     - EDGE_i word 1
     - RO
     - Edge point of caliper i, word 1, release 4.0

STATUS[0] is high from the cycle after a command is taken until its last result word is accepted.
STATUS[1] is high when 1 <= N <= CALIPERS and entries 0 to N-1 are valid. STATUS[2] is set by any
write refused because the engine is busy, and not by a refused read. It is cleared by ``rst_n`` and
by a write to STATUS with bit 2 of the data at 1. Such a write ends with status 0 and changes no
other bit, and a write with bit 2 at 0 changes nothing. While a command is being processed a STATUS
write is refused with status 1 like any other write, and so sets STATUS[2] itself. STATUS[31:24]
holds the revision of the design and ignores writes. ID stays 0x7C6E0000 + CALIPERS in every
release, because programs take CALIPERS from ID[15:0].

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - STATUS[31:24]
     - STATUS write while idle
   * - 1.0, 1.1
     - 0x00
     - Refused with status 2. Only ``rst_n`` clears STATUS[2]
   * - 1.2 to 3.0
     - 0x12
     - Done with status 0. Bit 2 at 1 clears STATUS[2]
   * - 4.0, 4.1
     - 0x40
     - Done with status 0. Bit 2 at 1 clears STATUS[2]

Every access ends with one of three statuses, which the ring response carries.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done. A read returns the register, a write has taken effect
   * - 1
     - Refused because the engine is busy: any write, and from release 4.0 a read of an EDGE
       register. Nothing changed, and a refused read returns 0
   * - 2
     - Refused: unmapped address (read or write), write to a read-only register, or an illegal
       caliper entry.
       A refused read returns 0. Addresses 0x00A to 0x01F, 0x024 to 0x0FF, 0x100 + 2 x CALIPERS to
       0x1FF and 0x200 + 2 x CALIPERS to 0x3FF are unmapped (in release 1.0, 0x020 to 0x023 too,
       and before release 4.0, 0x200 to 0x3FF whole)

A write while busy gets status 1 whatever its address. A read never changes anything, and every
read is allowed at any time except a read of an EDGE register while the engine is busy.

Memory test registers
=====================

Release 1.1 adds four registers for the memory test (specification, Memory test). They read their
reset values after ``rst_n``, and ``ring_rst_n`` changes none of them. Reads always end with status
0. Writes to MBIST_STATUS, MBIST_FAIL_WHERE and MBIST_FAIL_BITS are refused with status 2, as for
ID, or with status 1 while the engine is busy, as every write then is.

.. list-table:: MBIST_CONTROL (0x020), reset value 0x0000FF0E
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - start
     - Write 1 to start a test with the settings written in the same word. Reads 0
   * - [1]
     - solid
     - Run the March with the solid background
   * - [2]
     - checkerboard
     - Run the March with the checkerboard background
   * - [3]
     - mask pass
     - Run the masked-write pass M6
   * - [15:8]
     - arrays
     - Bit 8 + a selects array a. Arrays outside the mask are not operated, keep their contents and
       are never reported

.. list-table:: MBIST_STATUS (0x021), read-only, reset value 0
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - running
     - A test is running
   * - [1]
     - done
     - The last test has ended. Cleared by the next accepted start and by ``rst_n``
   * - [2]
     - fail
     - Some array read wrong in the last test
   * - [15:8]
     - array fail
     - Bit 8 + a: array a read wrong at least once in the last test

.. list-table:: MBIST_FAIL_WHERE (0x022), read-only, reset value 0
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - recorded
     - A failing read is recorded in this register and in MBIST_FAIL_BITS
   * - [3:1]
     - array
     - Array of the first failing read (the lowest, if several failed on that read)
   * - [4]
     - background
     - 0 solid, 1 checkerboard (0 in M6)
   * - [7:5]
     - element
     - 1 to 5 for M1 to M5, 6 for M6
   * - [24:16]
     - address
     - Address of the first failing read

MBIST_FAIL_BITS (0x023, read-only, reset value 0) holds the read word XOR the expected word of the
first failing read. The test compares bits [11:0] and [27:16] only, which hold the pixels, so bits
[15:12] and [31:28] read 0. An accepted start clears done, fail, the array flags and both failure
registers. A start with no pass or no array selected is accepted and ends at once with done set and
no failure.

Caliper entry
=============

Each caliper entry is 64 bits in two words. The fields and the legality rule are in the
specification (Calipers).

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Word
     - Bits
     - Field
     - Format
   * - 0
     - [17:0]
     - cx
     - Centre x, unsigned 12.6
   * - 0
     - [25:18]
     - dx
     - Direction x, signed, 6 fractional bits
   * - 0
     - [31:26]
     - L-1
     - Length minus one (L from 5 to 64)
   * - 1
     - [17:0]
     - cy
     - Centre y, unsigned 12.6
   * - 1
     - [25:18]
     - dy
     - Direction y, signed, 6 fractional bits
   * - 1
     - [29:26]
     - W-1
     - Width minus one (W from 1 to 16)
   * - 1
     - [31:30]
     - polarity
     - 0 rising, 1 falling, 2 either, 3 illegal

A write of word 0 stores it and clears the entry's valid bit. A write of word 1 is checked against
the stored word 0. A legal entry stores word 1 and sets the valid bit. An illegal one gets status
2, leaves word 1 as it was and clears the valid bit. Word 0 must therefore be written first.
Entries are read back exactly as stored.

Edge point registers
====================

Release 4.0 adds one read-only pair of words per caliper, EDGE_i at 0x200 + 2i and 0x201 + 2i
(0x200 to 0x21F with CALIPERS = 16). They read the fit engine's edge store and give the edge point
that caliper i found in the last iteration of the last run, with its flags. The function behind
them is in the specification (Edge point readout (release 4.0)).

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 62

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [31]
     - found
     - Caliper i found its edge in the last iteration of the last run
   * - 0
     - [30]
     - weighted
     - The point's Tukey weight in that iteration was not zero
   * - 0
     - [29:26]
     - run count
     - Run starts since ``rst_n``, modulo 16
   * - 0
     - [25:18]
     - 
     - 0
   * - 0
     - [17:0]
     - x
     - Point x less the run's REF_X, signed, in 1/64 px. 0 when found is 0
   * - 1
     - [31:30]
     - 
     - 0
   * - 1
     - [29:26]
     - run count
     - As in word 0
   * - 1
     - [25:18]
     - 
     - 0
   * - 1
     - [17:0]
     - y
     - Point y less the run's REF_Y, signed, in 1/64 px. 0 when found is 0

x and y are the point as the edge store keeps it, clamped to +-(2^17 - 1) (fit engine
description, Points). A clamped point also sets the moment saturated flag of the run's header.
Software adds the REF_X and REF_Y that it wrote for the run to get frame coordinates. A write of
REF_X or REF_Y after the run changes no EDGE word. The store keeps an older point in the entry of
a caliper that found no edge, and the readout masks it, so such an entry reads x = y = 0.

The weight is computed when the point arrives, from the previous iteration's fit. In the first
iteration every found point has weight 1.0, so after a run of one iteration weighted equals
found. A found point that the fit weighted out reads found 1 and weighted 0.

The run count advances at each run start, that is at each RUN command whose model is valid. A
command that ends in an error header (bad command or model invalid) starts no run. At a run start
every found and weighted flag is cleared, and the run fills in entries 0 to N-1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - After
     - EDGE registers
   * - ``rst_n``
     - Every word reads 0, run count included
   * - ``ring_rst_n`` alone
     - Unchanged
   * - A run of I iterations
     - Entries 0 to N-1 hold the points and flags of iteration I-1. Entries N and above read found
       0, weighted 0 and x = y = 0. Both words of every entry carry the run's count
   * - A run of one iteration
     - As above, with weighted equal to found in every entry
   * - A run whose solve failed
     - Entries 0 to N-1 hold the points and weights of the iteration whose solve failed, where the
       run stopped
   * - An error header
     - Unchanged, run count included
   * - A write of any register or caliper entry
     - Unchanged

An EDGE read while the engine is idle (STATUS[0] = 0) ends with status 0. While the engine is busy
it is refused with status 1 and returns 0. The engine is not busy during a memory test, so a read
then is done as when idle. A write to an EDGE register is refused, with status 1 while the engine
is busy (which sets STATUS[2], as for every write then) and with status 2 while it is idle.

Both words of an entry carry the run count, so that software can tell a readout that a run
interrupted (integration notes, Changes from release 3.0).

Ring
====

The ring is a daisy chain of nodes on ``ring_clk`` with one master, which keeps at most one request
outstanding. A frame is 7 bytes on consecutive cycles with ring_in_valid high, and frames are
separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Bits
     - Meaning
   * - 0
     - [7]
     - 1 for a response, 0 for a request
   * - 0
     - [6:0]
     - Hop count (request) or status (response)
   * - 1
     - [7]
     - 1 write, 0 read
   * - 1
     - [6:2]
     - 0
   * - 1
     - [1:0]
     - Address bits [9:8]
   * - 2
     - [7:0]
     - Address bits [7:0]
   * - 3 to 6
     - [7:0]
     - Data bits [7:0], [15:8], [23:16], [31:24]

A request with hop count 0 is for this node. The node forwards every other frame byte by byte, a
request with its hop count decreased by one and a response unchanged. A forwarded byte leaves on
ring_out 2 ring_clk cycles after it arrived on ring_in, and a forwarded frame keeps its length and
its idle cycles.

For its own request the node runs one register access and sends a response frame. Byte 0 is 0x80
plus the status, bytes 1 and 2 echo the request, and bytes 3 to 6 hold the read data for a read,
or the request's data for a write and for statuses 3 and 4.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - Refused, engine busy (a write, or a read of an EDGE register)
   * - 2
     - Refused: address, read-only register or illegal caliper entry
   * - 3
     - Aborted, because the clk domain was in reset or went into reset during the access
   * - 4
     - Overrun. The request arrived while another was pending and was dropped

A response starts only when no frame is being forwarded, with an idle cycle before it. With the
ring quiet, the response's first byte leaves at most 16 ring_clk cycles after the request's last
byte arrived.

After ``ring_rst_n`` is released the node ignores ring_in until it has sampled a cycle with
ring_in_valid low, so a frame cut by the reset is dropped whole. The master must send nothing
for 8 ring_clk cycles after release.

Mailbox
=======

The mailbox carries one register access at a time from the ring side to the clk side and its
status and read data back. The ring side holds the access and flips a request toggle, and the clk
side flips an acknowledge toggle when the access is done. Each toggle crosses through its own
synchronizer (3 stages for the request, 2 for the acknowledge), and the access and answer are held
stable from one toggle to the other.

* Each side synchronizes the other side's reset in 2 stages. While the other side is in reset,
  and for 4 cycles after its own reset, a side follows the other's toggle without acting on it.
* Each side holds a transfer for 4 cycles after its toggle is seen before using it. A transfer
  whose far side goes into reset in that time is discarded, because that reset may already have
  cleared it.
* A ring-side access that is pending when the clk domain goes into reset is answered with status 3.
  The clk side drops an access it has not started when the ring domain goes into reset. An access
  it has started completes but is not acknowledged.

A register access therefore runs at most once, and neither reset makes the other side run an
access a second time or run a cleared one.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register, entry, port or
buffer. Where an order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write while a command is being processed
     - Refused with status 1, nothing changes, STATUS[2] is set.
   * - Ring write reaching the register file in the cycle a command is taken
     - The write is done and the command sees it. A write in any later cycle is refused.
   * - STATUS write while a command is being processed (1.2)
     - Refused with status 1. STATUS[2] is set, whatever bit 2 of the data is, so the flag can't
       be cleared while a command runs.
   * - STATUS write reaching the register file in the cycle a command is taken (1.2)
     - Done as when idle: status 0, and bit 2 at 1 clears STATUS[2]. STATUS[0] rises in the next
       cycle as usual.
   * - STATUS write while a memory test runs (1.2)
     - Done as when idle. The test goes on.
   * - STATUS write as the first access after ``rst_n`` (1.2)
     - Done with status 0. STATUS[2] is already 0 and stays 0.
   * - STATUS write as the first access after ``ring_rst_n`` alone (1.2)
     - Done with status 0. ``ring_rst_n`` left STATUS[2] as it was, and bit 2 at 1 now clears it.
   * - Ring read during a run, other than of an EDGE register
     - Done with status 0. It returns the current value, and STATUS shows busy.
   * - EDGE read while a command is being processed (4.0)
     - Refused with status 1 and returns 0. STATUS[2] is not set.
   * - EDGE read reaching the register file in the cycle a command is taken (4.0)
     - Done as when idle: status 0 and the previous run's word, run count included. The read
       loads the store's index in its access cycle and its data are sampled one cycle later, while
       the fit engine first reads the store two cycles after the command is taken.
   * - EDGE write while a command is being processed (4.0)
     - Refused with status 1, nothing changes, STATUS[2] is set, as for every write then.
   * - EDGE write while idle (4.0)
     - Refused with status 2 (read-only). Nothing changes.
   * - EDGE read while a memory test runs (4.0)
     - Done as when idle, with status 0. The test goes on.
   * - REF_X or REF_Y written after a run, then an EDGE read (4.0)
     - The write is done and the EDGE word is unchanged. x and y stay offsets from the reference
       that the run used, which software must add.
   * - RUN with a valid model taken during a readout of the EDGE registers (4.0)
     - Words read before the command carry the old run count, reads while it is processed are
       refused with status 1, and words read after its result carry the new count. Software reads
       the whole set again. A command that ends in an error header changes no EDGE word.
   * - Command while busy
     - Waits at the port with cmd_ready low and is taken after the result's last word is accepted.
   * - Result words held back by result_ready low
     - Every word is held in order. None is lost or sent twice, and the fit engine stalls.
   * - Tile request while two are outstanding
     - Not made. tile_req_valid rises for it after the oldest tile's 512th beat.
   * - Beat with a stale tag, or with no request outstanding
     - Taken and dropped. The tile stream error flag is set.
   * - tlast before beat 512
     - The beat is written and the tile goes on to 512 beats. The error flag is set.
   * - tlast missing on beat 512
     - The tile ends at beat 512. The error flag is set.
   * - Word 1 of an entry written before word 0
     - Checked against the stored word 0. After ``rst_n`` that is 0 (L = 1), so it gets status 2.
   * - Ring request while another is pending in this node
     - Dropped and answered with status 4. The two responses may leave in either order. A third
       request while the status-4 response still waits is dropped with no response.
   * - Frame arriving while this node sends a response
     - A frame for another node, or a response, is dropped whole. A request for this node counts
       as a request while one is pending and is answered with status 4. The master's one-request
       rule keeps both from happening.
   * - ``rst_n`` alone while idle
     - Registers, entries, valid bits and EDGE words (run count included) return to 0. The ring
       goes on forwarding.
   * - ``rst_n`` alone during a run
     - The run ends with no result. The DMA and the command peer are reset with it. tile_tready,
       tile_req_valid, cmd_ready and result_valid are low until release.
   * - ``rst_n`` alone during a ring access
     - The response has status 0 if the access was acknowledged before the reset, else status 3.
       Either way the registers are then at their reset values and nothing is replayed.
   * - Ring request for this node while the clk domain is in reset
     - Answered with status 3.
   * - ``ring_rst_n`` alone during a frame
     - The frame and any response being sent are lost. The rest of a cut frame is ignored.
   * - ``ring_rst_n`` alone during a ring access
     - No response. The access runs once or not at all, and a read-back shows either the old or
       the new value.
   * - ``ring_rst_n`` alone during a run
     - The run goes on and its result is sent.
   * - Both resets together
     - Both domains return to reset and nothing is pending after release.
   * - Write to MBIST_CONTROL while a command is being processed or a test is running
     - Refused with status 1, nothing changes. STATUS[2] is set if the engine was busy.
   * - Start written while a tile is loading
     - Refused with status 1, nothing changes.
   * - Start reaching the register file in the cycle a command is taken at the command port
     - The command wins. The start is refused with status 1 and the run goes ahead. STATUS[2] is not
       set, because the engine is not yet busy. cmd_ready is low from the cycle after the ring node
       puts the start on the register bus (up to four cycles before it reaches the register file)
       until the start is refused or the test ends, and a command offered meanwhile waits at the
       port.
   * - Command while a test runs
     - Waits at the port with cmd_ready low and is taken after the test ends.
   * - Ring access to another register or a caliper entry while a test runs
     - Done as when idle.
   * - ``rst_n`` alone during a test
     - The test ends. Its registers return to reset values, and the arrays keep partial test data,
       which no run reads.
   * - ``ring_rst_n`` alone during a test
     - The test runs to its end and its result can be read after the ring is back.
   * - Access in the first cycle after a reset ends
     - The port is still held off until its ``reset_sync`` releases, 2 cycles of its clock later.
       A ring request that follows the master's 8-cycle pause is answered normally.

Each reset must last at least 4 ring_clk cycles (160 ns). The specification derives this length
(Resets).
