=====================================
BSM interface and register reference
=====================================

1 Overview
==========

The bonded soft-bit merger (BSM) receives 8-bit I/Q symbols from four radio
carriers, turns each carrier's symbols into 5-bit LLRs, aligns the carriers on
their frame markers and sends 32 LLRs per cycle to the LDPC decoder in rows of
160 bits. This document gives everything that is seen at the ports of
``bsm_top`` and of the carrier partition ``bsm_carrier``, the register map, the
configuration packet format and the rules that apply where two requests meet on
one address or resource. The numeric behaviour of the carrier pipeline is given
in the specification, section 3.

All times are in cycles of ``core_clk`` (7.518 ns) unless stated otherwise.
A transfer on a valid/ready interface takes place in a cycle in which both
signals are high at the rising edge.

2 Top-level ports
=================

The ports of ``bsm_top`` are listed in the following table. The edge is that
of the die. Every input is captured in a register and every output is driven
from a register, except ``tdo``, which is driven from a register clocked on the
falling edge of ``tck``.

+---------------------+-----+-------+------+------------------------------------------------+
| Port                | Dir | Width | Edge | Function                                       |
+=====================+=====+=======+======+================================================+
| ``core_clk``        | in  | 1     | S    | Core clock, at the southwest corner            |
+---------------------+-----+-------+------+------------------------------------------------+
| ``rst_n``           | in  | 1     | S    | Core reset, active low, asynchronous assertion |
+---------------------+-----+-------+------+------------------------------------------------+
| ``smp<c>_valid``    | in  | 1     | N    | Symbol valid, carrier c (0 to 3)               |
+---------------------+-----+-------+------+------------------------------------------------+
| ``smp<c>_sof``      | in  | 1     | N    | First symbol of a frame (frame marker)         |
+---------------------+-----+-------+------+------------------------------------------------+
| ``smp<c>_i``        | in  | 8     | N    | In-phase sample, two's complement              |
+---------------------+-----+-------+------+------------------------------------------------+
| ``smp<c>_q``        | in  | 8     | N    | Quadrature sample, two's complement            |
+---------------------+-----+-------+------+------------------------------------------------+
| ``cfg_valid``       | in  | 1     | S    | Configuration word valid                       |
+---------------------+-----+-------+------+------------------------------------------------+
| ``cfg_ready``       | out | 1     | S    | Configuration word accepted                    |
+---------------------+-----+-------+------+------------------------------------------------+
| ``cfg_data``        | in  | 32    | S    | Configuration word                             |
+---------------------+-----+-------+------+------------------------------------------------+
| ``ldpc_valid``      | out | 1     | E    | Output row valid                               |
+---------------------+-----+-------+------+------------------------------------------------+
| ``ldpc_ready``      | in  | 1     | E    | Decoder accepts the row                        |
+---------------------+-----+-------+------+------------------------------------------------+
| ``ldpc_last``       | out | 1     | E    | Last row of a codeword                         |
+---------------------+-----+-------+------+------------------------------------------------+
| ``ldpc_frame``      | out | 8     | E    | Aligned frame number of the codeword           |
+---------------------+-----+-------+------+------------------------------------------------+
| ``ldpc_data``       | out | 160   | E    | 32 LLRs, lane j in bits [5j+4:5j]              |
+---------------------+-----+-------+------+------------------------------------------------+
| ``tck``             | in  | 1     | S    | JTAG clock, 20 MHz, asynchronous               |
+---------------------+-----+-------+------+------------------------------------------------+
| ``trst_n``          | in  | 1     | S    | JTAG reset, active low                         |
+---------------------+-----+-------+------+------------------------------------------------+
| ``tms``, ``tdi``    | in  | 1     | S    | JTAG mode select and data in                   |
+---------------------+-----+-------+------+------------------------------------------------+
| ``tdo``             | out | 1     | S    | JTAG data out                                  |
+---------------------+-----+-------+------+------------------------------------------------+
| ``scan_en``         | in  | 1     | S    | Scan shift enable                              |
+---------------------+-----+-------+------+------------------------------------------------+
| ``test_mode``       | in  | 1     | S    | Test mode, bypasses the reset synchronizers    |
+---------------------+-----+-------+------+------------------------------------------------+
| ``scan_in``         | in  | 21    | S    | Scan chain inputs                              |
+---------------------+-----+-------+------+------------------------------------------------+
| ``scan_out``        | out | 21    | S    | Scan chain outputs                             |
+---------------------+-----+-------+------+------------------------------------------------+

