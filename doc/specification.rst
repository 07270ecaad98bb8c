==============================================
BSM bonded four-carrier soft-bit merger
==============================================

1 Design
========

The bonded soft-bit merger (BSM) is the part of an E-band backhaul receiver
that joins four radio carriers into one decoder stream. Each carrier's 8-bit
I/Q symbols are equalized, derotated and demapped to 5-bit LLRs. The four
carriers are then aligned on their frame markers, and their LLRs are packed into
160-bit rows of 32 LLRs for the LDPC decoder. The block is built in IHP SG13G2
at 133 MHz as a hierarchy of two levels. The carrier partition ``bsm_carrier``
is hardened once and placed four times. The top level ``bsm_top`` holds the
alignment, packing, codeword staging, configuration decoder, memory BIST and
JTAG TAP.

The planned sizes are listed below. Instance counts are placed instances,
buffers included.

==================  ===========  =====  ==================================
Level               Instances    SRAMs  Macro
==================  ===========  =====  ==================================
``bsm_carrier`` x4  18,000 each  2      RM_IHPSG13_1P_256x48_c2_bm_bist
``bsm_top``         15,000       5      RM_IHPSG13_2P_256x32_c2_bm_bist
Total               87,000       13
==================  ===========  =====  ==================================

The ports, registers and packet format are given in the BSM interface and
register reference. This document gives the function, the pipeline and the
physical plan.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``core_clk`` (7.518 ns, 133 MHz) enters at the top's southwest corner and
clocks every register except the TAP's. ``tck`` (50 ns, 20 MHz) clocks the TAP
and is asynchronous to ``core_clk``. No divided or generated clock is used.

2.2 Resets
----------

``rst_n`` is the core reset. It is asserted asynchronously and released through
a two-flop reset synchronizer in each clock region, one in the top and one in
each partition. ``trst_n`` resets the TAP alone. In ``test_mode`` a mux
replaces each synchronizer's output by the ``rst_n`` pin, so that shift data
never resets a region. How the resets are driven is given in the integration
datasheet, section 3, and what each does at the ports in the interface and
register reference, section 12.

2.3 Modes
---------

The four timing modes are listed below. The names are used in the constraints
and in the sign-off configuration.

===========  ===============  ==============================================
Mode         ``core_clk``     Conditions
===========  ===============  ==============================================
``func``     7.518 ns         ``test_mode`` = 0, ``scan_en`` = 0
``bist``     7.518 ns         Memory BIST engines drive the SRAMs' BIST ports
``shift``    40 ns (25 MHz)   ``scan_en`` = 1, ``test_mode`` = 1
``capture``  7.518 ns         ``scan_en`` = 0, ``test_mode`` = 1
===========  ===============  ==============================================

``scan_en`` changes only in a shift cycle and ``test_mode`` only while
``rst_n`` is low (integration datasheet, sections 6.1 and 3). ``tck`` is 50 ns
in every mode.

3 Carrier partition
===================

3.1 Pipeline
------------

Each carrier runs at most one symbol per cycle. The pipeline never stalls, and
every stage carries the symbol's valid bit, frame marker, stamp and modulation
tag. Cycle 0 is the cycle in which a symbol sits in the first tap register of
the equalizer.

======  ====================  =====================================================
Cycle   Unit                  Work
======  ====================  =====================================================
-1      ``sample_input``      Port register of I, Q, valid and marker; stamp and tag
0       ``equalizer``         Tap delay line, complex products with the coefficients
1       ``equalizer``         Product register, adder tree over ``NTAPS`` taps
2       ``derotator``         Equalizer output register, multiply by the phasor
3       ``derotator``         Product register, add and round
4       ``slicer``,           Decision, symbol error, phase error, max-log LLRs
        ``demapper``
5       ``phase_loop``        Loop filter and NCO phase accumulator
6       ``phase_loop``        Sine and cosine table, phasor register
5-7     ``lms_update``        Error rotated back, complex signs, coefficient update
5       ``deskew_fifo``       Entry written into the FIFO's write stage
======  ====================  =====================================================

The phase loop closes in 5 cycles. The phasor computed from the symbol that was
in the derotator in cycle 2 multiplies the symbol that is in the derotator in
cycle 7. The LMS error reaches the coefficient registers at the clock edge that
ends cycle 7, so that the products computed in cycle 8 use it, 8 cycles after
the symbol entered the taps. The limits are 6 and 9 cycles.

3.2 Frame stamp and modulation tag
----------------------------------

A 5-bit stamp counter starts at 0 after reset and advances on every marker
that the carrier takes, and that symbol carries the new value. The
modulation tag (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM) is taken from the MOD
register or, at a ratio change, from a pending SWITCH write. For a SWITCH write
the partition computes delta = (target - stamp) mod 32. With delta from 1 to 15
the switch waits for the marker whose new stamp equals the target, and that
marker symbol already carries the new tag. Otherwise the frame has begun, the
switch is dropped and the sticky flag ``sts_late`` is set. The slicer, phase
detector and demapper use each symbol's own tag.

