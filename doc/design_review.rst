=====================
BSM design review
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each finding below gives the
failing case, its severity, the fix in the specification and the bench run or
flow run that covers it. Bench runs are named ``LEVEL:+test=NAME`` after the
plusargs of the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames of 2,048 symbols, carrier 0 leading carrier 1 by 500, reset
       released 100 symbols after carrier 0's marker: a first-marker rule pairs
       frame k with frame k-1.
     - High
     - Frames longer than 1,008 symbols; each head marker waits at most 504
       cycles and is then dropped with its frame (the protocol model showed
       that a limit of exactly 500 never pairs carriers 500 symbols apart when
       their FIFO phases differ).
     - ``bsm_top:+test=skew`` (reset released 12 symbols after the leading
       marker at 500 symbols of skew), ``bsm_top:+test=acquire`` (carriers
       enabled one by one); ``align_pipeline.m``
   * - R2
     - A registered ready on the LLR handshake loses or repeats a beat, or
       drops the rate to 25.6 LLRs per cycle.
     - High
     - Credit interface with fixed latency and an eight-entry receive buffer.
     - ``bsm_top:+test=workload`` (32 LLRs per cycle) and
       ``bsm_top:+test=skew`` at 500 symbols of skew, where a lost or repeated
       beat fails the exact LLR comparison
   * - R3
     - The aligned frame count starts at acquisition, which the framer cannot
       see, so ``F`` lands on different frames.
     - High
     - ``ldpc_frame`` carries the aligned frame number of every codeword.
     - ``bsm_top:+test=ratio`` (first codeword at the new ratio has
       ``ldpc_frame`` = ``F``)
   * - R4
     - A ratio change is accepted after the leading carrier has passed frame
       ``F``, which it then demaps with the old constellation.
     - High
     - Frame stamps at each partition's input, translation by base stamps,
       ``F`` at least two frames ahead, late flag in the partition.
     - ``bsm_top:+test=ratio`` at 500 symbols of skew; ``bsm_carrier:+test=switch``;
       ``ratio_messages.m``
   * - R5
     - A reset in mid-packet leaves the decoder taking data words as headers.
     - High
     - Sync pattern and CRC-8 in the header, closing CRC-32, writes only after
       the CRC passes, hunting for a valid header, rejected-packet counter.
     - ``bsm_top:+test=config``, ``bsm_top:+test=resets``
   * - R6
     - Padding a short codeword holds the pops for up to 68 cycles and
       overflows the leading carrier's FIFO.
     - Medium-high
     - No padding; a partial codeword at a marker is discarded and counted;
       nothing holds the pops after alignment.
     - ``bsm_top:+test=marker_loss`` (a carrier's lost marker costs its frame
       through the alignment loss; no other carrier overflows)
   * - R7
     - The datapath is enabled during BIST, or BIST overwrites rows waiting for
       a stalled decoder.
     - Medium
     - BIST only when disabled and drained, enable refused during BIST, enables
       held low around BIST_EN changes, pointers reset after BIST,
       acknowledged TAP requests.
     - ``bsm_top:+test=bist``, ``bsm_top:+test=bist_reset``
   * - R8
     - The south band cannot be fed from the north taps within the top's 0.8%
       share of the IR-drop limit.
     - High
     - Eight 20 um TopMetal1 feed-through columns per rail in each partition
       and a TopMetal2 collector along the north edge.
     - Sign-off ``ir``: the partition reads 0.115% and the top 0.42% (VDD)
       and 0.43% (VSS) at the workload; ``make check-ir-scaled`` 1.127% and
       0.877% for both levels at 1.25 times full load (run closing)
   * - R9
     - A prefetch buffer of four entries against a five-cycle read loop gives
       0.8 rows per cycle.
     - Medium
     - Six entries, with the loop stated in the specification.
     - ``bsm_top:+test=workload`` (``FIGURE llrs_per_cycle``)
   * - L1
     - Reset synchronizers on the scan chain reset their regions during shift.
     - Low
     - ``rst_n`` pin replaces their output in ``test_mode``.
     - ``make scan-shift-carrier`` and ``make scan-shift-top`` on the final
       netlists: 4 of 4 and 21 of 21 chains shift (run closing)
   * - L2
     - Multi-bit TAP control and status crossed bit by bit.
     - Low
     - Four-phase request and acknowledge with held data.
     - Sign-off ``crossings``; ``bsm_top:+test=bist``
   * - L3
     - Gaps of 19 um between the top's SRAMs.
     - Low
     - Pin strip cut to 0.6 mm, gaps of at least 40 um.
     - Floorplan check in CI
   * - L4
     - Rotated partition SRAMs leave on Metal2 against its preferred direction.
     - Low
     - Stacked placement as the fallback if pin access fails at global route.
     - Run carrier_route: global route without overflow and detailed route
       without markers, with both SRAMs rotated
   * - L5
     - SRAM inputs need about 0.7 ns of hold padding.
     - Low
     - Counted in the instance budget.
     - Run carrier_route: hold +0.020 ns at the fast corner in the partition;
       run closing: hold +0.036 ns at the top's sign-off and +0.020 ns in flat
       timing across both levels, SRAM inputs included

