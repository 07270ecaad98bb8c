=====================================================
ECO 1: symmetric LLR range on the partition's spares
=====================================================

Release 1.1 writes the LLR code 10000 as 10001 on lanes 0 to 6 (specification,
section 11), in metal only on release 1.0's spare cells of ``bsm_carrier``. Run
eco1 rebuilt release 1.0 from an empty build folder, made the ECO on its final
partition database and signed off both levels of release 1.1. The top is
release 1.0's top database, read with the ECO partition's views, and only its
GDS is streamed again.

Release 1.0 as the start
========================

``make -j 2 THREADS=10`` of both levels' GDS from an empty build folder, at
commit 8baca02 (the same RTL, constraints and flow as release 1.0), ran from
05:38 to 06:48 by the machine's clock. Its final netlists and DEFs match the
SHA-256 sums committed in ``eco/eco1/release_1.0.sha256``:

.. code-block:: text

   build/bsm_carrier/final.v: OK
   build/bsm_carrier/final.def: OK
   build/bsm_top/final.v: OK
   build/bsm_top/final.def: OK

The ECO stage (``make eco1``) refuses to start unless both levels pass this
check.

Cells
=====

Each of lanes 0 to 6 takes one NAND2, one NOR2 and one inverter from each of two
spare groups, 42 gates from 14 of the 28 groups. Every group keeps one gate of
each kind. Groups are taken nearest the lane's entry registers first and then
exchanged between lanes while the sum of squared distances falls. Within a
group the gate nearer the core centre is used, so that the spare one is the
nearer for the flops at the core's edges, which set the reach.

The near group drives both write-data registers (the b3/b2 NOR2, the b0
inverter and the output NAND2). The far group decodes b4 and b1 (inverter, NOR2
and NAND2). The lane's entry registers lie between 499.7 and 708.4 um in x and
116.0 and 172.0 um in y, at the south edge between the two SRAMs.

====  ==================================
Lane  Groups (um from the entry registers)
====  ==================================
0     spare_13 (491.7), spare_18 (398.2)
1     spare_4 (111.5), spare_5 (276.1)
2     spare_11 (256.5), spare_12 (425.0)
3     spare_10 (200.1), spare_17 (397.1)
4     spare_3 (22.6), spare_2 (162.5)
5     spare_1 (272.4), spare_9 (287.8)
6     spare_16 (446.9), spare_8 (417.2)
====  ==================================

The full list, with each gate's function and place, is the ECO's
``reports/eco_cells.rpt``; ``spare_used.txt`` lists the 42 instances for the
physical check and the hand-off's spare-cell map.

Nets and wires
==============

105 nets change, as planned: per lane the six new nets and the five entry nets,
and both tie nets of each group used.

- 42 nets are routed whole: the 35 new nets inside the fixes, and bit 0 of each
  lane from the entry register to its scan successor and the new inverter.
- 50 nets keep their old wire and get a branch: bits 1 to 4 of each lane, the
  fixed net of each lane, which takes over bit 0's old wire to both write-data
  registers, and 15 tie nets.
- 13 tie nets only lose the pieces over the inputs that they give up.

A net that keeps its wire loses only its Metal1 and Metal2 pieces, and their
vias, within 0.5 um of a pin that it gives up. A part of the old wire that then
reaches no pin is dropped when it lies on Metal3 and below, and joined again by
the router otherwise, so that no shape above Metal3 moves. Routing runs in a
scratch session read from the edited DEF, with every other wire held as special
wiring, on Metal2 and Metal3 only. A branch lands on a pin drawn over its old
wire within 25 um of the new pins. The new wiring is then written into the
database, and each old segment, via or patch that a branch meets is split or
given a jumper at the point, so that the extractor follows the join.

.. code-block:: text

   edit: 42 spare gates used, 42 nets routed whole, 50 branched, 13 trimmed, 131074 fill shapes taken out on Metal1 Metal2 Metal3
   route: 92 nets routed on Metal2 to Metal3, 0 markers, 0 without a wire
   final: 105 ECO nets wired with 2432 new pieces and 19 jumpers, every pin joined
   final: no antenna violation
   final: 130056 fill shapes drawn on Metal1, Metal2, Metal3

The new wiring is 8.4 mm on Metal2 and 6.6 mm on Metal3. The sign-off's
``frozen`` check counts 106 nets rerouted: its Metal2 list holds the 105 nets
and the fill.

Masks
=====

``make masks-eco1`` compares the GDS of both releases layer by layer (XOR of the
flattened top cell). At both levels the base layers are identical and five
masks change:

.. code-block:: text

   changed masks: Metal1 Metal2 Via1 Via2 Metal3
   verdict: PASS, base layers identical, 7 metal layers differ

Metal1 changes only by the via landings (0.34 um2 of XOR, its fill unchanged).
Metal2 and Metal3 change in their wires and their fill. Via3 and everything
above are unchanged. ``make masks-bad`` shows the comparison naming Activ,
GatPoly, Cont and pSD on a copy of the partition with one cell moved by a site.

Timing
======

The fix lies on the path from the entry register to both write-data registers,
a whole cycle with no logic in release 1.0. From the ECO's final timing
(``reports/eco_paths.rpt``), through the seven fixed nets:

