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
     - Generated program (453 words of 49 bits) and seed table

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
sets fit_saturated for the rest of the run. The edge store keeps these 18-bit relative values.

A fitted circle's centre must lie less than 2^18 T (4096 px) from the reference in x and in y, or
the solve fails (see Checks). Inside that range the centre, the radius, the residuals and the spread
all fit their 24-bit words, so no result word saturates. The reference should still lie near the
centre of the circle, or near the middle of the line, because the precision of the solve is relative
to the largest coordinate of a weighted point (see Accuracy).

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

The solve fails when fewer points than needed have w != 0 (3 for a circle, 2 for a line), when the
spread is not above the floor F = FIT_FLOOR / 64 px^2 by more than the rounding of the solve, or when
a circle's centre lies out of range:

* circle: det = Cxx Cyy - Cxy^2 <= F^2 + E, that is the product of the two eigenvalues of the
  weighted covariance is at most F^2 plus the allowance E;
* line: the eigenvalue gap h = sqrt((Cxx - Cyy)^2 + 4 Cxy^2) <= F + 8;
* circle: the centre lies 2^18 T or more from the reference in x or in y.

The comparisons are made in the scaled fixed point of the solve, on both sides alike. Each centred
second moment carries a rounding error of at most 2.5 units (see Block scaling), and the allowances
bound what that leaves in det and in h. With sxx and syy the second-order terms after the rescaling
by 4^g, E = rnd(max(sxx, abs(syy)) 4^g / 2^16) + 4 in the units of det, and 8 is in the units of h.
So every singular set of points fails, also with FIT_FLOOR = 0: collinear points for a circle, and
for a line coincident points or points with Cxx = Cyy and Cxy = 0. A set that the solve cannot tell
from a singular one at its precision fails too. With the reference at the centre and FIT_FLOOR = 0
this happens to arcs narrower than about 20 degrees, whose second moments are formed from
differences of nearly equal terms.

The range check compares the centre offsets as the solve forms them, from their numerators and det
before the division, so a failed check ends the solve before any result is written.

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
direction. The means and the radius use rw, which has finished by then. Each of the three terms
differs from the exact Cxx (m0n / 2^22)^2 / 2 by at most 2.5 units, from the rounding of the reads and
of the two products. Before the 2x2 solve, the second-order terms are scaled by a common 4^g and the
third-order terms by 2^h, up or down, so that the largest second-order term lies in [2^19, 2^21) and
the largest third-order term in [2^21, 2^22). This again leaves the centre unchanged, keeps the
products from rounding to a few bits and keeps det below 2^22.

Circle
------

The circle is the algebraic (Kasa) fit in centred form. With A = 2a, B = 2b the centre offsets,

.. code-block:: text

   [Cxx Cxy] [A]   [Cxz]
   [Cxy Cyy] [B] = [Cyz]        det = Cxx Cyy - Cxy^2

solved with one normalized reciprocal of det (the second division). The centre offsets are formed
in units of 2^(b + k - 21) T, where k >= 0 is the smallest shift, found from the bit length of the
numerators, that keeps them below 2^21. k is 0 unless the centre lies about 2^b T or more from the
reference. The radius follows from R^2 = (mx - a)^2 + (my - b)^2 + Cxx + Cyy, which needs no z, in
units of 2^(2b + 2k - 19) T^2, with the means shifted to the same units, so none of its terms can
saturate. R = sqrt(R^2) is taken with the inverse square root below. The engine keeps the centre
(CA, CB) and R in 1/256 px.

Line
----

The line is the orthogonal (total least squares) fit. With p = Cxx - Cyy and q = 2 Cxy, the unit vector
(c2, s2), the vector (p, q) divided by its length, is the doubled angle of the direction. The direction t is the unit vector
of (1 + c2, s2) when c2 >= 0 and of (s2, 1 - c2) otherwise, both lengths taken by the inverse square
root. The sign of t is chosen on the direction word as reported (1.14, see Results): tx > 0, or
tx = 0 and ty > 0. The first construction gives tx > 0.7 and the second ty > 0, so t is turned
round only when tx rounds to a negative 1.14 value. The normal is n = (-ty, tx) and the line passes through the centroid (mx, my).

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

