=========================
BSM integration datasheet
=========================

1 Design and views
==================

``bsm_top`` is the bonded soft-bit merger of an E-band backhaul receiver, built
in IHP SG13G2 for 133 MHz. Four hardened carrier partitions (``bsm_carrier``)
each equalize, derotate and demap the 8-bit I/Q symbols of one radio carrier
into 5-bit LLRs. The top aligns the four carriers on their frame markers, sends
32 LLRs per cycle to the LDPC decoder in 160-bit rows, and holds the
configuration decoder, memory BIST and a JTAG TAP. The die is 5,009.76 by
1,254.96 um, with the four partitions (1,209.6 by 808.92 um each) in a row along
the north edge. Ports, registers and packet formats are given in the BSM
interface and register reference. Both levels pass their whole sign-off in
one ``make signoff`` from a clean checkout (run closing, commit 3e420c3); the
README's release section gives the release runs.

``make handoff`` copies the views of both levels of the release to use,
release 2.0 (section 11), into ``build/rev2/handoff/``, checks each one and
lists every file with its size and SHA-256 in ``MANIFEST.txt``;
``RELEASE=1.1`` and ``RELEASE=1.0`` write those releases' views into
``build/eco1/handoff/`` and ``build/handoff/``. Sections 1 to 8 give release
1.0's figures from its closing run (commit 3e420c3), whose netlists, DEF and
SPEF equal those of the earlier build of commit 144818b (run top-enable);
sections 9 to 11 give what each later release changes. The views are listed
below, where
``<level>`` is ``bsm_top`` or ``bsm_carrier`` and ``<corner>`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

===========================================  ===============================================
Path under ``build/handoff/``                Content
===========================================  ===============================================
``gds/bsm_top.gds``                          Top with fill, slits and the partitions' GDS
``gds/bsm_carrier.gds``                      Partition with fill
``netlist/<level>.v``                        Final netlist without fill and decap cells
``abstract/bsm_carrier.lef``                 LEF abstract of the routed partition
``abstract/bsm_carrier_<corner>.lib``        Liberty view of the partition
``abstract/bsm_carrier_<corner>.insertion``  Mean clock insertion of the partition (ns)
``abstract/bsm_top.lef``                     LEF abstract of the routed top
``abstract/bsm_top_<corner>.lib``            Liberty view of the top
``spef/<level>_<corner>.spef``               Extracted parasitics of each level and corner
``sdc/<level>/*.sdc``                        Constraints of the four modes and the flow
``sdc/sdc.tcl``                              Clock arrival helper sourced by the modes
``pins/<level>_signals.csv``                 Signal pins with edge, layer, centre and size
``pins/<level>_supplies.csv``                Supply pin boxes
``spares/<level>_*``                         Spare-cell groups, cells and flops' reach
===========================================  ===============================================

The top's abstract is written for the chip to place and time the block
(``scripts/handoff/top_abstract.tcl``). Its LEF holds the 328 signal pins and
the supply taps of ``VDD`` and ``VSS`` on TopMetal2, and blocks Metal1 to
TopMetal2 over the whole die less the pins' own shapes. Each Liberty view is
written in a session of its own, on the top's SPEF of that corner and the
partition's view of the same corner, with ``core_clk`` (7.518 ns) and ``tck``
(50 ns) propagated, so that every arc holds the clock trees of both levels
from the clock ports; the views carry the clock tree latency from
``core_clk`` (3.152 ns slow, 2.043 ns typical, 1.422 ns fast, closing run
build). No driver is set on a clock port. The Liberty views of both levels
list ``VDD`` and ``VSS`` as input pins of zero capacitance, without
``pg_pin`` groups, as OpenROAD writes them; a chip flow that needs supply
pins in the timing view takes them from the LEF. ``make handoff`` checks the
pins, obstructions and arcs of these views and that their latency falls from
the slow corner to the fast one. The mode files source
``/opt/signoff/sdc.tcl`` and the level's ``environment.sdc`` and
``interface.sdc`` by their repository paths (``constraints/<level>/``), so a
chip session must provide those paths or edit the ``source`` lines.

2 Clocks
========

``core_clk`` (7.518 ns, 133 MHz) enters on the south edge at the southwest
corner (Metal4, centre at x = 40.32 um) and clocks every register except the
TAP's. It runs at 40 ns (25 MHz) in scan shift. ``tck`` (50 ns, 20 MHz in every
mode) enters on the south edge at x = 51.84 um, clocks the TAP and its scan
chain, and is asynchronous to ``core_clk``. No divided or generated clock is
used.

The insertion from the corner pin to every sink is limited to 5.1 ns and the
skew over every sink to 0.8 ns, so that the chip clock can balance the block
against the LDPC decoder. The figures of the current build are listed below.
They were measured by ``make flat-timing`` in the closing run (commit
3e420c3), with the four partitions in the session and each arrival taken
midway between early and late.

=======================================  =================  =================  ========
Figure                                   Slow corner        Fast corner        Limit
=======================================  =================  =================  ========
Insertion to the latest sink             3.315 ns           1.470 ns           5.1 ns
Late arrival at the latest sink          3.481 ns           1.543 ns
Earliest sink (codeword SRAM clock pin)  2.574 ns           1.137 ns
Skew over every sink                     0.741 ns           0.333 ns           0.8 ns
Skew over the registers alone            0.473 ns           0.219 ns
Mean arrival, top's registers            3.075 ns           1.358 ns
Mean arrival, partitions' registers      3.103 ns           1.384 ns
Partition clock pins                     1.612 to 1.740 ns  0.720 to 0.775 ns  2.8 ns
Skew inside each partition               0.240 ns           0.096 ns           0.35 ns
=======================================  =================  =================  ========

The earliest sinks are the five codeword-buffer SRAMs, whose clock pins are
delayed by buffer stages to 0.741 ns ahead of the latest register, so
that their read paths keep their margin. Setup and hold are met with this
tree in every mode and corner (setup +0.144 ns, hold +0.020 ns, flat timing of
the same run). The port budgets of section 5 are counted from the block's
mean register arrival, so the chip's registers at the far end of a port
should see ``core_clk`` at that time.

The partition's mean insertion, from its ``core_clk`` pin to its registers, is
written beside each of its Liberty views. The values below come from the
abstract of the routed partition of the closing run (commit 3e420c3), each
corner written in a session of its own.

=====================  ==============
Corner                 Mean insertion
=====================  ==============
``slow_1p08V_125C``    1.4215 ns
``typ_1p20V_25C``      0.9249 ns
``fast_1p32V_m40C``    0.6543 ns
=====================  ==============

3 Resets
========

Each clock domain has a reset of its own, with the rules given in the following
table.

=======  ==========  ==========================================================
Domain   Reset       Rules
=======  ==========  ==========================================================
core     ``rst_n``   Asserted asynchronously and released through a two-flop
                     synchronizer in each clock region, one in the top and one
                     in each partition. It may be asserted at any time and
                     must stay low for at least two ``core_clk`` cycles with
                     the clock running.
TAP      ``trst_n``  Asynchronous, and clears the TAP's registers only. The
                     TAP stays in Test-Logic-Reset after release while ``tms``
                     is high.
=======  ==========  ==========================================================

What each reset does, and what the ports do in and after it, is given in the
interface and register reference, section 12.

``test_mode`` changes only while ``rst_n`` is low, when both inputs of each
reset synchronizer's bypass mux (specification, section 2.2) hold the reset
asserted, and is held through every test. The tester holds ``rst_n`` and
``trst_n`` high through shift and capture.

4 Power
=======

Each rail (``VDD``, ``VSS``) is fed from the chip grid at five taps on
TopMetal2 near the north edge. A tap is a 40 by 40 um pin on the rail's
TopMetal2 collector, placed on the 5 nm grid, with its label at its centre.
TopMetal2 carries only the block's supplies, and the block's signals route no
higher than TopMetal1. The taps are listed below in the die's coordinates
(``build/handoff/pins/bsm_top_supplies.csv``).

=====  ====================  ====================
Net    Lower left (um)       Upper right (um)
=====  ====================  ====================
VDD    230.490, 1135.840     270.490, 1175.840
VDD    1232.440, 1135.840    1272.440, 1175.840
VDD    2234.390, 1135.840    2274.390, 1175.840
VDD    3236.345, 1135.840    3276.345, 1175.840
VDD    4238.295, 1135.840    4278.295, 1175.840
VSS    480.975, 1179.840     520.975, 1219.840
VSS    1482.930, 1179.840    1522.930, 1219.840
VSS    2484.880, 1179.840    2524.880, 1219.840
VSS    3486.830, 1179.840    3526.830, 1219.840
VSS    4488.785, 1179.840    4528.785, 1219.840
=====  ====================  ====================

The ``VDD`` collector runs from 1135.84 to 1175.84 um and the ``VSS``
collector from 1179.84 to 1219.84 um, 4.0 um apart over their whole length
in releases 1.0 to 1.2 and in release 2.0 as signed off at commit 993a1ab,
where the kit asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a
run of more than 50 um (TM2.bR; README, Known issues). In release 2.0's
changed layout (run rev2-antenna, signed off again) each
collector gives up 0.5 um along the edge that faces the other, so that the
two lie 5.0 um apart, except under its own taps and TopVia2 arrays, which
keep the full 40 um over stretches of at most 46.635 um. The taps above are
the same in every release.

The static IR drop of the block and of the chip grid together must stay within
2% per rail at 1.25 times full-load power. Full load is taken from measured
figures at the typical corner: 253.3 mW for release 1.1, with each partition
at its power over the 256-QAM section of its workload (44.475 mW). The
planning estimate of 175 mW is no longer used. The block's budget is 0.8% for
each level at the workload's power. The partition drops 0.116% on its worse
rail at the workload (run closing-1.1, commit 1958b73). The top's drop, that
of both levels together and what is left for the chip grid are listed below
for release 1.1.

=============================  ========  ========  =====================================
Drop                           VDD       VSS       Run, commit
=============================  ========  ========  =====================================
Top, at the workload           0.42%     0.43%     closing-1.1, 1958b73
Both levels, 1.25 x full load  0.701%    0.643%    closing-1.1 reports, loads of run
                                                   power-baseline (``make check-ir-scaled
                                                   RELEASE=1.1``)
Left for the chip grid         1.299%    1.357%    2% less both levels
=============================  ========  ========  =====================================

With the 175 mW estimate the same reports gave 1.128% and 0.880%, because the
whole design's current was charged to the partition's grid. The chip grid may
therefore drop at most 1.299% on ``VDD`` and 1.357% on ``VSS`` between its
supply and the taps at 1.25 times full load. The analysis
does not count the section of the collectors that the slits take away (about
20% where a slit stands), because the database holds no slits.

5 Port timing
=============

The budgets below are the time that the chip may take outside the block, set
as maximum input and output delays, and the block takes the rest of the period.
Minimum delays are 0 ns. Each budget is counted from the clock at the block's
register nearest its mean arrival, not from the clock pin. Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF. The analysis uses 5%
on-chip variation and clock uncertainties of 0.22 ns (setup) and 0.05 ns
(hold).

===============================  ====  ========  ===================  =======  ============
Ports                            Dir   Clock     Modes                Outside  Of period
===============================  ====  ========  ===================  =======  ============
``smp<c>_*``                     in    core_clk  func, bist, capture  3.4 ns   45.2%
``cfg_valid``, ``cfg_data``      in    core_clk  func, bist, capture  3.75 ns  49.9%
``cfg_ready``                    out   core_clk  func, bist, capture  3.75 ns  49.9%
``ldpc_ready``                   in    core_clk  func, bist, capture  3.0 ns   39.9%
Other ``ldpc_*``                 out   core_clk  func, bist, capture  3.0 ns   39.9%
``scan_en``                      in    core_clk  func, bist, capture  held
``test_mode``                    in              every mode           static
Scan chains 0 to 19              both  core_clk  func, bist, capture  1.0 ns   13.3%
Scan chain 20                    both  tck       func, bist, capture  1.0 ns   2% of 50 ns
Others but JTAG and chain 20     both  core_clk  shift                10 ns    25% of 40 ns
Scan chain 20                    both  tck       shift                10 ns    20% of 50 ns
``tms``, ``tdi``                 in    tck       every mode           20 ns    40% of 50 ns
``tdo``                          out   tck       every mode           20 ns    40% of 50 ns
===============================  ====  ========  ===================  =======  ============

The sample pins lie on the north edge (Metal4), each straight above its
partition's pin. The LDPC pins lie on the east edge (Metal3) and every other pin
on the south edge (Metal4). ``tdo`` is driven from a register on the falling
edge of ``tck``. ``rst_n`` and ``trst_n`` carry no budget, because both are
asserted asynchronously. Inside the block their spread is bounded to 7.5 ns from
the ``rst_n`` pin and 5.0 ns from the ``trst_n`` pin. ``scan_en`` changes only
in a shift cycle, within its 10 ns, and is low through every at-speed cycle
(section 6.1). ``test_mode`` changes only while ``rst_n`` is low (section 3).
The partition's own views are timed with 4.5 ns outside on every port in
``func``, ``bist`` and ``capture`` and 10 ns in ``shift``, with the same drivers
and loads, and with ``scan_en`` and ``test_mode`` treated as at the top.

6 Test
======

6.1 Scan
--------

Every register is scanned. ``scan_en`` and ``test_mode`` are held low in
functional operation and during BIST. In shift both are high, every clock gate
is open and ``core_clk`` runs at 40 ns (25 MHz), while the TAP's chain shifts on
``tck`` (50 ns). In capture ``scan_en`` is low, ``test_mode`` high and
``core_clk`` at 7.518 ns.

At-speed patterns are launched off capture. ``scan_en`` changes only in a
40 ns shift cycle, at most 10 ns after the ``core_clk`` edge that begins the
cycle, and at least 40 ns before the next edge of ``tck``: it falls in the
cycle that ends at the launch edge and rises in the one that begins at the
capture edge. The sign-off's shift mode times both changes into every scan
flop and clock gate and into the partitions' ``scan_en`` pins, and bounds them
to those 40 ns into the TAP's scan flops. Launch-off-shift, a change of
``scan_en`` within an at-speed cycle, is not signed off. At the top,
``scan_en`` reaches its loads through a buffer tree built by location on the
routed database, in five levels of 679 buffers. In the shift mode the worst
setup from ``scan_en`` has +23.985 ns at the slow corner (the top's sign-off
of release 2.0's changed layout, run rev2-antenna, commit b66924f).

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The 21 chains are listed below, with the lengths that ``make scan-shift-top``
found in the final netlists of the closing run (commit 3e420c3).

============  ==============================  ========  =====  ============
Chain         Registers                       Clock     Flops  Shift cycles
============  ==============================  ========  =====  ============
4c to 4c + 3  Partition c, its chains 0 to 3  core_clk  376    376
16, 17, 18    Top                             core_clk  1,124  1,124
19            Top                             core_clk  1,123  1,123
20            TAP                             tck       155    154
============  ==============================  ========  =====  ============

Chain 20 holds flops on both edges of ``tck``, so ``scan_out[20]`` follows
``scan_in[20]`` after 154 cycles. The spare-cell flops are not on the chains.
``make scan-shift-carrier`` and ``make scan-shift-top`` shift a pattern through
every chain of the final netlists in simulation. All 4 chains of the partition
pass, and all 21 of the top (run closing, commit 3e420c3).

6.2 Memory BIST
---------------

BIST runs March C- on the top's five SRAMs and on the two SRAMs of every
partition, and is started and read through the TAP (BSM interface and register
reference, section 10). The TAP's 4-bit instruction register captures 4'b0001,
and IDCODE (32'h10B5A001) is selected after a TAP reset. BIST uses the
instructions MBIST_CTRL (4'h8, 8 bits) and STATUS (4'h9, 64 bits), and STATUS
gives a word that is a few ``tck`` periods old.

The status bits of BIST are given in the following table.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[36]       BIST busy
[37]       BIST done
[42:38]    Fail of the top's codeword-buffer SRAMs 0 to 4
[50:43]    Fail of SRAM m of carrier c at bit 43 + 2c + m
=========  ====================================================================

BIST is run in the following steps.

1. Clear the top's CTRL bit 0 (datapath enable) and wait until every complete
   codeword has been sent and ``ldpc_valid`` is low. A start is accepted only
   while the datapath is disabled and empty, and is otherwise acknowledged and
   ignored.
2. Load MBIST_CTRL (4'h8) and update its data register with bit 0 set.
   Capture of the same register gives bit 1 while the request is in flight.
3. Load STATUS (4'h9) and read it until bit 37 (done) is set.
4. Read the fail bits [50:38]. A set bit marks a failing SRAM.
5. Set the top's CTRL bit 0 again. The FIFO and codeword buffer pointers were
   reset when BIST ended.

A start written while an earlier request is still in flight is dropped. A
write that sets CTRL bit 0 while BIST runs is refused and sets the sticky flag
``write_reject``. A core reset aborts BIST.

``make bist-final`` simulates BIST on the final netlists of both levels, the
top's through the TAP with all 13 SRAMs. In the closing run (commit 3e420c3)
every SRAM passed, starting from random and from all-one flops and memories. The
top's done bit was read 2,814 ``core_clk`` cycles after the request, and the
partition's BIST alone ends 2,567 cycles after its start.

7 Spare cells
=============

The spare-cell map is in ``build/handoff/spares/``. Each group holds the cells
listed below, and their inputs are tied to the group's own tie cells. The
top's map also holds the partitions' groups, moved into the top's coordinates
and marked with their instance (``u_carrier0`` to ``u_carrier3``).

========  ==================  =====  ============================================
Role      Cell                Count  Connection
========  ==================  =====  ============================================
flop      ``sg13g2_dfrbp_1``  2      Data tied low, reset tied high, clock on
                                     ``core_clk`` as a sink of the tree
nand      ``sg13g2_nand2_2``  2      Inputs tied low
nor       ``sg13g2_nor2_2``   2      Inputs tied high
inv       ``sg13g2_inv_2``    2      Input tied low
buf       ``sg13g2_buf_2``    2      Input tied high
tie_low   ``sg13g2_tielo``    1
tie_high  ``sg13g2_tiehi``    1
========  ==================  =====  ============================================

Every flop of a level must lie within 200 um of a spare cell of its own level,
counted as x plus y between cell centres, and the groups take about 1.5% of
the cell area. After a metal-only fix has taken cells, every flop of that
level must still have an unused cell of each kind (flop, NAND2, NOR2,
inverter, buffer) within 200 um. The figures of each level are listed below,
measured by ``make check-physical`` on the build of run eco1 (the closing run
of release 1.1 and ``make signoff-1.0`` on its build measured the same
figures), to cells of the five kinds that
are not in use. Cell counts include the tie cells. The closing
run measured the first rule to any cell of a group, tie cells included
(166.7 um and 181.9 um).

===============  =======  ======  ======  =====  ================  ================  =========
Level            Release  Groups  Unused  Flops  Largest distance  Largest distance  Share of
                                  cells          to any kind       by kind           cell area
===============  =======  ======  ======  =====  ================  ================  =========
``bsm_carrier``  1.0      28      336     1,504  179.3 um          196.7 um (NAND2)  1.49%
``bsm_carrier``  1.1      28      294     1,504  179.3 um          196.7 um (NAND2)  1.38%
``bsm_top``      1.0      43      516     4,650  182.6 um          205.0 um (buf)    1.48%
===============  =======  ======  ======  =====  ================  ================  =========

The top's groups were placed for the first rule, and two of its flops lie
just beyond 200 um of a buffer (205.0 um) or a NAND2 (202.6 um). The top is not
changed by release 1.1, and a fix at the top should take its gates from two
groups where a flop is that far from the nearest group.

A metal-only fix takes cells from the groups nearest the logic to be changed.
It disconnects their inputs from the tie cells and routes the new connections
on the metal layers only, so the base layers are not changed. A spare flop
needs no new clock wire, because it already hangs on the clock tree. A fix
inside a partition changes the one ``bsm_carrier`` cell and therefore all four
carriers. The map's ``used`` column marks the cells that release 1.1 has taken
(42 in each partition).

8 Bring-up sequence
===================

The block is brought up in the following order.

1. Release ``rst_n`` with ``core_clk`` running and ``trst_n`` released or
   held, as the board requires.
2. Write each carrier's LOOP and MOD registers, then its CTRL register with
   enable set.
3. Write CW_ROWS with the codeword length ``N`` / 32.
4. Write the top's CTRL register with the datapath enable set.
5. Read STATUS through the TAP until the aligned bit is set.

Memory BIST is run with the datapath disabled, as given in section 6.2.

9 Release 1.1
=============

Release 1.1 changes one function of the partition and nothing at the top.
Every LLR of lanes 0 to 6 that release 1.0 wrote as 10000 (-16) is written as
10001 (-15), so ``llr_data`` and ``ldpc_data`` carry -15 to 15 only; lane 7
never carried -16. No port, pin, timing budget, clock, reset or power figure
changes.

The change is made in metal on the partition's spare cells. Its base layers
and those of the top are release 1.0's, and the masks below change at both
levels, the top's only through the partition cell it holds.

=========  ===================================================
Mask       Change
=========  ===================================================
Metal1     Via landings on the pins of the used gates and the
           entry registers
Via1       New vias to the used gates' pins
Metal2     New wires and redrawn fill
Via2       New vias between Metal2 and Metal3
Metal3     New wires and redrawn fill
=========  ===================================================

The views of release 1.1 are written by ``make handoff`` into
``build/eco1/handoff/``. The partition's GDS, netlist, SPEF and Liberty views
are new. Its LEF is unchanged. The top's netlist, DEF and SPEF are release
1.0's; its GDS holds the new partition, and its abstract views are written
again on the partition's new Liberty views. The spare-cell maps mark the used
cells. ``make handoff RELEASE=1.0`` writes release 1.0's views into
``build/handoff/``.

10 Release 1.2
==============

Release 1.2 is not signed off. Its power goals (5% below release 1.1 at full
load at both levels) are missed, and release 1.1 stays the release to
integrate. What follows is what release 1.2 would change for the chip team.

Release 1.2 changes no function, port, pin, pin order, outline, register
name, clock gate, scan order or SRAM place. The partition's clock tree is
release 1.1's, cell for cell. The partition's 2,499 logic cells of drive 2 and
above took smaller sizes and 45 repair buffers were removed; the top is
release 1.1's database with the new partition.

=====================  ===========================  ===========================
Figure                 Release 1.1                  Release 1.2
=====================  ===========================  ===========================
Partition power,       44.475 mW                    43.791 mW
256-QAM window
Top power, full load   253.329 mW                   250.592 mW (-1.08%)
Partition setup, hold  +0.318 ns, +0.020 ns         +0.234 ns, +0.023 ns
Flat setup, hold       +0.143 ns, +0.020 ns         +0.142 ns, +0.023 ns
Insertion, skew        3.315 ns, 0.741 ns (slow)    3.315 ns, 0.741 ns (slow)
=====================  ===========================  ===========================

The partition's Liberty views are new: the same arcs, the partition's mean
clock insertion 1.4249 ns at slow and 0.6560 ns at fast (1.4224 and 0.6547 ns
at release 1.1). Its LEF is unchanged. At the partition every layer from
Activ to Metal5 changes (Activ, GatPoly, Cont, pSD, Metal1 to Metal5 and the
vias between them), and TopVia1 and TopMetal1 are release 1.1's; the top's
masks change only through the partition cell it holds. ``make handoff``
writes release 1.2's views into ``build/eco2/handoff/``.

11 Release 2.0
==============

Release 2.0 is release 1.1's function rebuilt in all layers with both
levels' clock trees designed for power (specification, section 12). Ports,
pins, pin order, outline and supply taps are release 1.1's at both levels
(the sign-off's ``frozen`` check on each level), the partition's LEF is
release 1.1's byte for byte, and no function, register name, clock gate,
mode or SRAM place changes. The layout signed off at commit 993a1ab (run
rev2-scan-enable-onepiece, ``runs/scan_enable.rst``) was changed against an
antenna fault at a partition SRAM pin and the TopMetal2 collectors' spacing
(section 4): diodes beside every pin of a hardened block at both levels, a
diode beside each pin near an antenna ratio, the collectors 5.0 um apart.
The figures below come from the changed layout's run rev2-antenna (commit
b66924f, ``runs/rev2_antenna.rst``): both levels' sign-off runs, ``make
flat-timing`` and ``make handoff`` on its build.

What changes for the chip team:

* **Clock arrival.** The smaller trees are slower. With the four partitions
  in the session, each arrival midway between early and late:

  =======================================  =====================================  =====================================
  Figure                                   Release 1.1 (slow, fast)               Release 2.0 (slow, fast)
  =======================================  =====================================  =====================================
  Insertion to the latest sink             3.315 ns, 1.470 ns                     3.528 ns, 1.496 ns
  Earliest sink (codeword SRAM clock pin)  2.574 ns, 1.137 ns                     2.909 ns, 1.246 ns
  Skew over every sink (limit 0.8 ns)      0.741 ns, 0.333 ns                     0.619 ns, 0.250 ns
  Mean arrival, top's registers            3.075 ns, 1.358 ns                     3.364 ns, 1.436 ns
  Mean arrival, partitions' registers      3.104 ns, 1.384 ns                     3.350 ns, 1.431 ns
  Partition clock pins                     1.612 to 1.740 ns, 0.720 to 0.775 ns   1.452 to 1.460 ns, 0.653 to 0.658 ns
  Skew inside each partition               0.240 ns, 0.097 ns                     0.308 ns, 0.112 ns
  =======================================  =====================================  =====================================

  Release 1.1's column is ``make flat-timing RELEASE=1.1`` on run rev2's
  build folder, whose release 1.0 and 1.1 databases match their sums.

  The port budgets of section 5 are counted from the block's mean register
  arrival, which is now 0.29 ns later at slow and 0.08 ns later at fast: a
  chip that balanced its own registers against release 1.1's arrival
  balances them again against these.
* **Partition timing views.** The Liberty views are new, with the same arcs
  and pins; their clock-to-output and setup times hold the new tree. Beside
  each view, ``.insertion`` gives the mean and the new ``.latest`` file the
  latest register latency from the partition's clock pin, ideal edge at the
  pin, each corner written in a session of its own:

  =====================  =================  ==============  ==============
  Corner                 Mean, release 1.1  Mean, 2.0       Latest, 2.0
  =====================  =================  ==============  ==============
  ``slow_1p08V_125C``    1.4224 ns          1.8332 ns       1.9153 ns
  ``typ_1p20V_25C``      0.9255 ns          1.1597 ns       1.2081 ns
  ``fast_1p32V_m40C``    0.6547 ns          0.7887 ns       0.8152 ns
  =====================  =================  ==============  ==============

  With the top's own ``sg13g2_buf_16`` on each partition pin, the latest
  register is 1.981 ns after its pin at slow (budget 2.0 ns).
* **Top timing views.** The top's Liberty views and SPEF are new, written as
  in section 1 on the 2.0 databases.
* **Power.** At full load (four carriers at 256-QAM, typical corner):

  ===================================  ============  ============
  Level                                Release 1.1   Release 2.0
  ===================================  ============  ============
  Partition, 256-QAM window            44.475 mW     36.880 mW
  Top, partitions at that figure       253.329 mW    212.145 mW
  ===================================  ============  ============

* **Masks.** Every layer that holds cells or signal wiring is new at both
  levels; ``make masks-rev2`` lists them against release 1.1. At the
  partition: Activ, GatPoly, Cont, NWell, pSD, Metal1 to Metal5 and Via1 to
  Via4; TopVia1 and TopMetal1 (the supply straps) are release 1.1's. At the
  top, the same layers and also TopVia1 and TopMetal1 (18.3 um2 and 3,232 um2
  of drawn shapes differ, with TopMetal1's fill) and TopMetal2 (3,832 um2,
  the collectors' facing edges, section 4); TopVia2 and TopMetal2's slits
  and pins are release 1.1's.
* **Test.** The scan chains keep their lengths and their ports (section
  6.1). ``scan_en`` changes only in a shift cycle, and the top's scan-enable
  tree is new (section 6.1). The partition was placed again, so the order of its flops along its
  four chains follows the new placement: take it from the 2.0 netlist.
  Memory BIST is unchanged (13 of 13 SRAMs pass on the final netlists).
* **Spare cells.** The partition's spare groups sit where its new placement
  put them (28 groups, every flop within 190.1 um of an unused spare of each
  kind);
  the top's are release 1.1's. The spare-cell maps of ``make handoff`` give
  them.

``make handoff`` writes release 2.0's views into ``build/rev2/handoff/``: the
views of section 1, and beside each of the partition's ``.insertion`` files
a ``.latest`` file, checked to be no earlier than the mean (49 files in
``MANIFEST.txt`` on the build of run rev2-antenna). ``make
handoff RELEASE=1.1`` writes release 1.1's views into ``build/eco1/handoff/``.
The top's Liberty views carry a late clock tree latency from ``core_clk``
(rising) of 3.364 ns slow, 2.130 ns typical and 1.447 ns fast.