Scan chains 4c to 4c+3 run through carrier partition c, chains 16 to 19 through
the top's ``core_clk`` registers and chain 20 through the TAP's registers,
shifted by ``tck``.

The port timing budgets are given in the following table. Minimum delays are
0 ns. In ``shift`` mode every port other than the JTAG ports has 10 ns against
the 40 ns shift clock. Inputs are driven by ``sg13g2_buf_4`` and outputs drive
20 fF.

=================================  ============  ================
Ports                              Direction     Budget outside
=================================  ============  ================
``smp*``                           in            3.4 ns
``cfg_valid``, ``cfg_data``        in            3.75 ns
``cfg_ready``                      out           3.75 ns
``ldpc_ready``                     in            3.0 ns
``ldpc_*`` other                   out           3.0 ns
``tms``, ``tdi``                   in            20 ns of ``tck``
``tdo``                            out           20 ns of ``tck``
=================================  ============  ================

3 Carrier partition ports
=========================

The ports of ``bsm_carrier`` are listed in the following table. Every input
goes into a register and every output is driven from a register, both placed
within 100 um of the pin.

+------------------+-----+-------+------+----------------------------------------------------+
| Port             | Dir | Width | Edge | Function                                           |
+==================+=====+=======+======+====================================================+
| ``core_clk``     | in  | 1     | S    | Core clock                                         |
+------------------+-----+-------+------+----------------------------------------------------+
| ``rst_n``        | in  | 1     | S    | Core reset, synchronized inside the partition      |
+------------------+-----+-------+------+----------------------------------------------------+
| ``smp_valid``    | in  | 1     | N    | Symbol valid                                       |
+------------------+-----+-------+------+----------------------------------------------------+
| ``smp_sof``      | in  | 1     | N    | Frame marker                                       |
+------------------+-----+-------+------+----------------------------------------------------+
| ``smp_i``        | in  | 8     | N    | In-phase sample                                    |
+------------------+-----+-------+------+----------------------------------------------------+
| ``smp_q``        | in  | 8     | N    | Quadrature sample                                  |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_valid``    | out | 1     | S    | Entry valid                                        |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_sof``      | out | 1     | S    | Entry is a frame marker                            |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_mod``      | out | 2     | S    | Modulation tag of the entry                        |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_stamp``    | out | 5     | S    | Frame stamp of the entry                           |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_data``     | out | 40    | S    | Eight 5-bit LLRs, lane k in bits [5k+4:5k]         |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_credit``   | in  | 1     | S    | One credit returned                                |
+------------------+-----+-------+------+----------------------------------------------------+
| ``llr_flush``    | in  | 1     | S    | Empty the deskew FIFO and restore the credits      |
+------------------+-----+-------+------+----------------------------------------------------+
| ``cfg_wr``       | in  | 1     | S    | Register write strobe                              |
+------------------+-----+-------+------+----------------------------------------------------+
| ``cfg_addr``     | in  | 2     | S    | Register address                                   |
+------------------+-----+-------+------+----------------------------------------------------+
| ``cfg_wdata``    | in  | 16    | S    | Register write data                                |
+------------------+-----+-------+------+----------------------------------------------------+
| ``cfg_run``      | in  | 1     | S    | Top's datapath enable                              |
+------------------+-----+-------+------+----------------------------------------------------+
| ``sts_overflow`` | out | 1     | S    | Deskew FIFO overflow, sticky                       |
+------------------+-----+-------+------+----------------------------------------------------+
| ``sts_late``     | out | 1     | S    | Late ratio change, sticky                          |
+------------------+-----+-------+------+----------------------------------------------------+
| ``bist_start``   | in  | 1     | S    | Start memory BIST (one-cycle pulse)                |
+------------------+-----+-------+------+----------------------------------------------------+
| ``bist_busy``    | out | 1     | S    | BIST running                                       |
+------------------+-----+-------+------+----------------------------------------------------+
| ``bist_done``    | out | 1     | S    | BIST finished, until the next start or reset       |
+------------------+-----+-------+------+----------------------------------------------------+
| ``bist_fail``    | out | 2     | S    | Mismatch seen in SRAM 0 or 1, valid with done      |
+------------------+-----+-------+------+----------------------------------------------------+
| ``scan_en``      | in  | 1     | S    | Scan shift enable                                  |
+------------------+-----+-------+------+----------------------------------------------------+
| ``test_mode``    | in  | 1     | S    | Test mode                                          |
+------------------+-----+-------+------+----------------------------------------------------+
| ``scan_in``      | in  | 4     | S    | Scan chain inputs                                  |
+------------------+-----+-------+------+----------------------------------------------------+
| ``scan_out``     | out | 4     | S    | Scan chain outputs                                 |
+------------------+-----+-------+------+----------------------------------------------------+

