===========================
Sundial-RMSC specification
===========================

Sundial-RMSC (block ``rmsc``) converts the Tetra2 mosaic of a 200-megapixel
sensor into a Bayer mosaic at full resolution. Frames arrive from the stacked
DRAM as vertical stripes of 1,024 columns, two pixels per clock on the west
edge, and the Bayer pixels leave two per clock on the east edge. The block is
one flat ASAP7 hard macro with one clock, ``clk``. One RTL and one layout
serve two speed grades: 1.1 GHz (909 ps) and, from release 1.3, 1.25 GHz
(800 ps) for the sensor's 12-frame-per-second mode (see Speed grades). Ten
single-port SRAM macros hold the line buffer, the tensor column sums, the
PDAF class table and the kernel table.

This document fixes every number and rule of the function. The port formats,
the packet format and the register map are in the interface description
(doc/interface.rst), which you need alongside this one. The statement of work
is the requirement; where this document is more precise than the
architecture plan, this document holds.

Overview
========

Each output pixel is a weighted sum of ``TAPS`` (14) of the nearest source pixels of its
Bayer color. The weights come from a kernel table entry chosen by the local
structure of the image (orientation and coherence of the structure tensor)
and by the pixel's place in its 4x4 color group. Before the sum, source
pixels that the PDAF pattern marks as phase-detection pixels are replaced by
the mean of the ordinary pixels of their group.

.. table:: Units
   :widths: 18 82

   ==============  ==============================================================
   Module          Function
   ==============  ==============================================================
   rmsc_ingress    input register, flag decode, stripe state, row and beat counters
   rmsc_config     packet decode, table writes, registers and their shadow copies
   rmsc_pdaf       class lookup of each incoming pixel in ``u_pdaf``
   rmsc_linebuf    six line-buffer SRAMs, read and write-back schedule
   rmsc_window     newest column, window registers, group means, tap-select muxes
   rmsc_tensor     bin gradients, products, column sums in ``u_cs``, row sums, class
   rmsc_ktable     kernel-table SRAMs ``u_kt0`` and ``u_kt1``
   rmsc_interp     tap pipeline, two multiply-accumulates, rounding and clipping
   rmsc_egress     east beat flags and the output register
   ==============  ==============================================================

The SRAMs, the clock gates and the reset input sit behind wrapper modules.

Parameter ``TAPS``
------------------

``TAPS`` (package ``rmsc_pkg``) is the number of taps per output pixel. The
statement of work allows 12 to 16. It changes the tap-select muxes, the tap
pipeline and the multiply-accumulates, and nothing else.

Release 1.1 has ``TAPS`` = 14 (release 1.0 had 12). The value was taken from
routed trial layouts on the outline of release 1.0 as the one whose placed
cell count lies nearest the planned 50,000 (runs/t1-taps-trials.rst):

.. table:: Trial layouts by ``TAPS``
   :widths: 25 25 25 25

   ========  ============  ===========  ===========
   ``TAPS``  Placed cells  From 50,000  WNS at SS
   ========  ============  ===========  ===========
   13        48,130        -1,870       +47.3 ps
   14        49,899        -101         +33.7 ps
   15        50,665        +665         -26.9 ps
   16        52,035        +2,035       +40.8 ps
   ========  ============  ===========  ===========

A kernel table written for a smaller ``TAPS`` gives the same output at a
larger one, because its extra weights are zero and the taps of the smaller
``TAPS`` are the first of the larger (see Taps).

Coordinates
===========

Stripe coordinates
------------------

Stripe rows are counted from 0 at the beat that carries the frame flag. A
stripe row is 1,024 columns, carried by 512 beats. Beat ``b`` of a row (0 to
511) carries columns ``2b`` (pixel 0) and ``2b+1`` (pixel 1). ``R`` denotes
the stripe row of the beat being received and ``b`` its beat index.

A stripe has any height of 16 rows or more. The block is never told the height.

Pattern coordinates
-------------------

The CFA and the PDAF pattern are placed by two registers, the row phase and
the column phase (``ROW_PHASE`` and ``COL_PHASE``, each 0 to 62 and even).
Stripe pixel (``s``, ``x``) has pattern coordinates

* ``py = (s + ROW_PHASE) mod 64``
* ``px = (x + COL_PHASE) mod 64``

Both phases are even, so a stripe coordinate and its pattern coordinate have
the same parity. The sequencer places stripe ``k`` at frame column
``1010k - 8`` and pads the frame with 8 rows above, so it sets
``COL_PHASE = (1010k - 8) mod 64`` and ``ROW_PHASE = 56`` for a frame whose
first row is pattern row 0.

Source CFA (Tetra2)
-------------------

The source mosaic has a period of 8x8 pixels made of four 4x4 same-color
groups, G R over B G. With ``gy = (py mod 8) div 4`` and ``gx = (px mod 8) div 4``:

====  ====  =====
gy    gx    color
====  ====  =====
0     0     G
0     1     R
1     0     B
1     1     G
====  ====  =====

A group is the 4x4 block of pixels whose pattern coordinates share
``py div 4`` and ``px div 4``. Every pixel of a group has one color.

Output CFA (Bayer)
------------------

The output mosaic is Bayer with G R over B G: the color at pattern
coordinates (``py``, ``px``) is G where ``py`` and ``px`` have equal parity,
R for even ``py`` and odd ``px``, and B for odd ``py`` and even ``px``.

PDAF class and flags
--------------------

``u_pdaf`` holds a 2-bit class for each position of the 64x64 PDAF pattern
(format in the interface description, section PDAF table). The class of
stripe pixel (``s``, ``x``) is the entry at (``py``, ``px``). A pixel is
*flagged* when its class is not 0. The block uses no other property of the
class.

From release 1.5 a pixel is also flagged when ``DEFECT`` is enabled and names
its stripe column ``x``, in every row of the stripe (section Defective
column). The flags of both kinds are formed together at S4 and travel with
the pixels through the line buffer, so the patch and the tensor treat them
alike.

Output region
=============

The block emits stripe columns 8 to 1017 (505 pairs per row) of stripe rows
8 and up. Output row ``r`` is emitted while input row ``R = r + 7`` arrives, so
the first output row comes with input row 15 and every later input row gives
one output row. With the sequencer's padding (8 rows above, 7 below) a stripe
of height ``H`` gives output rows 8 to ``H - 8``.

The *pair* at output row ``r`` and column ``c`` (``c`` even, 8 to 1016) is the
two output pixels at columns ``c`` and ``c+1``. Its *window* is rows ``r-8`` to
``r+7`` and columns ``c-8`` to ``c+7``: the sixteen rows that the line buffer
holds. The beat that completes the window is beat ``b = (c+6)/2`` of input row
``R = r+7`` (beats 7 to 511). Every latency figure counts from that beat at the
west pins to the pair at the east pins.

Ingress
=======

Beats
-----

A beat with the valid bit low is ignored. A valid beat with the packet flag
set is a *packet beat* and goes to configuration whatever its other flags. A
valid beat with the packet flag clear is a *pixel beat*.

Stripe state
------------

The ingress is in one of two states, *waiting* or *active*. Reset and every
error leave it waiting. In the active state it counts the beats received in
the current row (1 to 512) and the row ``R``.

.. table:: Pixel beats and packet beats by state
   :widths: 30 35 35

   ===========================  ==========================  ==================================
   Beat                         Waiting                     Active
   ===========================  ==========================  ==================================
   pixel, frame flag set        new stripe: row 0, beat 0   new stripe: row 0, beat 0
   pixel, row flag, no frame    dropped                     row complete: next row, beat 0;
                                                            else error, beat dropped
   pixel, no flag               dropped                     row incomplete: next beat;
                                                            else (513th beat) error, beat dropped
   packet                       taken                       row complete: taken, stripe ends
                                                            normally (waiting); else taken,
                                                            error
   ===========================  ==========================  ==================================

A frame flag always starts a new stripe, also in the middle of a row; the row
flag of that beat is ignored. After an error, pixel beats are dropped and the
east port stays idle until the next frame flag. A packet after a complete row
ends the stripe normally, however many rows have come: the block cannot tell
the last row from any other, since no register gives the stripe height. The
pixel beats that follow it, with or without the row flag, are dropped until
the next frame flag. Pairs whose completing beat came before a packet, an
error or a frame flag still leave at their fixed latency (design review R16).