3.3 Equalizer
-------------

The equalizer is a complex T-spaced FIR filter with ``NTAPS`` taps (3 to 6).
The tap line x\ :sub:`0` to x\ :sub:`NTAPS-1` shifts only on a valid symbol,
x\ :sub:`0` being the newest. Each coefficient is kept in a 16-bit accumulator
C\ :sub:`k`, and the multiplier uses c\ :sub:`k` = C\ :sub:`k` >>> 4, a 12-bit
value in which 1024 is unity. After reset the main tap M = (``NTAPS`` - 1) / 2,
rounded down, is 1.0 and the other taps are zero.

.. code-block:: text

   yI  = sum(cI_k * xI_k - cQ_k * xQ_k)
   yQ  = sum(cI_k * xQ_k + cQ_k * xI_k)
   y10 = sat10((y + 128) >>> 8)              sat10 clamps to [-512, 511]

A unit coefficient therefore gives the 10-bit output four times the input.

3.4 Derotator
-------------

The derotator multiplies the equalizer output by the conjugate of the NCO
phasor (cos, sin), two 10-bit values that are (511, 0) after reset. The phasor
that derotated a symbol travels with it for the LMS update.

.. code-block:: text

   sI = yI * cos + yQ * sin
   sQ = yQ * cos - yI * sin
   z  = sat10((s + 256) >>> 9)

3.5 Slicer and demapper
-----------------------

The constellation of each modulation is a square Gray-mapped QAM whose levels
on each axis are odd multiples of A = 2\ :sup:`s`, with s = 8 - tag. There are
L = 2\ :sup:`tag+1` levels per axis, so the outer level is at 480, 448, 384 and
256 for 256-QAM, 64-QAM, 16-QAM and QPSK. The decision on each axis is

.. code-block:: text

   idx = clamp(floor(z / 2A), -L/2, L/2 - 1)
   d   = (2 * idx + 1) * A
   e   = d - z
   pe  = eI * sgn(dQ) - eQ * sgn(dI)         sgn(v) = -1 for v < 0, else +1

The demapper gives the max-log LLRs of each axis from the value v = z of that
axis. They are listed below for one axis; the I axis gives the first half of
the lanes and the Q axis the second half.

=========  ==========================================================
Tag        Bit metrics
=========  ==========================================================
QPSK       b0 = v
16-QAM     b0 = v, b1 = 2A - \|v\|
64-QAM     b0 = v, b1 = 4A - \|v\|, b2 = 2A - \| \|v\| - 4A \|
256-QAM    b0 = v, b1 = 8A - \|v\|, b2 = 4A - \| \|v\| - 8A \|,
           b3 = 2A - \| \| \|v\| - 8A \| - 4A \|
=========  ==========================================================

Each metric is scaled to 5 bits as clamp(b >>> (s - 2), -16, 15), so that a
distance of A reads 4. Lanes above 2 x (tag + 1) are zero.

3.6 Phase loop
--------------

The phase loop is a proportional-integral loop on the decision-directed phase
error ``pe``. It updates on valid symbols only, and only while CTRL bit 2
(track) is set.

.. code-block:: text

   integ' = sat20(integ + (pe <<< ki))
   step   = ((pe <<< kp) + (integ' >>> 6)) mod 2^16
   theta' = (theta + step) mod 2^16
   cos'   = COS[theta'[15:8]],  sin' = SIN[theta'[15:8]]

The table holds round(511 cos(2 pi i / 256)) and the matching sine, rounded
half away from zero. It is generated by ``scripts/gen_phasor_table.py``.

3.7 LMS update
--------------

The coefficients adapt by sign-sign LMS on the decisions. The update runs on
valid symbols only, and only while CTRL bit 1 (adapt) is set. The symbol error
is rotated back by the phasor that derotated the symbol, and only the signs of
the result and of the tap samples are used. The tap samples are those of the
tap line when the symbol was in cycle 0.

.. code-block:: text

   eq   = e * (cos + j sin)
   s    = sgn(eqI) + j sgn(eqQ)
   t_k  = sgn(xI_k) + j sgn(xQ_k)
   C_k' = sat16(C_k + (s * conj(t_k)) << mu)

Each component of s x conj(t\ :sub:`k`) is -2, 0 or 2.

3.8 Deskew FIFO
---------------

The deskew FIFO absorbs the skew between the radio paths. It holds 512 entries
in the two 256x48 single-port SRAMs, symbol k of the FIFO in SRAM k mod 2 at
address k / 2. Each SRAM is written in even cycles and read in odd cycles, so
that one write and one read of up to two symbols every two cycles never
collide. Every read data bit goes straight into a register at the macro's pins.