The answer is rounded to the frame format: geo_cx and geo_cy in T, clamped to [0, 2^18 - 1], geo_dx
and geo_dy in 1/64, clamped to [-128, 127]. The direction, as rounded, is negated when its dot
product with the model direction is negative. geo_valid is raised when the direction is written,
and the routine then goes on to the residual spread below.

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
     - Floor F of the spread check in 1/64 px^2 (see Checks: det <= F^2 + E or h <= F + 8
       fails). Values of 2^23 and more act as 2^23 - 1.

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
Opcode 7 is not decoded, and the generator never writes it.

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
results have their own write ports, and the divider shares the ALU port: in the cycle the divider
writes, an instruction that writes through the ALU port (IN included) is held. An RCP also waits
while the divider is busy. END waits until the multiplier and divider are idle. The generator
schedules each basic block for the latencies above and allocates registers after scheduling, from
the liveness of each temporary over the branches of its routine (30 of 32 are used), so issue order
and model order are the same.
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
     - 31, 77
     - 31, 54
   * - SOLVE
     - after the N-th edge (a failed solve)
     - 133 (106)
     - 108 (106)
   * - REPLACE
     - for each geo_req, and N times in the final pass
     - 73 (47)
     - 52 (25)
   * - FINISH
     - before the result words (no successful fit)
     - 20 (9)
     - 28 (9)

Figures run from routine start to END and are the longest path of each class through the generated
program, with the fetch ahead. scripts/fit_cycles.py walks every path with the issue rules of
fit_core, and `make fit-cycles` fails when a class exceeds its figure here. The walk takes branches as
independent, so a few of its longest paths cannot occur, such as a REPLACE of a caliper that was not
found but kept a weight. `make fit-cycles-sim` runs the workload, geometry, limits and singular cases
in the four-state simulator and checks every routine run against the walk, cycle for cycle. A solve
that fails its range check fails after the reciprocal of det has started and waits for it.

Refit budget
============

The specification bounds the refit, from the last sample issue of an iteration to the tile request of
the first re-placed caliper, by 250 + 24 N cycles. The fit engine's share runs from the handshake of
the last edge to geo_valid of the first re-placement. The walk above gives at most 285 cycles for a
circle and 216 cycles for a line, independent of N. The smallest models that refit at all are circles
of 3 and lines of 2 calipers (smaller ones fail in iteration 0), with bounds of 322 and 298 cycles,
which leaves at least 37 cycles for the last caliper's bin pipeline and peak search, the edge locator
and the sequencer's setup after geo_valid. The refit of the workload run is measured by the
top-level bench.

Accuracy
========

The model was compared with a double-precision fit of the same points by scripts/fit_accuracy.py
(``--seed 1``, 2,000 random sets a row, edge points with 0.3 px of noise, 8 to 48 points, one
iteration, reference within 20 px of the centre):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Largest centre error (px)
     - Largest diameter error (px)
   * - full circle, R 10 to 1900 px
     - 0.016
     - 0.016
   * - half circle, R 10 to 1900 px
     - 0.018
     - 0.030
   * - 60 degree arc, R 50 to 1900 px
     - 0.050
     - 0.109
   * - 60 degree arc, R 10 to 50 px
     - 0.330
     - 0.657
   * - line, 10 to 1500 px long
     - 0.014 (offset)
     - 4.2e-5 rad (angle)

The narrow small arcs are limited by the 1 px^2 resolution of z, to which their fit is most sensitive.

With the reference away from the centre the precision falls, because the centred moments are then
differences of larger terms. The same run, with the reference anywhere inside a full circle and in
the middle of an arc:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Largest centre error (px)
     - Largest diameter error (px)
   * - full circle, R 10 to 1900 px, reference inside
     - 0.020
     - 0.019
   * - 60 degree arc, R 50 to 3000 px, reference on the arc
     - 1.27
     - 2.54
   * - 20 degree arc, R 500 to 3000 px, reference on the arc
     - 5.57
     - 11.1

The tests of model/test_fit.py and the fits of the case generator are held to these rows, chosen by
the arc that the found points span and by the reference's distance from the fitted centre.

Verification
============

What was run on the present program:

* the top-level testbench, whose cases come from the model and compare every geometry answer and
  body word bit for bit, on the RTL and the netlists (sign-off's bench check). The geometry and
  singular cases hold the fits named in their rows of the specification to a double-precision fit
  of the found points, the fail rule or the sign rule, in tests/gen_cases.py;
* model/test_fit.py, 30 tests that drive the model with fixed point sets: weight sums just under a
  power of two, centres near and beyond the range, collinear, coincident and isotropic sets, and
  vertical and horizontal lines, each against a double-precision fit, the fail rule or the sign
  rule (``make cases-check``);
* scripts/fit_accuracy.py, which gives the Accuracy tables above from random sets of 0.3 px noise
  and fits 20,000 random singular sets, none of which may pass (run record fit-solve);
* the cycle walk and its comparison with the RTL (see Routines).

What was not run: the unit testbench of release 1.0, which is kept outside the repository. The size
is above the plan's 12,000 cells, mainly in the multiplier (about 4,200), the edge store (about
2,400) and the register file with its three read ports.