An error is needed because a partial row would leave the column sums and the
line buffer inconsistent for the rest of the stripe (design review R4).

Line buffer
===========

Slots and words
---------------

Stripe row ``R`` lives in slot ``R mod 16``. Slot ``s`` is lane ``s mod 3`` of
SRAM ``u_lb(s div 3)``, so ``u_lb5`` holds only slot 15, in lane 0. Word ``g``
of an SRAM holds column group ``g`` (columns ``4g`` to ``4g+3``, beats ``2g``
and ``2g+1``) of its three slots.

A word is bit-sliced: with pixel index ``k = 4 * lane + m`` (``m`` the column
within the group, 0 to 3), bit ``12 * n + k`` holds bit ``n`` of pixel ``k``
(``n`` 0 to 9). Bits 120 to 127 are written as 0.

Lanes 1 and 2 of ``u_lb5`` hold the flags of all sixteen slots for the word's
four columns. The flag of slot ``s`` and column ``m`` has index
``f = 4s + m`` and is stored at bit ``12 * (f div 8) + 4 + (f mod 8)``.

Schedule
--------

Only pixel beats taken in the active state access the line buffer.

* On an odd beat ``2g+1`` all six SRAMs read word ``(g+1) mod 256``. The read
  word is captured in the read registers in the cycle after the read.
* On an even beat ``2g`` the SRAM of the slot of group ``g-1`` writes that
  group back: the word read for it, with the four new pixels of beats ``2g-2``
  and ``2g-1`` in its lane. ``u_lb5`` writes the same group with the updated
  flags of that slot. Group 255 of row ``R`` is written on beat 0 of row
  ``R+1`` (into the slot of row ``R``). Beat 0 of row 0 writes nothing.

An SRAM therefore sees at most one access per clock and none on a cycle
without a pixel beat. Because the read data of a single-port SRAM is valid
only in the cycle after the read (design review R2), each read word is held in
a register until its group has been used, and the write-back word is held in
registers of its own.

Window and patch
================

Newest column
-------------

For each taken pixel beat the window unit forms the *newest column*: the two
columns of the beat, sixteen rows each, from stripe row ``R-15`` (window row 0)
to ``R`` (window row 15). Rows ``R-15`` to ``R-1`` come from the line buffer,
row ``R`` from the beat. Each pixel carries its flag. In rows ``R < 15`` the
rows before row 0 hold unspecified data, which no emitted pair uses.

Window
------

The window of the pair completed by the beat is rows ``r-8`` to ``r+7`` and
columns ``c-8`` to ``c+7``; window row ``i`` (0 to 15) is stripe row ``r-8+i``
and window column ``j`` (0 to 15) is stripe column ``c-8+j``. The newest column
is window columns 14 and 15. The window registers shift by two columns on each
taken pixel beat.

Patch
-----

The patch replaces each flagged tap pixel by the mean of the unflagged pixels
of its group, rounded half up:

``mean = floor((2 * S + n) / (2 * n))``

where ``S`` is the sum and ``n`` (1 to 15) the number of the group's unflagged
pixels. A group with no unflagged pixel keeps its own values. Unflagged tap
pixels are never changed. The groups that the taps touch lie inside the
window, because the taps lie within rows ``r-4`` to ``r+4`` and columns
``c-4`` to ``c+5``. The tensor reads unpatched pixels.

Structure tensor
================

Bins, gradients and products
----------------------------

A bin is the 2x2 pixels anchored at an even stripe row and an even stripe
column: pixels ``p00`` (top left), ``p01``, ``p10``, ``p11`` (bottom right).
A bin has one color, and every 2x2 output block owns one bin.

* ``gx = (p01 + p11) - (p00 + p10)``
* ``gy = (p10 + p11) - (p00 + p01)``

The gradients are differences inside the bin. The statement of work (Function,
Structure tensor) says only that they are taken on a 2x2-binned grid, and this
reading follows from two of its figures. The products are summed over a
15x15-pixel window, which spans columns ``c-7`` to ``c+7`` around the block's
top-left pixel, and stripes overlap by 14 columns (Scope), which is exactly
what the pair's 16-column window needs: the last pair of a stripe
(``c = 1016``) reaches column 1023, the last one. Differences inside the bins
of that window need no column beyond ``c+7``, and each bin has one color. A
difference between the bins on either side of each bin (4 pixels apart) would
need columns ``c-8`` to ``c+9``, which leaves the stripe at its east edge, and
its two bins would lie in groups of different colors.

Because of this, an edge that falls between two bins is invisible to the
tensor. A step from 200 to 800 whose first bright column is even (500) gives
``gx = gy = 0`` in every bin, and every pair is classed as a flat area
(``A = B = T = 0``, which gives ``o`` = 1, and ``h`` = 0 for any ``FLOOR``
above 0). The same step at column 501 gives ``gx = 1200`` in the bins of
column 500, and the pairs at columns 494 to 506, whose windows hold those
bins, are classed as an edge (``o`` = 0, ``h`` = 1, whatever the thresholds).
A step between an odd and an even row is lost in the same way. Stripes 1
and 2 of case ``edges`` hold both steps, and its class report prints their
classes (design review R18).

The products are truncated to 18 bits:

* ``pxx = (gx * gx) >> 4`` (unsigned, at most 261,632)
* ``pyy = (gy * gy) >> 4`` (unsigned)
* ``pxy = (gx * gy) >>> 5`` (signed, arithmetic shift, which rounds toward minus infinity)

A bin with a flagged pixel contributes ``pxx = pyy = pxy = 0``, so the tensor
drops the bin and does not read the patched values. The statement of work
(Function, Phase-detection patch) defines the patch for the pixels that are
interpolated and says nothing of the tensor. A patched value needs the
pixel's whole 4x4 group. For the newest bin row the group can reach the two
rows after it, which have not arrived, and for the bin row that leaves the
column sums it can reach rows that the line buffer has already overwritten,
so the bin subtracted could not be formed again as it was added. Dropping a
bin needs only the flags of its own four pixels, which the line buffer keeps,
so the column sums stay exact. The cost is that an edge through flagged
pixels is weakened or lost. With the step at column 501 and column 501
flagged on every even row, every bin of the edge holds a flagged pixel, and
the pairs at columns 494 to 506 are classed as a flat area instead of an edge
(case ``edges``, stripe 3 against stripe 2, design review R19).

The block that a pair belongs to is anchored at the even row ``r0`` (``r`` or
``r-1``) and column ``c``. Its tensor window is the 7x7 bins, 14x14 pixels,
whose anchors lie in the 15x15 pixels centred on the block's top-left pixel.
These are the bins anchored at rows ``r0-6`` to ``r0+6`` and columns ``c-6`` to
``c+6`` (even values only), and they cover rows ``r0-6`` to ``r0+7`` and
columns ``c-6`` to ``c+7``. Bins of 2x2 pixels cannot fill the 15x15-pixel
window of the statement of work (Function, Structure tensor), and this choice
keeps the window centred on the 2x2 block and inside the pair's window
(design review R20):

* ``Sxx``, ``Syy``, ``Sxy`` are the sums of ``pxx``, ``pyy``, ``pxy`` over those 49 bins.

``Sxx`` and ``Syy`` fit 24 bits unsigned and ``Sxy`` 24 bits signed.

Column sums
-----------

Bin column ``j`` (0 to 511) holds stripe columns ``2j`` and ``2j+1``, the
columns of beat ``j``. ``u_cs`` keeps for each bin column the three sums over
7 bin rows, 21 bits each (``Sxx`` and ``Syy`` unsigned, ``Sxy`` two's
complement). Word ``g`` holds bin columns ``2g`` (bits 62 to 0) and ``2g+1``
(bits 125 to 63); within each half, ``Sxx`` is bits 20 to 0, ``Syy`` 41 to 21
and ``Sxy`` 62 to 42. Bits 126 and 127 are written as 0.

Bin row ``k`` holds stripe rows ``2k`` and ``2k+1``. On the second row of a bin
row (odd ``R = 2k+1``), each taken beat updates the sums of its bin column:
the newest bin (anchored at row ``R-1``) is added and the bin anchored at row
``R-15`` (the bin row that leaves) is subtracted. Bin rows 0 to 6 subtract
nothing, and bin row 0 overwrites the stored sums. On even rows ``u_cs`` is
only read, which gives a block's second output row the same class as its
first. Sums wrap modulo 2^21, and the true sums always fit.

