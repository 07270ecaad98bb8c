=====================================
Top level: first routing and sign-off
=====================================

The top was rebuilt from its floorplan on the routed partition's abstract,
with the clock tree of ``runs/top_clock_tree.rst``, and taken through global
and detailed routing, antenna repair, decap, fill and GDS
(``make top-gds``, at 14 threads from detailed routing on). The inputs are
those of commit 7667b7d: the clock tree of fae3c81, the routing capped in
fab49f2 and the supply fix and crossing list of 7667b7d. The sign-off command was then run with every check but DRC in one run
and DRC in a run of its own, started together on the same GDS.

.. image:: bsm_top_routed.png
   :width: 100%

Routing
=======

Global routing closed with no overflow and with setup at -0.172 ns (slow,
global-route parasitics) after repair, on the configuration decoder's
one-cycle CRC-32. Detailed routing went from 11,826 markers to about 290 in
six passes and then stalled, four to six minutes a pass. Every marker left is
a short between a signal wire and VDD or VSS, nearly all on Metal3:

.. code-block:: text

   violation type: Short
       srcs: net:u_datapath/_0995_ net:VSS
       bbox = (3211.5800, 332.5400) - (3211.7800, 332.7400) on Layer Metal3

The top joins its Metal1 rails straight to the TopMetal1 straps, so every
rail crossing under a strap holds a via stack through Metal2 to Metal5 as
wide as the strap. The partition joins its rails through Metal5 straps and
routed clean. The router was capped at eight passes so that the first pass
reaches GDS and sign-off. A grid with Metal5 straps between the rails and
TopMetal1, or via arrays narrower than the straps, is the fix to try next.

The flow's final report (nominal extraction) gave the following.

.. code-block:: text

   utilization           81.2 %
   cell area             564993 um2 (spares 8230 um2, 1.46 %)
   decap                 871763 um2, 95.9 % of the free row area
   router markers        263
   antenna violations    0
   slow   setup wns   0.113  hold wns   0.127 ns
   slow   sinks  4579  insertion 2.470 to 2.925 ns  skew 0.454 ns
   fast   setup wns   2.238  hold wns   0.058 ns
   fast   sinks  4579  insertion 1.101 to 1.313 ns  skew 0.212 ns

The first final stage left 2,290 supply pins of the clock tree's own buffers
off VDD and VSS, because ``global_connect`` passes over dont_touch cells
(sign-off's grid check). The top's final stage now lifts dont_touch while the
supplies are joined, and the grid check passes.

Sign-off
========

The results of the run without DRC are listed below, with the figures of
``report.json``.

Twenty checks passed every item of the design: lock, design, size,
structure, bench, placement, antenna, equiv, coverage, crossings, grid,
corners, macros, constrained, exceptions, sdc, power, gatesim, rtl and
mutants. In this run each of them also failed one item because the pending
list still held a "not run" row for it from before routing; those rows are
gone now. The checks with misses in the design are listed below.

==============  ==============  ==============================================
Check           Items passed    Miss
==============  ==============  ==============================================
parasitics      0 of 3          7 trunk nets only partly extracted, every
                                corner
electrical      24 of 37        12 pins over the slew limit (2.92 ns against
                                2.507 ns, ``u_output``), 12 over the
                                capacitance limit (359 fF against 300 fF,
                                placement buffers), slow and typical corners
slack           75 of 78        setup -0.277 ns at the slow corner in func,
                                bist and capture, 11 endpoints,
                                ``u_align.slice_loaded`` to
                                ``u_buffer.gen_run[3].count[5]``
clocks          28 of 32        ``u_jtag_tap.tdo`` clock pin slew 622 ps
                                against 150 ps at the typical corner
ir              0 of 2          VDD 0.951% (11.4 mV), VSS 0.967% (11.6 mV)
                                against 0.8%, at the five taps a rail
lvs             9 of 12         7 opens (trunk nets), 2 supply shorts, the
                                partition not shown clean
==============  ==============  ==============================================

Hold met at every corner (+0.063 ns, fast), and every port budget and
crossing passed. The levels check stays open while the partition's run is
OPEN, and the record until a run passes.

The seven opens are the trunk and H-tree nets that carry the double-width,
double-spacing rule: each is in two pieces, the smaller one holding the next
trunk buffer's input pin, so the router did not join the wide wire to that
pin. The same seven nets are only partly extracted, which stops the project's
flat-timing script (below) as it should.

Own checks
==========

The project's own checks ran on the final databases and netlists.

=====================  ========================================================
Check                  Result
=====================  ========================================================
check-physical-top     PASS: utilization 81.2%, 42 spare groups at 1.46% of
                       the cell area, worst flop 183.7 um from a spare cell,
                       every spare input tied, decap 95.9% of the free row
                       area
scan-shift-top         PASS: all 21 chains, 16 through the partitions (376
                       flops each), three of 1,124 and one of 1,123 on
                       ``core_clk``, 155 on ``tck`` (154 cycles, since the
                       chain ends on falling-edge flops)
flat-timing            not timed: stops on the seven partly extracted nets in
                       every mode at both corners
check-ir-scaled        PASS: at 1.25 times 175 mW, VDD 0.598% (partition) plus
                       1.188% (top) = 1.786%, VSS 0.341% plus 1.209% = 1.550%,
                       against 2%; the top's own run analysed 245.1 mW, its
                       workload with every partition at its own run's
                       42.05 mW, and is scaled by 1.25 from that
=====================  ========================================================

The routing check of the run without DRC gave the same picture as the
router: 7 opens on the trunk nets, 8 Min_Area markers on their stubs, and 275
shorts (Metal2 23, Metal3 238, Metal4 14), nearly all against VDD or VSS, one
of them a trunk wire into the first partition's obstruction. Its power
check read 245.1 mW for the whole design at the workload, against the
plan's estimate of about 175 mW at full load. The DRC run's density deck
finished after 46 minutes with no item, TopMetal2 at 56.85% and every other
layer inside its limits; its main decks had not finished when this record
was written.

Not done in this pass: an ECO stage on the routed top for setup, slew and
capacitance, the router's supply shorts and the trunk opens, and the flat
timing that needs them.