Writing starts at the first marker that reaches the FIFO's write stage (cycle
5) after reset, a flush, an overflow or the rise of ``cfg_run``, so the FIFO
always begins with a frame marker. It can be a marker that was at the sample
pins up to 5 cycles before ``llr_flush`` or 6 before ``cfg_run`` rose. When
the FIFO is full the symbol is dropped, the sticky flag ``sts_overflow`` is set
and writing stops until the next marker. While ``cfg_run`` is low the FIFO is
held empty.

Entries leave the FIFO on the credit interface described in the interface
reference, section 5.

3.9 Memory BIST
---------------

The partition's BIST engine runs March C- on both SRAMs through their BIST
ports, with all-zero and all-one backgrounds: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0). The SRAM enables are held low for one cycle
on each side of every change of the BIST enable. A start is accepted only while
``cfg_run`` is low.

4 Top level
===========

4.1 Receive buffers and alignment
---------------------------------

Each carrier's entries arrive in a receive buffer of eight entries. The credit
loop is about six cycles long (the partition's output register, the top's input
register, the buffer, the credit register and the partition's input register),
so eight entries keep one entry per cycle flowing with two to spare.

``marker_align`` has three states. In IDLE the datapath is disabled. In ACQUIRE
the entries ahead of each carrier's first marker are discarded, and each head
marker's waiting time is counted. A marker that has waited 504 cycles and is
not paired in that cycle is dropped with its frame by flushing that carrier.
When all four heads are markers they are paired and the state becomes ALIGNED.
The limit exceeds the 500 symbols of skew by 4 cycles, because a partition's
FIFO write phase, its read pairs and its reset release can each delay its
markers by a cycle against another carrier's. A frame can therefore be paired
with a neighbouring frame of another carrier only if it holds at most
500 + 504 + 4 symbols, so the framing contract requires frames of more than
1,008 symbols.

In ALIGNED the four carriers are popped together whenever all four buffers hold
an entry, and nothing else holds the pops. Each slice's markers and stamps are
checked against the base stamps recorded at pairing and the 8-bit aligned frame
count. A failing slice flushes all four carriers and restarts acquisition.

4.2 Packer
----------

``llr_packer`` takes each aligned slice of up to 32 LLRs. Each carrier's LLR
count follows from its entry's modulation tag, so the packer keeps no lane
count in a register. The compacted LLRs are rotated by the fill level of the
current row through a 32-by-32 crossbar of 5-bit lanes, and the lanes that
overflow are written into the next row. The crossbar selects are computed one
cycle ahead and registered for each output lane, because they fan out over 160
bits. A row is passed to the codeword buffer whenever 32 LLRs have been
collected.

4.3 Codeword buffer
-------------------

The codeword buffer is five 256x32 two-port SRAMs used as one memory of 256
rows of 160 bits, written on port A by the packer and read on port B for the
output. It is a circular buffer that holds two codewords of 4,096 LLRs. A
codeword starts at the next row as soon as that row is free, and rows are freed
one by one as they are read. The reader starts a codeword only when it is
complete, so a discarded partial codeword is never sent, and a row is never
read in the cycle in which it is written.

At full load and ``N`` = 4,096 the writer completes codeword k at cycle 128(k+1)
and the reader, which trails it by one codeword and a few cycles, frees row r
a few cycles after the writer wrote row r + 128. The writer therefore always
finds its next row free and no codeword is dropped. A rule that required the
whole length of a codeword to be free at its start would drop every third
codeword in this case.

4.4 LDPC output
---------------

``ldpc_output`` reads rows through a prefetch buffer and drives the output
from registers at the east edge. The read loop runs from the issue through the
address register, the SRAM access, the read-data register at the macro and
back to the buffer, five cycles in all, so the buffer holds six entries.

4.5 Configuration decoder
-------------------------

``cfg_decoder`` parses packets from the framer's side channel, checks the
header CRC-8, buffers the data words and writes them only after the closing
CRC-32 matches. After a reset or any error it discards words until a valid
header arrives. Top registers are written directly. Partition registers are
written over a register bus with one register stage for each partition.

4.6 TAP and memory BIST control
-------------------------------

``jtag_tap`` implements IEEE 1149.1 with BYPASS, IDCODE, an MBIST control
register and a status register. Requests and status cross between ``tck`` and
``core_clk`` by four-phase handshakes through two-flop synchronizers, and the
data are held stable until the other side acknowledges. ``top_mbist`` runs
March C- on the top's five SRAMs and starts the engine inside each partition.

5 Memories
==========

The 13 SRAMs are IHP kit macros behind wrappers. They are listed below.

===============================  =====  =====================  ==========================
Macro                            Count  Size (um)              Use
===============================  =====  =====================  ==========================
RM_IHPSG13_1P_256x48_c2_bm_bist  8      596.48 x 118.78        Deskew FIFO, two a carrier
RM_IHPSG13_2P_256x32_c2_bm_bist  5      702.83 x 136.97        Codeword buffer
===============================  =====  =====================  ==========================

At the slow corner the SRAMs' clock-to-output is 5.26 to 5.5 ns. After 5% OCV,
0.22 ns of uncertainty and the setup time this leaves about 1.3 ns, so every
read data bit goes straight into a register placed at the macro's pins. The
address and data inputs need about 0.7 ns of hold padding at the fast corner.

6 Floorplan and clocking
========================

6.1 Carrier partition
---------------------

The partition's outline is derived from the corrected size estimate of
section 8: about 27,000 synthesized cells, with the scan flops and the two
SRAMs (141,700 um2) at 54% utilization after routing. The core is 1,190.4 by
793.8 um (3:2) and the die, with its margins, 1,209.6 by 808.92 um
(978,470 um2).

The two SRAMs are 596.5 um wide and do not fit side by side, so they are
rotated 90 degrees and placed flush with the west and east core edges from the
south edge upwards, with their pins facing the centre. The logic fills the
centre, from the equalizer below the north-edge sample pins to the FIFO control
and output registers at the south centre. Signals route on Metal1 to Metal5.
The grid uses Metal1 rails, Metal5 and TopMetal1, with Metal5 straps crossing
the SRAMs' Metal4 supply bars, and its supply pins are the TopMetal1 straps.
Eight TopMetal1 columns per rail, 20 um wide, are left out of the partition's
grid and its abstract, so that the top can carry current across the partition.

6.2 Top level
-------------

The top is about 4:1. Its width follows from the partition row: four
partitions of 1,209.6 um with five channels of 30.24 um (63 tracks, which keep
every partition on the top's track grid) and 10.08 um die margins give
5,009.76 um. The height, 1,254.96 um, gives the 4:1 shape, so the die is
6,287,050 um2. The four partitions sit in one row near the north edge, in the
order 0 to 3 from west to east, all in R0, with channels that hold no cells.
Four rows (15.12 um) run the full width along the north core edge, 10.08 um
above the partitions. They hold the top's buffers of the sample inputs, each
beside its pin, because every top port must meet a buffer of the top's own
and the partition's buffer inside does not count at the top. Each sample pin
stands straight above the matching pin of its partition. The other ports
that run only into partition pins (``scan_in[0]`` to ``[15]``) have their
buffers beside their pins on the south edge. The five two-port SRAMs form one row along the south core edge at
the east, mirrored so that their pins face north, with gaps of 40 um. The
west 0.6 mm of the south edge holds the configuration, JTAG, scan and reset
pins, with the configuration decoder, TAP and MBIST controller beside them.
Between the partition row and the SRAM row a band of 253.6 um (at least
200 um) holds the receive buffers, the packer at the centre, the SRAM
interface registers above each SRAM and the output path to the east edge.

6.3 Clock tree
--------------

The top's clock runs from the southwest corner pin on a buffered trunk to the
centre of the logic band, then through a two-level H-tree to the four
partitions' clock pins and the top's register groups. The budgets are given
below.

========================================  ===========  ==========
Budget                                    Insertion    Skew
========================================  ===========  ==========
Corner pin to partition clock pins        2.8 ns       0.15 ns
Inside a partition                        2.0 ns       0.35 ns
Top registers against the partitions      none         0.3 ns
Margin                                    0.3 ns       none
Total (specification)                     5.1 ns       0.8 ns
========================================  ===========  ==========

The trunk and H-tree are placed buffers (``sg13g2_buf_16``) at most 700 um
apart, with wires of double width and spacing. Each of the four leaves drives
one partition's clock pin and a tap for the top's registers in the quarter of
the band below that partition. A clock gate whose registers lie in several
quarters is cloned, one copy a quarter, and every gate or copy is placed among
its registers. A gate that then stands more than 100 um from the cell driving its
enable gets a buffer beside that cell, so that the enable's long wire does not
hang on a weak gate. Below the taps the tree builder
clusters at most 8 sinks. Every group of registers (those behind one clock gate
or on one leaf net) is then delayed by buffers until it comes within one stage
of the latest group, and each tap or partition pin is delayed until the top's
registers and the partition's registers under that leaf have the same mean
latency. The partition's own mean latency is written beside its timing view
for this purpose.

The tree builder hangs each SRAM's clock pins high on its quarter's tree,
about 1 ns ahead of the SRAM's interface registers, which puts the skew over
every sink far over its limit. Each SRAM's clock pins therefore get a chain of
buffer stages placed above their pin edge, until they arrive 0.58 ns (placement
estimate at the slow corner, in whole stages of about 0.1 ns) before the latest
register. After routing the lead comes out about 0.1 ns longer (0.741 ns in the
closing run, commit 3e420c3), which leaves margin both on the skew limit and on the
SRAMs' read paths, from the SRAM's clock to the interface registers. The later clock takes
hold margin from the SRAMs' inputs, which hold repair restores with buffers at
those pins.

6.4 Power grid and IR drop
--------------------------

The IR-drop limit is 2% per rail at 1.25 times full-load power, so at the
workload's power the two levels may drop 1.6% together. It is shared as 0.8%
for the partition and 0.8% for the top. Full load is four carriers at 256-QAM
with the equalizers adapting and 32 LLRs per cycle. The planning estimate was
about 175 mW. The scaled IR check takes full load from the measured figures of
the release it checks, at the typical corner: the partition over the 256-QAM
section of its workload (vector cycles 2090 to 6589, 44.475 mW at release
1.1), and the top's own workload, which runs at full load throughout and
counts each partition at that figure (253.3 mW at release 1.1, of which the
SRAMs take 69.0 mW, about 211 mA per rail). The supply enters from five taps
per rail on TopMetal2 along the north edge. TopMetal2 runs horizontally, so
the current for the south band (about 47 mA per rail in the planning
estimate) reaches it only on TopMetal1, in the channels, at the die
edges and in the partitions' feed-through columns. A TopMetal2 collector of
about 40 um per rail along the north edge spreads the taps' current. Because
the kit allows TopMetal2 wider than 30 um only with slits, each collector has
two rows of 18 by 4 um slits, 8 um either side of its centre line, which
keeps the taps' labels and the TopVia2 arrays clear.

The kit's density rules are die-level rules. They are checked in the top's
sign-off on the top's whole GDS, which holds the partitions with their fill.
The partition's own sign-off runs every other rule of the kit on its GDS. The
partition carries no TopMetal2, which is the top's supply layer over it.

7 Test
======

Every register is scanned. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``. Each partition has
four chains, and the top has four ``core_clk`` chains and one ``tck`` chain,
stitched by location. No chain ends on a synchronizer's first stage. At the
top, ``scan_en`` reaches its loads through a buffer tree built by location on
the routed database, within the shift cycle that the integration datasheet
gives (section 6.1).

Spare-cell groups of two flip-flops, two NAND2, two NOR2, two inverters and two
buffers, with their inputs tied, are placed on a grid so that every flip-flop is
within 200 um of one, at about 1.5% of the cell area. Decap fills at least half
of the row area left free after routing.

In the partition the groups stand on a regular grid. The top's rows form a band
5 mm long and only a few hundred microns deep, where a grid needs about twice
the groups that the reach asks for, so the top's groups are placed by a sweep
from west to east along the rows instead. This gives about 1.9% of the top's
cell area rather than 1.5%.

8 Derived sizes and margins
===========================

The first estimate of the design's size was 18,000 instances a partition and
15,000 at the top, 87,000 in all. Synthesis corrected it. The equalizer, LMS
update and derotator are built from complex products of 8 by 12 and 10 by 10
bit multipliers, and at the smallest permitted tap count (``NTAPS`` = 3, nine
real multipliers in the equalizer) they alone take most of the partition's
cells. Booth-encoded multipliers cut a trial synthesis of the datapath by
about 23%, but missed the clock by about 0.4 ns before placement, so they
were not adopted. The estimate is therefore corrected to the built design, as
the following table shows. Placement adds the port buffers, scan, the clock
tree and its leveling stages, antenna diodes and repair buffers. Fill and
decap cells are not counted. The measured counts are those of the closing
run (commit 3e420c3), counted in the final databases.

==========  ===========  =====================  ================================
Level       First        Corrected estimate     Measured
            estimate
==========  ===========  =====================  ================================
Partition   18,000       27,000 synthesized     27,042 synthesized,
                         cells, about 29,000    29,226 placed after routing
                         placed
Top         15,000       19,000 synthesized     18,752 synthesized,
                         cells, about 23,000    28,718 placed after routing,
                         placed before the      of them 1,643 antenna diodes
                         clock tree             and 1,008 clock leveling
                                                stages
Total       87,000       about 139,000 placed   145,622 placed
==========  ===========  =====================  ================================

The main sizes and the margins they leave are derived in the following table.

+------------------------+----------------------------------------------+-------------+
| Item                   | Derivation                                   | Margin      |
+========================+==============================================+=============+
| Deskew FIFO, 512       | 500 symbols of skew plus about 2 in flight   | about 10    |
|                        | that every carrier has alike                 | symbols     |
+------------------------+----------------------------------------------+-------------+
| Receive buffer, 8      | Credit loop of about 6 cycles at one entry   | 2 entries   |
|                        | per cycle                                    |             |
+------------------------+----------------------------------------------+-------------+
| Prefetch buffer, 6     | Read loop of 5 cycles at one row per cycle   | 1 entry     |
+------------------------+----------------------------------------------+-------------+
| Codeword buffer, 256   | Two codewords of 128 rows, freed row by row  | none needed |
| rows                   |                                              |             |
+------------------------+----------------------------------------------+-------------+
| Frame length, > 1,008  | Skew of 500, wait limit of 504 and 4 cycles  | none        |
|                        | of partition jitter                          |             |
+------------------------+----------------------------------------------+-------------+
| Ratio window, 2 to 15  | Leading carrier at most one frame ahead of   | 16 stamp    |
|                        | the pops; 15 keeps the 5-bit stamp's         | values      |
|                        | difference unambiguous                       |             |
+------------------------+----------------------------------------------+-------------+
| Phase loop, 5 cycles   | Cycles 2 to 6 of the pipeline                | 1 cycle     |
+------------------------+----------------------------------------------+-------------+
| LMS loop, 8 cycles     | Cycles 0 to 7 of the pipeline                | 1 cycle     |
+------------------------+----------------------------------------------+-------------+
| Output rate, 32 LLRs   | Four carriers at 8 LLRs, one slice a cycle,  | none        |
| a cycle                | one row a cycle                              |             |
+------------------------+----------------------------------------------+-------------+

9 Protocol models
=================

The marker alignment and ratio change protocol is checked with two Murphi models in ``model/murphi`` before its
RTL was written. ``make model`` runs both outside CI. Each verifier is generated by Rumur (Debian package
``rumur``), compiled with ``-O2 -mcx16`` and run on two threads, and each explores its whole state space in under
five minutes. ``make -C model/murphi counterexamples`` rebuilds every counterexample named below from a one-line
change of a model constant and requires the expected error, and ``make -C model/murphi alternatives`` runs the
variants that must pass.

``ratio_messages.m`` follows a ratio change as messages. A RATIO packet reaches the top's acceptance check, the
accepted change travels as a SWITCH write on the register bus to the partition's pending switch and late check,
and marker entries carry their stamps and modulation tags through the deskew FIFO to the aligned pops and their
per-slice checks. Its rules fire in any order, and a message that arrives in a state that does not expect it stops
the run with an error. The model starts aligned, with the aligned count and both frame stamps a few frames before
their wrap.

``align_pipeline.m`` runs the alignment and packer pipeline cycle by cycle with all of its tables. Each carrier has
its port register, stamp counter and write gate, the six DSP stages, the write holding register, the deskew FIFO,
the two-symbol read data register, the ``llr_*`` output register, the credit counter and the ``llr_credit`` and
``llr_flush`` port registers. The top has the ``llr_*`` input registers, the receive buffers, the credit and flush
registers, the flush windows, wait counters, base stamps, aligned count and the packer's codeword fill. The only
stalls are the FIFO's even write and odd read cycles and the credits, and there is no bypass. Each carrier leaves
reset in any cycle, so the two carriers' FIFO phases may differ, and one frame marker may be lost on its way in.

Both models carry a symbol number with every entry and check at every pop that a slice pairs the same symbol on
both carriers, that slices advance by exactly one symbol, and that every stamp equals the carrier's base stamp plus
the aligned count. Progress is checked as a Rumur liveness property, so a state from which the pops never advance
again is an error. The message model also checks that each selected carrier's modulation tag changes exactly at
aligned frame ``F``. The pipeline model also checks that credits are conserved, that no receive buffer or deskew
FIFO overflows, that no entry sent before a flush is accepted and no entry sent after it is discarded, and that
alignment is lost and partial codewords are discarded only after a lost marker.

9.1 Model sizes
---------------

The models are cut down as shown below. Frames are 3 symbols long. In the pipeline model a symbol period is
10 cycles, so that a frame outlasts the wait limit, the flush round trip and the pipeline as a frame of more than
1,008 symbols does in the design. The wait limit exceeds the skew by 4 cycles as in the design, and the register
latencies, credits and flush window keep their design values.

=============================  ====================  ======================  ====================
Quantity                       Design                ``align_pipeline.m``    ``ratio_messages.m``
=============================  ====================  ======================  ====================
Carriers                       4                     2                       2
Frame                          > 1,008 symbols       3 symbols, 30 cycles    3 symbols
Symbol period                  1 cycle               10 cycles               none
Skew                           500 symbols           up to 10 cycles         up to 1 symbol
Wait limit                     504 cycles            14 cycles               none (aligned)
Deskew FIFO                    512 entries           3 entries               3 entries
Receive buffer and credits     8                     8                       none
Flush window                   8 cycles              8 cycles                none
Frame stamp, aligned count     5 bits, 8 bits        2 bits, 2 bits          3 bits, 4 bits
RATIO window at the top        2 to 15               none                    2 to 3
SWITCH window at a partition   1 to 15               none                    1 to 3
Codeword                       64 to 4,096 LLRs      3 LLRs, 1 LLR a symbol  none
=============================  ====================  ======================  ====================

Within a frame the pipeline model sends symbol j either j periods after the marker or in the cycle after symbol
j-1, and the last symbol may also come in the cycle before the next marker, so a marker can be the first or the second
symbol of its FIFO word. Carrier 1 is always the lagging carrier, since the carriers are treated alike.

The message model has no latencies. Its symbol rule stands for the design's timing with two guards. A carrier never
holds two markers that the top has not popped, because a frame is longer than one carrier's buffering. A SWITCH
write reaches its partition before the partition's input passes a second marker counted from the pop point at
acceptance, because the register bus is faster than a frame less that buffering.

9.2 Results
-----------

The results of the last runs are listed below. Times are the verifiers' own, on two threads, and include the
liveness proof.

.. list-table::
   :header-rows: 1
   :widths: 22 16 38 14 10

   * - Run
     - Kind
     - Result
     - States
     - Time (s)
   * - ``ratio_messages``
     - model
     - no error
     - 540,672
     - 14
   * - ``align_pipeline``
     - model
     - no error
     - 3,108,800
     - 170
   * - ``accept_next_frame``
     - counterexample
     - error: SWITCH write arrived for a frame already begun (late change)
     - 363
     - 0
   * - ``accept_four_ahead``
     - counterexample
     - error: SWITCH write arrived for a frame already begun (late change)
     - 238
     - 0
   * - ``overlapping_changes``
     - counterexample
     - error: modulation tag differs from the accepted ratio change
     - 157,979
     - 0
   * - ``unanswered_request``
     - counterexample
     - error: RATIO request while the previous one is unanswered
     - 204
     - 0
   * - ``short_frames``
     - counterexample
     - error: SWITCH write arrived for a frame already begun (late change)
     - 7,024
     - 0
   * - ``skew_at_limit``
     - counterexample
     - liveness "aligned and advancing" violated
     - 2,986,292
     - 164
   * - ``timeout_first``
     - counterexample
     - liveness "aligned and advancing" violated
     - 2,998,336
     - 158
   * - ``window_two``
     - counterexample
     - error: entry sent before the flush accepted
     - 204,164
     - 5
   * - ``keep_at_flush``
     - counterexample
     - error: entry sent before the flush accepted
     - 161,113
     - 4
   * - ``window_after_flush``
     - counterexample
     - error: entry sent before the flush accepted
     - 177,854
     - 4
   * - ``long_timeout``
     - counterexample
     - error: acquisition paired markers of different frames
     - 68,027
     - 2
   * - ``limit_above_skew``
     - alternative
     - no error
     - 3,062,424
     - 160
   * - ``common_phase``
     - alternative
     - no error
     - 867,030
     - 40
   * - ``window_three``
     - alternative
     - no error
     - 3,043,696
     - 168
   * - ``gate_at_write``
     - alternative
     - no error
     - 3,423,744
     - 192

9.3 What the models leave out
-----------------------------

The models leave out the third and fourth carriers, datapath disable and ``cfg_run``, BIST, the reset of one region
in mid-traffic, FIFO overflow and its recovery (asserted never to happen), the codeword buffer and the LDPC output,
LLR values and lane packing, the sticky flags and counters, MOD register writes, the packet format and CRC, the
order of writes to different partitions on the register bus, and skew drift. The pipeline model loses at most one
marker in a run, and its symbols come at most three in a row, so the credit loop is not run at one beat per cycle
for long. The message model does not lose alignment, so a ratio change that is pending across a re-acquisition is
not covered.

9.4 Rules decided by the models
-------------------------------

The rules below were chosen while writing the models, or confirmed by them. The variant named with each rule is the
counterexample that appears without it.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Rule
     - Variant without it
   * - The wait limit exceeds the largest skew (504 cycles for 500 symbols).
     - ``skew_at_limit``
   * - When all head markers pair in the cycle in which one of them reaches the wait limit, the pairing wins.
     - ``timeout_first``
   * - A frame holds more symbols than the skew, the wait limit and the delay of a partition's FIFO together.
     - ``long_timeout``
   * - The flush window starts in the cycle in which the flush register is high.
     - ``window_after_flush``
   * - The flush window lasts at least 3 cycles, because entries sent before a flush reach the receive buffer up to 2 cycles after the cycle in which the flush register is high.
     - ``window_two``
   * - A beat that reaches the receive buffer in the cycle in which its carrier's flush is decided is dropped with the buffer. Entries dropped by a flush return no credit.
     - ``keep_at_flush``
   * - A RATIO write is accepted only for ``F`` at least 2 frames ahead of the aligned count.
     - ``accept_next_frame``
   * - The top's upper bound for ``F`` does not exceed the partition's SWITCH window (15 and 15).
     - ``accept_four_ahead``
   * - The configuration decoder commits a RATIO write only after the previous one has been answered.
     - ``unanswered_request``

The wait counter counts cycles from the cycle in which its marker became head. The pairing slice sets each base
stamp to its carrier's stamp and the aligned count to 0, and starts the first codeword. At an alignment loss the
failing slice is dropped with the buffers and returns no credit. The design gates writing at the FIFO's write
stage (section 3.8), as the ``gate_at_write`` variant does; the default model gates at the partition's port register
instead. Both pass, because every flush in the plan follows a timeout or an alignment loss and so comes well before
the flushed carrier's next marker. The acceptance check reads the aligned count when the
ratio logic answers, and a partition's late check uses the stamp of the last marker at its input stage.

With a wait limit equal to the skew, two carriers whose FIFO phases differ never align, because a marker that
leaves the DSP stages in an odd cycle waits one cycle for its write (``skew_at_limit``). A wait limit of the skew
plus one cycle passes (``limit_above_skew``), and so does a limit equal to the skew when both carriers leave reset
together (``common_phase``). The design's limit of skew plus 4 cycles passes as the default model, and leaves margin
for a FIFO whose timing differs from the model's reading.

Two more cases were settled after the models found them. Two accepted ratio
changes for one carrier that are both pending at the partition lose the first,
because the newer SWITCH write replaces the pending one (``overlapping_changes``).
The top therefore refuses a RATIO write until the aligned count reaches the
frame of the change before it. The message model keeps this rule as a guard on
the framer, which stands for the top's refusal. The acceptance rule also rests
on the time from ``ratio_accept`` to the SWITCH write at the farthest partition
being shorter than a frame less one carrier's buffering (``short_frames``). The
register bus takes at most 8 cycles, against frames of more than 1,008 symbols
and about 530 symbols of buffering.

10 RTL freeze
=============

The RTL is frozen at commit db16527, the last commit that changed ``rtl/``. The
line and branch coverage limits are met at that commit and are checked by the
test command in CI. A later change to ``rtl/`` must name in its commit message
the report, review finding or failing test that calls for it.

11 Release 1.1
==============

Release 1.1 changes the LLR range for the LDPC decoder, which reads each LLR
as sign and magnitude and so has no code for -16. Each soft bit is scaled as
clamp(b >>> (s - 2), -15, 15): the code 10000 becomes 10001 and no other code
changes. The change is made in metal on release 1.0's spare cells of the
carrier partition, so the base layers of both levels stay those of release
1.0.

11.1 Lanes that can carry -16
-----------------------------

The axis value v lies in -512 to 511. With the offsets of section 3.5, b0
spans -512 to 511, b1 (256 - \|v\|) spans -256 to 256, b2 spans -128 to 128 and
b3 spans -64 to 64. The shift rounds towards minus infinity, so a metric
already reads -16 from -15 x 2\ :sup:`s-2` - 1 down (for example -241 with a
shift of 4). The table below gives, for each modulation and bit, the range
after the shift and the values of v that scale to -16 or below, which
release 1.0 writes as 10000.

==========  ===  =========  ===========  ========================================
Modulation  Bit  Lanes      Scaled       v that gives 10000
==========  ===  =========  ===========  ========================================
QPSK        b0   0, 1       -8 to 7      none
16-QAM      b0   0, 2       -16 to 15    -512 to -481
16-QAM      b1   1, 3       -8 to 8      none
64-QAM      b0   0, 3       -32 to 31    -512 to -241
64-QAM      b1   1, 4       -16 to 16    -512 to -497 and 497 to 511
64-QAM      b2   2, 5       -8 to 8      none
256-QAM     b0   0, 4       -64 to 63    -512 to -121
256-QAM     b1   1, 5       -32 to 32    -512 to -377 and 377 to 511
256-QAM     b2   2, 6       -16 to 16    -512 to -505, -7 to 7 and 505 to 511
256-QAM     b3   3, 7       -8 to 8      none
==========  ===  =========  ===========  ========================================

The I axis gives the first lane of each pair and the Q axis the second. Lanes
0 to 6 can therefore carry 10000, and lane 7, which holds only b3 of 256-QAM,
never does. The fix is made on lanes 0 to 6 alone, so that every gate it adds
is reached by a test.

11.2 Fix
--------

The fix sits between the demapper's entry register and the FIFO's two
write-data registers, a register-to-register path with most of the cycle
free. On each of lanes 0 to 6 only bit 0 changes:

.. code-block:: text

   b0' = b0 | (b4 & ~b3 & ~b2 & ~b1)

In the layout each lane takes two NOR2, two NAND2 and two inverters, one of
each kind from each of two spare groups, so that every group keeps one spare
gate of each kind and every flop stays within 200 um of an unused spare cell
of each kind. The groups nearest the lane's entry register are taken. The
change adds, removes and moves no cell. It reroutes, for each lane, the six
new nets and the five entry nets, and the two tie nets of each of the 14
groups used, 105 nets in all.