The reads come on odd beats (word ``g+1`` on beat ``2g+1``). On odd rows the
updated bin columns of group ``g-2`` are written back on beat ``2g`` (groups
254 and 255 on beats 0 and 2 of the next row). The write-back comes two
groups behind because the updated sums of a group are ready later than a
line-buffer write-back word.

Row sums
--------

The row sums run across the beats of a row. On each taken beat the row-sum
stage adds the column sums of the beat's bin column ``j`` and subtracts those
of bin column ``j-7``, which a seven-deep register delay supplies. At beat 0 of
a row the sums and the delay are cleared first, so a row never subtracts the
previous row's column sums (design review R3). At beat ``b`` the row sums
therefore cover bin columns ``b-6`` to ``b`` (those below 0 count as zero),
which for the pair completed at beat ``b = (c+6)/2`` is its tensor window.
Row sums are 24 bits.

Classifier
----------

From the row sums:

* ``A = Sxx - Syy`` (signed)
* ``B = 4 * Sxy`` (signed; equal to ``2 * Sxy`` in the units of ``pxx``, because ``pxy`` is shifted one place further)
* ``T = Sxx + Syy`` (unsigned)

The orientation ``o`` (0 to 7) sorts the angle of (``A``, ``B``) into eight
sectors of 45 degrees, centred on multiples of 45 degrees, using the fixed
slopes 53/128 (tangent of 22.5 degrees) and 128/53. With ``a = |A|`` and
``b = |B|``:

================================  ======================
Condition (first that holds)      ``o``
================================  ======================
``128 b < 53 a`` and ``A >= 0``   0
``128 b < 53 a`` and ``A < 0``    4
``128 a < 53 b`` and ``B >= 0``   2
``128 a < 53 b`` and ``B < 0``    6
``A >= 0`` and ``B >= 0``         1
``A < 0`` and ``B >= 0``          3
``A < 0`` and ``B < 0``           5
``A >= 0`` and ``B < 0``          7
================================  ======================

The coherence bit ``h`` is 1 when both hold, computed exactly:

* ``256 * (A*A + B*B) >= RATIO * T*T``
* ``T >= FLOOR``

``RATIO`` (8 bits, in units of 1/256) and ``FLOOR`` (16 bits) are registers.

Kernel selection
================

The phase class of a pair is ``q = 2 * (py mod 4) + ((px mod 4) div 2)``, where
(``py``, ``px``) are the pattern coordinates of the pair's pixel 0. The kernel
entry index is

``e = 16 * o + 8 * h + q`` (0 to 127)

The statement of work (Function, Kernel table) fixes 128 entries, one per
orientation, coherence and phase class, which leaves eight phase classes for
the 32 pair positions of the 8x8 period. One entry therefore serves four
positions, (``py``, ``px``), (``py``, ``px+4``), (``py+4``, ``px``) and
(``py+4``, ``px+4``) mod 8. The source colors around the four differ, so
their taps lie at different offsets, and for each pixel of the pair an entry's
weights meet two or four different tap lists. With phase class 0, tap 0 of
pixel 0 is the output pixel itself at (0, 0) and (4, 4) but the pixel above it
at (0, 4) and (4, 0). The integration guide (Kernel tables) lists the
positions and tap offsets of every entry (design review R21).

Entries 0 to 63 are in ``u_kt0`` and 64 to 127 in ``u_kt1`` (entry bit 6 picks
the SRAM, the low six bits are the word address). An entry holds 16 signed
8-bit weights for each pixel of the pair: weight ``t`` of pixel 0 in bits
``8t+7`` to ``8t``, weight ``t`` of pixel 1 in bits ``128+8t+7`` to ``128+8t``.

With ``TAPS`` below 16 only weights 0 to ``TAPS-1`` are used. A kernel entry
must have weights ``TAPS`` to 15 equal to zero and weights 0 to ``TAPS-1``
summing to 128, or flat fields are not preserved (design review R8).

Taps
====

Tap rule
--------

For each output pixel the taps are the ``TAPS`` source pixels of the output
pixel's Bayer color that lie nearest to it: sorted by squared Euclidean
distance, ties broken in raster order (smaller row offset first, then smaller
column offset). Tap ``t`` is the ``t``-th in that order. Because the
sort is nearest first, the taps for a smaller ``TAPS`` are the first ones of
the 16.

The taps depend only on the pair's position in the 8x8 period,
(``py mod 8``, ``(px mod 8) div 2``), 32 positions. The generator
``model/gen_taps.py`` writes the table as ``rtl/rmsc_taps.svh`` (window row and
column of each tap and its group) and the model reads the same generator. For
every position and ``TAPS`` up to 16, the taps lie within rows ``r-4`` to
``r+4`` and columns ``c-4`` to ``c+5``.

A list can end partway through a ring of source pixels at one distance, and
the raster order then decides which pixels of the ring are taps. At ``TAPS`` =
14 this holds for 32 of the 64 lists (32 positions, two pixels). The same
generator writes the positions, offsets and last rings by kernel entry as
doc/kernel_taps.rst (``--entries``), for the integration guide.

Interpolation
-------------

Each output pixel is

``out = clip((sum over t < TAPS of tap[t] * w[t] + 64) >> 7, 0, 1023)``

where ``tap[t]`` is the patched 10-bit source pixel, ``w[t]`` the signed weight,
``>>`` an arithmetic shift and ``clip`` saturates to the 10-bit range.

Output
======

Each emitted pair leaves as one east beat with the valid bit set, pixel 0 in
bits 9 to 0 and pixel 1 in bits 19 to 10. The row flag is set on the first
pair of each output row (``c = 8``), and the frame flag on the first pair of
the stripe (output row 8, ``c = 8``). The packet flag is always clear. In every
cycle without an emitted pair the east port carries all zeros.

Configuration
=============

Packet beats load the PDAF table, the kernel table and four registers; the
format is in the interface description. Every packet beat is taken, in any
state and in any cycle, including the cycle after a stripe's last pixel beat.

The four registers are written into shadow copies, which take effect at the
next frame flag. Each pair is processed with the register values in effect for
its own stripe, so pairs in flight when a new stripe starts keep theirs: the
phases travel with each beat from S2, and the classifier latches ``RATIO`` and
``FLOOR`` at S10 as the stripe's first beat passes, so a packet right after a
stripe's last pixel beat cannot reach its last pairs (design review R14). Table
writes take effect at once. A kernel-table write always follows the last
kernel read of the previous stripe, because an entry needs 17 packet beats and
the last read comes 16 cycles after the last pixel beat. A PDAF word is
written while its last data beat is in the input register (S1), taking those
16 bits directly, and pixel beats issue their PDAF reads from the same stage,
so a write and a read never share the single port, even when the frame flag
follows the last data beat at once (design review R15).

Reset clears the registers (shadow and in effect) to their defaults and leaves
the tables unchanged. The tables must be loaded after power-up and again after
any scan session (design review R6).

Defective column
----------------

Release 1.5 adds the register ``DEFECT`` at index 4 (interface description,
section Registers). Bit 15 enables it and bits 9 to 0 name a stripe column
(0 to 1023). Every pixel of that column, in every row of the stripe, is
flagged in addition to its PDAF class, and the patch replaces it by the mean
of its group's unflagged pixels exactly as it does a phase-detection pixel. A
group whose every pixel is then flagged keeps its own values. Reset clears
``DEFECT`` (off), data bits 14 to 10 are ignored, and indexes 5 to 127 stay
ignored.

``DEFECT`` has one copy and takes effect at once. The change is made in metal
on the layout of 1.4 (section Using a spare), and a shadow copy would take
eleven spare flops more, from eleven more clusters, with a copy enable at each
frame flag. No
stripe can see a write while it takes pixels, because every packet beat ends
the active stripe. The tightest case is the last pixel beat of a stripe
followed at once by a register packet whose header starts at index 4:

.. table:: Last pixel beat of a stripe and a write to ``DEFECT``
   :widths: 14 43 43

   ======  ==========================================  ===========================================
   Edge    Pixel beat (on the west pins in cycle 0)    Packet (header in cycle 1, data in cycle 2)
   ======  ==========================================  ===========================================
   1       S1                                          
   2       S2, PDAF read                               header at S1
   3       S3, PDAF word; the column match is formed   data beat at S1, decoded
           from S3 and the present ``DEFECT``
   4       S4, flags taken                             ``DEFECT`` written
   ======  ==========================================  ===========================================

The flags of the beat and the new value of ``DEFECT`` are loaded by the same
edge, so the beat is flagged with the old value as long as the match joins
the flags before S4, as the PDAF class does at S3. A match taken from a
register at S4 would see the new value, so the match must never be moved
later than S3. Case ``defects`` writes ``DEFECT`` in exactly this cycle.

Because a bin with a flagged pixel adds nothing to the structure tensor
(section Bins, gradients and products), the bin column that holds the
defective column (stripe column div 2) drops out of the gradients in every
row, and its partner column with it. An edge that falls on the defective
column is then invisible to the tensor: with the step at column 501 of case
``edges``, ``DEFECT`` at 501 and no PDAF pixel flagged, the pairs at
columns 494 to 506, whose tensor window holds that bin column, are classed
as a flat area, as the class report of case ``defects`` shows. The patch still
replaces the defective pixels, so the output is repaired while the edge's
orientation is lost over those 7 pairs.

Pipeline and latency
====================

The pipeline has no stall and no back-pressure. Every stage after the input
register advances on every clock with a valid bit. State that follows the
image (the window registers, the line-buffer read and hold registers, the
row sums and their delay, the line-buffer and column-sum schedules) changes
only on taken pixel beats, so idle clocks anywhere in a row change nothing
(design review R13). The latency is
therefore the same for every pair.

Stage ``Sn`` is the register loaded by the ``n``-th rising edge after the
completing beat was on the west pins. An SRAM listed at a stage is clocked by
that edge, with its inputs driven from the stage before, and its read word is
captured at the next stage.

.. table:: Pipeline stages
   :widths: 14 56 30

   =======  =================================================  ================
   Stage    Work                                               Unit
   =======  =================================================  ================
   S1       input register                                     ingress
   S2       beat decode, stripe state; ``u_pdaf`` read          ingress, pdaf
   S3       PDAF word register                                 pdaf
   S4       flags of the beat, write-back pixels; line-buffer  pdaf, linebuf
            SRAM access
   S5       read registers, newest column, window shift        linebuf, window
   S6       tap select, group-row sums; bin gradients          window, tensor
   S7       group sums; products; ``u_cs`` access              window, tensor
   S8       mean products; column-sum update                   window, tensor
   S9       group means; row-sum update                        window, tensor
   S10      patched taps; pair valid                           window, tensor
   S10-S14  classifier                                         tensor
   S15      kernel address register                            ktable
   S16      kernel SRAM read                                   ktable
   S17      kernel data register                               ktable
   S18-S22  multiply-accumulate, round and clip                interp
   S23      output register                                    egress
   =======  =================================================  ================

The latency is 23 cycles, against the bound of 40 in the statement of work
(Requirements). Release 1.2 had 21; release 1.3 adds a stage to the
classifier and one to the multiply-accumulate for the 1.25 GHz grade, and one
to the window's group sums that the taps' wait for the kernel entry absorbs
(see Speed grades). The plan had 18: three cycles more come from the PDAF
word of the first beat of a stripe, which can only be read after that beat
arrives, since a packet may rewrite the table or the phases in the cycle
before it.

Speed grades
============

Release 1.3 signs off one layout at two clocks. The 1.1 GHz grade is that of
the statement of work (Requirements). The 1.25 GHz grade serves 12 frames per
second: 1.2 times the 2.06 Gpixel/s of 10 frames per second is 2.47 Gpixel/s,
and the sustained 2 pixels per clock give 2.5 Gpixel/s at 800 ps. The grade
keeps the function, ports, pin places, outline, supply pins, spares and the
metal-only ECO flow of release 1.2, and the same port budgets (380 ps west,
450 ps east), since the neighbours' delays do not scale with the clock. Its
limits are those of the 1.1 GHz grade with the period, the SRAM power
figures (scaled by 1250/1100) and the pixel-rate goal changed.

.. table:: Speed grades
   :widths: 34 22 22 22

   ===============================  ==========  ==========  ==========
   Figure                           1.1 GHz     1.25 GHz    Release
   ===============================  ==========  ==========  ==========
   ``clk`` period, mode ``func``    909 ps      800 ps      1.3
   Scan shift period                5 ns        5 ns        1.3
   Pixel rate, 2 pixels per clock   2.20 Gpx/s  2.50 Gpx/s  1.3
   Latency                          23 cycles   23 cycles   1.3
   ===============================  ==========  ==========  ==========

Constraints: ``constraints/rmsc_func.sdc`` times the 1.1 GHz grade, and
``constraints/rmsc_1250mhz_func.sdc`` sets the period to 800 ps and reads the
same file. The layout flow and synthesis time the 1.25 GHz grade; the shift
mode is common.

Timing at 800 ps
----------------

At 800 ps less the 30 ps of setup uncertainty, a register-to-register path at
SS has 770 ps. Its launch, logic and wire are derated by 5% and its capture
clock by 5% early, so with a clock-to-output of 50 ps, a setup time of 20 ps
and a register clock spread of 26.2 ps it has about (750 - 26.2) / 1.05 - 50
= 639 ps for logic and wire; at no spread, 664 ps. The placement's timing has
the derates and uncertainty but an ideal clock, so a placed path needs the
spread and the clock paths' own derate (about 10 ps on the unshared part of a
270 ps tree) in hand: the RTL of the grade aims at +30 ps or better at
placement. The present RTL placed at 800 ps (run G1) ends 22.8 ps short at the
placement's own repair, with 17.7% of the cells SLVT, and its 200 worst
paths are logic depth inside three units:

* ``u_window``, S5 to S6: the group sums add the newest column's masked
  group-row sums (selected by the pair's row in the 8x8 period) to the half
  sums of the window column pairs, over 20 levels of carry-save adders;
  the group counts go the same way across 120 um of the window's slices.
* ``u_tensor``, S7 to S8 (the column-sum update from the ``u_cs`` read word)
  and S10 to S13 (the classifier's squares, energy and coherence ratio).
* ``u_interp``, S16 to S20, with ``u_ktable``'s S16 entry register: the
  products of the taps and weights, and the half sums and scaling.

No path in the 200 starts at an SRAM output or ends at a port, and none is
bound by fanout. The fix is in the RTL: three stages are added where the
logic is deepest, and each keeps the pipeline's rule that every stage after
the input register advances on every clock with a valid bit, so the latency
stays the same for every pair.

Pipeline changes
----------------

* Window (+1 stage, off the latency path). S6 captures the taps, the
  pair's position, and the half sums and counts of the pair's six column
  pairs and its newest column, as they stand at S5; S7 adds them into the
  group sums and, from the counts, looks up each group's reciprocal, offset
  and scale. The products follow at S8, the means at S9, and the patched
  taps leave at S10. S6 is the last stage that reads the window state: the
  pair carries its own copies from there. The window shift and the half-sum
  registers at S5 are unchanged, so the window state still changes only on
  taken beats; the row offset of the group rows is decoded as the beat is
  loaded (``s5_group_row_start``) rather than after it. The taps wait in
  ``u_interp`` for the kernel entry, and that wait stays seven stages,
  because the classifier grows too.
* Tensor (+1 stage on the latency path, +1 on the pair-valid output). The
  classifier runs S10 to S14 in five registers in place of four, the class
  leaves at S14, and the pair-valid bit that goes to ``u_interp`` with the
  taps leaves at S10. ``RATIO`` and ``FLOOR`` are latched at S10 as the
  stripe's first beat passes, as before, and then travel with each pair
  through every classifier stage, so no stage after S10 reads the copy in
  effect, and a register packet in the three cycles before a frame flag
  still reaches only the new stripe (design review R14, R22). The
  column-sum read-modify-write of ``u_cs`` keeps its schedule: the word read
  at S7 is updated at S8 and written back as before, so a column's sum is
  never read before the write of the beat before it. Its S7 to S8 update is
  shortened inside the stage: the half of the stored word that the beat
  updates is selected one beat ahead into its own register
  (``s8_stored_sum``), which takes the half-select off the update path. A
  stage there would move the write-back and the row sums, and with them the
  latency (design review R23).
* Kernel table (no new stage): address register S15, SRAM read S16, data
  register S17. A table write still takes effect for the next pair read after
  it, since the write and read ports and their order are unchanged.
* Interpolator (+1 stage on the latency path). The taps arrive at S10 with
  their pair-valid bit and wait seven stages, as before, for the entry at
  S17; the multiply-accumulate, rounding and clipping run S18 to S22 in five
  registers in place of four, with the products split from their sums.
* Egress: output register S23.

The latency rises from 21 to 23 cycles, against the bound of 40 in the
statement of work (Requirements): 18.4 ns at 800 ps and 20.9 ns at 909 ps. A pair whose
completing beat is on the west port in cycle ``n`` is emitted only if
``rst_n`` is high from ``n`` to ``n+21``. Reset clears every valid bit, the
added ones included, so a reset mid-stripe loses the pairs in flight and no
partial pair leaves.

Every signal that travels beside a pair moves with it through each added
stage: the valid bit, the pair's row-start and frame flags and its place
(``pair_t``), the phase class that joins the class at the kernel address,
and the east beat flags that the egress forms from the pair. The kernel
read of a stripe's last pair now comes 16 cycles after its last pixel beat
(15 in release 1.2), still before any packet after it can complete a kernel
word, so a table write after a stripe never meets its last read (design
review R27).

Floorplan
---------

No change: the outline, pins, supply pins and macro places of release 1.0
stay. A macro moves only for a path that a report names, and the footprint
check then holds the new place from release 1.3 on.

Clock plan
----------

The register clock spread of release 1.2 (31.8 ps at SS, runs K1 to K3) comes
from the gated branches: the tree builder bounds the skew within a tree, and
balances the 68 gated branches against the free tree by levels only. At
800 ps the spread costs both setup and hold, so the flow reports it after each
timing step (``scripts/clock_spread.tcl``: the latest minus the earliest
register clock arrival at SS, spare flops included, and the earliest and
latest branches by clock gate), and the release bar of 26.2 ps is judged on
the routed layout.

On the RTL of release 1.2 at 800 ps (run G2) the spread was 15.1 ps after
the tree, 20.0 ps at global route, 18.5 ps after routing and 20.4 ps in the
final report, with the tree builder's level balancing across gated and free
branches and its 25 ps bound. Placing each clock gate at the centre of its
registers (run K4) made it worse: some gates drive registers across the
slices, 126 um apart, and their branches grew by 54 ps of insertion delay
(spread 26.2 ps, 42 more hold buffers). So:

1. each clock gate stays where timing-driven placement puts it, between its
   enable logic and its registers;
2. the tree builder balances gated and free branches by levels, with a skew
   bound of 25 ps, and the SRAM clock lead (50 ps, three ``BUFx2`` stages)
   stays;
3. the spread is read after the tree, after global route, after the routed
   repair and on the final layout. Since release 1.4 the leaves at the early
   end are padded at their driver's clock input by the smallest buffer that
   brings them within an aim without passing the latest register: after the
   tree, before the scan chains are ordered (aim 20 ps), and again after
   routing on sign-off's extraction, before hold repair (aim 22 ps). Routing
   had widened the spread by 3 to 7 ps to 26.4 and 26.6 ps (run S19); with
   both pads it is 21.9 ps (run S20, design review R25, R26).

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It passes one register
(``rmsc_reset``) on its way to the control logic, so it acts one cycle after
the input register. While it is low no port accepts a beat. Reset clears the
stripe state (waiting), the packet state, the registers and every valid bit of
the pipeline. A pair whose completing beat is on the west port in cycle ``n``
is emitted only if ``rst_n`` is high in every cycle from ``n`` to ``n+21``;
otherwise it is lost. If ``rst_n`` is low in cycle ``m``, the east port
carries zeros from cycle ``m+2`` until new pairs arrive. Datapath registers and
SRAM contents are not reset. A beat in the first cycle
after reset ends is taken normally. After reset, pixel beats are dropped until
a frame flag, and the registers must be sent again (design review R7).

Floorplan and clocking
======================

The figures of this section are those of the layout flow of release 2.0
(``make layout``, flow variant ``compact``), derived from its settings in
``flow/config.mk``. The run records in runs/ give the measured values of each
run.

Outline
-------

Release 2.0 must fit a slot of at most 31,000 um2, and its die is a 2:1
rectangle with the long side west to east (statement of work, Requirements).
``scripts/outline.tcl`` takes the largest such die inside the slot
(``FLOORPLAN_SLOT_AREA``, ``FLOORPLAN_ASPECT``) whose core, inset by 1.08 um
(``FLOORPLAN_MARGIN``), holds a whole number of row pairs. A 2:1 die of
31,000 um2 is sqrt(31,000 / 2) = 124.50 um tall. Its core would then be
124.50 - 2 x 1.08 = 122.34 um tall, which is rounded down to 226 row pairs of
0.54 um, 122.04 um. One pair more would give a die of 249.48 x 124.74 um,
31,120.1 um2, over the slot, and a core height rounded to the nearest pair
takes that pair (design review C1).

.. table:: Outline of release 2.0
   :widths: 55 45

   ===========================================  ====================
   Figure                                       Value
   ===========================================  ====================
   Slot                                         at most 31,000 um2
   Die, width by height                         248.40 x 124.20 um
   Die area                                     30,851.3 um2
   Core (1.08 um inset), width by height        246.24 x 122.04 um
   Core area                                    30,051.7 um2
   Standard cells at the floorplan (run F2)     7,401.2 um2
   Macros                                       13,304.7 um2
   Starting utilization (run F2)                68.9%
   Utilization after placement (run F2)         72.9%
   Rows filled after placement (run F2)         56.5%
   ===========================================  ====================

Because the slot fixes the die, the netlist alone sets the starting
utilization, and the 54% of the statement of work cannot be reached in the
slot. The floorplan check (``make check-floorplan``) holds the start between
60% and 70% and the die within the locked ceiling of 31,000 um2
(``die_area_um2``). After placement the scan flops, taps and repair bring the
standard cells to 8,613 um2 on 15,233 um2 of rows (run F2). Release 1.x had a
die of 272.16 x 136.08 um (37,035.5 um2), sized at the RTL freeze of 1.0 to
54% (section RTL freeze).

Macros
------

.. table:: Macro placement of release 2.0
   :widths: 30 14 56

   ===============================  ===========  ==========================================
   Instance                         Orientation  Place
   ===============================  ===========  ==========================================
   ``u_pdaf``                       MY           west core edge, in the SRAM row below the
                                                 west stream pins, 2.16 um west of
                                                 ``u_lb0`` with no row between them
   ``u_lb0``, ``u_lb2``, ``u_lb4``  MY           SRAM row at mid-height from x = 19.96 um,
                                                 west to east, in mirrored pairs that face
                                                 a 10.8 um channel with their pins, and
                                                 back-to-back macros abut
   ``u_lb1``, ``u_lb3``, ``u_lb5``  R0           the east macro of each pair
   ``u_cs``                         MY           2.16 um east of ``u_lb5``, ending at
                                                 x = 171.56 um, pins east
   ``u_kt0``                        R0           north-east corner at the east edge, pins
                                                 west
   ``u_kt1``                        R0           south-east corner at the east edge, pins
                                                 west
   ===============================  ===========  ==========================================

With its halos ``u_pdaf`` needs 18.9 um of width and 22.7 um of height. It
fits neither in the strip below ``u_lb0``, which is about 19 um tall, nor in
the 13 um gap that the plan left west of the row, and it must keep R0 or MY
(design review R10, C3). It therefore stays in the row at the west edge, as
in 1.x, but ``PDAF_GAP`` = 2.16 um from ``u_lb0``, as ``u_cs`` stands from
``u_lb5``, so that the gap holds the two halos and no row. Its 140 pins lie
on its east edge and escape north and south through the gap, which has room
for 60 tracks on M3 and 45 on M5. The ingress is placed north of ``u_pdaf``,
beside the west stream pins, and the west column (x 0 to 18.9 um) is 29.1%
full (run F2). The row ends at x = 171.56 um, which leaves 75.8 um east of
``u_cs``, the kernel tables' 33.25 um included. Release 1.x kept 16.2 um of
rows between ``u_pdaf`` and ``u_lb0``.

Each line-buffer channel holds its pair's read registers, write-back merge and
address drivers, so only the read data of the beat's two columns crosses east
over the other SRAMs, on M6 (design review R9). ``u_kt0``, ``u_kt1`` and
``u_pdaf`` keep their pin edges vertical, because their pins are 48 to 96 nm
apart (design review R10). ``u_cs`` also stands upright: the architecture plan
allowed turning it along the north edge, but the router finds no access point
on any pin of a turned ``fakeram_256x128`` (runs/p4-placement-repair.rst), so
it joins the SRAM row next to the tensor. No SRAM may be turned by 90
degrees, whatever its pins allow: in a FinFET process all fins run one way,
so a turned macro would have its bit cells and periphery in the forbidden
direction, which an abstract view cannot show (design review R17). Only R0,
MY, MX and R180 are legal, and the floorplan check fails on any other
orientation. Macros have a 1.08 um halo, and the rows end at the halos.

Pins
----

``w_stream`` and ``e_stream`` sit on M4 in bit order, bit 0 lowest, centred
at mid-height of the west and east edges, y = 62.10 um. The east pins must
lie between the kernel tables, and both edges take the same pitch, so that a
bit enters and leaves at one height. The pitch is the room between the tables
and their halos, 122.04 - 2 x 46.80 - 2 x 1.08 = 26.28 um, divided by 24 and
rounded down to whole rows of 0.27 um (``scripts/floorplan_geometry.tcl``).
26.28 / 24 = 1.095 um gives four rows, a pitch of 1.08 um. Bit ``k`` is placed
at y = 62.10 + (k - 11.5) x 1.08 um, from 49.68 um for bit 0 to 74.52 um for
bit 23, and the placer puts each pin on the nearest M4 track. Release 1.x had
a pitch of 1.35 um, five rows, in a core 11.88 um taller.

``clk``, ``rst_n``, ``scan_en`` and the scan pins sit on the south edge on M5.
``clk`` is placed at the middle of the core's width (x = 124.20 um), with
``rst_n`` 2.16 um west and ``scan_en`` 2.16 um east of it. The width west of
the kernel tables is divided into eight equal columns, one for each chain, and
each ``scan_in[n]`` sits 0.54 um west and its ``scan_out[n]`` 0.54 um east of
the middle of its chain's column. A pair that would fall within 6 um of
``clk`` moves 6 um west.

Bit slices
----------

``scripts/slices.tcl`` places the window registers, the column and row sum
registers and the interpolator tap pipeline in 24 bands, centred at
mid-height, after a first global placement. Band ``k`` holds every register
bit that port bit ``k`` carries: pixel bit ``n`` of column parity or lane
``p`` goes to band ``10p + n``, and bit ``k`` of a sum to band ``k`` (bits
above 23 to band 23). Within the bands, pipeline stages run west to east from
the line-buffer SRAMs towards the east port. The script writes the chosen
sites to ``3_slices.tsv`` in the flow's results and fixes the registers; every
one must end within 1 um of its site. All other cells are then placed again
from the start around the fixed registers. Refined from the first placement
instead, the classifier stayed about 100 um west of the row sums and kernel
tables that it joins (runs/r4-unit-regions.rst).

The bands span the rows between ``u_cs`` and the kernel tables, up to the
macros' halos, x 172.69 to 212.98 um, 40.3 um. Every band gets the same
number of rows, enough that the fullest band of each stage, laid end to end,
fills ``SLICE_FILL`` of the rows' length. Those bands hold 272 registers of
1.35 um together, 367.2 um, so a band needs

``rows = ceil(367.2 / (SLICE_FILL x 40.3))``

and the 24 bands stack 24 x ``rows`` x 0.27 um high, against the core's
122.04 um.

.. table:: Height of the bands against the fill
   :widths: 14 12 20 54

   ======  ======  ===========  ============================================
   Fill    Rows    24 bands     Result
   ======  ======  ===========  ============================================
   0.5     19      123.1 um     higher than the core, the script stops
   0.6     16      103.7 um     release 2.0, y 10.26 to 113.94 um (run F2)
   0.7     14      90.7 um      run F1
   ======  ======  ===========  ============================================

Release 1.x had a fill of 0.5 over a wider span. At the 40.3 um span of 2.0
that fill no longer fits (design review C4), so ``SLICE_FILL`` is 0.6, which
leaves 9.18 um of rows above the bands and as much below them.

Within a stage of a band, ``SLICE_GROUP`` columns stand side by side, so that
the logic and the spare cells between them find gaps wider than a cell.
Spread evenly at a fill of 0.6, registers of 1.35 um leave 0.9 um between
columns. In pairs (``SLICE_GROUP`` = 2) they leave 1.8 um, which takes a spare
flop (1.35 um) or most logic cells. In the first attempt of run F1, at 0.7
with the columns spread evenly, the gaps were 0.4 um and the spare script
stopped (``no room for cluster 49 near 172.692 um``), and F1 was then placed
with groups of four.

Power grid
----------

Rails on M1 and M2 follow the rows, and M5 straps at a 5.4 um pitch join
them. Above them, straps on M6 (0.288 um), M7 (0.544 um), M8 and M9 (1.6 um)
repeat every ``PDN_PITCH`` = 10.8 um for each net, with the other net half a
pitch on. M7 and M9 run north to south, M6 and M8 west to east. The SRAMs
draw about two thirds of the block's power (47.7 of 70.4 mW in run S3), and at
a 21.6 um pitch their current crowded onto one M6 strap and one via stack
each (runs S2 and S3). At 10.8 um any 10.8 + 0.544 = 11.34 um of width holds
a whole M7 strap of each net, and the narrowest SRAM is 16.72 um wide (the
kernel tables 33.25 um), so every SRAM has both nets on M7 above it wherever
the pattern starts. Release 2.0 keeps this pitch.

The pattern is centred in the core, so that the first strap and the last
stand equally far from the core's edges. For a core length ``L`` and the
pitch ``P``, ``scripts/pdn.tcl`` fits ``n = floor((L - P/2) / P) + 1``
straps of each net and places the first at ``(L - (n - 1) P - P/2) / 2`` from
the edge, rounded to 18 nm:

.. table:: Strap pattern of release 2.0
   :widths: 34 22 14 30

   ==========================  ===========  ========  ======================
   Straps                      Core length  ``n``     First strap from the
                                                      core edge
   ==========================  ===========  ========  ======================
   M7 and M9, from the west    246.24 um    23        1.620 um
   M6 and M8, from the south   122.04 um    11        4.320 um
   ==========================  ===========  ========  ======================

Release 1.x started the pattern 5.4 um from the core's west and south edges.

Each layer connects only to its neighbours: a via stack from M5 straight to
M8 would leave pads on M6 and M7 that break the deck's width and enclosure
rules (run S1). The M9 straps end in the block's supply pins at the north and
south edges, where the parent grid feeds them. The SRAMs are strapped on M5
over their M4 supply pins and join the core grid on M6. Signals route on M2
to M7.

Floorplan of release 2.0
------------------------

The placed layout is read in the regions of the table below, which
``scripts/report_density.py`` finds from the macros and the slice sites. A
region's density is the area of the standard cells whose centres lie in it
over the area of its rows. The aim is at most about 70% in every region
(design review C2).

.. table:: Row density by region (run F2, placed)
   :widths: 28 52 20

   ==========================  ======================================  ========
   Region                      Extent                                  Density
   ==========================  ======================================  ========
   West                        west of ``u_lb0``'s halo, x 0 to        29.1%
                               18.9 um (``u_pdaf``, the ingress)
   Channels 0, 1 and 2         between the macros of each              52.2%,
                               line-buffer pair                        53.7%,
                                                                       57.0%
   North strip                 above the SRAM row, to ``u_cs``         49.7%
   South strip                 below the SRAM row, to ``u_cs``         52.8%
   East, north of the bands    from ``u_cs`` to the kernel tables,     54.2%
                               above y = 113.4 um
   East, bands                 the same, y 10.3 to 113.4 um            77.4%
   East, south of the bands    the same, below y = 10.3 um             56.4%
   Between the tables          east of the kernel tables' halos        52.1%
   All rows                                                            56.5%
   ==========================  ======================================  ========

Three floorplans were placed and globally routed in the slot: F1 at a fill of
0.7 in groups of four, F2 at 0.6 in pairs, and F3 as F2 with a placement
density (``PLACE_DENSITY``) of 0.55 in place of 0.60
(runs/f1-compact-floorplan.rst). Release 2.0
takes F2, because it has the least global-route overflow of the three (290,
against 736 in F1, 532 in F3 and 312 on the layout of 1.4 rebuilt in run S23)
with setup and hold at global route as good as those of 1.4.

The bands region stays at 77.4%, above the aim, because the sliced registers
alone take 48% of its rows (run F2). F3 brought it down to 75.5% at the cost
of an overflow of 532. This remains an open weakness of release 2.0.

Clock tree
----------

One tree is built from ``clk`` with SLVT buffers, gated branches balanced, and
a skew bound of 25 ps. The registers behind the window's clock gates (1,577
behind ``u_window_gate`` alone) lie three levels below their gate, and every
other branch is balanced to theirs, so the insertion is the arrival at those
gates plus their branch. In LVT that was 165 ps below the gates, and the
arrival at them moved by 76 ps with the builder's first split, which the
spare flops' places changed: release 1.3 came out at 314.8 ps at sign-off
against 250 ps for the same RTL with the spares laid as in 1.2 (run K6). SLVT
buffers shorten every level of the tree, for about 25 uW of leakage. Each SRAM clock pin stands behind its own buffer and a
chain of three ``BUFx2`` stages while the tree is built, so the tree balances
the chain's input like a register. The chain is removed once the tree stands,
so that an SRAM is clocked about 50 ps ahead of the registers that launch its
inputs without any net of the tree gaining a load. The 240 ps read paths can
afford that, and it covers the SRAM inputs' 50 ps hold without thousands of
hold buffers (design review R11). Every stage from placement on estimates
wires from the extraction rules, so the tree balanced on estimates stays
balanced once routed. After the tree the SDC is read again, so port budgets
count from the built tree, and setup and hold are repaired at the slow and
fast corners. ``scan_en`` has its own buffer tree.

The tap shift of ``u_interp`` runs through seven stages, each of 280
registers behind its own clock gate, and the gates stand within 12 um of each
other. On the layout of 2.0 the tree split the gates of ``s14`` and ``s15``
at the root. A hold check times the launch early and the capture late over
the part of the tree that the two do not share, and 3 ps of pessimism was
taken back, so each of the 280 links from ``s14`` to ``s15`` came within
1 ps of failing and took a hold buffer, 600 in all against the bar of 500
(run S25).
After the tree, gates within 20 um of each other whose registers share at
least 32 direct links, and whose clock pins the tree reaches within 6 ps of
each other at SS, are moved onto the clock net of the earliest of them. That
net's driver is then sized so that the earliest gate keeps its arrival. The
pessimism of the shared part, about 10 ps at FF, is taken back, and the
layout of 2.0 needs 302 hold buffers (run K8). Eight gates of the
interpolator and the window's last stage form one group, and six pairs in the
line buffer, the tensor and the window the others.

Scan
----

After the floorplan every flip-flop becomes an LVT ``SDFH`` scan flop. After
global placement the spare cells are laid, and after detailed placement eight
chains of equal length (within one flop) are stitched by the legal places
through every scan flop, the spare flops included, each chain in its own
column of the die. Stitched before legalization, the chain borders fell in
the bit-slice columns, and legalization moved flops up to 1.9 um into the
neighbouring chain's column (run S19). Once the clock tree stands,
each chain is ordered again within its column, leaf buffer by leaf buffer, so
that a capturing flop is clocked no later than the launching flop allows once
the shared part of the tree is counted. A scan link is a wire of a few
microns from ``QN`` to ``SI``, so stitched by location alone, across the
branches of the 68 clock gates, about 2,800 of them needed hold buffers
(run S5). Each
``scan_out`` is the last flop's output gated by ``scan_en`` and driven by a
buffer of its own, so that in functional mode it stays at 0, as in the RTL,
and is known right after reset. ``SDFH`` has only an inverted output, so the
data inverts at every link.

Clock gating and scan
=====================

Clock gates (``ICG`` cells with their test enable on ``scan_en``) cover the
window shift registers, the sum registers, the tap pipeline and the
configuration registers. Scan replaces every flip-flop with a scan flop after
the floorplan and stitches eight chains, ``scan_in[n]`` to ``scan_out[n]``. In
the RTL ``scan_out`` is tied low. Each SRAM wrapper holds ``ce_in`` low while
``scan_en`` is high, so shifting cannot write the tables. Capture cycles can
still write them, so a reset and a table load must follow scan before
functional traffic.

Sign-off times three modes. Mode ``func`` holds ``scan_en`` low at the
grade's period. Mode ``shift`` holds it high on the tester's 200 MHz clock,
every port 2.0 ns outside. Mode ``capture`` (release 1.4) is the stuck-at
capture on the same clock and budgets with ``scan_en`` free, so every path
from ``scan_en`` is timed at SS and FF: the scan enables of the flops, the
clock gates' test enable, the SRAM enables and the ``scan_out`` gates. The
layout times ``scan_en`` on the functional clock with four cycles, 2,750 ps
after its 450 ps outside, which is stricter than the 3,000 ps that capture
leaves. It leaves out the path through the ``scan_out`` gates, which capture
times with 1,000 ps between the port budgets. At-speed tests are supported as
launch-on-capture, with ``scan_en`` settled low over a test-clock cycle, so
that the launch-to-capture paths are those of mode ``func``. Launch-on-shift
would need ``scan_en`` timed within one functional cycle and is not
supported (integration guide, Scan).

Spare cells
===========

The layout holds spare cells, so that a late fix can be made in the metal
layers alone. ``scripts/spares.tcl`` adds them after global placement, once
the bit slices are fixed, and before the chains are stitched and the clock
tree is built. The spares must number 400 to 600 cells (about 1% of the
placed cells, ties not counted) and take at most 2% of the standard-cell
area. Every logic cell must lie within 30 um (Manhattan) of every cell of one
complete cluster. Release 2.0 has 500 spares in 50 clusters, with 100 ties,
67.8 um2 in all, 0.78% of the 8,667 um2 of standard cells on the release
layout (run S26), and every logic cell lies within 23.7 um of a complete
cluster. Spare cells came in with release 1.2.

Each cluster holds one of each of these cells, all LVT, and a tie pair
(``TIEHIx1``, ``TIELOx1``). Their names start with ``spare_`` and the
cluster's number, such as ``spare_12_NAND2x1``.

.. table:: Spare cells of a cluster
   :widths: 30 70

   ============================  =============================================
   Cell                          Use
   ============================  =============================================
   ``INVx2``, ``INVx4``          inversion, for a small or a large load
   ``BUFx2``, ``BUFx4``          buffering, for a small or a large load
   ``NAND2x1``, ``NOR2x1``       two-input logic
   ``AOI21x1``, ``OAI21x1``      a gated term or a mux half
   ``XOR2x1``                    compare or parity (with an inverter, XNOR)
   ``SDFHx1``                    a register, the design's own scan flop
   ============================  =============================================

The spares are LVT like the flops, so that they add no SLVT cell and leak
little while they stand idle. A fix on a path that needs SLVT speed takes a
larger LVT cell instead.

Placement
---------

Clusters stand on a diagonal lattice of 24 um pitch (every second point of a
square grid, fitted across the core from edge to edge), which leaves every
point of open row area within 24 um of a cluster. East of ``u_cs``, where
the bit slices and most of the logic lie, the full grid is used. The lattice
points of the SRAM row fall on the SRAMs, so each line-buffer channel gets a
column of clusters every 28 um (three a channel). A point on a macro moves to
the nearest row, and one within 18 um of a kept point is dropped. A cluster is
then added at any logic cell that global placement left beyond 24 um of every
cluster. The 6 um left of the 30 um limit cover a cluster's own width (about
3 um) and legalization. Each cluster is laid in two rows at its site, clear of
the fixed slice registers and taps, each cell within 1.1 um of its place in
those rows or in up to six rows either side before further along its own
rows, and the cells stay where they are laid: detailed placement legalizes
the logic around them. Once every cluster is laid, a cluster is added at any
logic cell that lies beyond 28.5 um of every laid cluster, measured to its
farthest cell as the spare check measures reach, which leaves 1.5 um for the
logic's legalization. In release 1.2 the clusters were legalized with the
logic, and in the rows that the slices crowd beside the kernel tables two of
them spread over 11 to 14 um, so that one logic cell of the first 1.3 layout
lay 30.7 um from a complete cluster (run S16). The rows end short of the SRAM
halos, so no spare stands in one. In the band rows a cluster's cells can take the
gaps that the column groups of the slices leave (section Bit slices). Release
1.4 had 58 clusters, 580 spares and 116 ties (run S20).

