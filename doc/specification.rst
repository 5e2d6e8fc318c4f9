Raw-domain wavelet denoiser: specification
==========================================

The denoiser ``rdn`` sits between defect correction and demosaic. It takes
12-bit Bayer raw at one pixel per clock, splits the four color planes, runs a
three-level undecimated lifting transform on each plane, shrinks every detail
coefficient with a locally adapted BayesShrink threshold, and sums the levels
back into raw. The sensor is 1,280 x 960 active pixels inside a 1,650 x 1,000
total frame at 50 fps, so the core clock ``clk`` runs at 82.5 MHz (12.12 ns).

This page gives every rule that the reference model, the RTL and the
testbench must agree on. Ports and registers are in the interface
description. The floorplan and clocking are in the floorplan document.

Frame geometry
--------------

A line is always 1,280 pixels (columns 0 to 1,279). A frame has ``H`` rows
(rows 0 to H-1), where H is the ``FRAME_ROWS`` register (960 after reset). H
must be even and between 8 and 960. Smaller frames exist for testing and for
cropped sensor modes.

Pixel (r, c) belongs to plane ``p = 2*(r mod 2) + (c mod 2)``. Within a row,
the samples of one plane are two columns apart, so plane sample ``k`` of
column parity ``b`` is column ``c = 2k + b``, with k from 0 to 639. Within a
column, the rows of one plane are two rows apart.

Transform
---------

We write ``a0(r, c)`` for the input sample. Each level j computes an
approximation ``aj`` from ``a(j-1)`` and a detail ``dj = a(j-1) - aj`` at the
same pixel. Every approximation is rounded to an integer before the detail is
taken, so ``a0 = a3 + d1 + d2 + d3`` holds exactly.

======  ==================  ===================  ==========================
level   older row, newer    horizontal taps      rounding
======  ==================  ===================  ==========================
1       q, n = q + 2        c - 2, c             ``a1 = (s + 2) >> 2``
2       q, n = q + 4        c - 4, c             ``a2 = (s + 2) >> 2``
3       q only              c - 8, c             ``a3 = (s + 1) >> 1``
======  ==================  ===================  ==========================

For level 1 the sum is ``s = a0(q, c-2) + a0(q, c) + a0(n, c-2) + a0(n, c)``,
for level 2 the same on ``a1`` with taps c - 4 and c, and for level 3
``s = a2(q, c-8) + a2(q, c)``. The result is placed on row q and column c.
All sums are of unsigned 12-bit values and never overflow.

Horizontal edge. A tap column ``c - m`` below 0 is replaced by column
``c mod 2``, the first sample of the same plane. Both revisions do this.

Vertical edge. A newer row n that is not in the frame (n >= H) is replaced
by a row of the same plane. Let ``L = H - 2 + (q mod 2)`` be the last row of
that plane.

* Revision A repeats the edge row: n is replaced by L.
* Revision B mirrors about the frame edge (half-sample symmetric): n is
  replaced by ``2L + 2 - n``.

For level 1 (n = L + 2) both give L. For level 2 they differ only at the last
plane row (q = H-2 and q = H-1), where revision A reads row q and revision B
reads row q - 2. No tap ever lies above row 0, so the first rows are the same
in both revisions. Whole-sample mirroring at the top would need a row that
has not been received, and at the bottom rows that the line buffers no
longer hold, so neither revision does it.

Ranges. ``a0``, ``a1``, ``a2`` and ``a3`` are 12-bit unsigned. ``d1`` and
``d2`` lie in -3,071 to +3,071 and ``d3`` in -2,048 to +2,047, so every
detail fits 13 bits signed.

Local statistics
----------------

For each level j, at each plane sample k of a row, the estimator forms two
sums over the nine samples k-4 to k+4 of the same plane and row:

* ``S = sum(dj^2)``, the energy of the detail (at most 84,881,169, 27 bits),
* ``M = sum(aj)``, nine times the local mean of the level's approximation
  (at most 36,855).

A sample index outside 0 to 639 is replaced by the nearest of 0 and 639, so
a window near the left edge counts sample 0 several times, and one near the
right edge counts sample 639 several times. The window always has nine
samples. The refresh rule below can ask for a centre from -4 to -1, whose
window is built the same way (at -4 it is nine copies of sample 0).

Threshold
---------

