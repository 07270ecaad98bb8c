===================================================
ECO 2: power recovery on release 1.1 (release 1.2)
===================================================

Release 1.2 was to lower the block's full-load power by 5% at both levels, at
the same function, speed and outline, as an all-layer ECO on release 1.1's
final databases (specification, section 11). Run eco2 made the ECO on the
build of the closing run of release 1.1 and ran the whole sign-off at both
levels. The power goals are missed at both levels: the partition comes out 1.54% and the
top 1.08% below the baseline. Release 1.2 is not signed off, and release 1.1
stays the release to use. The baseline and its breakdown are in
``runs/power_baseline.rst``.

Start
=====

The ECO starts only from release 1.1's partition and release 1.0's top
(which release 1.1 kept), checked against ``eco/eco2/release_1.1.sha256``:

.. code-block:: text

   eco2: bsm_carrier is release 1.1     build/eco1/bsm_carrier/final.v: OK, final.def: OK
   eco2: bsm_top is release 1.1         build/bsm_top/final.v: OK, final.def: OK

The edit reads the sign-off's extracted parasitics of each corner and the
windowed activity from the baseline runs (``make power-baseline``).

Stage
=====

``flow/eco2/edit.tcl`` loads the slow, fast and typical corners with the
flow's constraints, and judges each lever on the database before routing:
worst setup at slow, worst hold at slow and fast, slew and capacitance
violations, and power at typical with the sign-off's activity. Cells on
clock nets, macros, spare cells, port buffers and hold buffers are held at
both levels. Its margins are 0.30 ns of setup and 0.03 ns of hold on every
path through a changed cell, and 0.12 ns of worst setup for the whole edit.

* **Downsizing**: each cell of drive 2 and above takes the smallest size of
  its function that keeps those margins and a slew of 0.8 ns at its output,
  strongest power first. Cells that drive a macro pin (the SRAMs' 0.6 ns
  slew limit) or sit in a buffer tree fed from a port are left alone.
* **Repair buffers**: a placement or timing-repair buffer goes where its
  driver can take its loads (eight sinks at most, 60 fF a unit of drive, a
  box of 150 um), with 1.0 ns of setup and 0.15 ns of hold slack at the
  buffer.
* **Clock leaves** (top): each of the 675 leaves of ``sg13g2_buf_16`` that
  drive only registers and clock gates takes ``sg13g2_buf_4`` or
  ``sg13g2_buf_8`` where every sink below it stays within 10 ps of its
  release 1.1 latency at slow and at fast and holds 0.03 ns.
* **Leveling stages** (top, ``flow/eco2/leveling.tcl``): each of the 177
  chains of ``sg13g2_buf_2`` stages takes ``sg13g2_buf_1`` stages, delay cells
  or fewer stages where every clock pin below its input stays within 10 ps
  of release 1.1 at slow and at fast, with joined wires estimated and the
  choice held for wires 30% longer and shorter.

The partition's changed nets are routed in the edit session on Metal2 to
Metal5 (incremental global routing, then the detailed router over the
block), with antenna repair. The top's are routed in a scratch session with
every other wire held as special wiring (``flow/eco2/route.tcl``), the trunk
and H-tree at their non-default widths, so that those keep their wires; held
nets at the router's markers are released and routed again. ``flow/eco2/final.tcl``
takes the wiring back, draws fill again on Metal1 to Metal5 and writes the
views; the partition's abstracts are written one corner a session.

Partition
=========

The edit session's figures (flow constraints, the sign-off's parasitics of
release 1.1, power at typical with the windowed activity, before routing):

.. code-block:: text

   step                           power_mw  setup_ns hold_slow hold_fast
   start                            44.182     0.193     0.146     0.020
   downsizing                       43.549     0.208     0.146     0.020
   buffer removal (45)              43.526     0.208     0.146     0.020
   2499 cells resized, 45 removed, 5823 nets to route

The session reads 0.3 mW below the sign-off (44.182 against 44.475 mW),
because its SRAM views are the kit's rather than the sign-off's own copies;
its differences are the levers' estimates: 0.633 mW for downsizing and
0.023 mW for the 45 buffers. 2,514 of 2,565 cells of drive 2 and above took
a smaller size; 51 kept theirs on the margins.

