=====================================================
Release 2.0: antennas on the GDS and TopMetal2 spacing
=====================================================

Two faults of release 2.0's layout as run rev2-scan-enable-onepiece built it
(commit 993a1ab) were found on its GDS, though the sign-off's decks pass it:

* ``bsm_carrier_rev2``: on one net, the metal area summed up the layers over
  the gate area exceeds the technology LEF's 200 when a driver or diode
  counts only from the metal that joins it, with the metal and gates inside
  the SRAMs: ``u_fifo.u_sram0.u_macro/A_ADDR[7]`` (net ``net4958``), 235 on
  Metal4.
* ``bsm_top_rev2:drc:rule/TM2.bR``: one pair of TopMetal2 edges closer than
  the 5.0 um that the kit asks beside a line wider than 5.0 um over a run
  of more than 50 um, at (2505.76, 1177.84): the two supply collectors,
  4.0 um apart from 28.08 to 4983.44 um.

Neither was measured again on that build here; the machine's build folder was
empty at the start of this work. This record gives the causes, the changes
and run rev2-antenna, which built and signed off the changed layout.

Causes
======

Antennas
--------

The kit's antenna deck (``rule_decks/antenna.drc`` of the KLayout set-up)
takes a net as protected on every layer once any diffusion is on it, even
one that only a higher metal joins, and check_antennas sees an SRAM input
only through the LEF's partial areas. An SRAM's own wire behind an input
takes up to 41% of the ratio on the GDS, so a route that check_antennas
passes can break the rule there, and repair_antennas leaves such nets even
with a wide ratio margin. ``scripts/antenna_strict.py`` runs a copy of the
kit's deck in which a layer's area counts against a gate unless diffusion
is joined to it by that layer and those below, and ``has_diode`` is never
set, so that every net is judged by the unprotected bars (Ant.b 200 on
metal, Ant.d 20 on vias). It fails on ``tests/cases/antenna_bad`` (a gate
under a 144 um2 Metal2 plate: Ant.b on Metal2 to TopMetal2 at 288.32) and
passes with a diode joined on Metal1 (``make antenna-strict-bad``).

The first build of the changed partition (diodes at every SRAM pin, below)
still failed that deck on one net: a gate of ``u_dsp.u_equalizer/_16967_``
(``sg13g2_o21ai_1``, pin A1, net ``u_dsp.u_equalizer/_08350_``) at 200.28
on Metal3 and above, almost all of it Metal3 (198.41), with the driver
joined only from Metal4. check_antennas gave the same pin 199.53 of the 200
that it requires on Metal3, and ten more pins of the partition lay within
15% of their ratio.

TopMetal2 spacing
-----------------

Release 1.0's grid (``flow/bsm_top/grid.tcl``) draws the two 40 um
collectors 4.0 um apart. The kit's rule TM2.bR (a recommended rule, run by
the sign-off's DRC) is written in its deck as a separation between
TopMetal2 and its part wider than 5.0 um; on two 40 um lines 4.0 um apart
that separation finds nothing, in deep and in flat mode (tried on
``tests/cases/tm2_bad``), so the sign-off passes the top.
``scripts/tm2_wide_space.py`` measures the rule as written: every pair of
TopMetal2 edges less than 5.0 um apart with a projection of more than 50 um,
one of which bounds a part wider than 5.0 um. It fails once on the two lines
4.0 um apart and passes at 5.0 um (``make tm2-space-bad``). The same
measure, in a probe on the TopMetal2 shapes of release 1.0's grid database of
this build, finds the one pair of the finding, from 28.08 to 4983.44 um
(Changes, below).

Changes
=======

* Both levels' global routing stages put a diode beside every input of a
  hardened block and beside every gate that an output of a block drives,
  within 60 um, before the first global route
  (``flow/rev2/block_diodes.tcl``): 532 diodes at the partition's two SRAMs;
  at the top 1,846 at its five SRAMs and 1,588 at the partitions' pins (the
  top had placed diodes at the partitions' pins alone before, and none at
  pins with no row straight above or below them).