2 Cases from the second review
==============================

A second reading of the plan worked five more cases through it. The rules that
resolve them are part of the specification and the interface reference.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With legal skew (one carrier 300 symbols ahead), a timed-out marker
       leaves a backlog of 500 entries in the FIFO that never drains, so the
       carriers never align.
     - High
     - A timed-out carrier is flushed at once (FIFO, receive buffer and
       credits) and resumes at its next marker; an alignment loss flushes all.
     - ``bsm_top:+test=acquire``
   * - S2
     - At full load with ``N`` = 4,096, the whole-length rule drops every third
       codeword (21 LLRs per cycle).
     - High
     - A codeword starts when its first row is free; one that reaches an unread
       row is discarded and counted.
     - ``bsm_top:+test=workload``
   * - S3
     - ``F`` 32 or more frames ahead aliases on the 5-bit stamp and is applied
       32 frames early.
     - High
     - ``F`` accepted only 2 to 15 frames ahead; the partition's late check uses
       a window of 1 to 15.
     - ``bsm_top:+test=ratio``, ``bsm_carrier:+test=switch``
   * - S4
     - A reset of one clock domain alone makes the toggle crossing show a
       false BIST request.
     - Medium
     - Four-phase request and acknowledge idling at reset values; a request
       already high after a core reset is acknowledged without acting.
     - ``bsm_top:+test=bist_reset``
   * - S5
     - After skewed traffic the leading FIFO never drains, so BIST is refused
       and a restart pairs old symbols with new ones.
     - Medium
     - Disabling sends the complete codewords and discards FIFOs, receive
       buffers and the partial codeword; enabling starts a new acquisition.
     - ``bsm_top:+test=drain``

3 Protocol model findings
=========================

The Murphi models of the alignment and ratio-change protocol found the cases
below in the plan's rules. Each became a rule of the specification and a bench
check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - M1
     - With the wait limit equal to the 500-symbol skew, carriers whose FIFO
       phases differ by one cycle never pair, and nothing is flagged.
     - Wait limit of 504 cycles.
     - ``bsm_top:+test=skew`` at 500 symbols; ``align_pipeline.m``
       (``skew_at_limit`` fails, ``limit_above_skew`` passes)
   * - M2
     - A frame no longer than the skew plus the wait limit plus one can be
       paired with the neighbouring frame of another carrier.
     - Frames of more than 1,008 symbols in the framing contract.
     - ``align_pipeline.m`` (``long_timeout``); every top bench run uses
       frames of more than 1,008 symbols
   * - M3
     - Two accepted ratio changes for one carrier lose the first, because the
       partition keeps one pending switch.
     - One change in flight: a RATIO write is refused until the aligned count
       reaches the frame of the change before it.
     - ``bsm_top:+test=ratio``; ``ratio_messages.m``
       (``overlapping_changes``)
   * - M4
     - A RATIO write committed before the previous one is answered has no
       defined outcome.
     - The decoder commits a RATIO write only after the previous answer.
     - ``ratio_messages.m`` (``unanswered_request``)
   * - M5
     - A pairing and a timeout in the same cycle: the timeout first flushes a
       carrier that could have paired.
     - The pairing wins.
     - ``bsm_top:+test=skew``; ``align_pipeline.m`` (``timeout_first``)

4 Release 1.1 plan
==================