The routed partition has no router marker and no antenna violation after one
repair round (9 input pins, 167 fill and decap cells freed). ``frozen`` keeps
ports, logic, pins, pin order, outline and the clock tree (0 changes each);
the sign-off counts 0 cells added, 2,499 resized and 45 removed.

Cells by change (``reports/eco_cells.rpt`` of the stage):

.. code-block:: text

   1279 nand2_2 -> nand2_1     292 nor2_2 -> nor2_1      288 a21oi_2 -> a21oi_1
    237 inv_2 -> inv_1         112 buf_4 -> buf_1         75 nor2b_2 -> nor2b_1
     75 nand2b_2 -> nand2b_1    70 buf_2 -> buf_1         33 inv_4 -> inv_1
     17 nor3_2 -> nor3_1        21 others (buf_8, buf_16, inv_8, inv_16, or2, and2)
     45 repair buffers removed (29 buf_1, 15 buf_2, 1 buf_4)

Routing took one session of 18 minutes at 12 threads. The detailed router
had 4,132 markers after its first pass and none after its twentieth. A
second run of the stage from the same inputs gave a byte-identical routed
database.

Top
===

The top's edit ran every lever on release 1.1's top with the ECO
partition's views:

.. code-block:: text

   step                           power_mw  setup_ns hold_slow hold_fast
   start                            72.199     0.160     0.156     0.036
   leveling stages                  71.337     0.165     0.156     0.036
   clock leaves                     69.741     0.161     0.161     0.035
   downsizing                       69.700     0.168     0.161     0.035
   buffer removal (54)              69.694     0.168     0.161     0.035
   1335 cells resized, 260 removed, 2169 nets to route

The leveling stages went from 1,008 to 873 (483 ``buf_2`` to ``buf_1``, 70
and 25 to ``dlygate4sd1_1`` and ``dlygate4sd2_1``, 139 removed), with the worst
group 9.3 ps later at slow and 9.9 ps earlier at fast; 419 of the 675 clock
leaves took ``sg13g2_buf_8`` (372) or ``sg13g2_buf_4`` (47) within 10 ps. Together they estimate 2.5 mW
at the top (3.5% of its own 72.2 mW).

