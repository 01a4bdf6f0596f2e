===========
Fit engine
===========

The fit engine (instance u_fit, module fit_engine) takes one edge point per caliper, keeps Tukey-weighted
moments of the points, solves a circle or a line after the last caliper of each iteration, re-places
every caliper on the fitted contour for the next iteration and hands the result words to the control
unit. It is a small microcoded datapath: a register file of 24-bit words, an ALU, the shared 24x24
multiplier, the radix-2 divider and the nine 48-bit moment registers, run by a microprogram.

The microprogram is written once, in model/fit_program.py. That script writes the program and the seed
table as the SystemVerilog tables rtl/fit_microcode.sv and rtl/fit_entries.sv, and model/fit.py runs
the same list of operations with the same integer semantics. The RTL and the model therefore agree bit
for bit as long as each operation is implemented the same way, which the unit testbench checks.
Regenerate both tables with ``python3 model/fit_program.py rtl`` after any change to the program.

Blocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - fit_engine
     - Run sequencing, edge capture and clamping, input and output ports of the microprogram,
       geometry answers and the result stream
   * - fit_store
     - One entry per caliper: point (two 18-bit words) with its own clock gate, and the flags found,
       placed and non-zero weight with a second gate
   * - fit_core
     - Instruction register, scoreboard, register file (one gate per register), ALU and issue
   * - fit_multiplier
     - Radix-4 Booth 24x24 multiplier with an addend, in three stages with rounding shift and
       saturation
   * - fit_divider
     - Reciprocal 2^44 / d of a normalized divisor, one quotient bit a cycle
   * - fit_moments
     - The moments M0 to M8, 48 bits each, one clock gate each
   * - fit_microcode
     - Generated program (443 words of 49 bits) and seed table

The moment registers are placed as bit columns. Their flat names are
``u_fit.u_core.u_moments.g_moment[m].moment_q[k]`` for moment m = 0 to 8 and bit k = 0 to 47, with
the suffix that synthesis adds to a register instance.

Number formats
==============

We write T for 1/64 px, the unit of the frame coordinates. Every rounding is to nearest with ties away
from zero, and every narrowing saturates.

Points
------

A found edge point (edge_x, edge_y) is taken relative to the reference point (REF_X, REF_Y) and
clamped to +-(2^17 - 1) T, so the fit covers 2048 px on each side of the reference. A clamped point
sets fit_saturated for the rest of the run. The edge store keeps these 18-bit relative values. The
reference should lie near the centre of the circle, or near the middle of the line, because the
precision of the solve is relative to the largest coordinate of a weighted point.

Weights
-------

In iteration 0 every found point has weight w = 65536, which stands for 1.0. In later iterations the
residual r of the point against the previous fit is taken in 1/256 px: for a circle r = abs(p - C) - R,
and for a line r = (p - P).n, with P the centroid and n the unit normal. Then

.. code-block:: text

   u  = rnd(r * TUKEY_RECIP / 2^4)        1/c in units of 2^-20, TUKEY_RECIP = rnd(2^22 / TUKEY_C)
   u2 = sat(rnd(u * u / 2^20))
   t  = max(2^20 - u2, 0)
   w  = rnd(t * t / 2^24)                  0 to 65536

so that w = 65536 (1 - (r/c)^2)^2 for abs(r) < c and 0 otherwise. TUKEY_RECIP is the only Tukey register
that the fit reads. Software writes rnd(2^22 / TUKEY_C), at most 65535, which holds for c of 1 px and
more.

Moments
-------

Each point with w != 0 adds one term to each moment. With x, y the relative point in T,
wx = rnd(w x / 2^16), wy = rnd(w y / 2^16) and z = rnd(x^2 / 2^12) + rnd(y^2 / 2^12) in px^2, the
terms are exact 24x24 products:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Moment
     - Term
     - Largest term
     - Meaning
   * - M0
     - w
     - 2^16
     - weight sum
   * - M1, M2
     - wx, wy
     - 2^17
     - first moments
   * - M3, M4, M5
     - wx x, wx y, wy y
     - 2^34
     - second moments
   * - M6
     - w z'
     - 2^39
     - z' = z - Z0
   * - M7, M8
     - wx z', wy z'
     - 2^40
     - third moments