The noise model gives the raw noise variance of plane p as
``alpha_p + beta_p * mu`` (in DN^2), with mu the local mean. The share of
white plane noise that reaches the level-j detail is ``g_j``:

======  ===========  ================
level   g_j          ``m_j = 32 g_j``
======  ===========  ================
1       3/4          24
2       3/16         6
3       1/32         1
======  ===========  ================

These follow from the filters. Level 1 averages four independent samples,
so ``var(a1) = s2/4`` and ``var(d1) = s2 - 2 s2/4 + s2/4 = 3/4 s2``. Level 2
averages four samples of a1 that are themselves independent (the taps are
two plane samples apart and a1 spans one), so ``var(a2) = s2/16`` and
``var(d2) = var(a1) - var(a2) = 3/16 s2``, since a2 is the mean of a1 and
the covariance of a1 with a2 equals ``var(a2)``. Level 3 averages two such
samples, so ``var(d3) = s2/16 - s2/32 = 1/32 s2``.

``ALPHA`` registers hold alpha in units of 1/16 DN^2 and ``BETA`` registers
hold beta in units of 1/4096 DN, both 16 bits unsigned. With ``A`` and ``B``
the register values of the sample's plane, the threshold engine computes,
in integers:

.. code-block:: text

   N = (m_j * (2304 * A + B * M)) >> 13         144 times the noise variance
   X = 16 * S - N                               144 times (signal - noise)
   if N == 0:        T = 0                      no noise model, no shrinkage
   elif X <= 0:      T = 4095                   detail is all noise
   else:
       R = floor(sqrt(X))                       16 bits
       T = min(floor(N / (12 * R)), 4095)

This is ``T = sigma_n^2 / sqrt(sigma_y^2 - sigma_n^2)`` with
``sigma_y^2 = S / 9`` and ``sigma_n^2 = g_j (alpha + beta M / 9)``, the
BayesShrink threshold. The intermediate ``2304 * A + B * M`` is below 2^32
and N below 2^23. T is an integer from 0 to 4,095.

Refresh schedule
----------------

A threshold is computed once every ``N = THRESHOLD_REFRESH`` plane samples
for each level and plane, and is used for the N samples from its window
centre on. N is a parameter from 2 to 8. It was set to 8 from the first
synthesis, as the value that comes nearest the planned cell count.

Two engines share the work of the three levels. Each accepts a request at
most every ``I = min(floor(2N/3), 3)`` clocks. The schedule repeats every
2N columns. Level j sends one request to each engine e (0 or 1) at slot

.. code-block:: text

   slot(j, e) = 2 * max(0, N - 4) + (j - 1) * I + e

A request at slot s is for the window whose centre column is congruent to
s modulo 2N. It therefore serves column parity ``b = s mod 2`` and has the
phase ``phi(j, b) = floor(s / 2)``, which lies in 0 to N-1. Because the two
engines of a level use neighbouring slots, each level gets both column
parities. Every engine takes three requests in 2N clocks, at least I clocks
apart, so no request ever waits.

The coefficient of level j at plane sample k and parity b is shrunk with the
threshold whose centre is

.. code-block:: text

   k_r = k - ((k - phi(j, b)) mod N)            mod gives 0 to N-1

which is the latest centre at or before k with the level's phase. In the
first N samples of a row k_r can be negative, down to -4, and the window
rules above apply. For N = 8 (I = 3) and for N = 2 (I = 1) the phases are:

=======  ====================  ====================
level    N = 8: b = 0, b = 1   N = 2: b = 0, b = 1
=======  ====================  ====================
1        4, 4                  0, 0
2        6, 5                  1, 0
3        7, 7                  1, 1
=======  ====================  ====================

Shrinkage and reconstruction
----------------------------

Soft shrinkage is ``s(d) = sign(d) * max(|d| - T, 0)``. The output of pixel
(r, c) is built from the three levels at the same pixel:

.. code-block:: text

   y1  = a1 + s(d1)                              0 to 4,095 exactly
   out = y1 - (d2 - s(d2)) - (d3 - s(d3))
   out = min(max(out, 0), 4095)

``y1`` lies between a1 and a0, so it fits the 12-bit line buffer exactly.
Without the final clamp a near-white pixel can leave above 4,095, for
example a0 = 4,095, a1 = 4,060, a2 = a3 = 4,080 with T1 = 10 and
T2 = 4,095 gives 4,105, so the sum is kept signed with guard bits and
saturated before the output register.

