=================================================================
Run rev2: release 2.0, clock trees designed for power
=================================================================

Release 2.0 carries release 1.1's function, rebuilt in all layers with both
levels' clock trees designed for power (specification, section 12). This
record gives how it was built, what was tried and dropped, the trees at the
clock-tree stage against release 1.0's, the routed result against release
1.1's, and the sign-off. Every figure names the run or the report that gave
it; figures marked *estimate* rest on the placement estimate or on a scratch
run that is not the release build.

.. contents::
   :local:

Sources and flow
================

* RTL and benches: release 1.1's (``rtl/`` with ECO 1's patch applied by make
  to ``build/eco1/src/``), and its locked design files
  (``designs/bsm_carrier_eco1.json``, ``designs/bsm_top_eco1.json``). No RTL
  or bench change.
* Partition: synthesis of the 1.1 RTL is ECO 1's (``flow/synthesis.tcl`` on the
  patched copy, ``build/eco1/bsm_carrier/1_synth.v``), taken as it is. The
  floorplan is release 1.0's script with release 1.0's outline fixed
  (``flow/rev2/floorplan.tcl``): the 1.1 netlist is 452 um2 larger (the
  ECO's gates), and the sizing rule alone made the core one site wider
  (1,190.88 against 1,190.40 um), which moved the outline and the east pins
  in the first build. Scan replacement, grid, global placement, scan
  stitching, detailed placement and spare cells are release 1.0's scripts,
  unchanged. Then 2.0's own stages: clock tree (``flow/rev2/clock_tree.tcl``),
  downsizing (``flow/rev2/downsize.tcl``), global routing
  (``flow/rev2/global_route.tcl``), release 1.0's detailed routing and
  antenna stages, 2.0's ECO on the routed database (``flow/rev2/eco.tcl``)
  and final stage (``flow/rev2/final.tcl``), GDS, and the abstract with the
  latest register latency beside the mean (``flow/rev2/abstract.tcl``).
* Top: release 1.0's placed top (``build/bsm_top/8_spare_cells.odb``, copied
  once release 1.0's top is checked against its sums) is reused, not placed
  again: its RTL and netlist are release 1.0's, and the partition's LEF of
  release 2.0 is byte for byte release 1.0's (same outline, pins and
  obstructions). 2.0's stages from the clock tree on: clock tree
  (``flow/rev2/top_clock_tree.tcl``), global routing
  (``flow/rev2/top_global_route.tcl``), release 1.0's detailed routing and
  antenna stages, the ECO with a 0.12 ns setup margin
  (``flow/rev2/top_eco.tcl``) and release 1.0's final stage.
* Setup repair in every 2.0 stage that repairs keeps 0.12 ns
  (``REV2_SETUP_MARGIN``). The scripts of releases 1.0 and 1.1 are not
  changed; ``mk/rev2.mk`` holds the stages, with a database saved after each.

Partition tree
==============

Design
------

Release 1.0's tree stage let the builder choose among ``sg13g2_buf_4``, ``_8``
and ``_16`` with an ``sg13g2_buf_16`` root and buffers every 100 um; it took
``sg13g2_buf_16`` for 447 of its 537 cells, 14 levels deep, with 111 dummy
loads and 30 delay buffers. Release 2.0's stage (``flow/rev2/clock_tree.tcl``):

1. Each of the 12 clock gates placed more than 30 um from the centre of the
   registers it clocks moves there (11 moved).
2. The builder makes leaf clusters of at most 8 sinks within 60 um on
   ``sg13g2_buf_4`` (``-sink_clustering_buffer``), from ``sg13g2_buf_2``,
   ``_4`` and ``_8`` under the ``sg13g2_buf_16`` root, rebuffered every
   200 um, with no dummy load.
3. Sizing: every buffer below the root first takes its smallest size (a leaf
   ``sg13g2_buf_2``, a level above it ``sg13g2_buf_4``), and then, in passes
   on a fresh placement estimate, each buffer whose worst slew at its loads
   is over 0.100 ns at slow goes one size up, which the level above sees as
   load in the next pass (five passes at the partition). A gate whose enable
   comes from an input port keeps ``sg13g2_buf_16`` below it (REV2); the
   partition has none.
4. Balance: smaller cells slow the register trees more than the gated
   branches that the builder had balanced against them. In two rounds, the
   highest tree cell whose registers all arrive at least one stage (0.10 ns)
   before the latest register less 50 ps gets that many ``sg13g2_buf_2``
   stages ahead of it; a cell with an SRAM clock pin below it is left alone.
5. Repair as at release 1.0 (hold margin 0.08 ns at both corners), with the
   setup margin 0.12 ns.

What was tried
--------------

Each trial ran the tree stage on the placed partition of the release build in
a scratch folder and was read by ``flow/rev2/tree_report.tcl`` at the
clock-tree stage (placement estimate, typical corner, release 1.1's
workload activity from its baseline run): *estimates*.

