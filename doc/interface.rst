===================================
Sundial-RMSC interface description
===================================

This document gives what you see at the ports of ``rmsc``: the ports, the
beat and packet formats, the registers, and the outcome wherever beats,
packets, resets and table accesses meet. The processing itself is in the
specification (doc/spec.rst).

Ports
=====

.. table:: Ports
   :widths: 18 10 10 62

   ================  =========  =====  ==========================================
   Port              Direction  Width  Function
   ================  =========  =====  ==========================================
   ``clk``           input      1      clock, 909 ps or 800 ps by grade; 5 ns in scan shift
   ``rst_n``         input      1      reset, active low, synchronous to ``clk``
   ``w_stream``      input      24     west stream from the stripe sequencer
   ``e_stream``      output     24     east stream to the packer
   ``scan_en``       input      1      scan enable; 0 in functional mode
   ``scan_in``       input      8      scan chain inputs
   ``scan_out``      output     8      scan chain outputs
   ================  =========  =====  ==========================================

Every input is sampled on the rising edge of ``clk``, and every output is
driven from a register clocked by it. There is no back-pressure: the packer
accepts every east beat.

.. table:: Port timing (functional mode)
   :widths: 30 70

   =====================  =====================================================
   Port                   Budget outside the block
   =====================  =====================================================
   ``w_stream``           380 ps input delay (the stripe sequencer abuts)
   ``e_stream``           450 ps output delay (the packer is farther away)
   other ports            450 ps
   =====================  =====================================================

Budgets count from the mean clock arrival at the block's registers. In scan
shift (200 MHz) every port has 2.0 ns outside the block.

Beat format
===========

Both streams use one 24-bit beat format.

.. table:: Beat fields
   :widths: 14 20 66

   ========  ===============  ==================================================
   Bits      Field            Meaning
   ========  ===============  ==================================================
   9:0       pixel 0          the even column of the beat (10 bits, unsigned)
   19:10     pixel 1          the odd column
   20        row flag         first beat of a row
   21        frame flag       first beat of a stripe (row flag is then ignored)
   22        packet flag      configuration beat; payload in bits 19:0
   23        valid            the beat carries data
   ========  ===============  ==================================================

On the east port the packet flag is always 0, and a cycle with valid low
carries 24 zero bits. The east frame flag marks the first pair of a stripe's
output and the east row flag the first pair of each output row.

Stripes
-------

A stripe starts with a pixel beat that has the frame flag, and each further
row starts with a pixel beat that has the row flag. A row is exactly 512 pixel
beats. Idle cycles (valid low) may come anywhere. Packets come between
stripes, after the last beat of a complete row. A stripe has 16 rows or more;
the block emits output from its 16th row on (see the specification, Output
region).

Packets
=======

A packet beat carries a 20-bit payload (bits 19:0). Payload bit 19 marks a
header beat; data beats have it clear.

.. table:: Header beat payload
   :widths: 14 86

   ========  =================================================================
   Bits      Meaning
   ========  =================================================================
   19        1 (header)
   18        ignored
   17:16     target: 0 PDAF table, 1 kernel table, 2 registers, 3 none
   15:7      ignored
   6:0       start address: PDAF word, kernel entry or register index
   ========  =================================================================

.. table:: Data beat payload
   :widths: 14 86

   ========  =================================================================
   Bits      Meaning
   ========  =================================================================
   19        0 (data)
   18:16     ignored
   15:0      16 data bits
   ========  =================================================================

A header selects a target and an address. The data beats that follow fill the
target's words from the least significant 16 bits up: a PDAF word takes 4 data
beats and a kernel entry 16. When a word is complete it is written and the
address advances by one, from 127 back to 0. For the register target each
data beat writes one register and advances the index the same way; indexes 5
to 127 are ignored (4 to 127 before release 1.5).

The header stays in effect until the next header, the next pixel beat (taken
or dropped) or reset. Data beats with no header in effect are ignored, and so
are data beats for target 3. A word that is incomplete when the header ends
is discarded.

PDAF table
----------

The PDAF table (``u_pdaf``) has 128 words of 64 bits. Word ``2 * py + h``
holds pattern row ``py`` and pattern columns ``32h`` to ``32h + 31``: bits
``2m+1`` to ``2m`` hold the class of pattern column ``32h + m``.

Kernel table
------------

The kernel table has 128 entries of 256 bits (entries 0 to 63 in ``u_kt0``,
64 to 127 in ``u_kt1``). The entry layout and the rule for its weights are in
the specification, section Kernel selection.

Registers
=========

.. table:: Registers
   :widths: 8 14 12 12 54

   =====  ===============  ====  ========  ========================================
   Index  Name             Bits  Default   Function
   =====  ===============  ====  ========  ========================================
   0      ``RATIO``        7:0   0x40      coherence ratio, in units of 1/256
   1      ``FLOOR``        15:0  0x0100    least ``Sxx + Syy`` for high coherence
   2      ``ROW_PHASE``    5:1   0         pattern row of stripe row 0 (even)
   3      ``COL_PHASE``    5:1   0         pattern column of stripe column 0 (even)
   4      ``DEFECT``       15,   0         from release 1.5: bit 15 enables, bits
                           9:0             9:0 name the defective stripe column
   =====  ===============  ====  ========  ========================================

Data bits that a register does not hold are ignored; bit 0 of both phases is
always 0. A write to indexes 0 to 3 goes to the register's shadow copy, which
takes effect at the next frame flag. ``DEFECT`` has no shadow copy and takes
effect at once. Because every packet beat ends the active stripe, write it
before the frame flag of the stripe that it is meant for, in the same packet
as the other registers if you like. It stays in effect for every later stripe
until it is written again or reset. Every pixel of the named column is then
flagged like a PDAF pixel (specification, section Defective column). There is
no read-back.

What you see at the ports
=========================

Latency
-------

A pair leaves on the east port exactly 23 cycles after the pixel beat that
completes its window was on the west port. The latency does not depend on idle
cycles, packets or stripe boundaries.

Where events meet
-----------------

.. table:: Outcomes
   :widths: 45 55

   ============================================  ==========================================
   Case                                          Outcome
   ============================================  ==========================================
   packet beat in the cycle after the last       taken; the stripe ends normally and its
   pixel beat of a complete row                  last pairs still leave
   packet beat inside a row                      taken; the stripe ends as an error
   row flag before the 512th beat of a row       error; the beat is dropped
   513th beat of a row without a row flag        error; the beat is dropped
   pixel beats after an error or reset           dropped until a frame flag; the east
                                                 port stays idle
   frame flag inside a row                       a new stripe starts at once; pairs in
                                                 flight still leave
   frame flag in the cycle after a packet        taken; the packet's writes and register
                                                 values apply to the new stripe
   register write during a stripe                takes effect at the next frame flag;
                                                 pairs of earlier stripes keep their values
   ``DEFECT`` written in the packet right after  the stripe's last beats keep the old
   a stripe's last pixel beat                    value; the next stripe takes the new one
   kernel-table write and a kernel read          never in one cycle (an entry needs 17
                                                 packet beats; the last read of a stripe
                                                 comes 16 cycles after its last pixel beat)
   PDAF-table write and a PDAF read              never in one cycle
   ``rst_n`` low                                 no beat is taken; pairs in flight are
                                                 lost; the east port carries zeros
   beat in the first cycle after reset ends      taken normally
   ``scan_en`` high                              no SRAM is enabled; tables must be
                                                 reloaded after scan
   ============================================  ==========================================
