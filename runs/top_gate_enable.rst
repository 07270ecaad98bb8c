===============================================
Top level: clock-gate enables and the SRAM lead
===============================================

This build of the top (run top-enable) takes on the two items that the
rebuilt top of commit ff2c6c3 (run top-north, top north rows record) left
open: a setup miss of 0.304 ns at one clock gate's enable and the skew over
every clock sink, 0.833 ns against 0.8 ns. It starts from that build's
placed database (stage 8) and reuses its partition, whose sign-off passes
(carrier route record, fifth run). The stages from the clock tree on were
run with ``make build/bsm_top/final.gds`` at 12 threads, at commit 8c2833b
and again from the ECO at commit 144818b.

Causes and changes
==================

Clock-gate enables
   The tree stage places each clock gate among its registers, while the
   placer had put it beside the cell that drives its enable. In the build of
   ff2c6c3 the gates stood up to 750 um from their enable drivers; one
   receive entry's gate in carrier 2 was driven over 250 um of wire by a
   ``sg13g2_nor4_1`` that took 1.211 ns. The tree stage now puts a
   ``sg13g2_buf_4`` beside the driver of every gate that stands more than
   100 um from it (``flow/bsm_top/clock_tree.tcl``): 68 gates took one.

SRAM lead
   The SRAM clock stages (about 0.1 ns each, rounded to whole stages) aimed
   at 0.68 ns ahead of the latest register on the placement estimate, gave
   0.74 to 0.79 ns there and 0.832 ns after routing. The aim is now 0.58 ns;
   the stages gave 0.63 to 0.69 ns on the estimate (39 stages), and the
   read paths had +0.479 ns of slack to give.

ECO setup repair
   The ECO's repair read +0.083 ns after six resizes and a pin swap in the
   build of ff2c6c3, and the routed ECO read -0.304 ns at the same gate,
   whose ``nor4_1`` it had not sized. A move that connects pins anew leaves
   the nets it touches without their extracted wires in that session, so
   they were timed as if they had none. On the routed database of ff2c6c3
   with its SPEF, sizing alone took the ``nor4_1`` to ``nor4_2`` and the
   slack to +0.063 ns. The ECO's setup repair now sizes only (no pin swaps,
   buffers, clones or buffer removal), and a resized cell keeps its nets'
   extracted wires.

SRAM output load
   The first sign-off run of this build (stopped after its first checks)
   failed ``electrical`` at one pin: ``u_sram2`` ``B_DOUT[21]`` drove
   67.06 fF against the kit's 64 fF, a register 25 um away and another
   200 um east. A macro output has no larger size, and repair_design had
   left it. The ECO now puts a buffer beside each macro output still over
   its limit, just beyond the macro's keep-out (``flow/bsm_top/eco.tcl``).

Stages
======

.. code-block:: text

   clock tree     10 gate copies, 68 enable buffers, 164 register groups split,
                  5 delay stages at the taps and partition pins, 39 SRAM clock stages
                  slow setup +0.053 ns, hold +0.189 ns; fast hold +0.073 ns (placement estimate)
   global route   no overflow, 3.07 m of wire
                  slow setup -0.003 ns; fast hold -0.005 ns (at an SRAM data input)
   detail route   no marker, 18 minutes
   antenna        no net over its ratio
   ECO            before: slow setup -0.045 ns (u_mbist.fail[1]), fast hold +0.037 ns
                  one cell sized, one SRAM output buffered; one round of two diodes
                  after:  slow setup +0.167 ns, hold +0.156 ns; fast hold +0.036 ns;
                          no slew or capacitance violation
   final          no router marker, no antenna violation; 564 slits, lowest slit density 6.06%

The final netlist holds 28,718 instances (fill and decap not counted), of
them 1,643 antenna diodes, 1,008 clock leveling stages, 39 SRAM clock
stages, 68 enable buffers and one buffer at an SRAM output. From the clock
tree to the GDS the stages took about 90 minutes, and the ECO with the
final stage and the GDS about 35 minutes when run again.

Own checks
==========

On the final databases of this build (commit 144818b):

.. code-block:: text

   flat timing, slow   setup +0.144 ns (func, bist, capture; ldpc_ready to the output gate), hold +0.145 ns
                       insertion 3.315 ns, earliest sink 2.574 ns at u_sram2 A_CLK
                       skew over every sink 0.741 ns against 0.8 ns (PASS), registers alone 0.473 ns
                       partition pins 1.612 to 1.740 ns (spread 0.128 ns against 0.15)
   flat timing, fast   setup +2.465 ns, hold +0.020 ns, insertion 1.470 ns, skew over every sink 0.333 ns
   check-physical-top  all pass: 81.2%, 43 spare groups, spare reach 181.9 um, 1.48%, decap 94.3%
   scan-shift-top      21 of 21 chains (1,124, 1,124, 1,124 and 1,123 flops on core_clk, 155 on tck)
   bist-final-top      13 of 13 SRAMs pass from both starts, done 2,814 cycles after the request

The skew over every sink now meets its limit, with the SRAMs still the
earliest sinks (0.741 ns against the registers' 0.473 ns), and setup and hold
are met in every mode at both corners across both levels.

Sign-off
========

The whole sign-off of this build, with the partition's passing run of
commit 82cc890 (on the GDS of 8cd5558) in place, so that the top reads the
partitions as black boxes (``signoff run signoff/bsm_top.toml -j 6
--record``, commit 144818b, 96 minutes):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 305 s
   PASS  slack        78 of 78 items passed, 310 s
   PASS  lvs          11 of 11 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1533 s
   PASS  routing      6 of 6 items passed, 2204 s
   PASS  gatesim      24 of 24 items passed, 2249 s
   PASS  mutants      2 of 2 items passed, 3598 s
   PASS  drc          3 of 3 items passed, 5797 s
           note: black boxes, not checked inside: bsm_carrier (passed in build/signoff/bsm_carrier/report.json)
   figures: setup_slack_ns=0.15993 hold_slack_ns=0.03597 power_mw=243.98 cell_area_um2=5.6943e+05
   SIGNOFF PASS bsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed, among them clocks, crossings, equiv, bench, coverage,
rtl, antenna, parasitics, power and levels; the run wrote the top's rows of
``runs/signoff.csv``. IR drop at the workload is 0.42% (VDD) and 0.43% (VSS),
and ``make check-ir-scaled`` on this run and the partition's reads 1.127%
(VDD) and 0.877% (VSS) for both levels at 1.25 times full load, against 2%.
The longest deck took 79 minutes. With six cores the run used at most
17.2 GB of the machine's 47 GB (sampled every 20 s), against the four cores
of the earlier DRC runs. ``make handoff`` built its 42 views from this build,
and ``make bist-final-carrier`` passed on its partition as well.

An earlier start of the same run on the ECO of 8c2833b was stopped after its
first checks, when ``electrical`` failed on the SRAM output above; slack
passed there too.

Not done on this build: ``signoff run --release``, and the closing ``make
signoff`` from a clean checkout, which rebuilds both levels from RTL. This
build's partition is that of commit 8cd5558, and its top was rebuilt from
the placed database of commit ff2c6c3.