.. code-block:: text

   trial                                          clock mW  latest ns  skew ns  reg. slew ns
   release 1.0's stage                              10.849     1.701    0.199     0.087
   B builder, buf_2/4/8, buf_4 leaves, 100 um         6.237     2.081    0.381     0.087
   C as B, 200 um between buffers                     5.726     1.784    0.225     0.087
   D-G C with a sizing pass judged cell by cell       3.31-3.89  2.51-2.72  0.59-0.84  0.24-0.25
   I   C with the batch sizing of step 3              3.932     2.078    0.606     0.104
   K   I with the balance of step 4 (kept)            3.974     2.081    0.263     0.104
   L   K with a 0.085 ns slew aim above the leaves    -         2.071    -         -

* B against C: buffers every 100 um gave two more levels and 0.3 ns more
  insertion than every 200 um.
* D to G were dropped: a cell replaced in the session lost its nets'
  estimate until the next full estimate, so each buffer was judged without
  its wire, and the registers' clock slew came out at 0.24 to 0.25 ns. The
  batch passes of step 3 re-estimate before each pass.
* I without balance had the registers at 1.472 to 2.078 ns: the LMS
  accumulators and other gated branches came out early, since the builder
  had balanced them against larger cells.
* L moved the latest register by 16 ps only: the insertion is set by the
  tree's depth, not by the edges, so the single aim of 0.100 ns stayed.

Builds of the release partition
-------------------------------

.. code-block:: text

   build  change                                            result
   1      floorplan from the sizing rule                    outline 1,210.08 um wide, not release 1.0's
                                                            1,209.6 um; 36.775 mW (signoff --only power,
                                                            scratch copy of the configuration)
   2      release 1.0's outline (flow/rev2/floorplan.tcl)   the balance put five sg13g2_buf_2 stages ahead of
                                                            an SRAM's clock with the registers beside it:
                                                            A_DIN hold -0.034 ns (signoff slack, fast)
   3      balance leaves branches with an SRAM clock pin    A_DIN hold -0.011 ns at sign-off, where the flow's
          alone                                             extraction (one capacitance for every corner)
                                                            read +0.015 ns
   3+ECO  flow/rev2/eco.tcl on the routed database          +0.052 ns at sign-off (run rev2, below)

The ECO stage is the top's (``flow/rev2/top_eco.tcl``) at the partition: a
session of its own extracts the routed database, the wires are read at the
sign-off's capacitance scale (1.12 slow, 0.88 fast), and hold is repaired to
0.05 ns with sizing-only setup repair at 0.12 ns; it also buffered four
outputs of ``u_fifo.u_sram1`` that were over their capacitance limit at that
scale, beyond whichever edge their pin is on, and routed the 33 changed nets
again (0 markers, 0 antenna violations). A scratch run and the release build
gave the same views byte for byte.

Downsizing before global routing
--------------------------------

ECO 2's own levers (``flow/eco2/edit.tcl``) as a stage of their own
(``flow/rev2/downsize.tcl``) on the placed, clock-tree database: each cell of
drive 2 and above takes the smallest size that keeps 0.30 ns of setup and
0.03 ns of hold on the paths through its output, with the cell's nets
estimated again after each try; repair buffers go where the driver can take
their loads. Cells on clock nets, spare cells, macros, port and hold buffers
and every cell that drives an SRAM pin keep their masters. The release
partition's log:

.. code-block:: text

   downsize: start            area 495614.8 um2  setup -0.022  hold slow 0.153 fast 0.075 ns
   downsize: 2556 of 2594 cells of drive 2 and above downsized
   downsize: 48 repair buffers removed
   downsize: setup repair     area 485085.9 um2  setup  0.136  hold slow 0.153 fast 0.075 ns
   downsize: end              area 485085.9 um2  setup  0.131  hold slow 0.151 fast 0.080 ns

Each cell was judged on the paths through its own output, yet in the second
build the worst path fell from +0.109 to +0.037 ns (the neighbours' slews and
loads move with their sizes), so the stage ends with sizing-only setup
repair to 0.12 ns. At the top the stage's first run took setup on the
placement estimate from +0.038 to -0.322 ns and the same repair left
-0.173 ns (receive-entry gate enables, configuration CRC); the top's
downsizing was dropped and its global routing starts from its clock tree.

Top tree
========

The top's stage (``flow/rev2/top_clock_tree.tcl``) is release 1.0's
(``flow/bsm_top/clock_tree.tcl``) with four changes; its log in the release
build:

* The corner pin's trunk, the H-tree, the taps and the partition-pin buffers
  keep their ``sg13g2_buf_16`` stages, places, wires and rule widths (the
  4 mm crossing needs them). Taps: 288, 303, 142 and 55 sinks; 10 clock-gate
  copies for other regions and 68 enable buffers, as at release 1.0.
* Below the taps the builder runs as in the partition (``sg13g2_buf_2`` to
  ``_8``, ``sg13g2_buf_4`` leaves, 200 um, no dummy load) and its cells are
  sized by the same passes (eight, 493 then 219, 72, 23, 5, 4, 1 and 0 buffers
  taken one size up). 33 clock gates have an enable reached from a port or a
  partition's output through logic alone (the output gate and the 32
  receive-entry gates) and keep ``sg13g2_buf_16`` below them (REV2).