4 Sample input
==============

A carrier accepts at most one symbol per cycle. A symbol is taken in every
cycle in which ``smp<c>_valid`` is high, the carrier is enabled (carrier
register CTRL bit 0) and the partition is out of reset. ``smp<c>_sof`` marks the
first symbol of a frame and is read only together with ``smp<c>_valid``.

The framing contract binds the source of the samples.

* A frame holds more than 1,008 symbols.
* The four carriers carry the same frames. A carrier may lead another by at most
  500 symbols, counted in cycles at the input pins.
* A frame holds a whole number of codewords of ``N`` LLRs for every ratio in
  use, where the LLRs per slice are the sum over the carriers of 2, 4, 6 or 8 for
  QPSK, 16-QAM, 64-QAM and 256-QAM.

Frames that break the contract are not padded. Their partial codewords are
discarded and counted (section 9).

5 LLR stream between partition and top
======================================

Each partition sends one 48-bit entry per symbol to the top on a credit
interface with a fixed latency. The entry's fields are listed below.

============  ======  ==================================================
Field         Bits    Content
============  ======  ==================================================
``stamp``     5       Frame stamp of the symbol's frame
``sof``       1       Symbol is the first of its frame
``mod``       2       Modulation of the symbol: 0 QPSK to 3 256-QAM
``data``      40      Lanes 0 to 7, unused lanes zero
============  ======  ==================================================

The partition holds a credit counter that is set to 8 by reset, by
``llr_flush`` and while ``cfg_run`` is low. It sends an entry (``llr_valid``
high) only while the counter is above zero, and each cycle with ``llr_credit``
high adds one credit. The top accepts every beat into a receive buffer of eight
entries and returns one credit for each entry that it pops or discards.

``llr_credit`` and ``llr_flush`` leave the top from registers on identical
paths, so a credit sent before a flush always arrives before it. A partition
that sees ``llr_flush`` empties its FIFO, drops its reads in flight, sets its
counter to 8 (ignoring a credit in the same cycle) and writes again from the
first frame marker that reaches its FIFO's write stage (specification, section
3.8). The top discards every beat from that carrier in the cycle
in which it decides the flush, in the cycle in which its flush register is high
and in the 8 cycles after, which covers the beats already in flight. Discarded
beats return no credit. The partition holds back its first beat after a flush
until at least 9 cycles after the top's flush register was high.

6 LDPC output
=============

The output is a valid/ready stream of rows. Each row holds 32 LLRs, lane 0 in
``ldpc_data[4:0]``. A codeword is ``N`` / 32 consecutive rows, the last one
marked by ``ldpc_last``. ``ldpc_frame`` is the aligned frame number of the frame
that holds the codeword and is constant over the codeword. While
``ldpc_valid`` is high and ``ldpc_ready`` is low, the row and its side signals
stay unchanged. With ``ldpc_ready`` held high, one row is sent every cycle.

The LLRs of an aligned slice are taken in carrier order 0 to 3. Carrier c gives
its lanes 0 to n\ :sub:`c` - 1, where n\ :sub:`c` is 2, 4, 6 or 8 by the entry's
modulation tag, and the compacted LLRs are appended to the row being filled.
Lanes that overflow a row start the next one. Within one carrier the I-axis
LLRs come first, most significant bit decision first, then the Q-axis LLRs.

7 Configuration packets
=======================

Configuration words arrive on ``cfg_valid``, ``cfg_ready`` and ``cfg_data``. A
packet is a header word, one to four data words and a closing CRC word. The
header is laid out as follows.

