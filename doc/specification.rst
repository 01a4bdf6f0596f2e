===========================
Tusker-CGE specification
===========================

Tusker-CGE is the caliper edge-gauging engine of the shaft-measurement camera SoC. It takes
64x64-pixel tiles of a backlit frame from the frame-store DMA, samples each caliper of a model
across its tile, finds one sub-pixel edge point per caliper and fits a circle or a line through
those points with Tukey weights, up to four times. Between iterations every caliper is re-placed on
the fitted contour. The result goes to the inspection sequencer as a header word and the fit
engine's body words.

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