* Leveling: the 187 register groups (2.924 to 3.706 ns, mean 3.454 ns, slow,
  after the tree) are delayed towards the latest group by ``sg13g2_buf_1``
  stages counted at 0.10 ns: 680 stages (release 1.0: 1,008 of
  ``sg13g2_buf_2``), to 3.585 to 3.778 ns. One ``sg13g2_buf_1`` stage is
  86 ps at slow and 37 ps at fast without wire (2.32), ``sg13g2_buf_2`` 93
  and 40 ps (2.32), the partition's register tree 2.32 at the clock-tree
  stage (1.998 and 0.863 ns mean).
* The partitions' registers sit behind their pins by the new mean insertion
  (1.833 ns, slow): partition pins 2.279 to 2.294 ns, partition registers
  4.113 to 4.127 ns, top registers 4.134 to 4.184 ns, after 16
  ``sg13g2_buf_4`` stages ahead of the taps and pins.
* SRAM chains (REV1): the latest register, of the top's own and of each
  partition pin plus the partition's latest register latency (1.919 ns), is
  4.289 ns, so the aim is 3.709 ns. 24 stages counted at 0.10 ns and then
  three added one at a time put the five SRAMs' clocks at 3.696 to 3.729 ns
  on the estimate.
* Repair as at release 1.0 with the setup margin 0.12 ns.