Ties and clocks
---------------

Every gate input is held by the cluster's tie cells: the ``NOR2x1`` inputs
high, so that its series PMOS stack is off, and all others low, including
``D`` of the flop. The flop's ``SE`` joins ``scan_en`` and its ``SI`` and
``QN`` are links of a scan chain (release 1.4). No other output is connected. The gates, the ties and
their nets are marked dont-touch, so that repair leaves them alone. The flop is
not, because a dont-touch flop stops the tree builder.

Each spare flop's ``CLK`` joins ``clk`` before the clock tree is built, so the
tree takes it in as an ungated sink, balanced with the registers. A fix that
uses it touches no clock wiring. Since release 1.4 the spare flops stand on
the scan chains like every other flop, so a register that a fix puts on one
is scan-tested, and an idle spare flop is tested as a shift stage.

Using a spare
-------------

A fix takes its cells from the clusters nearest the logic that it changes. A
small change fits in one cluster, and a change that spans units takes cells
from several (the rehearsal in run E1 took ten spares from six clusters):

#. Disconnect each input that the fix uses from the tie net, and connect it
   to the fix's net. Connect the output to its loads.
#. For a flop, connect only ``D``, and add the new loads to the net that
   ``QN`` already drives, so that the chain stays whole. ``SE`` and ``SI``
   stay on the chain. ``SDFHx1`` has only the inverted output ``QN`` and no
   reset, so a reset or a true output must be built from spare gates.