===========  ==========================================================
Bits         Field
===========  ==========================================================
[31:24]      Sync pattern, 8'hA5
[23:20]      Target: 0 top, 1 to 4 carrier 0 to 3
[19:12]      Register address of the first data word
[11:8]       Number of data words, 1 to 4
[7:0]        CRC-8 of bits [31:8]
===========  ==========================================================

The header CRC is CRC-8 with polynomial 0x07, initial value 0, no reflection
and no final inversion, over the bytes [31:24], [23:16] and [15:8] in that
order (check value 0xF4 for the ASCII string "123456789"). The closing word is
CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and
no final inversion, over the header and the data words, each word most
significant byte first (check value 0x0376E6E7).

Data word k is written to address start + k. A packet is held in a buffer and
its writes are made only after the closing CRC matches. ``cfg_ready`` is low
for at most 8 cycles after a closing word while the writes are made. A RATIO
write is committed only after the previous one has been answered, and the
SWITCH writes that it causes reach every partition within 8 cycles.

A packet is rejected when a word expected as a header has the wrong sync
pattern or CRC-8, the word count is 0 or more than 4, the target or any address
that the packet covers is unknown, or the closing CRC does not match. Words
that are discarded while the decoder looks for a header are not counted. While
the decoder looks for a header, a word with the sync pattern and a good CRC-8
is taken as a header, so bad fields reject its packet. A truncated packet shows
as a closing CRC mismatch. A rejected packet increments the 8-bit saturating counter
``packet_rejects`` once, and the decoder then discards words until a word that
is a valid header arrives. After reset the decoder also starts by looking for a
valid header, so a packet cut by a core reset is discarded whole.

8 Registers
===========

8.1 Top registers
-----------------

The top's registers (target 0) are listed below. Addresses not listed are
unknown and reject the packet.

=====  ===========  ========================================================  ========
Addr   Name         Fields                                                    Reset
=====  ===========  ========================================================  ========
0      CTRL         [0] datapath enable                                       0
1      CW_ROWS      [7:0] rows per codeword, ``N`` / 32, 2 to 128             128
2      RATIO        [7:0] frame ``F``, [15:8] modulation of carriers 0 to 3   none
                    (two bits each, carrier 0 in [9:8]), [19:16] mask
4      CLEAR        Any write clears the sticky status of the top and of      none
                    every carrier
=====  ===========  ========================================================  ========

8.2 Carrier registers
---------------------

The registers of each carrier (targets 1 to 4) are listed below. They are 16
bits wide in the partition, and the upper 16 bits of a data word are ignored.

=====  ===========  ========================================================  ===========
Addr   Name         Fields                                                    Reset
=====  ===========  ========================================================  ===========
0      CTRL         [0] enable, [1] adapt (LMS on), [2] track (phase loop      0, 1, 1
                    on), [3] clear sticky status (write only). A write
                    with bit 3 set leaves bits 0 to 2 unchanged. Clear
                    bit 0 only while the top's datapath is disabled.
1      MOD          [1:0] modulation, applied as section 12 gives             3
2      LOOP         [2:0] LMS step shift, [6:4] proportional shift,           2, 1, 0
                    [10:8] integral shift
3      SWITCH       [1:0] new modulation, [12:8] target stamp. Written only   none
                    by the top's ratio logic; a packet to it is rejected.
=====  ===========  ========================================================  ===========

8.3 Status word
---------------

The status word is read through the JTAG STATUS register (section 10). Its
fields are listed below. Sticky flags and counters are cleared by a core reset
and by a write to CLEAR.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[3:0]      Deskew FIFO overflow of carriers 0 to 3, sticky
[7:4]      Late ratio change of carriers 0 to 3, sticky
[8]        Alignment lost, sticky
[9]        Aligned (live)
[10]       Ratio change rejected, sticky
[11]       Register write refused, sticky
[19:12]    ``packet_rejects``, saturating
[27:20]    ``framing_errors``, saturating
[35:28]    ``cw_overflow``, saturating
[36]       BIST busy
[37]       BIST done
[50:38]    BIST fail: bits 0 to 4 top SRAMs, bit 5 + 2c + m SRAM m of carrier c
[58:51]    Aligned frame count, held while not aligned
[63:59]    Zero
=========  ===========================================================

9 Alignment, framing and ratio changes
======================================

9.1 Alignment
-------------