=======  ===========  ==========
Corner   Setup slack  Hold slack
=======  ===========  ==========
slow     3.303 ns     0.900 ns
fast     5.639 ns     0.336 ns
=======  ===========  ==========

The partition's worst slack moves from setup +0.273 ns and hold +0.096 ns
(slow) and +0.039 ns (fast) in release 1.0 to +0.272 ns, +0.097 ns and +0.039
ns, on paths the ECO does not touch. The largest load on an entry register's
output is 0.20 pF after extraction.

Spare reach
===========

Measured by ``make check-physical`` from each flop to the nearest spare cell of
each kind, unused cells only (x plus y between cell centres):

===========  ======  ======  ======  ======  ======  ======
Partition    Flop    NAND2   NOR2    Inv     Buf     Share
===========  ======  ======  ======  ======  ======  ======
Release 1.0  179.3   196.7   191.0   191.9   190.9   1.49%
Release 1.1  179.3   196.7   191.0   191.9   190.9   1.38%
===========  ======  ======  ======  ======  ======  ======

Attempts
========

Three runs of the ECO stage failed a check before this one:

- Tie nets routed whole took away two Via3 shapes (``frozen`` layer/Via3 and
  layer/Metal4 failed). Tie nets now keep their old wire as well.
- Cutting bit 0's pieces over the register's pins left four Via2 standing on
  nothing, whose Metal2 landings broke M2.d (minimum area) in DRC. Such vias now
  go with the cut.
- Branches joined to old segments between their ends, or on a patch, left 13
  nets in two pieces for the extractor (``parasitics`` failed), and a pin drawn
  over the whole old wire let the global router start entry[26]'s branch far
  away (968 um of new wire, 360 fF against the 300 fF limit). Joins are now
  split or jumpered, and the pin lies within 25 um of the new gates.

Sign-off
========

``make -j 2 signoff THREADS=8`` ran the ECO and the partition's run at commit
ccfc297 (with the release steps of 0e4b43e). The partition passed its whole
run and its release run:

.. code-block:: text

   bsm_carrier_eco1: SIGNOFF PASS bsm_carrier_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   bsm_carrier_eco1: SIGNOFF PASS bsm_carrier_eco1: 31 passed; not applicable: rebuilt, levels, faults

The partition's sign-off figures equal release 1.0's: setup +0.318 ns, hold
+0.020 ns, 42.1 mW, IR drop VDD 0.116% and VSS 0.067%. ``frozen`` passed all 13
items (ports, base layers, placement, pins, pin order, outline, clock tree, and
Via3 to TopMetal1 unchanged), and the goals gave 0 cells added, removed,
resized and moved and 106 nets rerouted. ``equiv`` and ``rtl`` compare the
final netlist with the patched RTL and its synthesis.

That run of the top failed on two items of its configuration: ``frozen``
refused a start that is the final database itself (the 1.1 top database is a
copy of 1.0's), and the ECO goals had no figures without it. The start is now
release 1.0's top DEF (commit 2db216f), and with it ``frozen`` passed its 21
items. The own checks of the same make run passed, but for three faults of
their own, each mended in f94598a or 2db216f and the check run again:

- ``check-ir-scaled`` refused reports named ``bsm_carrier_eco1`` and
  ``bsm_top_eco1``; again on the same reports: VDD 1.128%, VSS 0.880% at 1.25
  times full load (at most 2%).
- ``handoff`` refused the ECO abstract's stamp, which did not name its routed
  source; with the stamp corrected the views were written again, identical,
  and ``make handoff`` gave 46 views in ``build/eco1/handoff/``.
- ``eco1-picture`` refused the trimmed tie nets; the picture is above.

Flat timing across both levels at 1.1 (``make flat-timing``): setup +0.143 ns
and hold +0.020 ns in every mode at both corners, insertion 3.315 ns (slow)
and 1.470 ns (fast), skew over every sink 0.741 ns. Scan shift passed 4 of 4
and 21 of 21 chains, memory BIST 2 of 2 and 13 of 13 SRAMs on the final
netlists, the four-state reset check passed on the patched RTL, and
``make check-physical`` passed at both levels.

The top's whole run and its release run, at commit 2db216f on the same
build (started by hand, side by side, as make would after the partition):

.. code-block:: text

   SIGNOFF PASS bsm_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS bsm_top_eco1: 32 passed; not applicable: rebuilt, faults

Top setup +0.160 ns, hold +0.036 ns, 243.9 mW, as at release 1.0. ``levels``
read the partition's passing run on the same GDS, and ``check-ir-scaled``
passed again on the new top report. The whole ``make signoff`` was not run
in one piece from a clean checkout with these commits; that run, at commit
1958b73, is the closing run of release 1.1 (``runs/closing_eco1.rst``), and
it gave the same figures.

.. image:: eco1_partition.png

*The partition at release 1.1 (``make eco1-picture``): the SRAMs, the spare
groups with the 42 used gates in black, the new wiring coloured by lane, the
entry registers and the 14 fixed write-data registers. Fill and old wiring are
not drawn.*
