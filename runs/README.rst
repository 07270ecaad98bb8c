==============
Runs
==============

The runs that decided something are listed below, newest last. Stage is the
last stage the run reached. Timing is at the slow corner with 5% derates and
0.22 ns of setup uncertainty; before the clock tree the clocks are ideal and
the parasitics are placement estimates. Area is the standard-cell and macro
area over the core. A dash means that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - carrier-synth-ntaps4
     - c749437
     - bsm_carrier
     - detailed placement
     - \+0.044
     - 0
     - \-
     - \-
     - \-
     - 50.4% of 1249 x 835 um
     - carrier_first_synthesis.rst
   * - carrier-place-ntaps3
     - c2b09df
     - bsm_carrier
     - detailed placement
     - \+0.408
     - 0
     - \-
     - \-
     - \-
     - 50.7% of 1190 x 794 um
     - carrier_first_synthesis.rst
   * - top-place
     - 99afb4d
     - bsm_top
     - detailed placement
     - \+0.032
     - 0
     - \-
     - \-
     - \-
     - 31.0% of the rows, 4990 x 1225 um
     - top_placement.rst
   * - carrier-route
     - 4c6d55f
     - bsm_carrier
     - GDS and full sign-off
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 1 (TM2.c)
     - 54.0% of 1190 x 794 um
     - carrier_route.rst
   * - carrier-route, rebuilt
     - 010d28e
     - bsm_carrier
     - GDS and full sign-off
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 1 (TM2.c)
     - 54.0% of 1190 x 794 um
     - carrier_route.rst
   * - top-cts (five runs)
     - fae3c81
     - bsm_top
     - clock tree
     - \+0.006
     - 0
     - \+0.070
     - \-
     - \-
     - \-
     - top_clock_tree.rst
   * - top-route
     - 7667b7d
     - bsm_top
     - GDS and sign-off without DRC
     - \-0.277
     - \-1.692
     - met
     - 0
     - 263 router shorts; DRC not finished
     - 81.2% of 4990 x 1225 um
     - top_route.rst
   * - top-route2
     - 8e0c570
     - bsm_top
     - GDS and full sign-off
     - \+0.124
     - 0
     - \+0.062
     - 0
     - 0 router markers; DRC 10,116 items (see record)
     - 81.1% of 4990 x 1225 um
     - top_second_route.rst
   * - top-route3
     - 2b3ce9d
     - bsm_top
     - GDS and sign-off without DRC
     - \+0.124
     - 0
     - \+0.062
     - 0
     - 0 router markers; one open net (IR without the partitions)
     - 81.1% of 4990 x 1225 um
     - top_second_route.rst
   * - carrier-fill
     - 8cd5558
     - bsm_carrier
     - GDS and full sign-off
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 1 (TM2.c)
     - 54.0% of 1190 x 794 um
     - carrier_route.rst
   * - top-route4
     - 8cd5558
     - bsm_top
     - GDS and sign-off, stopped by lack of memory before DRC ended
     - \+0.124
     - 0
     - \+0.062
     - 0
     - 0 router markers, no open net; LVS failed at the taps' labels (first slit pattern)
     - 81.1% of 4990 x 1225 um
     - top_closure.rst
   * - top-route4-lvs, -ir, -drc
     - ce97ec4
     - bsm_top
     - LVS, power and IR, DRC alone on the GDS with the final slits
     - \-
     - \-
     - \-
     - \-
     - LVS open only on the partition; DRC not ended (density, wells, extra1, extra2 and extra4 clean)
     - 81.1% of 4990 x 1225 um
     - top_closure.rst
   * - carrier-pass
     - 82cc890
     - bsm_carrier
     - full sign-off of the GDS of 8cd5558, density at the top (SIGNOFF PASS)
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0
     - 54.0% of 1190 x 794 um
     - carrier_route.rst
   * - carrier-release
     - 45410b9
     - bsm_carrier
     - ``signoff run --release`` of the same GDS (SIGNOFF PASS, 30 checks)
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0
     - 54.0% of 1190 x 794 um
     - carrier_route.rst
   * - top-route4-drc2
     - 82cc890
     - bsm_top
     - DRC alone on the GDS of ce97ec4, partitions as black boxes
     - \-
     - \-
     - \-
     - \-
     - 0 on every deck
     - 81.1% of 4990 x 1225 um
     - top_closure.rst
   * - top-north
     - ff2c6c3
     - bsm_top
     - GDS with the north rows, SRAM clock stages and grid joins; partial sign-off
     - \-0.304
     - \-0.304
     - \+0.059
     - 0
     - 0 router markers, no open net, no antenna violation; DRC not run
     - 81.2% of 4990 x 1225 um
     - top_north_rows.rst
   * - top-enable
     - 144818b
     - bsm_top
     - GDS with enable buffers, SRAM lead 0.58 ns and the SRAM output buffer; whole sign-off, SIGNOFF PASS
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partitions as passing black boxes)
     - 81.2% of 4990 x 1225 um
     - top_gate_enable.rst
   * - closing (partition)
     - 3e420c3
     - bsm_carrier
     - clean clone, RTL to GDS, whole sign-off and ``--release``, SIGNOFF PASS both
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0 on every deck
     - 54.0% of 1190 x 794 um
     - closing.rst
   * - closing (top)
     - 3e420c3
     - bsm_top
     - clean clone, RTL to GDS in the same ``make signoff``, whole sign-off and ``--release``, SIGNOFF PASS both, every own check passing
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partitions as passing black boxes)
     - 81.2% of 4990 x 1225 um
     - closing.rst
   * - eco1 (partition)
     - ccfc297
     - bsm_carrier_eco1
     - release 1.0 rebuilt from an empty build folder and matched to its sums, ECO 1 on its spare cells, whole sign-off and ``--release``, SIGNOFF PASS both
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0 on every deck
     - 54.0% of 1190 x 794 um
     - eco1.rst
   * - eco1 (top)
     - 2db216f
     - bsm_top_eco1
     - release 1.0's top with the ECO partition, GDS streamed again, whole sign-off and ``--release``, SIGNOFF PASS both
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partition as passing black box)
     - 81.2% of 4990 x 1225 um
     - eco1.rst
   * - closing-1.1 (partition)
     - 1958b73
     - bsm_carrier_eco1
     - clean clone, release 1.0 rebuilt and matched to its sums, ECO 1, whole sign-off and ``--release`` in the same ``make signoff``, SIGNOFF PASS both, every own check passing
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0 on every deck
     - 54.0% of 1190 x 794 um
     - closing_eco1.rst
   * - closing-1.1 (top)
     - 1958b73
     - bsm_top_eco1
     - release 1.0's top with the ECO partition in the same ``make signoff``, whole sign-off and ``--release``, SIGNOFF PASS both
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partition as passing black box)
     - 81.2% of 4990 x 1225 um
     - closing_eco1.rst
   * - closing-1.1, release 1.0 (partition)
     - 0cbb025
     - bsm_carrier
     - ``make signoff-1.0`` on the build of closing-1.1 (release 1.0 rebuilt there), whole sign-off and ``--release``, SIGNOFF PASS both, every own check passing
     - \+0.318
     - 0
     - \+0.020
     - 0
     - 0 on every deck
     - 54.0% of 1190 x 794 um
     - closing_eco1.rst
   * - closing-1.1, release 1.0 (top)
     - 0cbb025
     - bsm_top
     - the same, top
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partitions as passing black boxes)
     - 81.2% of 4990 x 1225 um
     - closing_eco1.rst
   * - power-baseline (partition)
     - c81364b
     - bsm_carrier_eco1_window
     - release 1.1's partition, ``signoff run --only power,parasitics`` over the 256-QAM window of its workload: 44.475 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - power_baseline.rst
   * - power-baseline (top)
     - c81364b
     - bsm_top_eco1_window
     - release 1.1's top, ``--only power,parasitics``, each partition at 44.475 mW: 253.329 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - power_baseline.rst
   * - eco2 (partition)
     - 50ab667
     - bsm_carrier_eco2
     - ECO 2 on release 1.1's partition (2,499 cells downsized, 45 repair buffers removed), routed in its session, whole sign-off with ``--record``: SIGNOFF OPEN on the power goal alone (43.791 mW, goal 42.251)
     - \+0.234
     - 0
     - \+0.023
     - 0
     - 0 on every deck
     - 52.9% of 1190 x 794 um
     - eco2.rst
   * - eco2 (top)
     - fbcd4e9
     - bsm_top_eco2
     - release 1.1's top with the ECO 2 partition (the top's own levers did not route), whole sign-off with ``--record``: SIGNOFF OPEN on the power goal (250.59 mW, goal 240.662) and on ``levels``, which reads the partition's open run
     - \+0.160
     - 0
     - \+0.036
     - 0
     - 0 on every deck (partitions as black boxes)
     - 81.2% of 4990 x 1225 um
     - eco2.rst
   * - rev2 (partition)
     - 7ac0837
     - bsm_carrier_rev2
     - Release 2.0's partition from synthesis of the 1.1 RTL with release 1.0's floorplan, pins and placement scripts, a clock tree designed for power (5 ``sg13g2_buf_16`` where release 1.0 had 447, no dummy loads), downsizing before global routing and an ECO on the routed database; built in a folder begun empty; ``--record`` SIGNOFF PASS, 30 checks (36.866 mW, goal 42.251), ``--release`` 31
     - \+0.388
     - 0
     - \+0.052
     - 0
     - 0 on every deck
     - 51.4% of 1190 x 794 um
     - rev2.rst
   * - rev2 (top)
     - 7ac0837
     - bsm_top_rev2
     - Release 1.0's placed top redone from its clock tree with leaves and levels below the taps sized for power, ``sg13g2_buf_1`` leveling stages and SRAM chains aimed at the partition's latest register; ECO with the SRAM inputs' slew held; ``--record`` SIGNOFF PASS, 31 checks (212.049 mW, goal 240.662), ``--release`` 32; flat setup +0.294 ns, hold +0.041 ns, skew over every sink 0.657 ns
     - \+0.294
     - 0
     - \+0.041
     - 0
     - 0 on every deck (partitions as black boxes)
     - 80.4% of 4990 x 1225 um
     - rev2.rst
   * - rev2-onepiece
     - 9090dfb
     - bsm_carrier_rev2, bsm_top_rev2
     - The whole ``make -j 3 signoff THREADS=10`` in one piece on a clean clone of the release commit with an empty build folder: release 1.0 rebuilt with its sums, release 2.0 built, both levels' ``--record`` and ``--release`` SIGNOFF PASS, every own check passing, in 2 h 36 min; netlists and DEFs byte for byte run rev2's; then ``make -j 2 signoff-1.1`` on the same build, SIGNOFF PASS at both levels in 1 h 18 min
     - \+0.294 (top), +0.388 (partition)
     - 0
     - \+0.041 (top), +0.052 (partition)
     - 0
     - 0 on every deck
     - as rev2
     - rev2.rst
   * - scan-enable-probe
     - 732651e
     - bsm_top (release 1.0's databases)
     - ``signoff run --only timing`` with the shift mode timing ``scan_en`` (10 ns outside, 40 ns), from a copy of ``bsm_top_rev2.toml`` naming release 1.0's routed top: SIGNOFF FAIL, ``setup/shift/slow`` -36.41 ns, 2,627 of 14,790 endpoints
     - \-36.41 (shift)
     - \-
     - \+0.036
     - \-
     - \-
     - \-
     - scan_enable.rst
   * - scan-enable-before
     - 732651e
     - bsm_top_rev2
     - Run rev2's routed top (this build's ECO stage through the final stage into a scratch folder) timed by sign-off: shift -37.608 ns (2,651 endpoints); with the old 1.0 ns at speed in capture -61.09 ns (4,671 endpoints) and ``test_mode`` recovery -0.731 ns; the worst path 66.66 ns from the pin through 135 ``sg13g2_buf_1``
     - \-37.608 (shift)
     - \-
     - \+0.041
     - \-
     - \-
     - as rev2
     - scan_enable.rst
   * - rev2-scan-enable
     - e6cd749
     - bsm_carrier_rev2, bsm_top_rev2
     - Release 2.0 with ``scan_en`` timed in shift at both levels and ``test_mode`` static; the top's scan-enable stage replaces 737 cells behind the pin's buffer by 681 buffers in five levels; one build folder begun empty, ``make -j 3 signoff THREADS=10`` resumed after each fix; partition ``--record`` SIGNOFF PASS 30, ``--release`` 31; top ``--record`` SIGNOFF PASS 31 (212.036 mW), ``--release`` 32; every own check passing; ``scan_en`` in shift +23.844 ns at the top; flat setup +0.225 ns, hold +0.041 ns
     - \+0.225 (top), +0.388 (partition)
     - 0
     - \+0.041 (top), +0.052 (partition)
     - 0
     - 0 on every deck
     - 80.5% of 4990 x 1225 um (top)
     - scan_enable.rst
   * - old-releases-shift
     - ce9934c
     - bsm_carrier, bsm_carrier_eco1, bsm_top, bsm_top_eco1
     - Releases 1.0 and 1.1 as released (the rev2-scan-enable build's databases), ``signoff run --only timing,crossings`` with the shared mode files: first run, partitions FAIL crossings only (1,504 unlisted from ``rst_n`` in shift), tops FAIL crossings (4,654) and ``setup/shift`` (-36.41 ns slow, -11.565 ns typical, 2,627 of 14,790 endpoints); with the reset bypass's entry naming shift, partitions pass (``scan_en`` +27.192 and +27.191 ns), tops open on the shift items alone, which stand in ``signoff/pending``
     - \-36.41 (top, shift), +0.318 (partition)
     - \-
     - \+0.036 (top), +0.020 (partition)
     - \-
     - \-
     - \-
     - scan_enable.rst
   * - rev2-scan-enable-onepiece
     - 993a1ab
     - bsm_carrier_rev2, bsm_top_rev2
     - The whole ``make -j 3 signoff THREADS=10`` in one piece on a clean clone of the release commit with an empty build folder, with the top's scan-enable stage: release 1.0 rebuilt with its sums, release 2.0 built, both levels' ``--record`` and ``--release`` SIGNOFF PASS (30, 31; 31, 32 checks), every own check passing, in 3 h 13 min; final netlists and DEFs byte for byte run rev2-scan-enable's, every figure in ``runs/signoff.csv`` equal
     - \+0.225 (top), +0.388 (partition)
     - 0
     - \+0.041 (top), +0.052 (partition)
     - 0
     - 0 on every deck
     - 80.5% of 4990 x 1225 um (top)
     - scan_enable.rst
   * - rev2-antenna
     - c95bcdf, b66924f
     - bsm_carrier_rev2, bsm_top_rev2
     - Release 2.0 changed against two faults found on the GDS (an antenna ratio of 235 on Metal4 at an SRAM pin of the partition with a driver counted only from the metal that joins it; TM2.bR at the top): diodes at every hardened block's pins at both levels, the partition's antenna margin stage (15%), the top's own antenna stage and its antenna margin stage (2%), the collectors 5.0 um apart; one build folder begun empty, make resumed after each fix: partition ``--record`` SIGNOFF PASS (30 checks) and ``--release`` (31) at c95bcdf; top ``--record`` SIGNOFF PASS (31) and ``--release`` (32) at b66924f, started by hand at 12 cores; every own check of ``make signoff`` passing by its own target; strict antenna deck 0 items on the partition's GDS and on the whole top's GDS (1 net at 200.17 before the top's margin stage); ``make tm2-space`` 0 pairs (release 1.0's top: the one pair of the finding)
     - \+0.182 (top), +0.255 (partition)
     - 0
     - \+0.040 (top), +0.051 (partition)
     - 0
     - 0 on every deck; strict antenna 0 items at both levels
     - 80.6% of the top core; 51.8% of the partition core
     - rev2_antenna.rst