With all noise registers at zero every threshold is 0, every detail passes
unchanged, and the output equals the input exactly.

Line buffers
------------

Ten banks of 512 x 32 bits (the kit's ``sky130_sram_2kbyte_1rw1r_32x512_8``,
port 0 written, port 1 read) hold three groups of lines. A line is packed
eight 12-bit samples to three words, sample i of a group in bits
``12i+11:12i`` of the 96-bit group, word 0 holding bits 31:0. A line is 160
groups in 480 words at addresses 0 to 479.

=====  =======  ===============================  ============================
group  banks    contents                         written at row time t
=====  =======  ===============================  ============================
A      0, 1     input rows t-1 and t-2           row t, into bank t mod 2
B      2 to 5   level-1 approximation a1         a1 of row t-2, bank 2+(t-2) mod 4
C      6 to 9   y1 = a1 + s(d1)                  y1 of row t-2, bank 6+(t-2) mod 4
=====  =======  ===============================  ============================

Row time t is the line period in which input row t arrives. For t from H to
H+5 no input arrives and the block times these six flush lines itself. Level
1 produces row t-2, and levels 2 and 3 and the output produce row t-6, all
in the same column order. Each group is a ring: the bank that takes the new
row is the one whose oldest row is read in the same line.

Writes. Group A is written at row times 0 to H-1. Groups B and C are written
at row times 2 to H+1, so the level-1 results of the last two rows, which
appear in flush lines 1 and 2, are kept. No group is written in flush lines
3 to 6. Group B then still holds a1 of rows H-4 to H-1, which the revision B
mirror needs at row times H+4 and H+5.

Reads. Group A is read for row t-2, group B for row t-6 and group C for row
t-6. At row times H+2 to H+5, group B is also read for the substitute row of
level 2 (revision A: L; revision B: 2L+2-n), which is another bank of the
same group unless it is row q itself. In flush lines 1 and 2 level 1 uses
the older row for both taps, so group A needs one read.

Ordering. Port 1 reads each packed group of a line before port 0 writes the
same group of the new line into that bank, so the two ports never meet on
one address. Each group's read-ahead in clocks, from the read of a packed
group to the write of the same group, is stated in the table of the
micro-architecture section. Group C needs it most, because the output sum
uses y1 several clocks after level 1 has produced the new row's y1.

Access schedule
~~~~~~~~~~~~~~~

Each group accesses its banks in whole lines, on its own column timing. A
line's writes are the 480 port-0 writes of the new row (packed groups 0 to
159). A line's reads are the 477 port-1 reads of packed groups 1 to 159 of
the row it reads, and its read-ahead is the 3 reads of packed group 0 of the
row that the next row time reads, made during the line's last packed group.
For row time t of a frame of H rows, the banks are accessed as the table
gives, and in no other way:

=====  ======================  ===========================  ===========================
group  writes (480)            reads (477)                  read-ahead (3)
=====  ======================  ===========================  ===========================
A      bank t mod 2,           bank t mod 2,                bank (t+1) mod 2,
       t = 0 to H-1            t = 2 to H+1                 t = 1 to H
B      bank 2 + (t+2) mod 4,   bank 2 + (t+2) mod 4,        bank 2 + (t+3) mod 4,
       t = 2 to H+1            t = 6 to H+5                 t = 5 to H+4
B sub  none                    bank 2 + (t+s) mod 4,        bank 2 + (t+1+s) mod 4,
                               t = H+2 to H+5               t = H+1 to H+4
C      bank 6 + (t+2) mod 4,   bank 6 + (t+2) mod 4,        bank 6 + (t+3) mod 4,
       t = 2 to H+1            t = 6 to H+5                 t = 5 to H+4
=====  ======================  ===========================  ===========================

"B sub" is the substitute row of level 2. In revision A, s = 2 where the
row it serves is row time H+4 or H+5 and s = 0 before; there the substitute
is row t-6 itself, the same bank and address as the plain read, and the two
are one access. In revision B, s = 0 throughout, so in flush lines 5 and 6
two banks of group B are read, and at the end of flush lines 4 and 5 two are
read ahead. Either way a bank takes at most 480 reads and 480 writes in a
row time. Group A's last read-ahead is in flush line 1 and that of groups B
and C in flush line 5, since they read no row in the row time after flush
lines 2 and 6. Group C has no line at row times 0 and 1, where the detail
path has no input. No bank is accessed between frames.