Z0 is the z of the first weighted point of the iteration. Because abs(x) and abs(y) are below 2^17, z and Z0
lie in [0, 2^23), so abs(z') < 2^23. The largest sum of 48 terms is 48 x 2^40 < 2^45.6, well inside the
signed 48-bit range, so a moment never overflows and needs no saturation. The status bit
fit_saturated reports the clamped points instead. The offset Z0 does not change the circle, because
the algebraic fit is invariant to a constant added to z, but it keeps the third moments small when z
hardly varies (reference near the centre, narrow arcs).

The EDGE routine also tracks B, the largest abs(x) or abs(y) of a weighted point, and ZB, the largest abs(z').
Their bit lengths b and bz are the block exponents of the solve.

Solve
=====

The solve runs after the N-th edge of an iteration, where N is cfg_count. Edges that were not found
count toward N but add nothing.

Checks
------

The solve fails when fewer points than needed have w != 0 (3 for a circle, 2 for a line), or when the
spread is below the floor F = FIT_FLOOR / 64 px^2:

* circle: it fails when det = Cxx Cyy - Cxy^2 <= F^2, that is when the product of the two
  eigenvalues of the weighted covariance is at most F^2;
* line: it fails when the eigenvalue gap h = sqrt((Cxx - Cyy)^2 + 4 Cxy^2) <= F.

Both comparisons are made in the scaled fixed point of the solve, on both sides alike. With
FIT_FLOOR = 0 only an exactly singular set of points fails.

Block scaling
-------------

The solve works in units that follow the data. The weight sum is normalized, m0n = M0 2^n0 in
[2^22, 2^23), and its reciprocal rw = rnd(2^44 / m0n) is the one division of 1/S1. Moments are read
with a dynamic shift so that each read value lies below 2^22, and quantities of order k in the
coordinates are kept in units of 2^(k b - 21) T^k, bz taking the place of 2b for z. Products of such
values then need only fixed shifts.

The centred second and third moments are formed without waiting for rw. For example

.. code-block:: text

   Cxx' = rnd(a3 m0n / 2^23) - rnd(a1 a1 / 2^22)  =  Cxx (m0n / 2^22)^2 / 2

where a1, a3 are the scaled reads of M1, M3. The common factor cancels in the centre and in the line
direction. The means and the radius use rw, which has finished by then. Before the 2x2 solve, the
second-order terms are scaled by a common 4^g and the third-order terms by 2^h, both chosen from the
largest value, which again leaves the centre unchanged and keeps the products from rounding to a few
bits.

Circle
------

The circle is the algebraic (Kasa) fit in centred form. With A = 2a, B = 2b the centre offsets,

.. code-block:: text

   [Cxx Cxy] [A]   [Cxz]
   [Cxy Cyy] [B] = [Cyz]        det = Cxx Cyy - Cxy^2

solved with one normalized reciprocal of det (the second division). The radius follows from
R^2 = (mx - a)^2 + (my - b)^2 + Cxx + Cyy, which needs no z, and R = sqrt(R^2) with the inverse
square root below. The engine keeps the centre (CA, CB) and R in 1/256 px.

Line
----

The line is the orthogonal (total least squares) fit. With p = Cxx - Cyy and q = 2 Cxy, the unit vector
(c2, s2), the vector (p, q) divided by its length, is the doubled angle of the direction. The direction t is the unit vector
of (1 + c2, s2) when c2 >= 0 and of (s2, 1 - c2) otherwise, both lengths taken by the inverse square
root. The sign of t is chosen so that tx > 0, or tx = 0 and ty > 0. The normal is n = (-ty, tx) and the
line passes through the centroid (mx, my).

Inverse square root
-------------------

A value q is first normalized by an even shift into [2^21, 2^23), Q = q / 2^23 in [0.25, 1). The seed
y0 = 1/sqrt(Q) in units of 2^-21 comes from a 48-entry table indexed by Q in steps of 1/64, with
linear interpolation between entries (base and slope, 23 and 18 bits). One Newton step follows,

.. code-block:: text

   y1 = y0 (3 - Q y0^2) / 2

and its last product is folded into the products that need y1 (unit vector components, length), which
saves one dependent multiply. The table is computed by the generator as rnd(2^21 / sqrt(i / 64)) for
i = 16 to 64. Seeding from a table and refining on the shared multiplier, and replacing divisions by
constants with reciprocal multiplication, follow the practice described in "Muon Time-of-Passage
Estimation for Standalone MDT Trigger", Section 2.4.1 (Graph Building), with operand widths chosen as
in its Section 1.5.3 (Model Quantization).

Re-placement
============

For each geo_req of iteration n > 0 the REPLACE routine takes p_old, relative to the reference and
clamped to +-(2^17 - 1) T like a point, which is the caliper's edge point of iteration n - 1 if it was
found, else the centre it was re-placed to in iteration n - 1, else (n = 1) the model centre from
geo_entry. The store keeps the re-placed centre as REPLACE computed it, rounded to T and relative to
the reference, clamped to +-(2^17 - 1) T but not to the frame as geo_cx and geo_cy are.

* Circle: u = (p_old - C) / abs(p_old - C), the new centre is C + R u and the new direction is u. If p_old
  equals C, u is the model direction (dx, dy)/64 as stored, not scaled to unit length.
* Line: the new centre is the projection P + ((p_old - P).t) t and the new direction is n.

The direction is negated when its dot product with the model direction is negative. The answer is
rounded to the frame format: geo_cx and geo_cy in T, clamped to [0, 2^18 - 1], geo_dx and geo_dy in
1/64, clamped to [-128, 127]. geo_valid is raised when the direction is written, and the routine then
goes on to the residual spread below.

Runout and straightness
=======================

The spread of a fit is the largest minus the smallest residual r of the points that had w != 0 in
that fit. The residual of a point against fit k is computed when the caliper is re-placed in
iteration k + 1, because the re-placement needs abs(p_old - C) (circle) or (p_old - P).n (line) anyway.
After the last iteration, a final pass runs the same routine over all N entries without answering. The
spread is reported in T as rnd(spread / 4).

Results
=======

The header word is the control unit's. The body always has four words. Signed values are 24-bit two's
complement, sign-extended to 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Word
     - Circle (format 1)
     - Line (format 2)
   * - 1
     - centre x, signed, T (REF_X + rnd(CA / 4))
     - x of the point of the line nearest the reference in frame coordinates, signed, T (REF_X plus
       the point's x offset)
   * - 2
     - centre y, signed, T (REF_Y + rnd(CB / 4))
     - y of that point in frame coordinates, signed, T (REF_Y plus its y offset)
   * - 3
     - diameter, T (rnd(R / 2) with R in 1/256 px)
     - direction: [31:16] tx, [15:0] ty, signed 1.14
   * - 4
     - runout, T
     - straightness, T

A failed solve ends the run with fit_failed and the body of the last successful fit, with the spread of
that fit. A failure in iteration 0 gives four zero words. fit_found is the number of found points of
the last iteration run, and fit_iterations is that iteration's number (iterations done - 1).

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x009
     - FIT_FLOOR
     - [23:0]
     - 0
     - Floor F of the singular-fit check in 1/64 px^2 (circle: eigenvalue product at most F^2
       fails, line: eigenvalue gap at most F fails). Values of 2^23 and more act as 2^23 - 1.

Addresses 0x00A to 0x00F are not used by the fit. The fit also reads REF_X, REF_Y, TUKEY_RECIP,
CONFIG.kind, CONFIG.iterations and CONFIG.count.

Ports
=====

All ports are in the clk domain. The names follow the unit interfaces of the specification.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - run_start
     - in
     - Pulse. Clears the store flags, moments, status and results, and starts the run.
   * - run_done
     - out
     - Pulse when the last body word has been accepted.
   * - cfg_kind, cfg_iterations[1:0], cfg_count[5:0], cfg_ref_x[17:0], cfg_ref_y[17:0],
       cfg_tukey_recip[15:0], cfg_fit_floor[23:0]
     - in
     - Run configuration, stable while busy. cfg_tukey_c[15:0] is present and not read.
   * - edge_valid, edge_ready, edge_index[5:0], edge_found, edge_x[17:0], edge_y[17:0]
     - in/out
     - Edge points. edge_ready is low while a routine runs. edge_saturated is present and not read.
   * - fit_ready
     - out
     - Level. The solve of the iteration succeeded and more iterations follow; cleared by
       iter_start.
   * - fit_stop
     - out
     - Level. The run ends (fit failed or last iteration solved); cleared by run_start.
   * - geo_req, geo_index[5:0]
     - in
     - Pulse. Re-place caliper geo_index. At most one request is outstanding.
   * - geo_entry[63:0]
     - in
     - Model entry {word 1, word 0} of geo_index, valid from the second cycle after geo_req
       (the caliper table's seq_entry).
   * - geo_valid, geo_cx[17:0], geo_cy[17:0], geo_dx[7:0], geo_dy[7:0]
     - out
     - Pulse with the re-placed caliper.
   * - iter_start, iter_number[1:0]
     - in
     - Pulse. Sets the iteration number and clears the edge count and found count.
   * - res_valid, res_data[31:0], res_last, res_ready
     - out/in
     - Body words, four per run.
   * - fit_failed, fit_saturated, fit_found[7:0], fit_iterations[1:0]
     - out
     - Status, valid from the first res_valid.
   * - store_load, store_index[5:0]
     - in
     - Pulse, only while the engine is idle (release 4.0). Loads store_index into the store's index
       register, for an EDGE read of the control unit.
   * - store_x[17:0], store_y[17:0], store_found, store_weighted
     - out
     - The entry at the store's index: point and the flags found and non-zero weight, from the
       cycle after store_load.

The final pass of REPLACE after the last solve reads each entry and branches past the PLACE write,
so the store ends a run holding the last iteration's points and flags, which the EDGE registers
read (specification, "Edge point readout (release 4.0)").

Microprogram
============

Operations
----------

Registers are 24-bit signed. R0 reads as zero. The shift s of a back-end operation is imm + c, where c
is the low byte of a register read as a signed value, clamped to [-24, 47]; a negative s shifts left.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Operation
     - Result
     - Unit, latency
   * - ADD, SUB, ADDI
     - sat(a + b), sat(a - b), sat(a + imm)
     - ALU, 1
   * - MAX, MIN, AMAX
     - max(a, b), min(a, b), sat(max(a, abs(b)))
     - ALU, 1
   * - CLS
     - redundant sign bits of a (23 for 0 and -1)
     - ALU, 1
   * - NRM
     - bitlen(abs(a) or abs(b)) - 22, the shift that brings the larger into [2^21, 2^22)
     - ALU, 1
   * - NRM2
     - -floor(c / 2) with c = 23 - bitlen(abs(a) or abs(b)), half of an even normalizing shift
     - ALU, 1
   * - IN, OUT
     - read an input port, write an output port
     - ALU, 1
   * - BZ, BNZ, BLTZ, BGEZ, JMP
     - branch on a == 0, a != 0, a < 0, a >= 0, always
     - 1
   * - MUL, SHF
     - sat(rnd(a b / 2^s)), sat(rnd(a / 2^s))
     - multiplier, 3
   * - MRD
     - sat(rnd(M[k] / 2^s))
     - multiplier, 3
   * - MAC
     - M[k] = M[k] + a b, 48 bits
     - multiplier, 3
   * - SEED
     - interpolated table value for a
     - multiplier, 3
   * - RCP
     - 2^23 - 1 when b <= 0 or floor(2^45 / b) > 2^24 - 2, else (floor(2^45 / b) + 1) / 2
     - divider, 27

Execution
---------

Instructions issue in program order, one a cycle. A scoreboard holds an instruction while one of its
sources, or its destination, waits for a multiplier or divider result. Multiplier results and ALU
results have their own write ports, and the divider shares the ALU port. END waits until the
multiplier and divider are idle. The generator schedules each basic block for the latencies above and
allocates registers after scheduling (31 of 32 are used), so issue order and model order are the same.
The generator also checks that every path writes a register before reading it, that a routine does
not touch one moment twice, and that REPLACE reads geo_entry no earlier than its fifth instruction.

The program counter runs one word ahead of the instruction register, so no branch decision lies
between the program table and its register (the 135 MHz grade's fetch ahead). A JMP is followed as it
is fetched and still takes its issue cycle. A conditional branch is decided when it issues, as before,
and when taken it turns the word fetched behind it into a bubble (opcode 31, which every decode treats
as no operation), one cycle more than a branch not taken.

The multiplier takes its operands in the issue cycle. Its first stage reduces 12 Booth rows, the
correction and sign-extension constant and the addend to two rows. The second adds the rounding
constant and the low 24 bits, the third the high 24 bits and then shifts and saturates, so no carry
chain is longer than 25 bits in one cycle.

Routines
--------

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - Routine
     - Runs
     - Circle (cycles)
     - Line (cycles)
   * - INIT
     - at run_start
     - 12
     - 12
   * - EDGE
     - for each found edge (iteration 0, later)
     - 31, 76
     - 31, 52
   * - SOLVE
     - after the N-th edge
     - 133
     - 106
   * - REPLACE
     - for each geo_req, and N times in the final pass
     - 67 (43)
     - 50 (21)
   * - FINISH
     - before the result words
     - 20
     - 27

Figures are the largest measured in the unit testbench of release 1.0, from routine start to END,
with the final-pass figure in parentheses. The fetch ahead adds one cycle for each taken branch on
the path. A walk of the program gives at most 2 (circle) and 3 (line) for EDGE, 0 and 3 for SOLVE, 4
for REPLACE and 1 for FINISH, so a circle solve keeps its 133 cycles and a line solve takes at most
109. These grade figures come from that walk and the top-level bench, not from a unit testbench.

Refit budget
============

The specification bounds the refit, from the last sample issue of an iteration to the tile request of
the first re-placed caliper, by 250 + 24 N cycles. The fit engine's share runs from the handshake of
the last edge to geo_valid of the first re-placement. Release 1.0 measured at most 277 cycles for a
circle and 208 cycles for a line, independent of N, and the fetch ahead raises these bounds to 283 and
218. The smallest models that refit at all are circles of 3 and lines of 2 calipers (smaller ones fail
in iteration 0), with bounds of 322 and 298 cycles, which leaves at least 39 cycles for the last
caliper's bin pipeline and peak search, the edge locator and the sequencer's setup after geo_valid. The share is an assumption to be confirmed by the top-level
workload run.

Accuracy
========

The model was compared with a double-precision fit of the same points (edge points with 0.3 px of
noise, 8 to 48 points, reference within 20 px of the centre, one iteration):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Largest centre error (px)
     - Largest diameter error (px)
   * - full circle, R 10 to 1900 px
     - 0.018
     - 0.015
   * - half circle
     - 0.036
     - 0.036
   * - 60 degree arc, R 50 px and more
     - 0.054
     - 0.115
   * - 60 degree arc, R below 50 px
     - 0.153
     - 0.319
   * - line, 10 to 1500 px long
     - 0.015 (offset)
     - 4e-5 rad (angle)

The narrow small arcs are limited by the 1 px^2 resolution of z, to which their fit is most sensitive.

Verification
============

What was run:

* a unit testbench (Verilator) fed from the model, comparing every geometry answer, body word and
  status bit: 14 directed and 260 random cases at CALIPERS = 48, and 12 directed and 60 random cases
  at CALIPERS = 32, all bit for bit. The directed cases are circles of 32 and 48 calipers over 4
  iterations, a 33 px outlier, lines of 2, 16 and 48 calipers, a vertical line, the singular cases
  (3-caliper circle with one edge missing, no edges, every residual above c in iteration 1, a floor
  of 2^23 - 1), 1-caliper circle and line models and a point beyond the clamp. The random cases vary
  the geometry, the reference, missing edges, outliers, c, the floor, the gaps between edges and the
  order of requests and edges;
* lint of the unit at CALIPERS 16, 32 and 48, and synthesis: 18,280 cells of which 3,055 registers
  and 103 clock gates at CALIPERS = 32, with the 8.51 ns clock met by the synthesis estimate.

What was not run: the unit inside the top-level testbench and timing after placement. The unit
testbench is kept outside the repository. The size is above the plan's 12,000 cells, mainly in
the multiplier (about 4,200), the edge store (about 2,400) and the register file with its three read
ports.