At the end of the stage (placement estimate, the flow's corners): slow
insertion 4.050 to 4.286 ns over the registers, skew 0.236 ns; fast 1.989 to
2.095 ns, skew 0.106 ns; setup +0.119 ns, hold +0.166 / +0.067 ns.

Partition result
================

Clock-tree stage against release 1.0's
--------------------------------------

``make rev2-trees`` (``build/rev2/trees/``): the clock-tree stage's database
of each release, placement estimate, typical corner for power with release
2.0's workload activity (its sign-off run), latency at slow and fast over
the 1,560 registers. Estimates.

.. code-block:: text

   figure                                   release 1.0 (9_clock_tree)   release 2.0 (9_clock_tree)
   tree cells                               537                          437
     sg13g2_buf_16 / _8 / _4 / _2             447 / 10 / 0 / 0             5 / 63 / 228 / 129
     inverters (dummy loads)                  68                           0
     clock gates                              12                           12
   levels from the clock port               14                           14
   nets with sinks, sinks a net             277, mean 5.65, at most 8    280, mean 5.59, at most 8
   dummy loads                              111                          0
   builder's delay buffers                  30                           37
   own delay stages (balance)               0                            39
   clock power (typical, workload)          10.849 mW                    4.122 mW
   worst clock slew at a register           0.087 ns                     0.100 ns
   latency slow: range, mean, skew          1.502-1.701, 1.628, 0.199    1.809-2.075, 2.004, 0.266 ns
   latency fast: range, mean, skew          0.695-0.809, 0.760, 0.114    0.778-0.954, 0.866, 0.176 ns

Routed, against release 1.1
---------------------------

The same report on the final databases with the parasitics of release
1.1's baseline run and of release 2.0's sign-off run:

.. code-block:: text

   figure                                   release 1.1                  release 2.0
   clock power (typical, workload)          10.795 mW                    4.067 mW
   worst clock slew at a register           0.076 ns                     0.110 ns
   latency slow: range, mean, skew          1.470-1.710, 1.606, 0.240    1.806-2.111, 2.019, 0.304 ns
   latency fast: range, mean, skew          0.644-0.740, 0.703, 0.097    0.737-0.850, 0.822, 0.113 ns

These latencies are taken from the partition's clock port with the flow
constraints' driver on it. In the block (``make flat-timing RELEASE=2.0``,
the top's own ``sg13g2_buf_16`` on each partition pin) the latest register
is 1.985 ns after its pin at slow and 0.804 ns at fast (budget 2.0 ns) and
the skew inside each partition 0.305 ns and 0.113 ns (limit 0.35 ns). The
partition's views give its mean and latest register latency from an ideal
edge at the pin:

.. code-block:: text

   corner            mean (.insertion)   latest (.latest)
   slow_1p08V_125C   1.8335 ns           1.9192 ns
   typ_1p20V_25C     1.1600 ns           1.2100 ns
   fast_1p32V_m40C   0.7891 ns           0.8193 ns

Release 1.1's mean was 1.4224, 0.9255 and 0.6547 ns.

How much of the partition-alone figure is the driver's was measured in a
scratch run (probe-driver, 2026-12-23, on run rev2's build): the same
routed report (``flow/rev2/tree_report.tcl``, the sign-off run's parasitics
and activity) with the flow constraints followed by one line that puts
another driver on the clock port,
``set_driving_cell -lib_cell CELL -pin X [get_ports core_clk]``:

.. code-block:: text

   driver on core_clk                slow: range, mean, latest, skew       fast: latest, skew
   sg13g2_buf_4 (flow constraints)   1.806-2.111, 2.019, 2.111, 0.304 ns   0.850, 0.113 ns
   sg13g2_buf_16 (the top's cell)    1.702-2.007, 1.915, 2.007, 0.305 ns   0.814, 0.113 ns

The weak driver accounts for 104 ps of the slow figure. With the cell that
the top drives each partition pin with, the partition alone reads 2.007 ns,
7 ps over its budget; in the block the latest register is 1.985 ns after
its pin. The specification measures insertion and skew with the project's
flat-timing script (section 7), which gives the 1.985 ns figure; the
partition's own margin to its budget is 15 ps at most and depends on the
drive at its pin.

Power by group
--------------

Sign-off groups over the 256-QAM window (``scripts/power_breakdown.py`` on the
baseline run and on ``bsm_carrier_rev2``):

.. code-block:: text

   group           release 1.1 (power-baseline)  release 2.0 (rev2)  change
   clock                    10.789 mW                  4.061 mW       -6.728
   sequential               11.416 mW                 11.139 mW       -0.277
   combinational            12.433 mW                 11.829 mW       -0.604
   macro                     9.837 mW                  9.837 mW        0.000
   total                    44.475 mW                 36.866 mW       -7.609 (-17.1%)

Levers, estimated and measured:

.. code-block:: text

   lever                                        estimate                        measured (sign-off groups)
   leaf and level sizing, no dummy loads        4 to 5 mW (plan); 6.7 mW at     clock -6.728 mW
                                                the clock-tree stage (above)
   downsizing and repair-buffer removal         0.68 mW (ECO 2 at release 1.2)  combinational -0.604 mW
   register clock pins (faster-settling edges   not estimated                   sequential -0.277 mW
   no longer counted; smaller leaf loads)

The 258 hold buffers (291 at release 1.1) and the ECO stage's four SRAM
output buffers are in the measured figures. Lines of the final netlist
naming a cell: 29,171 (release 1.1: 29,224), of them 1,242 repair buffers
(1,202) and 37 antenna diodes (48).

Sign-off
--------

``signoff run signoff/bsm_carrier_rev2.toml --record`` (run rev2, from
``make signoff`` on the build begun empty, with the release run after it):
**SIGNOFF PASS**, 30 checks; ``--release``: SIGNOFF PASS, 31 checks. A
build of the same scripts on an earlier machine gave the same figures.
Figures: power 36.866 mW (goal 42.251 mW), setup +0.388 ns
(``u_regs.mu_shift[1]`` to ``u_dsp.u_lms/accumulators[56]``), hold +0.052 ns
(fast, ``u_fifo.access_address0[0]`` to ``u_fifo.u_sram0`` A_ADDR[0]), 27,118
synthesized cells, die 978,470 um2. ``frozen`` keeps ports, pins, pin order
and outline against release 1.0's partition database.

Own checks on the partition: scan shift 4 of 4 chains; physical checks
(utilization 51.4% of the core, against about 54% at release 1.1: smaller
clock cells and downsizing; spare reach 173.5 um, spare share 1.59%, decap
90.3% of the free rows).

Top result
==========

ECO stage and the SRAM inputs' slew
-----------------------------------

On the first routed top of the release build the top's sign-off failed
``electrical`` alone: ``B_ADDR[3]`` of ``u_buffer.u_sram1`` and
``u_sram2`` at 1.66 and 1.67 ns of slew at slow, against the kit's 0.595 ns.
In the ECO session ``repair_design`` had split that net for its fanout with
an ``sg13g2_buf_1`` (``fanout16601``) that drives 914 um to both SRAMs. The
session times the routed database on its extraction, and the nets that the
repair makes have no extracted wire, so the new buffer was timed with no
wire at all and its slew read well under any limit. Three changes to
``flow/rev2/top_eco.tcl``, in order:

.. code-block:: text

   commit   change                                                      result
   f3443a7  SRAM inputs over 0.45 ns get a stronger driver, up to three  found A_DIN[10] and the BIST enables
            steps; pins found from the timer's side (by name the lookup    and upsized three drivers; B_ADDR[3]
            had found none of them: the instance names hold '/')          not seen, 1.66 ns after routing
   b39aec2  the SRAM inputs judged again on a placement estimate of       15 drivers upsized that extraction had
            every net, extracted wires read back afterwards                not flagged, then EST-0104 (mixed
                                                                           parasitics) stopped the repair: dropped
   7ac0837  each net that the repair made gets the wire capacitance of    7 new nets loaded (81 to 1,428 um);
            its half perimeter (0.173 fF/um, slow scale), and the SRAM     fanout16601 buf_1 to buf_4; after
            inputs are judged again                                        routing no slew violation at all

The routed ECO (0 markers, 0 antenna violations; 28 cells new, resized or
moved, 77 nets routed again) reads, extracted at the sign-off's
capacitance scale: setup +0.294 ns (slow), hold +0.109 ns slow and
+0.041 ns fast, insertion 3.181 to 3.540 ns slow and 1.362 to 1.502 ns fast
over the 4,581 top registers.

Clock-tree stage against release 1.0's
--------------------------------------

``make rev2-trees`` on each release's ``9_clock_tree.odb`` (placement
estimate, typical corner, release 2.0's workload activity), latency from the
top's clock port over its own 4,581 registers. Estimates.

.. code-block:: text

   figure                                   release 1.0 (9_clock_tree)      release 2.0 (9_clock_tree)
   tree cells                               2,919                           1,891
     sg13g2_buf_16 / _8 / _4 / _2 / _1        1,456 / 7 / 173 / 1,047 / 0     368 / 269 / 374 / 123 / 680
     inverters                                165                             0
     clock gates                              77                              77
   levels from the clock port               23                              24
   cells at levels 1 to 8 (trunk, H-tree)   20                              20
   cells at levels 9 to 14                  334                             42
   cells at levels 15 to 24                 2,565                           1,829
   nets with sinks, sinks a net             821, mean 5.61, at most 8       821, mean 5.61, at most 8
   dummy loads                              180                             0
   own delay stages (leveling, SRAM chains,  1,052                           723
     tap and pin delays)
   clock power (typical, workload)          20.661 mW                       10.123 mW
   worst clock slew at a register           0.202 ns                        0.119 ns
   latency slow: range, skew                3.488-3.924, 0.436 ns           3.884-4.124, 0.240 ns
   latency fast: range, skew                1.946-2.167, 0.222 ns           2.091-2.209, 0.118 ns

The 368 ``sg13g2_buf_16`` that stay are the trunk, the H-tree, the taps,
the partition-pin buffers and the trees below the 33 clock gates whose
enables come from a port or a partition's output (REV2: the output gate and
the 32 receive-entry gates), which are the dense red areas of the top's
picture below. The leveling stages are 680 ``sg13g2_buf_1`` where release
1.0 had 1,008 ``sg13g2_buf_2``.

Routed, against release 1.1
---------------------------

The same report on the final databases, with the parasitics of release
1.1's baseline run and of release 2.0's sign-off run:

.. code-block:: text

   figure                                   release 1.1                     release 2.0
   clock power (typical, workload)          20.894 mW                       10.229 mW
   worst clock slew at a register           0.208 ns                        0.122 ns
   latency slow: range, mean, skew          2.841-3.315, 3.076, 0.473 ns    3.181-3.540, 3.368, 0.359 ns
   latency fast: range, mean, skew          1.251-1.470, 1.358, 0.219 ns    1.362-1.502, 1.439, 0.139 ns

Latency by group
----------------

``make group-latency-rev2`` (``build/rev2/reports/latency_groups.txt``),
every top sink at slow and fast on each release's parasitics, by group;
excerpt, ps:

.. code-block:: text

   group                              slow 1.1 mean  slow 2.0 mean  fast 1.1  fast 2.0
   SRAM u_buffer.u_sram0 .. u_sram4   2574 to 2674   2883 to 2947   1137-1165 1243-1269
   registers (top)                    3072.1         3369.5         1350.8    1435.8
   registers u_datapath.u_output      3152.6         3410.9         1399.6    1452.2
   registers u_datapath.u_packer      3017.3         3388.7         1331.0    1444.7
   registers u_mbist                  3009.6         3391.6         1323.3    1444.1
   u_carrier0 .. u_carrier3 clock pin 1603 to 1731   1452 to 1460   715-770   652-657

   release 1.1 slow: insertion 3314.9 ps, earliest 2574.2 ps, skew over the top's own sinks 740.7 ps
   release 1.1 fast: insertion 1469.7 ps, earliest 1137.0 ps, skew over the top's own sinks 332.6 ps
   release 2.0 slow: insertion 3539.9 ps, earliest 2882.7 ps, skew over the top's own sinks 657.2 ps
   release 2.0 fast: insertion 1501.6 ps, earliest 1242.9 ps, skew over the top's own sinks 258.7 ps
   PASS: release 2.0 skew over the top's sinks within 741.0 ps and insertion within 5100.0 ps at slow and fast

``make group-latency-rev2-bad`` shows the check failing on release 1.1's
table with one register 0.8 ns later (skew 1,227.8 ps) and on a table with a
sink left out.

Flat timing
-----------

``make flat-timing RELEASE=2.0`` (the top and four partition copies in one
session, every mode, each corner in a session of its own, the sign-off's
capacitance scale):

.. code-block:: text

   corner  setup wns (func, bist, shift, capture)   hold wns (every mode)
   slow    +0.294, +0.294, +0.761, +0.294 ns        +0.109 ns
   fast    +2.539, +2.539, +3.566, +2.539 ns        +0.041 ns

   slow: insertion 3.540 ns (late 3.717), earliest sink 2.883 ns (u_sram4 A_CLK),
         skew every sink 0.657 ns, registers alone 0.402 ns, inside each partition
         0.305 ns, partition pins 1.458 to 1.466 ns, top mean against partitions
         +0.010 ns (3.367 against 3.356), latest sink after its pin 1.985 ns
   fast: insertion 1.502 ns, skew every sink 0.259 ns, inside each partition
         0.113 ns, partition pins 0.656 to 0.661 ns, latest sink after its pin 0.804 ns

The same command with ``RELEASE=1.1`` on the same build folder gave release
1.1's figures of the README (setup +0.143 ns, hold +0.020 ns, insertion
3.315 and 1.470 ns, skew 0.741 and 0.333 ns).