Framing
-------

``s_axis_tready`` is high whenever the core is out of reset and
``CTRL.ENABLE`` is set. The block never stalls its input.

A line starts with the first accepted beat while no line is in progress and
then lasts exactly 1,280 clocks, the beat of clock i giving column i. The
normal input is 1,280 back-to-back beats, ``tlast`` on column 1,279, and
``tuser`` on column 0 of row 0. Any departure is a framing error, which sets
a sticky bit in ``STATUS``. The block keeps its own line and frame timing,
so the output keeps its timing too.

============  ===========================================================
error bit     condition and what the block does
============  ===========================================================
``GAP``       ``tvalid`` low in a clock of a line. The column takes the
              sample of the previous column. A gap on column 1,279 also
              sets ``TLAST``.
``TLAST``     ``tlast`` missing on column 1,279, or present on another
              column. The line still ends after 1,280 clocks. An ignored
              line is still checked for ``GAP`` and ``TLAST``.
``TUSER``     ``tuser`` on a beat that is not column 0, or on column 0
              before the frame's H rows have arrived (the block restarts at
              row 0 with this line), or missing on a line that starts while
              no frame is taking rows, after reset, after a complete or
              abandoned frame or during the flush (the line is ignored).
``BLANK``     a line with fewer than 16 idle clocks between the last
              column of the previous line and its first beat, whose
              results are then unspecified, or a ``tuser`` line during the
              six flush lines (the flush is abandoned and the new frame
              starts). A line period of 1,296 clocks is therefore legal.
============  ===========================================================

Flush. After the first beat of row H-1 at time t0, flush line f (1 to 6)
starts at ``t0 + f * LINE_PERIOD`` and lasts 1,280 clocks. Vertical
blanking, from the last column of row H-1 to the next ``tuser`` beat, must be
at least six line periods plus 45 clocks. The input line period must equal
``LINE_PERIOD`` for the last six output rows to keep the fixed offset.

Output
------

Output pixel (r, c) leaves on ``m_axis`` with ``tdata[11:0]`` the result and
``tdata[15:12]`` zero, ``tuser`` on pixel (0, 0) and ``tlast`` on column
1,279 of every row. While ``m_axis_tready`` stays high, pixel (r, c) leaves
exactly 6 line periods plus K clocks after input pixel (r, c) was accepted,
with K constant and at most 45.

The output passes through a 19-entry FIFO, which holds each offered beat
stable until ``m_axis_tready`` takes it and drains during horizontal
blanking. The ``m_axis`` register is one of the 19 entries, so a beat offered
to an empty FIFO is visible on ``m_axis`` in the next clock. The number of
free entries is counted at the clock edge before a beat is offered to the
FIFO (a read in the same cycle does not count). Stalls of
``m_axis_tready`` that add up to at most 16 clocks within one line therefore
lose nothing, and a 17th stalled clock while the line's beats still arrive
overflows.

* A beat is written when at least two entries are free.
* A beat that finds fewer than two free entries (one is then always free)
  is written with ``tlast`` set, ``OVERFLOW`` is set, and the FIFO starts
  discarding. Beats dropped while discarding raise no further event.
* While discarding, every beat is dropped until a beat with ``tuser`` finds
  two free entries. That beat is written and normal operation resumes.

So a long stall ends the current line early with a ``tlast`` and drops the
rest of the frame, and demosaic never joins two lines or two frames.

Configuration and status
------------------------

The register file runs on ``axil_clk``. ``FRAME_ROWS``, ``LINE_PERIOD`` and
the eight noise registers are copied into core shadow registers by each
``tuser`` beat that starts a frame, so a write during a frame takes effect
at the next frame.

Clearing ``CTRL.ENABLE`` drops ``s_axis_tready`` in the clock after the edge
that takes the ``CTRL`` write. Setting it raises ``s_axis_tready`` one clock
later, after the next edge. Clearing ENABLE also abandons the frame, with no
flush, at the ``clk`` edge that takes the ``CTRL`` write. The beat accepted
at that edge is dropped, the pipeline drains to the output, and the output
ends with the pixel whose column came one clock earlier. A row cut short
gets no ``tlast`` and its pixels are unspecified. The next beat on
``m_axis`` is the next frame's ``tuser`` beat.