After the datapath is enabled the top looks for a frame marker at the head of
each carrier's receive buffer and discards the entries ahead of it. A head
marker waits at most 504 cycles for the other carriers' markers. A marker that
has waited 504 cycles and is not paired in that cycle is dropped with its
frame: the top flushes that carrier, whose next marker becomes its new head.
The limit is 4 cycles above the 500 symbols of skew because each partition's
FIFO write phase, read pairs and reset release can delay its markers by a
cycle against another carrier's. When all four heads are markers they are
paired, the aligned frame count starts at 0 and each carrier's stamp is kept as
its base stamp.

Once aligned, the four carriers are popped together in every cycle in which all
four buffers hold an entry. The top checks every slice. The four markers must
agree, and every carrier's stamp must equal its base stamp plus the aligned
frame count, modulo 32, where the count advances on each marker slice. A slice
that fails sets the sticky flag ``align_lost``, all four carriers are flushed
and acquisition starts again.

9.2 Codewords
-------------

Every marker slice starts a new codeword. A codeword that is still partial when
a marker slice arrives is discarded and ``framing_errors`` is incremented. A
codeword is written into the codeword buffer as soon as its first row is free.
If the writer reaches a row that has not been read yet, the codeword is
discarded, the rest of its slices are skipped and ``cw_overflow`` is
incremented. A partial codeword discarded by a disable or an alignment loss is
not counted. At full load and ``N`` = 4,096 the buffer absorbs about 128
cycles of ``ldpc_ready`` low in all. A longer stall, or several that add up to
more, loses whole codewords. The pops of the carriers are never held.

9.3 Ratio changes
-----------------

A ratio change is a write to RATIO that gives the aligned frame ``F`` and the
new modulation of each carrier in the mask. The top accepts it only while
aligned and only when ``F`` is 2 to 15 frames ahead of the aligned frame count,
modulo 256. It then writes SWITCH in each masked carrier with the new
modulation and the carrier's own stamp of frame ``F``, which is the base stamp
plus ``F``, modulo 32. Any other ``F`` is refused and sets the sticky flag
``ratio_reject``. Only one change may be in flight. A RATIO write is also
refused while an earlier accepted change has not reached its frame, that is
until the aligned frame count equals the earlier ``F``, because a partition
keeps one pending switch and a second SWITCH write would replace the first. An
alignment loss or a disable of the datapath ends the pending state but does not
cancel a switch already written to a partition, which still takes effect at its
target stamp.

A partition keeps a SWITCH write pending when the target stamp is 1 to 15 frames
ahead of its input stamp, modulo 32, and switches at the first symbol of that
frame. A target outside this window is a frame that has already begun. It is
not applied and sets the sticky flag ``sts_late``. A later SWITCH write replaces
a pending one. A late SWITCH write also cancels a pending one. Each entry carries its own modulation tag, so the packer changes
its lane counts exactly at the first slice of frame ``F`` and no LLR is lost or
repeated. The first codeword at the new ratio carries ``ldpc_frame`` = ``F``.

10 JTAG TAP
===========

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
4'b0001. IDCODE is selected after a TAP reset. The instructions are listed
below. Codes not listed select BYPASS.

======  ============  =========  ===============================================
Code    Instruction   DR bits    Content
======  ============  =========  ===============================================
4'hF    BYPASS        1          Captures 0
4'h1    IDCODE        32         32'h10B5A001
4'h8    MBIST_CTRL    8          Update with bit 0 set requests a BIST start.
                                 Capture gives bit 1 = request in flight.
4'h9    STATUS        64         Status word of section 8.3
======  ============  =========  ===============================================

The instruction and data registers are updated on the rising edge of ``tck``
that leaves Update-IR or Update-DR, half a cycle later than the standard's
falling edge. ``tdo`` changes on the falling edge. A start request written
while an earlier one is still in flight is dropped, which MBIST_CTRL's capture
bit 1 shows.

The TAP and the core exchange requests with a four-phase handshake through
two-flop synchronizers, and both the request and the acknowledge are low after
their own reset. The core acts on a start request only after it has seen the
request low since its own reset. A request that is already high after a core
reset is acknowledged without starting BIST. A TAP reset alone drops the
request, which the core does not take as a new one. The status word is copied
by a free-running handshake of the same kind, so STATUS gives a word that is a
few ``tck`` periods old.