Power by group and level
------------------------

Sign-off groups, typical corner, full load (``scripts/power_breakdown.py``
on the baseline runs and on the rev2 runs):

.. code-block:: text

   top group                     release 1.1 (power-baseline)  release 2.0 (rev2)  change
   clock (top's own network)               20.865 mW                10.215 mW       -10.650
   sequential                              16.808 mW                16.786 mW        -0.022
   combinational                            8.057 mW                 7.882 mW        -0.175
   macro: 5 SRAMs                          29.698 mW                29.703 mW        +0.005
   macro: 4 partitions                    177.900 mW               147.464 mW       -30.436
   total                                  253.329 mW               212.049 mW       -41.280 (-16.3%)
   top's own (total less partitions)       75.429 mW                64.585 mW       -10.844 (-14.4%)

Each partition is counted at its own run's windowed figure (36.866 mW; the
top's configuration states it, and the sign-off stops if the partition's
run gives another). Of the top's own saving, the clock network is 98%:
smaller leaves and upper levels below the taps, no dummy loads, and
``sg13g2_buf_1`` leveling stages. Levers at the top, estimated and
measured:

.. code-block:: text

   lever                                        estimate                        measured (sign-off groups)
   leaves and levels below the taps, no dummy   10.5 mW at the clock-tree       clock -10.650 mW
   loads, sg13g2_buf_1 leveling stages          stage (20.661 to 10.123 mW)
   top downsizing                               dropped (setup, see above)      -
   the partitions' own levers                   7.6 mW each (partition result)  partitions -30.436 mW