These changes did not route. The 2,169 changed nets were routed in the scratch session on Metal2 to Metal5 with every other
wire held, as the trunk must keep its wires. After 16 passes 619 markers
were left, all on Metal2 (594 shorts, 68 spacing), where the new pins of
the resized and narrower cells lie under held wires of other nets. The 238
held nets at the markers were released and the second round of global and
detailed routing stopped with DRT-0218 (a guide not connected to its net,
``u_datapath/u_packer/_05416_``). Routing the top in the edit session, as at
the partition, would let the router move the trunk and H-tree, which the
release keeps. With no time left in the session for a third way, the top of
release 1.2 is release 1.1's top database read with the ECO partition's
views, and its GDS is streamed again with the ECO partition
(``ECO2_STAGED = bsm_carrier`` in ``mk/eco2.mk``; ``ECO2_STAGED = bsm_carrier
bsm_top`` runs the top's levers).

Sign-off
========

The stages ran as make targets (``make eco2-carrier``, ``make eco2-top``) on
the build of the closing run of release 1.1, and the sign-off runs and own
checks were started one by one in the order of ``make signoff``:

.. code-block:: text

   bsm_carrier_eco2 --record  SIGNOFF OPEN bsm_carrier_eco2 (not signed off): 29 passed; open: goals;
                              not applicable: rebuilt, levels, faults, record
   bsm_top_eco2 --record      SIGNOFF OPEN bsm_top_eco2 (not signed off): 29 passed; open: levels, goals;
                              not applicable: rebuilt, faults, record

A first top run (commit 50ab667) stopped with an error in ``frozen``: its
start was release 1.1's top database, of which release 1.2's is a byte
copy, and the sign-off refuses a start that is the final layout itself. The
start is now release 1.0's top DEF, as at release 1.1 (commit fbcd4e9), and
the top's run above was made again.

The only open item at each level is its power goal; the top's ``levels``
check is open because the partition's own run is open. ``drc`` passed every
deck at the top (2,117 s) with the partitions as black boxes. ``frozen`` passed at
both levels, ``power`` at the partition counts the 256-QAM window
(15,720 to 49,551.2 ns of the run's 52,032.1), and the top counts each
partition at its run's 43.79 mW. No ``--release`` run was made, since a
release run allows no open item. The whole ``make signoff`` of release 1.2
was not run in one piece from a clean checkout.

Own checks on the 1.2 build, each passing:

.. code-block:: text

   make flat-timing       worst setup +0.142 ns, worst hold +0.023 ns over every mode and both corners; insertion 3.315 ns
                          slow and 1.470 ns fast, skew over every sink 0.741 and 0.333 ns; partition pins
                          spread 0.128 ns at slow (1.612 to 1.740 ns), as at release 1.1
   make group-latency     821 groups, 4,595 top sinks (registers, clock gates, SRAMs and
                          the partition pins): no shift at slow or fast, as the top keeps
                          release 1.1's database
   make check-ir-scaled   partition 0.144% + top 0.533% = 0.677% on VDD, 0.088% + 0.541% =
                          0.628% on VSS at 1.25 x full load (both runs at full load)
   make check-physical    partition 52.9% utilization, spare reach 196.7 um by kind, share 1.42%, decap
                          88.0% of the free rows; top as release 1.1
   make scan-shift-*      4 of 4 and 21 of 21 chains
   make bist-final-*      2 of 2 and 13 of 13 SRAMs
   make xcheck            both levels' RTL (release 1.1's)
   make handoff           46 views in build/eco2/handoff
   make masks-eco2, make eco2-picture

Before and after
================

Figures of release 1.1 (runs power-baseline and closing-1.1) against
release 1.2 (run eco2). Power is at the typical corner with the partition
over its 256-QAM window; the rest is from the sign-off runs, the flow's final
report (partition clock) and ``make flat-timing``.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
Partition power                        44.475 mW           43.791 mW (-1.54%)
 clock / sequential                    10.789 / 11.416     10.791 / 11.398
 combinational / SRAMs                 12.433 / 9.837      11.767 / 9.835
Top power                              253.329 mW          250.592 mW (-1.08%)
 top's own cells and SRAMs             75.429 mW           75.429 mW
Partition cell area                    368,907 um2         358,589 um2
Partition placed cells                 29,224              29,181
Partition cells resized, removed       -                   2,499, 45
Partition setup, hold (sign-off)       +0.318, +0.020 ns   +0.234, +0.023 ns
Top setup, hold (sign-off)             +0.160, +0.036 ns   +0.160, +0.036 ns
Flat setup, hold                       +0.143, +0.020 ns   +0.142, +0.023 ns
Partition clock, slow                  1.445-1.681 ns,     1.440-1.679 ns,
                                       skew 0.236 ns       skew 0.239 ns
Insertion, skew over every sink, slow  3.315, 0.741 ns     3.315, 0.741 ns
Insertion, skew over every sink, fast  1.470, 0.333 ns     1.470, 0.333 ns
IR at the workload, partition          0.116%              0.115%
IR at 1.25 x full load, both levels    0.701%, 0.643%      0.677%, 0.628%
=====================================  ==================  ==================

The clock network, the registers and the SRAMs of the partition keep their
power within 0.02 mW; the whole saving is in the combinational cells (0.666
mW, 5.4% of them).

Worst paths
===========

Each level's worst paths over every mode and corner (``make worst-paths``
on the sign-off runs, ``scripts/worst_paths.py --flat`` on ``make
flat-timing``):