Status bits are set in the core on ``clk``, so a one-clock event is never
missed. Writing 1 to a status bit clears it. A register write lasts two core
cycles, so the clear acts only in the first of them, the core cycle after the
``axil_clk`` edge (a ``clk`` register of ``axil_clk_en`` marks it). An event in
the same core cycle as the clear wins, so the bit stays set.

Clocks
------

``clk`` is the core clock. ``axil_clk`` is ``clk`` through a clock gate
enabled by the input ``axil_clk_en``, which the system's clock divider drives
high in every second core cycle. The bus master is clocked by the same
divider, so both sides share one phase and every crossing between ``clk`` and
``axil_clk`` is a timed synchronous path. No reset stops ``axil_clk``. In
shift mode the gate's test enable (``scan_en``) passes every pulse.

Every unit has its own clock gate (``rdn_clock_gate``), opened by the unit's
activity, by its reset, and by ``scan_en``. Every bank has its own gate,
opened only in clocks in which one of its ports is selected.

Resets
------

Each reset port is asynchronous at the pin. Both its assertion and its
release pass a two-stage synchronizer in its own domain, and every register
is reset synchronously, so data that crosses between the two domains
changes only on timed clock edges. In test mode (``test_mode`` high) the
synchronizers are bypassed, so that scan capture controls the resets
directly. ``s_axis_tready`` then falls with ``rst_n`` and rises at the first
``clk`` edge after ``rst_n`` rises.

=================  ==============  =========================================
reset              minimum low     what it clears
=================  ==============  =========================================
``rst_n``          4 ``clk``       pipeline, line-buffer control, frame and
                   cycles          flush timing, output FIFO, shadow
                                   registers (to their reset values), status
``axil_rst_n``     4 ``axil_clk``  register file other than ``STATUS`` (to
                   cycles (8       reset values, so ``CTRL.ENABLE`` falls),
                   ``clk``)        AXI4-Lite handshakes
=================  ==============  =========================================

A core reset alone leaves the register file and its bus running. Reads of
``STATUS`` return zero while it lasts. ``s_axis_tready`` falls within three
``clk`` cycles of ``rst_n`` falling and rises at the third ``clk`` edge after
``rst_n`` rises (if ENABLE is set). An AXI4-Lite reset alone leaves
``STATUS`` as it is, because the status bits are kept in the core. It clears
``CTRL.ENABLE``, so the core abandons its frame as described above, and the
next frame starts after software sets ENABLE again. No port accepts a
transfer while the logic behind it is in reset: ``s_axis_tready`` is low
during a core reset. No valid is offered in a reset of its domain:
``m_axis_tvalid`` is low whenever ``rst_n`` is low, and ``bvalid`` and
``rvalid`` whenever ``axil_rst_n`` is low, each from the falling edge on,
because the pin gates them directly. The output FIFO and every other
register keep the synchronized reset, so a beat held in the FIFO at the fall
is discarded by the reset without being offered again. ``awready``, ``wready`` and ``arready`` follow the synchronized
reset, so they are low from the second ``axil_clk`` edge after the fall
until the reset has been released. A handshake can still complete at the
first or second edge after the fall, and the register file returns to its
reset values at the third, so such a write is lost. In test mode the
readies are low as soon as ``axil_rst_n`` is low.

Micro-architecture
------------------

Every unit is a fixed-latency pipeline that advances on every clock of a
line, so the column order is never disturbed and K is the sum of the depths.

==============================================  ======
stage                                           clocks
==============================================  ======
input register and unpacker                     2
level 1 (vertical sum, horizontal sum, detail)  3
level 2                                         3
level 3                                         1
detail path (``rdn_detail``)                    28
sum, saturation and output register             2
K                                               39
==============================================  ======

Level 1 is delayed four clocks and level 2 one clock, so the three levels
reach the detail path on the same column. Inside the detail path, counting
from column c arriving in clock c:

=============  ==========================================================
clock          step
=============  ==========================================================
c+8            window of centre c complete, request decoded from the
               column's slot
c+9            request registered, alpha and beta scaled by m_j
c+10 to c+11   ``m_j * B * M`` in two halves, then N and X
c+12 to c+19   square root, eight passes of two bits, with ``N / 12``
               formed alongside
c+20 to c+25   division, six passes of two bits, with the 4,095 clamp
c+26           threshold register of the level and column parity
c+27 to c+28   shrinkage and output register
=============  ==========================================================