* The partition gets an antenna margin stage after its ECO
  (``flow/rev2/antenna_margin.tcl``): each input pin that check_antennas
  finds within 15% of a ratio that it requires gets a diode of its own in the
  nearest gap of the rows within two rows and 15 um, once fill and decap
  there are taken out; the new pins are routed through an incremental
  global route, and the stage fails if such a pin is left. In this build it
  placed 11 diodes, 1.3 to 4.2 um from their pins, and took out 430 fill
  and decap cells (refilled with fill); afterwards no pin lay within 15%.
  repair_antennas with ``-ratio_margin 15`` found no violation on the
  routed database, and the router joins a new pin only with the guides of
  an incremental global route: the first try left the diodes unrouted and
  every ratio as it was.
* The top's antenna stage is its own (``flow/rev2/top_antenna.tcl``) with the
  same placement (``flow/rev2/antenna_diodes.tcl``): release 1.0's stage let
  repair_antennas place the diodes and, after the SRAM pins' diodes, it
  found no site for one of the three nets over their ratio after detailed
  routing (DPL-0036). Where the rows around a pin are full, the diode is
  looked for within twice and then four times the rows and 30 and then
  60 um (``ldpc_data[110]``'s diode went 21.04 um away). The first version
  also served the 14 pins within 15% of a ratio (17 pins in all): the
  router's third pass then stalled on one worker from 11:07 and was stopped
  at 11:35. A try with the three nets over their ratio alone routed in
  minutes but left one other net (``net13598``, 364.62 on Metal4) over its
  ratio after the route, so the stage serves the pins over a ratio in up to
  three rounds. In this build: 3 diodes in the first round, none needed in
  the second, no pin over a ratio after the stage. The 14 pins within 15%
  after detailed routing (170.59 to 199.48 of 200, ``place12047/A`` the
  highest) get no diode in this stage.
* The strict deck on the whole top's GDS of that build (``make
  antenna-strict-top``, 57 minutes at 3 threads) found one net over:
  ``place12047/A`` (``sg13g2_buf_2``, net ``net7189``, driven by
  ``u_datapath/_4862_`` 211 um away) at 200.17 from Metal1 to Metal3,
  198.41 of it on Metal3 (10 items, Ant.b on Metal3 to TopMetal2), where
  check_antennas gave 199.48. A top antenna margin stage after the
  scan-enable stage (``flow/rev2/top_antenna_margin.tcl``,
  ``12_antenna_margin``) gives each input pin within 2% of a ratio a diode
  of its own, placed as in the antenna stage: five times the 0.35 to 0.38%
  by which the two pins measured on a GDS read above check_antennas, and
  two pins on this build (``place12047/A`` at 199.48 on Metal3 and
  ``u_datapath/u_align.slice_data[13]`` D at 197.28 on Metal4), where 15%
  would have taken the 14 pins that stalled the router. Its first try routed
  the new pins alone and left 34 Metal5 spacing markers on the trunk's
  double-width wires as read back from the database (36 markers after the
  second pass, stopped); the stage now routes the trunk, H-tree and
  partition clock nets again with the new pins and checks every net open
  by extraction, as the scan-enable stage does.
