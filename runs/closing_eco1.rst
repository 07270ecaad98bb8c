=====================================================================
Closing run of release 1.1: one ``make signoff`` from a clean checkout
=====================================================================

The closing run of release 1.1 (run closing-1.1) signs off release 1.1 in one
piece: a clean clone of commit 1958b73 beside the project, an empty build
folder, and

.. code-block:: text

   make -j 2 signoff THREADS=10        (SIGNOFF_JOBS = 6, the default)

It started at 14:30:46 and ended at 16:37:13 (2 h 6 min) without a failure.
The target rebuilt release 1.0 at both levels, checked it against its sums,
applied the ECO, ran ``signoff run --record`` on ``bsm_carrier_eco1`` and then
on ``bsm_top_eco1``, every own check on the ECO build, and each level's
``signoff run --release`` after its own passing run. Its last line:

.. code-block:: text

   signoff: release 1.1 signed off at both levels, every own check passing, both release runs passing

The machine of this run is faster than that of the closing run of release
1.0 (4 h 4 min for the same rebuild and runs); the stage times below are not
comparable with that record's.

Stages
======

Each time is the end of the stage, from the files of the run.

.. code-block:: text

   release 1.0   bsm_carrier  synthesis 14:31, floorplan to spare cells 14:32, clock tree 14:32,
                              global route 14:34, detail route 14:39, antenna 14:42, final 14:43,
                              abstracts (one session a corner) 14:43
                 bsm_top      synthesis 14:30, floorplan 14:43, global place 14:45, clock tree 14:47,
                              global route 14:50, detail route 14:59, antenna 15:06, ECO 15:18,
                              final 15:19
   start sums    bsm_carrier/final.v and final.def OK 14:43; bsm_top/final.v and final.def OK 15:19
   release 1.1   patched sources and vectors, synthesis of the patched RTL 14:31
                 partition ECO: edit 14:43, routing and final 14:45, GDS and abstracts 14:45
                 top: release 1.0's database copied 15:19, GDS streamed again 15:20
   sign-off      bsm_carrier_eco1 --record 14:45 to 14:59, --release to 15:10 (beside the top's flow)
                 bsm_top_eco1 --record 15:20 to 16:02, --release 16:03 to 16:37
   own checks    16:03 to 16:16, beside the top's release run: flat timing, physical checks,
                 scaled IR, scan shift of both levels, memory BIST of both levels,
                 four-state reset check, hand-off views, mask comparison, ECO picture

The ECO stage printed the same lines as in run eco1 (``runs/eco1.rst``): 42
spare gates used, 42 nets routed whole, 50 branched and 13 trimmed; 92 nets
routed on Metal2 and Metal3 with 0 markers; 105 ECO nets wired with 2432 new
pieces and 19 jumpers, every pin joined; no antenna violation; 130,056 fill
shapes drawn on Metal1 to Metal3. The partition's final netlist and DEF of
release 1.1 from this run have the SHA-256 sums

.. code-block:: text

   2dc979243dcdca4802177a8adcf698f42eb765344da4a8e5621850539b38522a  build/eco1/bsm_carrier/final.v
   aae7681aca03914e10af3a623445fd26612578f78b82b3c92980c6ba2de2c020  build/eco1/bsm_carrier/final.def

Sign-off
========

.. code-block:: text

   bsm_carrier_eco1: SIGNOFF PASS bsm_carrier_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   bsm_carrier_eco1: SIGNOFF PASS bsm_carrier_eco1: 31 passed; not applicable: rebuilt, levels, faults
   bsm_top_eco1: SIGNOFF PASS bsm_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   bsm_top_eco1: SIGNOFF PASS bsm_top_eco1: 32 passed; not applicable: rebuilt, faults

The first line of each pair is the run with ``--record``, the second the
release run, which compared its figures with ``runs/signoff.csv`` (``record``:
16 of 16 items at the partition, 17 of 17 at the top). The record runs wrote ``runs/signoff.csv`` again
with no change: every figure equals run eco1's. ``frozen`` passed 13 items at
the partition and 21 at the top; the goals gave 0 cells added, removed and
moved. Figures of the record runs:

.. code-block:: text

   bsm_carrier_eco1  setup +0.318 ns (0.31765)  hold +0.020 ns (0.020324)  power 42.109 mW
                     synthesized cells 27,118 (patched RTL)  timed endpoints 19,274
   bsm_top_eco1      setup +0.160 ns (0.15993)  hold +0.036 ns (0.03597)  power 243.86 mW
                     synthesized cells 18,752  timed endpoints 59,606

The longest check was DRC: 841 s of the partition's record run and 2,555 s
of the top's.

Own checks on the 1.1 build
===========================

.. code-block:: text

   flat timing     setup +0.143 ns (slow), hold +0.020 ns (fast) in every mode; insertion 3.315 ns
                   (slow) and 1.470 ns (fast); skew over every sink 0.741 ns against 0.8 ns
   scaled IR       VDD 1.128%, VSS 0.880% at 1.25 x 175 mW (at most 2%)
   physical        partition: utilization 54.0%; 42 used cells from 14 of 28 groups; worst reach by
                   kind over the unused cells 196.7 um (nand2); share 1.38%; decap 90.4%
                   top: 81.2%; worst reach 182.6 um (any kind); share 1.48%; decap 94.3%
   scan shift      partition 4 of 4 chains, top 21 of 21
   memory BIST     partition 2 of 2, top 13 of 13
   reset check     both levels, no unknown control output after reset
   hand-off        46 views in build/eco1/handoff
   masks           both levels: Metal1 Metal2 Via1 Via2 Metal3 changed, base layers identical
   ECO picture     92 ECO nets in 2432 pieces, 42 used and 294 unused spare cells

The fix paths (``eco_paths.rpt``): setup 3.303 ns and hold 0.900 ns at the
slow corner, setup 5.639 ns and hold 0.336 ns at the fast one, as in run eco1.

Checks on bad inputs, on the same build
=======================================

``make check-physical-bad`` (commit 0cbb025, which takes the ECO partition's
sign-off report as the good IR input) ran on this build after the make
target: every expected item failed on its bad input (spare groups, reach,
share and inputs of the spoiled database, decap, the placed database's
utilization, the raised VDD drop, and the four lists of used cells), and the
list of one used gate of each kind in the 14 central groups passed every
spare rule.

Release 1.0 on the same build
=============================

``make -j 2 signoff-1.0 THREADS=10`` then ran on the same build at commit
0cbb025 (which differs from 1958b73 only in the bad case of the scaled IR
check), from 16:42 to 18:18 (1 h 36 min). Release 1.0's
databases were those rebuilt above and matched to their sums, so no layout
stage ran again; the target signed off release 1.0 on its own configurations
with the sign-off command of this machine (signoff 1.6d):

.. code-block:: text

   bsm_carrier: SIGNOFF PASS bsm_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bsm_carrier: SIGNOFF PASS bsm_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   bsm_top: SIGNOFF PASS bsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   bsm_top: SIGNOFF PASS bsm_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: release 1.0 signed off at both levels, every own check passing, both release runs passing

The release runs' ``record`` passed (16 of 16 and 17 of 17 items), the record
runs wrote ``runs/signoff.csv`` again with no change, and the own checks gave the figures of the closing run of release 1.0
(``runs/closing.rst``): flat timing setup +0.144 ns (slow) and hold +0.020 ns
(fast) in every mode, skew 0.741 ns; scaled IR 1.127% and 0.877%; spare reach
179.3 um (partition) and 182.6 um (top) to any kind, shares 1.49% and 1.48%,
decap 90.4% and 94.3%; scan shift 4 of 4 and 21 of 21 chains; memory BIST 2
of 2 and 13 of 13; the reset check; 46 hand-off views in ``build/handoff``.

``make check-physical-bad RELEASE=1.0`` then ran on the same build with
release 1.0's partition report as the good IR input (commit fed57f2): every
expected item failed on its bad input, as above.
