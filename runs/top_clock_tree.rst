=======================================
Top level: clock trunk, H-tree and leveling
=======================================

The top's clock was built on the placed top in five runs of
``make top-cts``, each judged on the slow corner with placement parasitics
(the flow's ``corner_report.tcl``, registers' latencies midway between early
and late, clock gates and SRAMs left out). The first four ran on the placed
partition's abstract, with the partition's insertion taken as zero; the last
on the routed partition's, whose mean insertion from its pin is 1.421 ns at
the slow corner.

First tree
==========

The trunk and H-tree used ``sg13g2_buf_16`` stages every 300 um, four leaves
below the partitions' pins, and a tap at each leaf for the top's registers in
that quarter of the band, below which the tree builder worked on the tap nets
and the gated nets. The partition pins came 3.5 ns after the corner pin, over
the 2.8 ns budget, and the top's registers spread from 3.44 to 5.50 ns. A
look at the latencies by depth below the taps showed the cause: clock gates
whose registers spread over millimetres (the codeword buffers' interface
registers) had gated trees up to 13 cells deep, against 7 to 9 for registers
on the taps' own trees.

.. code-block:: text

   clock_tap_2 g0 d8     n= 111  mean 3.999 ns
   clock_tap_2 g1 d13    n=  59  mean 4.871 ns
   clock_tap_3 g0 d7     n=  29  mean 3.545 ns
   clock_tap_3 g1 d13    n=1038  mean 4.422 ns

Changes
=======

=========================================  =====================  ======================
Change                                     Partition pins (slow)  Top registers (slow)
=========================================  =====================  ======================
First tree, 300 um stages                  3.50 ns                3.44 to 5.50 ns
700 um stages, gates cloned per quarter    2.95 ns                2.89 to 3.87 ns
Every leaf net delayed to the tap's        3.58 to 4.33 ns        3.57 to 4.53 ns
latest (overshot, dropped)
Groups split off shared nets, delayed      2.33 ns                3.52 to 3.97 ns
towards the latest without passing it
=========================================  =====================  ======================

A stage of ``sg13g2_buf_16`` costs about 0.18 ns at the slow corner whatever
its wire up to 700 um, so fewer, longer stages brought the partition pins
inside the budget. Cloning each clock gate once per quarter (15 copies) took
the millimetre-long gated trees apart. The third attempt delayed every leaf
net to the latest one of its tap, but a buffer driving both registers and
further buffers was delayed with its subtree, which overshot by up to 0.6 ns.
The last version first moves registers that share a net with the tree onto a
buffer of their own (141 groups), shares out the four nets over the fanout
limit of 8, and then delays each group, largest first, by whole stages of
``sg13g2_buf_2`` (about 0.12 ns) towards the latest group's mean, never past
it with its own latest register, in rounds in which nothing below a delayed
group moves. Each tap or partition pin then gets whole stages until the
top's and the partition's registers under that leaf agree in their mean.

The final tree's run (commit fae3c81) gave the following at the end of the
clock tree stage, before global routing.

.. code-block:: text

   after the tree: 204 groups, 2.890 to 3.820 ns, mean 3.432 ns (slow)
   balance: 6 clock gates moved onto their tap nets
   balance: 4 buffers for nets over the fanout limit
   balance: 141 register groups moved onto buffers of their own
   leveled to 3.826 ns with 976 stages: 204 groups, 3.595 to 3.827 ns, mean 3.750 ns (slow)
   leaf 0: partition pin 2.327 ns, partition registers 3.749 ns, top registers 3.739 ns (slow)
   leaf 3: partition pin 2.341 ns, partition registers 3.763 ns, top registers 3.800 ns (slow)
   slow   setup wns   0.006  hold wns   0.119 ns
   slow   sinks  4579  insertion 3.511 to 3.967 ns  skew 0.456 ns
   fast   sinks  4579  insertion 1.920 to 2.166 ns  skew 0.247 ns

The 976 delay stages are cells of the top's count (about 4% of it), the price
of balancing gated trees of very different sizes with a tree builder that
does not balance across gates.

Other findings of these runs
============================

- The reset bounds (``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
  ``trst_n``) counted the latency of the reference register that
  ``at_mean_arrival`` puts in their zero input delay: ``trst_n`` missed its
  5 ns bound by 0.36 ns after the tree. The zero input delays now name the
  clock alone.
- The flow SDC, which leaves ``scan_en`` and ``test_mode`` free, timed their
  setup at speed into every scan flop across the die (4,088 endpoints
  failing by up to 3.2 ns), which no sign-off mode times. Their setup is now
  left out of the flow SDC and their hold is still repaired.
- The diodes put at the partitions' pins before global routing left the
  estimator with edited nets, and repair stopped on EST-0104 until the
  parasitics were estimated again after them.
- The trunk was not routed on TopMetal1: the global router took 94 gcells
  of TopMetal1 in all, and there is no per-net layer range to force it.