* A top stage after the copy of release 1.0's placed top
  (``flow/rev2/top_collectors.tcl``, ``8_collectors``) lets each collector
  give up 0.5 um along the edge that faces the other, so that they lie 5.0 um
  apart, except where a TopVia2 array of its own net or one of its taps
  reaches that edge: the array's TopMetal2 keeps the full width there, and
  the taps keep their metal and places. Full-width stretches closer than
  2.5 um are joined (no notch under TM2.b's 2.0 um), and the stage fails if
  one runs 49 um or more. In this build: 149 full-width stretches along the
  ``VDD`` collector and 153 along ``VSS``, the longest 46.635 um.
* A probe of the same measure as ``scripts/tm2_wide_space.py`` on the
  TopMetal2 shapes (wires and vias) of release 1.0's grid database of this
  build found the one pair from 28.08 to 4983.44 um before the collectors
  stage's script and none after it, with no TopMetal2 width under 2.0 um nor
  space or notch under 2.0 um in either (the probe read the database, not a
  GDS, and is not kept).
* ``make signoff`` runs ``antenna-strict`` (the partition's GDS),
  ``antenna-strict-top`` (the whole top's GDS), ``tm2-space`` (the top's
  GDS) and both bad cases among the own checks.

Run rev2-antenna
================

One build folder, begun empty on this machine on 2026-12-25 at 07:46.
Release 1.0 was rebuilt at both levels by make and matched its sums
(``eco1: bsm_carrier is release 1.0``, ``eco1: bsm_top is release 1.0``).
The release 2.0 partition's stages were first built with make targets of
their own while the stages were written (``make THREADS=10
build/rev2/bsm_carrier/final.gds ...``), then ``make -j 3 signoff
THREADS=10`` ran on the folder at each commit from 9da9387 to c95bcdf, each
time stopped or failed at the top's antenna stage and started again after
its fix; make redid only the stages whose inputs had changed. The top's
antenna margin stage and its final stage were then built by ``make
build/rev2/bsm_top/final.gds THREADS=10`` at commit b66924f. Every stage of
the layouts below was last built from the scripts of commit b66924f (the
partition's are those of c95bcdf).

Partition (``bsm_carrier_rev2``)
--------------------------------

.. code-block:: text

   antenna_strict (strict antenna deck) on build/rev2/bsm_carrier/final.gds
       before the margin stage:     1 net over (u_dsp.u_equalizer/_16967_ A1, 200.28 on Metal3 and above)
       after it (the final GDS):    0 items PASS, 31 rules (14 minutes at 4 threads, 1.7 GB)
   signoff run --record          SIGNOFF PASS, 30 checks, at 9da9387 and again at c95bcdf
   signoff run --release         SIGNOFF PASS, 31 checks, at c95bcdf
       power 36.880 mW (36.866 before), setup +0.255 ns (+0.388 before),
       hold +0.051 ns (+0.052 before), 20,792 timed endpoints
   final report                  utilization 51.8%, decap 89.5% of the free rows,
                                 0 router markers, 0 antenna violations

Top (``bsm_top_rev2``)
----------------------

.. code-block:: text

   8_collectors      VDD below VSS, 4.000 um apart; VDD gives up 0.5 um along its top
                     edge but for 149 full-width stretches, VSS along its bottom edge
                     but for 153; longest full-width stretch 46.635 um
   10_global_route   3,434 diodes: 1,846 at the five SRAMs' pins and the gates their
                     outputs drive, 1,588 at the partitions' pins; no pin without a
                     row within 60 um; slow setup +0.133 ns, hold +0.221 ns (estimate)
   12_antenna        3 nets over a ratio after detailed routing (400.72, 202.16 and
                     549.06 on Metal3 or Metal4): 3 diodes in the first round, 0 pins
                     over a ratio in the second; the router ended with 0 violations

The top's ECO stage found one more net over its ratio after its own route
and ended with none after its repair round (0 nets without wire, 0 open).
Then:

.. code-block:: text

   12_scan_enable    the scan_en tree rebuilt and routed again (router 0 violations);
                     736 cells taken out, 679 buffers in 5 levels; shift setup from
                     scan_en +23.051 ns into the TAP's flops and +24.102 ns at
                     u_carrier0's pin (slow), hold +0.823 ns (fast), on the stage's
                     own extraction
   antenna-strict-top on that stage's GDS: 1 net over (place12047/A, 200.17), 10 items FAIL
   12_antenna_margin 2 pins within 2% of a ratio: margin_diode_0 1.38 um from
                     place12047/A, margin_diode_1 3.28 um from
                     u_datapath/u_align.slice_data[13] D; 79 fill and decap cells
                     taken out; 23 trunk, H-tree and partition clock nets routed
                     again; router 0 violations after its 4th pass; 0 nets without
                     wire, 0 open; after it 0 pins within 2%, 0 violations
   final report      utilization 80.6%, decap 93.4% of the free rows, 0 router markers,
                     0 antenna violations; slow setup +0.182 ns, hold +0.128 ns;
                     fast hold +0.040 ns (flow extraction, not the sign-off's)

Sign-off of the top's final layout, on this build, each run started by hand
with the command of ``make signoff`` (``signoff run
signoff/bsm_top_rev2.toml --record``, then ``--release --out
build/release/bsm_top_rev2``) at 12 cores in place of ``make``'s 6:

.. code-block:: text

   signoff run --record     SIGNOFF PASS, 31 checks (16:12 to 17:27)
   signoff run --release    SIGNOFF PASS, 32 checks (17:33 to 18:20)
       power 212.145 mW (212.036 before the changes), clock group 10.233 mW
       setup +0.182 ns (u_mbist.check_expect to u_mbist.fail[1]; +0.225 before)
       hold +0.040 ns (fast; +0.041 before); 64,338 timed endpoints
       shift: scan_en worst setup +23.985 ns at u_carrier3's pin (slow)
       ir: VDD 0.504%, VSS 0.403% at the workload; drc 862 rules, lvs, antenna pass

Each own check of ``make signoff`` was run by its own make target on the
same build (``make NAME THREADS=3``), and each passed:

.. code-block:: text

   tm2-space-bad, antenna-strict-bad   fail on the bad case, pass on the good one
   xcheck                              no unknown output after reset, both levels
   scan-shift-carrier, scan-shift-top  4 of 4 and 21 of 21 chains
   bist-final                          2 of 2 SRAMs alone, 13 of 13 at the top
   check-physical                      top: utilization 80.6%, spares 186.6 um to any
                                       kind (2 flops beyond 200 um of an unused buf, not
                                       judged), share 1.58%, decap 93.4%
   tm2-space                           0 pairs
   flat-timing                         setup +0.182 ns slow, hold +0.040 ns fast, every
                                       mode; insertion 3.528 / 1.496 ns, skew 0.619 /
                                       0.250 ns, latest sink 1.981 ns after its partition pin
   rev2-pictures, rev2-trees           top routed tree 10.2 mW at typical
   masks-rev2                          top: TopMetal2 differs by 3,832 um2 (the
                                       collectors' facing edges), TopVia2 as release 1.1
   antenna-strict                      partition GDS 0 items (12 minutes)
   antenna-strict-top                  whole top GDS 0 items (40 minutes at 3 threads)
   handoff                             49 files
   check-ir-scaled                     VDD 0.705%, VSS 0.546% at 1.25 x full load
   group-latency-rev2                  skew over the top's sinks within 741 ps, insertion
                                       within 5,100 ps at slow and fast

The top's layout before its margin stage (the same build, commit c95bcdf)
had passed ``--record`` (SIGNOFF PASS, 31 checks) and ``--release`` (32)
and the same own checks but the strict deck on the whole top's GDS. ``make
signoff`` did not run in one piece on the changed layout.

Release 1.0's top GDS, streamed on this build (``make tm2-space
RELEASE=1.0``), fails the TopMetal2 check on the pair of the finding:

.. code-block:: text

   tm2_wide_space: TM2.bR at (2505.76, 1177.84), 4.000 um apart over 4955.36 um
   tm2_wide_space: build/bsm_top/final.gds (bsm_top), 42 TopMetal2 polygons, 1 pairs closer
       than 5.0 um beside a line wider than 5.0 um over more than 50.0 um FAIL

Release 1.0's partition GDS, streamed on this build (``make antenna-strict
RELEASE=1.0``), fails the strict antenna deck on two nets, each to two gates
inside ``u_fifo.u_sram0.u_macro``: near (83.7, 309.4) um at 70.20 from Metal1 and Metal2 and
147.75 on Metal3 (217.94), and near (100.8, 301.2) um at 44.89 and 173.60
(218.49), 20 items in all (Ant.b on Metal3 to TopMetal2). Which SRAM pins
these nets reach was not traced.

Bad cases (``make antenna-strict-bad tm2-space-bad``):

.. code-block:: text

   antenna_strict: 6 items FAIL      (gate under a 144 um2 Metal2 plate)
   antenna_strict: 0 items PASS      (the same with a diode joined on Metal1)
   tm2_wide_space: ... 1 pairs closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um FAIL
   tm2_wide_space: ... 0 pairs closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um PASS