11 Memory BIST
==============

A BIST start is accepted only while the datapath is disabled and drained: the
receive buffers and deskew FIFOs flushed, no partial codeword, the codeword
buffer and the output prefetch empty and ``ldpc_valid`` low. Otherwise the
request is acknowledged and ignored. BIST runs March C- on the top's five SRAMs
and on the two SRAMs of every carrier, and sets busy until all have finished.
A write that sets CTRL bit 0 while BIST runs is refused and sets the sticky
flag ``write_reject``. A core reset aborts BIST.

The SRAM enables are held low for one cycle on each side of every change of the
macros' BIST enable, and the FIFO and codeword buffer pointers are reset when
BIST ends.

12 Requests that meet
=====================

The outcome of requests that meet on one address or resource is given in the
following table.

+------------------------------------------+--------------------------------------------------+
| Case                                     | Outcome                                          |
+==========================================+==================================================+
| Carrier CTRL, MOD or LOOP written while  | With ``cfg_wr`` high at the partition's pins in  |
| the carrier runs                         | cycle w, MOD applies from the symbol at the      |
|                                          | sample pins in cycle w + 1 and the CTRL enable   |
|                                          | from the one in cycle w + 2; symbols already     |
|                                          | inside keep their tag. The loop stages read      |
|                                          | LOOP and the CTRL adapt and track bits when they |
|                                          | update, so the phase-loop update of the symbol   |
|                                          | at the pins in cycle w - 5 and the LMS update of |
|                                          | the one in cycle w - 7 already use the new       |
|                                          | shifts, track and adapt.                         |
+------------------------------------------+--------------------------------------------------+
| CW_ROWS written while the datapath is    | Refused, ``write_reject`` set                    |
| enabled, or out of range                 |                                                  |
+------------------------------------------+--------------------------------------------------+
| RATIO written while not aligned, or with | Refused, ``ratio_reject`` set                    |
| ``F`` outside 2 to 15 frames ahead       |                                                  |
+------------------------------------------+--------------------------------------------------+
| Two RATIO writes before frame ``F``      | The later write is refused, ``ratio_reject`` set |
+------------------------------------------+--------------------------------------------------+
| BIST start while the datapath is enabled | Start ignored                                    |
| or not drained                           |                                                  |
+------------------------------------------+--------------------------------------------------+
| BIST start while BIST runs               | Start ignored                                    |
+------------------------------------------+--------------------------------------------------+
| CTRL enable written while BIST runs      | Refused, ``write_reject`` set                    |
+------------------------------------------+--------------------------------------------------+
| Codeword buffer write and read of one    | Cannot occur: a row is read only after its       |
| row in one cycle                         | codeword is complete and written only when free  |
+------------------------------------------+--------------------------------------------------+
| Core reset in mid-packet                 | The packet is discarded whole and not counted;   |
|                                          | the decoder waits for a valid header             |
+------------------------------------------+--------------------------------------------------+
| Core reset alone                         | Datapath flushed, registers to reset values,     |
|                                          | BIST aborted, TAP unchanged                      |
+------------------------------------------+--------------------------------------------------+
| TAP reset alone                          | TAP in Test-Logic-Reset, core unchanged, no      |
|                                          | request seen by the core                         |
+------------------------------------------+--------------------------------------------------+
| Datapath disabled with codewords pending | Complete codewords are still sent; FIFOs,        |
|                                          | receive buffers and the partial codeword are     |
|                                          | discarded; enabling again starts a new           |
|                                          | acquisition                                      |
+------------------------------------------+--------------------------------------------------+
| Flush and credit in the same cycle at a  | Credits go to 8; the credit is ignored           |
| partition                                |                                                  |
+------------------------------------------+--------------------------------------------------+
| CLEAR and a flag or counter event at     | Either outcome; the order is free                |
| once                                     |                                                  |
+------------------------------------------+--------------------------------------------------+

While a region is in reset its ports accept no transfer. ``cfg_ready`` and
``ldpc_valid`` are low and sample valids are ignored. The core reset of each
region ends at the second rising edge of ``core_clk`` after ``rst_n`` rises,
when its reset synchronizer releases. ``cfg_ready`` rises one cycle after the
reset ends, so a configuration word is taken from the second cycle on. A
carrier takes samples once its CTRL enable is set.