The plan of release 1.1 (the code 10000 written as 10001, made in metal on the
partition's spare cells with release 1.0's base layers kept) was read against
the RTL, the flow and the sign-off's ``frozen``, ``equiv`` and ``rtl`` checks.
Each finding below was fixed in the plan before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1
     - Editing ``rtl/`` makes a clean ``make signoff`` synthesize the new RTL
       for the "1.0" partition, so the ECO's start is not release 1.0 and the
       base-layer comparison means nothing.
     - High
     - ``rtl/``, the model, the benches and the flow stay as released. The
       RTL, model and bench changes are patches in ``eco/eco1/`` that make
       applies to a copy, and the ECO stage starts only when release 1.0's
       final netlists and DEFs match their committed SHA-256 sums.
     - The sum check (``build/eco1/*_start.ok``) in ``make signoff``; run
       eco1 rebuilt release 1.0 from an empty build folder and matched all
       four sums
   * - ECO2
     - A bench case for every lane cannot be written: lane 7 never carries
       10000, so a fix there would be gates that no test reaches.
     - Medium
     - The specification (section 11.1) derives the lanes and modulations
       that can give 10000, and the fix is made on lanes 0 to 6 only.
     - ``bsm_carrier_eco1:+test=range`` drives every reachable case and fails
       on release 1.0's RTL (``make range-bad``, in CI); the mutant draw of
       ``make test``
   * - ECO3
     - The spare-input rule of ``make check-physical`` needs every spare
       input tied, which the ECO undoes, and reach would still count the used
       cells.
     - Medium
     - The ECO writes its list of used cells. The check skips them in the
       tie-off rule and measures reach (per kind) and share over the unused
       cells.
     - ``make check-physical`` on the 1.1 build; the used-list cases of
       ``make check-physical-bad``
   * - ECO4
     - The spare stage set ``dont_touch`` on the spare gates, tie cells and
       tie nets, so disconnecting an input stops the ECO script.
     - Medium
     - The ECO clears it on the chosen cells and their tie nets, and sets it
       again on what stays spare.
     - The ECO stage (``flow/eco1/edit.tcl``, ``flow/eco1/final.tcl``) in
       ``make signoff``
   * - ECO5
     - Release 1.0 and 1.1 share the build paths: the top's configuration,
       flat timing, the physical checks and the hand-off would read the 1.0
       partition, a change of its views would rerun the top's layout, and the
       top's ``levels`` check would read a run on another GDS.
     - High
     - The ECO writes to ``build/eco1/`` and has its own sign-off
       configurations. The 1.1 top is release 1.0's top database with the ECO
       partition's views, its GDS streamed again from release 1.0's DEF.
     - The top's ``frozen`` check (netlist and every layer kept) and its
       ``levels`` check on the ECO partition's run, in run eco1 and in the
       closing run of release 1.1
   * - PWR1
     - A partition clock leaf downsized passes the partition's own checks but
       makes its latest registers later in all four copies, and the skew over
       every sink of the block reaches the requirement.
     - High
     - Release 1.2 keeps the partition's clock tree as it is: the ECO holds
       every cell on a clock net, and clock power is recovered only at the
       top, where flat timing judges each change.
     - The partition's ``frozen`` check with ``clock_tree`` in the sign-off of
       ``bsm_carrier_eco2``; ``make flat-timing`` on the 1.2 build, skew over
       every sink at both corners
   * - PWR2
     - Delay cells matched to leveling stages at the slow corner arrive early
       at the fast corner, and fast hold fails in every mode.
     - High
     - A change to a leveling stage or a clock leaf is kept only where every
       sink below it stays within 10 ps of release 1.1 at slow and at fast
       (``flow/eco2/leveling.tcl``, the leaf lever of ``flow/eco2/edit.tcl``),
       timed on the sign-off's parasitics of each corner. No hold buffer was
       added.
     - The edit's own check at each change (``reports/edit.rpt``, and the
       leveling table of the top's edit log: worst group +9.3 ps slow and
       -9.9 ps fast); ``make group-latency`` (every top sink at slow and fast
       against 1.1, by group) and ``make flat-timing`` in every mode at both
       corners on the 1.2 build. The top's changes did not route, so the 1.2
       top keeps release 1.1's database and the table shows no shift
       (``runs/eco2.rst``).
   * - PWR3
     - The partition's workload is a third below full load, and the top
       counts each partition at that figure, so a saving in logic that idles
       at 256-QAM would meet the goals without lowering full-load power.
     - Medium
     - The partition's power is taken over the 256-QAM section of its
       workload (vector cycles 2090 to 6589), release 1.1 is measured again
       the same way, and both goals are 5% below that baseline.
     - ``make power-baseline`` (``signoff run --only power`` with the window on
       the 1.1 partition and the top), the window in ``bsm_carrier_eco2`` and
       the top's total with its partitions at that figure

5 Release 2.0 plan
==================

The plan of release 2.0 (release 1.1's function rebuilt in all layers with
both levels' clock trees designed for power, at least 5% below release 1.1
at full load) was read against the power breakdown, the clock-tree scripts,
the kit's Liberty at three corners, the make files and the sign-off's
``[frozen]`` rules. Each finding below was fixed in the plan before the
release was built; the covers name the runs of the release record
(``runs/rev2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REV1
     - Each SRAM's clock chain is aimed at the partition pin plus the
       partition's mean register latency, while the skew over every sink is
       set by the latest register; a cheaper partition tree spreads its
       registers further, and the skew over every sink goes over 0.741 ns.
       The chains were also counted in 0.12 ns stages where a stage is about
       0.10 ns at slow.
     - High
     - The partition's latest register latency is written beside the mean
       (``flow/rev2/abstract.tcl``, ``bsm_carrier_CORNER.latest``). The
       top's SRAM chains aim 0.58 ns before the latest of the top's
       registers and of each partition pin plus that latest latency, counted
       at 0.10 ns a stage and then topped up one stage at a time until the
       measured arrival is within 50 ps of the aim
       (``flow/rev2/top_clock_tree.tcl``). The SRAM read paths are timed
       again by both levels' sign-off and by flat timing.
     - ``make flat-timing RELEASE=2.0`` (skew over every sink at both
       corners), ``make group-latency-rev2`` (every top sink against release
       1.1, by group) and the top's sign-off run ``bsm_top_rev2``. Run rev2:
       skew over every sink 0.657 ns slow and 0.259 ns fast, the SRAMs the
       earliest sinks at 2.883 ns slow; top hold +0.041 ns, flat setup
       +0.294 ns
   * - REV2
     - A clock gate's enable from a port or a partition pin is timed from the
       registers' mean arrival but captured at the gate's clock pin; smaller
       leaves below the gate move the registers later against the gate and
       take the worst flat setup path (+0.143 ns at release 1.1) under
       +0.10 ns.
     - High
     - A gate whose enable is reached from an input port or a partition's
       output through logic alone keeps ``sg13g2_buf_16`` below it, so its
       branch keeps its delay (the output gate and the 32 receive-entry gates
       at the top, none in the partition); setup repair in 2.0's clock-tree,
       downsizing, routing and ECO stages keeps a 0.12 ns margin.
     - Both levels' sign-off timing and ``make flat-timing RELEASE=2.0`` in
       every mode at both corners, with the worst paths of releases 1.1 and
       2.0 listed side by side (``make worst-paths``). Run rev2: ``ldpc_ready``
       to the output gate +0.476 ns at slow (release 1.1: +0.160 ns), worst
       flat setup +0.294 ns (a BIST path)
   * - REV3
     - The repair settings of releases 1.0 and 1.1 live in scripts whose
       content make stamps; changing them rebuilds release 1.0 with other
       results, its sums fail, and ECO 1 and both earlier sign-off targets
       stop at their start checks.
     - Medium
     - Release 2.0 has its own stage scripts (``flow/rev2/``), make file
       (``mk/rev2.mk``) and build folder (``build/rev2/``); the scripts of
       releases 1.0 and 1.1 are not changed, and 2.0 runs release 1.0's
       unchanged scripts where it uses them. ECO 2's downsizing and buffer
       removal run as 2.0's own stage before global routing.
     - Release 1.0's sums checked against the build that release 2.0 reads
       (``eco1: bsm_carrier is release 1.0``, ``eco1: bsm_top is release
       1.0``), in ``runs/rev2.rst``: both held on the rev2 build, begun
       empty, and release 1.1's sums too
   * - REV4
     - The ``[frozen]`` starts and the reused top placement read release 1.0's
       databases, which a clean ``make signoff`` of 2.0 alone would not have,
       and a check that cannot run fails.
     - Medium
     - ``make signoff`` builds release 1.0 first and checks its sums (the
       top's placed database is copied only after that check), the
       ``[frozen]`` starts are release 1.0's final databases, and 2.0 builds
       in ``build/rev2/``. The top's record run waits for the partition's
       release run, so that no release run overlaps the top's DRC.
     - The sign-off runs of ``bsm_carrier_rev2`` and ``bsm_top_rev2``
       (``frozen`` passes against release 1.0's databases, built in the
       same folder by ``make signoff`` from empty); the whole ``make -j 3
       signoff THREADS=10`` in one piece on a clean clone of the release
       commit 9090dfb with an empty build folder, which passed in 2 h 36 min
       (run rev2-onepiece, ``runs/rev2.rst``)