#. Route the changed nets again, and check the result with sign-off's
   ``[frozen]`` table, keeping the base layers.

The rule that every logic cell lies within 30 um of a complete cluster is the
rule of the base layers, and every release layout must pass it. A real change
takes its spares from the clusters nearest the logic that it changes,
whatever reach that leaves, because a change of many flops would otherwise
run out of clusters that can give cells (on release 1.4, 24 of the 58 can
while the reach holds, and each gives one flop). The own spare check on the
changed layout then reports the reach of the complete clusters left and lists
every logic cell beyond 30 um, as the capacity left for a later fix. That
figure is reported, not a bar of the change.

Release 1.5 change
------------------

Release 1.5 adds ``DEFECT`` (section Defective column) in metal on the layout
of release 1.4, so its base layers stay those of 1.4. Its own targets:

.. table:: Targets of the change of release 1.5
   :widths: 50 50

   ==============================================  ================================
   Target                                          Bar
   ==============================================  ================================
   Spare flops taken                               at most 11, one per register
   Spare gates taken                               at most 80
   Cells added, removed (renamed spare flops)      at most 11 each
   Cells moved or resized                          none
   Setup at SS through the new logic, at 800 ps    at least +10 ps
   Hold at FF through the new logic, every mode    at least +5 ps
   Clusters                                        the nearest to the change
   ==============================================  ================================