IR
--

``make check-ir-scaled RELEASE=2.0``, full load from release 2.0's own
windowed figures:

.. code-block:: text

   PASS report bsm_carrier   ir pass, VDD 0.06025%, VSS 0.03375% at 36.87 mW, full load 36.87 mW, scaled by 1.250
   PASS report bsm_top       ir pass, VDD 0.4337%, VSS 0.3618% at 212 mW, full load 212 mW, scaled by 1.250
   PASS drop VDD             partition 0.075% + top 0.542% = 0.617% at 1.25 x full load (at most 2%)
   PASS drop VSS             partition 0.042% + top 0.452% = 0.494% at 1.25 x full load (at most 2%)

Cells by kind
-------------

.. code-block:: text

   figure                              partition 1.1   partition 2.0   top 1.1      top 2.0
   placed cells (sign-off)             -               29,171          -            27,442
   cell area, fill and decap out       368,907 um2     344,348 um2     569,433 um2  519,735 um2
   clock tree cells                    537             437             2,919        1,891
   dummy loads                         111             0               180          0
   hold buffers                        291             258             -            -
   antenna diodes                      48              37              -            -

Cell areas are ``make check-physical`` with ``RELEASE=1.1`` and
``RELEASE=2.0`` on this build; the placed-cell counts are the sign-off runs'
of release 2.0 (release 1.1's sign-off runs were not repeated on this
build). The partition's hold buffers and diodes are counted in its final
netlists; the top's were not counted for this record.

Worst paths, release 1.1 against 2.0
------------------------------------

``make worst-paths WORST_PATH_RUNS="bsm_carrier_rev2 bsm_top_rev2"`` and
``scripts/worst_paths.py --flat build/rev2/flat_timing``; release 1.1's from
its sign-off runs and flat timing as listed in ``runs/eco2.rst``:

.. code-block:: text

   release 1.1
   partition setup  +0.3176  u_dsp.u_lms/accumulators[13] -> u_dsp.u_equalizer/g_tap[0].product_ii[15]/D   func slow
   partition hold   +0.0203  u_fifo.write_data0[18] -> u_fifo.u_sram0.u_macro/A_DIN[18]                   func fast
   top setup        +0.1599  ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   top hold         +0.0360  u_datapath/u_packer/gen_pair[9].row_pair[8] -> u_buffer.u_sram3.u_macro/A_DIN[2] func fast
   flat setup       +0.143   ldpc_ready -> u_datapath/u_output/u_output_gate.u_cell/GATE                     func slow
   flat hold        +0.020   u_carrier0/u_fifo.write_data0[18] -> u_carrier0/u_fifo.u_sram0.u_macro/A_DIN[18] func fast

   release 2.0 (run rev2)
   partition setup  +0.3882  u_regs.mu_shift[1] -> u_dsp.u_lms/accumulators[56]/D                          func slow
   partition hold   +0.0517  u_fifo.access_address0[0] -> u_fifo.u_sram0.u_macro/A_ADDR[0]                 func fast
   top setup        +0.2937  u_mbist.check_expect -> u_mbist.fail[1]/D                                      func slow
   top hold         +0.0406  u_datapath/u_buffer.gen_run[3].last[5] -> u_datapath/u_buffer.gen_run[3].last[4]/SCD  func fast
   flat setup       +0.294   u_mbist.check_expect -> u_mbist.fail[1]/D                                      func slow
   flat hold        +0.041   u_datapath/u_buffer.gen_run[3].last[5] -> u_datapath/u_buffer.gen_run[3].last[4]/SCD  func fast