At N = 2 each engine is fully unrolled. For I = 2 or 3, and so at the
chosen N = 8, each recurrence stage is used up to I times per request, so the engines shrink with N while the
latency stays 28 clocks. Because the two engines then never start in the
same clock, they share one pipeline for N and X.

The line buffers read and write each group on the column timing of the
stream that feeds it: group A at 2 clocks after the input beat, group B at
5, and group C at 37 (the detail path's output). Word w of packed group g is
read at column 8g - 6 + 2w and written at column 8g + 9 + w, so each word is
read 15, 14 and 13 clocks before its write, and a whole packed group 11
clocks before the first of its words is written. Group 0 of a line is read
during the last columns of the line before. Counted from the edge E_t that
takes column 0 of row time t (defined under clock-gate closure below), the
bank accesses of a line, at the macro's clock pins, lie at edges E_t + 4 to
E_t + 1,285 for group A, E_t + 7 to E_t + 1,288 for group B and E_t + 39 to
E_t + 1,320 for group C, the read-ahead at E_t + 1,276 to E_t + 1,280 plus
the group's offset (0, 3, 35). Each span is shorter than the shortest line
period, so the lines of one group never interleave, and the access schedule
of the line-buffer section holds line by line.

Clock gates. Each unit gate is enabled by the unit's reset and by its
activity: the unpacker by an offered beat or any line, frame or flush state,
the lifting transform by its stream and seven clocks after it, the line
buffers by any group's stream or a bank access in flight, the detail path by
its input and 36 clocks after it, the output stage by its input, four clocks
after it, or a beat waiting in the FIFO. The shadow registers have a gate of
their own, opened by frame start and reset. A bank's gate opens only in a
clock in which one of its ports is selected. In the 960-row frame the group A
banks were clocked in 24% of the cycles and groups B and C in 12%.

Clock-gate closure
~~~~~~~~~~~~~~~~~~

Each gate must also be closed wherever its unit has nothing to do. Let E_t
be the ``clk`` edge that takes column 0 of row time t: the edge that accepts
the first beat of input row t, and for flush line f the edge
E_(H-1) + f * ``LINE_PERIOD`` at which the unpacker starts it. The stream of
row time t then reaches the lifting transform at edges E_t + 2 to
E_t + 1,281, the detail path at E_t + 9 to E_t + 1,288 (row times 2 and on,
which have a level-1 row) and the output stage at E_t + 37 to E_t + 1,316
(row times 6 and on, which have an output row). Counting the rising edges of
each gated clock, a gate passes an edge only in these windows:

===============  ==============  ============================================
gate             row times       edges it may pass
===============  ==============  ============================================
unpacker         each frame      E_0 to E_(H+5) + 1,297: the frame, its
                                 flush, and the 16 idle clocks after flush
                                 line 6
lifting          0 to H+5        E_t + 2 to E_t + 1,288: the stream and the
                                 7 clocks of ``LIFT_DEPTH``
line buffers     0 and 1         E_t + 2 to E_t + 1,287: groups A and B
line buffers     2 to H+5        E_t + 2 to E_t + 1,320: to the last write
                                 of group C
detail path      2 to H+5        E_t + 9 to E_t + 1,324: its input and 36
                                 clocks after it
output stage     6 to H+5        E_t + 37 to E_t + 1,320: its input and 4
                                 clocks after it; and any edge after a clock
                                 with ``m_axis_tvalid`` high
shadow regs      0               E_0 + 2, after the tuser beat
bank             any             an edge at which one of its ports is
                                 selected
===============  ==============  ============================================

The unit gates are also open while the core reset is asserted, and the
unpacker's gate passes the edge at which a change of ``CTRL.ENABLE`` reaches
``s_axis_tready``. The bus clock's gate follows ``axil_clk_en`` and is not
held closed. Everywhere else a gate is closed. So the detail path's clock
stops in row times 0 and 1, the output stage's in row times 0 to 5, the
lifting transform's between lines, and every unit's between frames: the
output stage's from E_(H+5) + 1,321 while the output is not stalled, the
line buffers' from E_(H+5) + 1,321, the detail path's from E_(H+5) + 1,325
and the unpacker's from E_(H+5) + 1,298, until the next frame's first beat.
At the shortest line period of 1,296 clocks the windows of consecutive row
times overlap for the line buffers and the detail path, whose gates then
close only in the row times above and between frames.