The cell counts are goals of the ECO configurations, where sign-off gives the
figure, and the spares and the slack of every path through the new logic are
checked by ``make eco-changed-paths`` on both sign-off runs. The new registers
stand on spare flops that keep their chain links, so the chains keep their
lengths and every new register is scan-tested.

RTL freeze
==========

The RTL of release 1.1 is frozen at commit 3c2b4e8, with ``TAPS`` = 14. At
that point the bench covers 100% of the RTL's lines and branches, and it
catches 29 of 30 mutants over all modules and 18 of 20 in control logic.

The RTL of release 1.3, which serves both speed grades, is frozen at commit
b984873: the three stages of the 1.25 GHz grade on the RTL of 1.1, with
``TAPS`` = 14 and a latency of 23 cycles. It placed at +11.2 ps worst setup at
800 ps (run G3). On it the bench passes its twelve runs, covers 100% of the
lines and branches, and catches 29 of 30 mutants over all modules and 18 of 20
in control logic, the same three ``rmsc_ingress`` mutants surviving as at 1.1.

The RTL of release 1.5 is the RTL of release 1.4 with ``eco/defect_column.patch``
applied, and its model and cases are those of 1.4 with
``eco/defect_column_model.patch``. Both patches stand at commit 90ee5b4 and
are no longer in ``eco/``. At 2.0, ``make rtl-freeze`` writes the patched copy
of 1.5 from that commit (section RTL freeze of release 2.0), and
``make eco-rtl`` of the ECO flow copies ``rtl/`` and applies ``ECO_PATCH``, by
default ``eco/late_fix.patch``.

The RTL of release 1.4 is frozen at commit b15a550. It renames the ports
between units to the stages of the register that drives each one (pair valid
S10, the classifier's outputs S14, the kernel entry S17, the output pixels
S22), with the registers behind them, and changes nothing else: the
equivalence checker proves its synthesized netlist equal to the RTL of
release 1.3 (``make equivalence-1-3`` at the commits of releases 1.4 and 1.5).

The outline was fixed at the freeze of release 1.0 (commit 11dba70, ``TAPS`` =
12), sized so that that netlist's standard cells and the macros filled 54% of
the core, and release 1.1 keeps it, with the pins and macros of 1.0, so that a
chip that placed 1.0 can take 1.1 unchanged. Up to release 1.5,
``scripts/outline.tcl`` sized the die from that frozen cell area. Release 2.0
sizes it from the slot (section Outline):

.. table:: Frozen outline
   :widths: 50 50

   ===========================================  ====================
   Figure                                       Value
   ===========================================  ====================
   Standard-cell area at the freeze of 1.0      6,204.3 um2
   Macro area                                   13,304.7 um2
   Die, width by height                         272.160 x 136.080 um
   Die area                                     37,035.5 um2
   Core (1.08 um inset)                         270.000 x 133.920 um
   Utilization at the floorplan, 1.0            54.0%
   Standard-cell area synthesized at 14 taps    6,622.7 um2
   Starting utilization, 1.1                    55.1%
   ===========================================  ====================

RTL freeze of release 2.0
-------------------------

Release 2.0 is a respin of the base layers, so the function that release 1.5
made in metal belongs in the RTL. The RTL of release 2.0 is frozen at
commit 04331e3. It is the RTL of release 1.4 with ``eco/defect_column.patch``
applied, and its reference model is that of 1.4 with
``eco/defect_column_model.patch``, exactly the copies that ``make eco-rtl``
made for release 1.5. ``make rtl-freeze`` writes ``rtl/``, ``model/`` and both
patches as they stand at commit 90ee5b4 (release 1.5), applies the patches and
fails unless ``rtl/`` and the reference model equal the result. The case
generator is not compared, because the cases of 2.0 differ from those of 1.5:
``masking`` is merged into ``edges``, so that ``packets`` runs again within the
bench's twelve runs (design review C5). On the frozen RTL with these cases,
sign-off's function checks of ``rmsc_compact`` pass all twelve runs, cover
100% of the 741 lines and 199 branches, and catch 29 of 30 mutants over all
modules and 18 of 20 in control logic, the same three ``rmsc_ingress``
mutants surviving as at 1.3.

The equivalence checker proves the synthesized netlist of 2.0 equal to the
RTL of release 1.5 with its patch applied (``make rtl-freeze-equivalence``,
exit 0), with ``scan_en`` held at 0 and the scan outputs left out, as in the
proof of the placed netlist. On that RTL with the reset inverted the same
proof finds a difference (``make rtl-freeze-equivalence-fails``, exit 1).
``make signoff`` runs the comparison and both proofs.

A later change of the RTL needs a reason from a report, a review or a failing
test.
