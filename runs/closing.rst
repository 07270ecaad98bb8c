=====================================================
Closing run: both levels from RTL to SIGNOFF PASS
=====================================================

The closing run (run closing) rebuilds both levels from RTL in an empty build
folder and signs off each, from a clean clone of commit 3e420c3 beside the
project, with

.. code-block:: text

   make -j 2 signoff THREADS=10        (SIGNOFF_JOBS = 6, the default)

It started at 17:30 and ended at 21:34 (4 h 4 min) without a failure: the
target ends with a list of the failed steps, and exits with an error, when a
level's run is not SIGNOFF PASS or an own check fails.

Stages
======

Each time is the end of the stage, from the database files of the run.

.. code-block:: text

   bsm_carrier   synthesis 17:30, floorplan, scan, grid 17:30, global place 17:32,
                 detail place 17:33, spare cells 17:33, clock tree 17:34,
                 global route 17:38, detail route 17:59, antenna 18:10, final 18:11,
                 GDS 18:11, abstracts (three corners, one session each) 18:12
   bsm_carrier   signoff run 18:12 to 18:50 (38 min), beside the top's flow
   bsm_top       synthesis 17:30 (beside the partition's flow), floorplan 18:12,
                 global place 18:18, detail place 18:19, clock tree 18:24,
                 global route 18:36, detail route 19:02, antenna 19:18, ECO 19:49,
                 final 19:51, GDS 19:52
   bsm_top       signoff run 19:52 to 21:23 (91 min)
   own checks    21:23 to 21:34: flat timing, physical checks, scaled IR, scan shift
                 of both levels, memory BIST of both levels, four-state reset
                 check, hand-off views

The partition took 43 minutes from RTL to its abstracts, and the top 100
minutes from its floorplan to its GDS.

Repeatability
=============

Both levels came out identical to the builds that were signed off before
at the same settings: the partition's final netlist is byte for byte that of
commit 8cd5558, and the top's final netlist, DEF and SPEF are those of run
top-enable (commit 144818b); the top's stage reports from the clock tree to
the ECO equal that run's line for line. The GDS files differ only in their
date stamps. The layout picture of the README, drawn again from this run's
final database, is the same file. ``--record`` wrote both levels' figures
to ``runs/signoff.csv``, which did not change.

The final databases hold 29,226 instances in the partition and 28,718 at
the top (1,643 antenna diodes and 1,008 clock leveling stages among them),
fill and decap not counted.

Sign-off
========

``signoff run signoff/bsm_carrier.toml -j 6 --record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  lvs          10 of 10 items passed, 744 s
   PASS  routing      6 of 6 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 2256 s
   figures: synth_cells=27042 die_area_um2=9.7847e+05 cell_area_um2=3.6891e+05 power_mw=42.047
            setup_slack_ns=0.31785 hold_slack_ns=0.020074 timed_endpoints=19274
   SIGNOFF PASS bsm_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/bsm_top.toml -j 6 --record``, which read the
partition's passing run on the same GDS file and took the partitions as
black boxes in DRC and LVS:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  clocks       32 of 32 items passed, 702 s
   PASS  routing      6 of 6 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1910 s
   PASS  lvs          11 of 11 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 3654 s
   PASS  drc          3 of 3 items passed, 5412 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=18752 die_area_um2=6.287e+06 cell_area_um2=5.6943e+05 power_mw=243.98
            setup_slack_ns=0.15993 hold_slack_ns=0.03597 timed_endpoints=59606
   SIGNOFF PASS bsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every other check of both runs passed as well (design, size, structure,
placement, antenna, grid, bench, equiv, crossings, coverage, parasitics,
electrical, slack, corners, macros, constrained, exceptions, sdc, power,
rtl). The lock check compared the limits with the locked copy and passed at
both levels.

Own checks
==========

.. code-block:: text

   flat timing, slow   setup +0.144 ns, hold +0.145 ns in func, bist and capture; shift setup +0.683 ns
                       insertion 3.315 ns over 10,839 sinks (limit 5.1 ns)
                       skew over every sink 0.741 ns (limit 0.8 ns), registers alone 0.473 ns
                       skew inside each partition 0.240 ns (limit 0.35 ns)
   flat timing, fast   setup +2.465 ns, hold +0.020 ns in every mode
                       insertion 1.470 ns, skew over every sink 0.333 ns, registers alone 0.219 ns
   check-physical      partition 54.0%, 28 spare groups, reach 166.7 um, 1.49%, decap 90.4%
                       top 81.2%, 43 spare groups, reach 181.9 um, 1.48%, decap 94.3%
   check-ir-scaled     VDD 0.598% + 0.529% = 1.127%, VSS 0.341% + 0.535% = 0.877%
                       at 1.25 x 175 mW (limit 2%)
   scan-shift          partition 4 of 4 chains (376 flops each); top 21 of 21
   bist-final          partition 2 of 2 SRAMs (done 2,567 cycles after the start);
                       top 13 of 13 through the TAP (done 2,814 cycles after the request),
                       from random and from all-one starts
   xcheck              no unknown control output after reset at either level
   handoff             42 views in build/handoff

The hand-off views of this run held no abstract of the top. The LEF and
the three Liberty views of ``bsm_top`` were added to ``make handoff`` after
the run (``scripts/handoff/top_abstract.tcl``), and ``make handoff`` then
wrote them from this run's final databases in the same build folder: 46
views, the new ones checked (330 pins, obstructions on seven layers less 338
pin shapes, 328 signal pins with arcs in each view, ``core_clk`` tree
latency 3.152, 2.043 and 1.422 ns at the slow, typical and fast corners).
``make handoff-bad`` then saw each hand-off check fail on its spoiled input,
the four new cases of the top's abstract among them.

What failed on the way
======================

Nothing failed in this run. Its trial from a clean clone outside the project
folder, stopped before its end, had read the lock check as not applicable
because the locked limits were not beside that clone; this run was made
from a clone beside the project so that the check compared them.

Release runs
============

``signoff run signoff/bsm_carrier.toml -j 4 --release --out
build/release/bsm_carrier`` on this build, from 19:10 to 19:52 beside the
top's flow: SIGNOFF PASS, 30 passed (the record check compared the figures
with ``runs/signoff.csv`` and passed 16 of 16); not applicable: frozen,
rebuilt, levels, faults. DRC took 1,902 s.

``signoff run signoff/bsm_top.toml -j 6 --release --out build/release/bsm_top``
on this build, from 21:23 to 22:20, beside the own checks of the closing run:
SIGNOFF PASS, 31 passed (record 17 of 17 against ``runs/signoff.csv``);
not applicable: frozen, rebuilt, faults. DRC and LVS read the partition's
passing release run (``build/release/bsm_carrier/report.json``) on the same
GDS file and took the partitions as black boxes; DRC took 3,434 s. The
figures equal those of the closing run's sign-off (setup +0.160 ns, hold
+0.036 ns, 244 mW). While it ran, the clone also held copies of the hand-off
scripts of the top's abstract, not yet committed; the run lists none of them
among its inputs.
