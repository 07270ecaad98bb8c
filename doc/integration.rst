=======================
BSM integration notes
=======================

1 Hand-off views
================

The block is delivered as the top level ``bsm_top`` with its four carrier
partitions already placed inside it. The views that ``make`` builds for chip
integration are listed below. Views that the current runs do not yet produce
are named in the README's table of results.

==========================  ======================================================
View                        Content
==========================  ======================================================
GDS with fill               ``bsm_top`` with the partitions' GDS merged
Netlist                     Final Verilog netlist of ``bsm_top``, partitions as
                            instances of ``bsm_carrier``, and the partition's own
LEF                         Abstract of ``bsm_top`` and of ``bsm_carrier``
Liberty                     Timing views of each level at the slow, typical and
                            fast corners, each written in a session of its own
SPEF                        Extracted parasitics of each level at each corner
SDC                         The constraints of each mode, ``func``, ``bist``,
                            ``shift`` and ``capture``
Pin and tap placement       Pin list with edge, layer and position, and the
                            supply taps on TopMetal2
Spare-cell map              Position of every spare-cell group
==========================  ======================================================

2 Clock and reset
=================

``core_clk`` enters at the southwest corner of the block. The insertion delay
from that pin to every register is at most 5.1 ns and the skew across all
partitions at most 0.8 ns, so that the chip clock can balance the block against
the LDPC decoder. ``tck`` is independent of ``core_clk``.

``rst_n`` may be asserted at any time. It must stay low for at least two cycles
of ``core_clk`` with the clock running. The block accepts configuration words
from the first cycle after the second rising edge of ``core_clk`` that follows
the release of ``rst_n``.

3 Power
=======

Each rail is fed at five taps on TopMetal2 along the north edge, from the chip
grid. A tap is a 40 by 40 um pin on the rail's collector, placed on the 5 nm
grid, with its label at its centre. TopMetal2 carries power only inside the block, and signals route up to
TopMetal1. The static IR drop is budgeted at 0.8% of the supply in the top and
0.8% in each partition at full-load power, so the chip grid must hold its own
drop to the taps within 0.4% at 1.25 times that power to meet the 2% limit.

4 Bring-up sequence
===================

The block is brought up in the following order.

1. Release ``rst_n`` with ``core_clk`` running and ``trst_n`` released or
   held, as the board requires.
2. Write each carrier's LOOP and MOD registers, then its CTRL register with
   enable set.
3. Write CW_ROWS with the codeword length ``N`` / 32.
4. Write the top's CTRL register with the datapath enable set.
5. Read STATUS through the TAP until the aligned bit is set.

To run memory BIST, clear the top's datapath enable, wait for the output to
drain and then write MBIST_CTRL through the TAP. BIST ends with the done bit of
STATUS set and the fail bits giving the result of each SRAM.

5 Scan
======

``scan_en`` and ``test_mode`` are held low in functional operation. In
``test_mode`` the reset synchronizers are bypassed and ``rst_n`` acts directly.
The block has 21 scan chains, four in each partition, four in the top's
``core_clk`` registers and one in the TAP's registers, shifted by ``tck``.
Shift runs at 25 MHz.