.. code-block:: text

   release 1.1 (runs bsm_carrier_eco1, bsm_top_eco1, flat timing of closing-1.1)
   partition setup  +0.3176  u_dsp.u_lms/accumulators[13] -> u_dsp.u_equalizer/g_tap[0].product_ii[15]/D   func slow
   partition hold   +0.0203  u_fifo.write_data0[18] -> u_fifo.u_sram0.u_macro/A_DIN[18]                   func fast
   top setup        +0.1599  ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   top hold         +0.0360  u_datapath/u_packer/gen_pair[9].row_pair[8] -> u_buffer.u_sram3.u_macro/A_DIN[2] func fast
   flat setup       +0.143   ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   flat hold        +0.020   u_carrier0/u_fifo.write_data0[18] -> u_carrier0/u_fifo.u_sram0.u_macro/A_DIN[18] func fast

   release 1.2 (runs bsm_carrier_eco2, bsm_top_eco2, flat timing of eco2)
   partition setup  +0.2343  u_regs.mu_shift[2] -> u_dsp.u_lms/accumulators[52]/D                          func slow
   partition hold   +0.0226  u_fifo.write_data0[18] -> u_fifo.u_sram0.u_macro/A_DIN[18]                   func fast
   top setup        +0.1599  ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   top hold         +0.0360  u_datapath/u_packer/gen_pair[9].row_pair[8] -> u_buffer.u_sram3.u_macro/A_DIN[2] func fast
   flat setup       +0.142   ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   flat hold        +0.023   u_carrier0/u_fifo.write_data0[18] -> u_carrier0/u_fifo.u_sram0.u_macro/A_DIN[18] func fast

The bist and capture modes give the same paths as func; shift's worst "setup"
is the reset's recovery path (partition +0.878 ns, top +0.683 ns). The
partition's worst setup moved to a register-file path into the LMS
accumulators, 83 ps less than release 1.1's: the edit held 0.30 ns on the
flow's constraints at each changed cell, and the routed, extracted path
reads 0.234 ns in the sign-off, above the 0.10 ns margin.

Masks
=====

``make masks-eco2`` compares each level's GDS with release 1.1's, layer by
layer. At the partition every layer from Activ to Metal5 differs (Activ,
GatPoly, Cont, pSD, Metal1 to Metal5 and Via1 to Via4, with their fill);
NWell, TopVia1 and TopMetal1 are release 1.1's. The top lists the same
masks, through the partition cell it holds, and nothing else:

.. code-block:: text

   bsm_carrier  changed masks: Activ GatPoly Cont Metal1 Metal2 pSD Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   bsm_top      changed masks: Activ GatPoly Cont Metal1 Metal2 pSD Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

Attempts
========

Three ways were tried against the goals. Each was judged on the database
with the sign-off's parasitics and activity before routing.

1. OpenROAD's own recovery, ``repair_timing -recover_power 100`` with the
   margins above, on scratch copies. It resized 594 cells of the partition
   for 0.097 mW (0.22%), and 554 of the top for 0.039 mW, where it left the
   worst setup at 0.086 ns, under the 0.10 ns margin, whatever its
   ``-setup_margin`` and ``-slack_margin``. Dropped for sizing of the
   project's own.
2. Sizing by slack and repair-buffer removal (the stage above), at both
   levels: 0.656 mW estimated and 0.684 mW measured at the partition, 0.047
   mW estimated at the top. A first version, which also resized cells that
   drive the SRAMs' pins, left 33 slew violations against the SRAMs' 0.6 ns
   limit and was mended before the run.
3. The top's clock power: clock leaves and leveling stages within 10 ps of
   release 1.1 at both corners, 2.46 mW estimated. A version with every leaf
   at ``sg13g2_buf_4`` estimated 3.64 mW but left fast hold at -0.014 ns and
   was dropped; the leveling lever applied to the SRAM clock stages as well
   would add 0.046 mW but took 24 ps of slow hold from the SRAMs' inputs and
   was not used. The kept version did not route (above).

With every estimate routed, the top would reach about 248.1 mW, 2.1% below
the baseline, and the partition stays at 1.54%. What limits both is what the
release keeps: at the partition 72% of the power is in the clock tree
(10.79 mW, kept for the flat skew), the registers (11.02 mW, 6.07 mW of it
their clock pins), the SRAMs (9.84 mW) and the spare cells (0.48 mW), and 83% of the logic is in cells
of drive 1; at the top the SRAMs (29.7 mW), the registers (16.2 mW) and the
partitions' kept power make up 69% of the total.

Picture
=======

.. image:: eco2_partition.png

*The partition of release 1.2 (run eco2), drawn from its final database by
``make eco2-picture``: the 2,499 downsized cells in blue and the 45 removed
repair buffers in red, at the places they had in release 1.1; the two SRAMs
in grey.*