The enable path that REV2 guards, ``ldpc_ready`` to the output gate, reads
+0.476 ns at slow in the top's sign-off (release 1.1: +0.160 ns): its gate
kept ``sg13g2_buf_16`` below it and the registers that set the port's budget
now arrive later. The bist and capture modes give the same paths as func.

Masks
-----

``make masks-rev2``, each level's GDS against release 1.1's: at the
partition Activ, GatPoly, Cont, NWell, pSD, Metal1 to Metal5 and Via1 to
Via4 differ, TopVia1 and TopMetal1 do not; at the top the same and also
TopVia1 and TopMetal1 (17.6 um2 and 2,573 um2 of drawn shapes, and
TopMetal1's fill), while TopVia2 and TopMetal2 (straps, slits, pins) are
release 1.1's. The report's verdict line reads FAIL on the base layers,
as it must for an all-layer respin; the target fails only if the
comparison does not run.

Pictures
--------

``make rev2-pictures`` draws each level's new ``core_clk`` tree from its
final database, cells coloured by drive, clock gates marked:

.. image:: rev2_partition_tree.png

.. image:: rev2_top_tree.png

Scan, BIST, reset check, physical checks
----------------------------------------

On the final netlists of the release build: scan shift 4 of 4 chains in
the partition (376 flops each; their order follows the new placement) and
21 of 21 at the top (``make scan-shift-carrier``, ``make scan-shift-top``
with ``RELEASE=2.0``); memory BIST 2 of 2 SRAMs in the partition alone and
13 of 13 through the TAP at the top, done 2,567 and 2,814 cycles after the
start from random and all-ones contents (``make bist-final``); the
four-state reset check of both levels (``make xcheck``); physical checks
(``make check-physical``): partition utilization 51.4%, spare reach 173.5
um to any kind and 190.1 um by kind (nand2), spare share 1.59%, decap 90.3%;
top utilization 80.4%, spare reach 186.6 um to any kind, share 1.62%, decap
95.0%. The top's check reports by kind, without judging it, two flops
beyond 200 um of an unused ``sg13g2_buf_1`` spare (204.6 um) and of a nand2
(202.3 um); release 1.1's top has the same two (205.0 and 202.6 um), since
the top's spare cells are release 1.0's, placed with the reused top.

Sign-off
--------

``signoff run signoff/bsm_top_rev2.toml --record``: **SIGNOFF PASS**, 31
checks (``electrical`` 37 of 37, ``frozen`` 4 of 4 against release 1.0's
top database, ``goals`` with 212.049 mW against 240.662 mW, ``levels``
reading the partition's passing run); ``--release``: SIGNOFF PASS, 32 checks. Figures:
setup +0.294 ns, hold +0.041 ns (fast), IR 0.434%, utilization 80.4%,
18,752 synthesized cells, 27,442 placed.

The release build
=================

Run rev2 is one build folder, begun empty on a clean clone of commit
8c3f4bd with ``make -j 3 signoff THREADS=10`` at 05:08:41:

.. code-block:: text

   elapsed   step
   0:00      release 1.0's synthesis of both levels, ECO 1's synthesis of the 1.1 RTL
   0:25      release 2.0 partition to GDS and abstract; release 1.0 partition to GDS,
             "eco1: bsm_carrier is release 1.0" (sums)
   0:26      bsm_carrier_rev2 --record: SIGNOFF PASS, 30 checks (20 minutes)
   0:46      bsm_carrier_rev2 --release: SIGNOFF PASS, 31 checks
   1:05      release 1.0 top to GDS, "eco1: bsm_top is release 1.0" (sums); release
             2.0 top from release 1.0's placed top
   1:51      release 2.0 top to GDS; bsm_top_rev2 --record begun, and stopped by hand:
             the ECO log showed B_ADDR[3] of two SRAMs at 1.66 and 1.67 ns

``make power-baseline`` on the same folder rebuilt release 1.1 (ECO 1 of
the partition, the top's GDS) and its windowed baseline, 44.475 mW and
253.329 mW as recorded. After the ECO fix (7ac0837, above) ``make rev2-top``
redid the top from its ECO stage (19 minutes), and the rest of ``make
signoff`` ran step by step on the same folder: ``bsm_top_rev2 --record``
(39 minutes) and ``--release``, then ``flat-timing``, ``check-physical``,
``check-ir-scaled``, ``scan-shift-carrier``, ``scan-shift-top``,
``bist-final``, ``xcheck``, ``handoff``, ``rev2-pictures``, ``rev2-trees``,
``masks-rev2`` and ``group-latency-rev2`` with ``RELEASE=2.0``, each
passing. The whole ``make signoff`` then ran in one piece on the release
commit (run rev2-onepiece, below).

Release 1.0's sums held on this build at both levels (REV3), and so did
release 1.1's (``eco2: bsm_carrier is release 1.1``, ``eco2: bsm_top is
release 1.1``, ahead of the baseline runs).

The one-piece build (run rev2-onepiece)
---------------------------------------

A clean clone of 9090dfb, the release commit, with an empty build folder
ran ``make -j 3 signoff THREADS=10`` in one piece under ``/usr/bin/time -v``
on this machine (15 cores, 47 GB), from 09:16:28 to 11:52:46 on
2026-12-23: **2 h 36 min 18 s, exit status 0**, ending with ``signoff:
release 2.0 signed off at both levels, every own check passing, both
release runs passing``. The lines that make printed are in
``runs/rev2_onepiece.txt``; the times below are those of the files each
step wrote.

.. code-block:: text

   elapsed   step
   0:00      release 1.0's synthesis of both levels, ECO 1's synthesis of the 1.1 RTL
   0:24      release 2.0 partition GDS; release 1.0 partition to GDS beside it,
             "eco1: bsm_carrier is release 1.0" (sums)
   0:41      bsm_carrier_rev2 --record: SIGNOFF PASS, 30 checks
   0:53      bsm_carrier_rev2 --release: SIGNOFF PASS, 31 checks; release 1.0
             top to GDS beside these, "eco1: bsm_top is release 1.0" (sums)
   1:40      release 2.0 top GDS (from release 1.0's placed top)
   2:12      bsm_top_rev2 --record: SIGNOFF PASS, 31 checks (33 minutes)
   2:36      bsm_top_rev2 --release: SIGNOFF PASS, 32 checks (24 minutes), and
             beside it every own check passing: flat timing, physical checks,
             scaled IR, scan shift, BIST, xcheck, hand-off (49 files), tree
             pictures, release 1.1 rebuilt ("eco2: bsm_carrier is release 1.1",
             "eco2: bsm_top is release 1.1") with its baseline runs, tree
             reports, masks, latency by group

Every figure of this record repeated: power 36.866 mW and 212.049 mW, flat
setup +0.294 ns and hold +0.041 ns in every mode at both corners, insertion
3.540 and 1.502 ns, skew over every sink 0.657 and 0.259 ns, the latest
register 1.985 ns after its pin, IR 0.617% and 0.494%, clock power 4.067 and
10.229 mW routed, spares, decap and utilization as above; the 29 sign-off
figures of the two levels in ``runs/signoff.csv`` were compared with the new
runs' reports and agree to the digits kept. Both levels'
``final.v`` and ``final.def`` are byte for byte those of run rev2; the GDS
files have the same length and differ only in the stream's date records
(the library's and each structure's), checked record by record.

Release 1.1 on the same build
-----------------------------

``make -j 2 signoff-1.1 THREADS=10`` then ran on the same folder, in the
same clone, from 12:18:08 to 13:35:55 (1 h 17 min 46 s, exit status 0),
ending with ``signoff: release 1.1 signed off at both levels, every own
check passing, both release runs passing``: ``bsm_carrier_eco1`` --record
SIGNOFF PASS with 30 checks and --release with 31, ``bsm_top_eco1`` --record
with 31 and --release with 32; flat timing setup +0.143 ns and hold +0.020 ns
in every mode at both corners, insertion 3.315 and 1.470 ns, skew over every
sink 0.741 and 0.333 ns, scan shift, BIST, xcheck, the physical checks, ECO
1's masks (Metal1 to Metal3 only) and its 46 hand-off files; the 29
sign-off figures of ``bsm_carrier_eco1`` and ``bsm_top_eco1`` in
``runs/signoff.csv`` agree with the new reports. Its scaled IR read 0.701% (VDD) and 0.643% (VSS): the check
now takes full load from the baseline runs (44.48 and 253.3 mW) where run
closing-1.1 took the 175 mW estimate (1.128% and 0.880%). ``make
signoff-1.0`` was not run on this build; release 1.0's sums held on it at
both levels.

Open
====

* Partition insertion: in the block the latest register is 1.985 ns after
  its pin (budget 2.0 ns), but the partition timed alone, with the driver
  that its flow constraints put on the clock port, reads 2.057 ns (its final
  report) and 2.111 ns (``make rev2-trees`` on the sign-off's parasitics),
  57 to 111 ps over. With an ``sg13g2_buf_16`` on its clock port, the cell
  that the top drives each partition pin with, it reads 2.007 ns, 7 ps over
  (probe-driver, above). The partition's Liberty views give 1.919 ns from
  an ideal edge at the pin. A shallower partition tree needs a new build of
  both levels.
* The top's two flops beyond 200 um of an unused buf or nand2 spare (above),
  as at releases 1.0 and 1.1.
