=============================================
Scan enable and test mode: budget and tree
=============================================

This record covers the runs that gave ``scan_en`` and ``test_mode`` a timed
budget at both levels of release 2.0 and rebuilt the top's scan-enable tree
(runs scan-enable-probe, scan-enable-before, rev2-scan-enable,
rev2-scan-enable-onepiece and old-releases-shift).

What the constraints did before
===============================

The integration datasheet (section 5) gave ``scan_en`` and ``test_mode`` 1.0
ns outside against ``core_clk`` in ``func``, ``bist`` and ``capture``, and the
top's interface constraints set that input delay. Every sign-off mode at both
levels held both ports by case analysis, and the top's flow constraints left
their setup out (``set_false_path -setup -from [get_ports {scan_en
test_mode}]``). No mode, corner or own check timed a change of either pin.

The constraints now
===================

``scan_en``
   Timed in the shift mode at both levels, with the 10 ns outside that every
   port has there against the 40 ns shift clock: its fall before the launch
   edge of an at-speed capture and its rise after the capture edge, into
   every scan flop's and clock gate's SCE and the partitions' ``scan_en``
   pins, across both arcs of each scan mux. Into the TAP's scan flops, which
   shift on ``tck``, the change is bounded to 40 ns from the ``core_clk``
   edge by ``set_max_delay 40.0 -ignore_clock_latency -from [get_ports
   scan_en] -to [get_clocks tck]``, in place of the one-period bound between
   the clocks; its hold there is left out with the crossing's. Held low by
   case analysis in ``func``, ``bist`` and ``capture``.

``test_mode``
   Static: it changes only while ``rst_n`` is low, when both inputs of each
   reset synchronizer's bypass mux hold the reset asserted, and is held by
   case analysis in every mode. Timed at speed it cannot be met (below).

The top's interface constraints no longer give either pin a budget at speed
(a zero input delay gives them a clock for the flow's hold repair), and the
integration datasheet's row says "held" and "static". With ``scan_en`` free in
shift, the crossing check found the reset bypass's crossings from ``rst_n``
in shift as well as in capture (1,504 in the partition on the first run), so
the ``other`` crossing entry of both levels names both modes. The crossing
check takes the scan enable as 0 and finds no crossing for it.

The capture mode's file is a variable of both sign-off configurations
(``capture_sdc``), so that a run with ``-D`` can time another capture:
``tests/cases/scan_enable/bsm_top_capture_1ns.sdc`` frees both pins in
capture at the old 1.0 ns, and ``bsm_carrier_capture_4p5ns.sdc`` at the
partition's 4.5 ns.

The check failing before the mend
=================================

scan-enable-probe
   ``signoff run ... --only timing`` on release 1.0's routed top (the same
   scan-enable network as release 2.0's, whose top is release 1.0's placed
   top), with these constraints, from a copy of ``bsm_top_rev2.toml`` that
   names release 1.0's databases: **SIGNOFF FAIL**, ``setup/shift/slow``
   -36.41 ns, ``scan_en`` to ``u_datapath/u_output/ldpc_data[153]`` SCE,
   2,627 of 14,790 endpoints missing; typical -11.565 ns, 1,024 endpoints.

scan-enable-before
   Release 2.0's routed top as run rev2 built it (this build's ``12_eco.odb``
   through release 1.0's final stage into a scratch folder), timed by the same
   command with a copy of ``bsm_top_rev2.toml`` that names it:

   .. code-block:: text

      shift, 10 ns outside, 40 ns (the present constraints)
        FAIL setup/shift/slow   -37.608 ns  scan_en to u_datapath/u_output/ldpc_data[153] SCE
                                            2,651 of 14,790 endpoints miss
        FAIL setup/shift/typ    -12.229 ns  1,099 endpoints miss
        pass setup/shift/fast    +3.273 ns
      capture with -D capture_sdc=tests/cases/scan_enable/bsm_top_capture_1ns.sdc
      (the old datasheet figure, 1.0 ns at speed)
        FAIL setup/capture/slow    -61.09 ns  scan_en, 4,671 of 14,794 endpoints miss
        FAIL setup/capture/typ     -35.711 ns 4,161 endpoints
        FAIL setup/capture/fast    -20.209 ns 3,718 endpoints
        FAIL recovery/capture/slow  -0.731 ns test_mode to u_cfg_decoder/word[23] RESET_B,
                                              23 of 4,650 endpoints
        FAIL sdc input_delay/capture: scan_en, test_mode: no [[timing.port]] gives input_ns

   On the worst path the change reached the SCE pin 66.66 ns after the pin at
   the slow corner (shift report), through the pin's delay cell and buffer and
   then 135 ``sg13g2_buf_1`` one after another. The flow leaves the setup of
   ``scan_en`` out, and its repair had served the pin's 4,737 loads by fanout
   alone: 731 ``sg13g2_buf_1`` (with five ``buf_8`` and one ``buf_2``) in
   strings from one group of eight loads to the next.

The partition
   ``bsm_carrier_rev2`` with ``-D
   capture_sdc=tests/cases/scan_enable/bsm_carrier_capture_4p5ns.sdc``
   passes every timing check: its flow constraints time ``scan_en`` and
   ``test_mode`` at speed with 4.5 ns outside, and its repair met them
   (``scan_en`` setup +0.177 ns at slow, ``test_mode`` recovery +0.205 ns and
   removal +0.119 ns at fast). In shift, ``scan_en`` setup has +27.159 ns.
   The partition needs no change of layout.

The mend: a scan-enable stage on the routed top
===============================================

``flow/rev2/top_scan_enable.tcl`` runs after the top's ECO stage and before
its final stage (``make`` builds it as ``12_scan_enable``). It keeps the
pin's delay cell and buffer, takes out the 737 cells behind them, and drives
the 4,737 loads (4,650 scan flops, 78 clock gates, the four partitions' pins,
with the five antenna diodes on those nets kept beside the input each
guards) from a tree built by location: groups of at most eight loads by
recursive bisection, a buffer at the member nearest each group's centre,
sized by the group's span, and so up to one root buffer. The first build of
the stage let the placer move 420 other cells, six of whose nets then broke
an antenna ratio, and ``repair_antennas`` failed on a full row (DPL-0036); the
stage now locks every cell that stood before it while the new ones are
legalized, and puts diodes of its own at the inputs of any net over a ratio
(none was needed on the build below). Its first full build then left each
net into a partition's clock pin with a Metal4 piece in the partition's
obstruction: 12 shorts in the top's sign-off routing check, whose other
finished checks passed (slack, clocks, constrained, exceptions, sdc,
crossings, electrical, LVS, IR and more). The stage now routes those nets
again in its own session, which keeps clock nets on Metal2 and up, as the
ECO stage does.

The stage's report (``build/rev2/bsm_top/reports/scan_enable.rpt``),
timed by the stage itself on wires extracted from its saved database, in
the shift mode: for each corner the worst setup slack of the ``core_clk``
paths and of the bound into the TAP's flops, then the worst hold slack.

.. code-block:: text

   before (routed, extracted, sign-off capacitance scale, shift mode)
   slow setup slack  -37.721 ns at u_datapath/u_output/ldpc_data[153]$_DFF_PN0_/SCE
   slow setup slack   13.788 ns at u_jtag_tap.dr[39]$_DFFE_PN0P_/SCE
   slow hold  slack    1.181 ns at u_cfg_decoder/word[14]$_DFF_PN0_/SCE
   fast setup slack    3.237 ns at u_datapath/u_output/ldpc_data[159]$_DFF_PN0_/SCE
   fast setup slack   23.661 ns at u_jtag_tap.dr[39]$_DFFE_PN0P_/SCE
   fast hold  slack    0.402 ns at u_cfg_decoder/word[14]$_DFF_PN0_/SCE
   slew violations 0, capacitance violations 0, fanout violations 0
   after
   slow setup slack   23.124 ns at u_jtag_tap.shadow[12]$_DFF_PN0_/SCE
   slow setup slack   24.190 ns at u_carrier0/scan_en
   slow hold  slack    2.066 ns at u_mbist.state[2]$_DFF_PN0_/SCE
   fast setup slack   27.148 ns at u_jtag_tap.shadow[12]$_DFF_PN0_/SCE
   fast setup slack   27.510 ns at u_carrier0/scan_en
   fast hold  slack    0.809 ns at
        u_datapath/u_receive3.gen_entry[2].value[18]$_DFF_PN0_/SCE
   slew violations 0, capacitance violations 0, fanout violations 0
   737 cells taken out (sg13g2_buf_1 731 sg13g2_buf_8 5 sg13g2_buf_2 1); 681 buffers in
        5 levels (sg13g2_buf_2 580 sg13g2_buf_8 11 sg13g2_buf_4 87 sg13g2_buf_16 3); 0
        delay cells at the root
   4737 loads (sg13g2_sdfrbpq/SCE 4650 sg13g2_slgcp/SCE 78 sg13g2_antennanp/A 5
        bsm_carrier/scan_en 4); 681 cells new or moved; 23 nets routed again

At speed after the mend
=======================

The old datasheet figure, timed on the mended layout by the same command
(``-D capture_sdc=tests/cases/scan_enable/bsm_top_capture_1ns.sdc --only
timing``), on the stage's first full build:

.. code-block:: text

   FAIL setup/capture/slow     -0.118 ns  scan_en to u_jtag_tap.state[3] SCE, through the
                                          one-period bound between core_clk and tck; 80 of
                                          14,794 endpoints miss
   FAIL recovery/capture/slow  -0.471 ns  test_mode to u_cfg_decoder/word[23] RESET_B,
                                          23 of 4,650 endpoints
   worst path from scan_en to a core_clk endpoint at slow: +0.362 ns (u_carrier2's pin)

So at speed ``scan_en`` would now reach every ``core_clk`` scan flop and
partition pin with 0.36 ns to spare, but not the TAP's flops within one
``core_clk`` period, and ``test_mode`` cannot release the resets at speed.
Neither change at speed is signed off: the datasheet gives ``scan_en`` the
shift cycle and ``test_mode`` no change outside reset.

Sign-off of release 2.0 (run rev2-scan-enable)
==============================================

One build folder, begun empty at aeb43ca, on which ``make -j 3 signoff
THREADS=10`` ran from 22:51 on 2026-12-23 and was run again after each fix
(295742f: the crossing entries; 3f74639, 4d744eb and e6cd749: the stage);
make redid only the stages and runs whose inputs had changed. Release 1.0's
sums held on it at both levels, and release 1.1 was rebuilt on it for the
baseline, tree and mask comparisons. The inputs are those of commit e6cd749.
The last of these runs took 1 h 36 min; the lines that it printed are in
``runs/rev2_scan_enable.txt``.

.. code-block:: text

   bsm_carrier_rev2 --record   SIGNOFF PASS, 30 checks
   bsm_carrier_rev2 --release  SIGNOFF PASS, 31 checks
   bsm_top_rev2 --record       SIGNOFF PASS, 31 checks (212.036 mW against 240.662 mW)
   bsm_top_rev2 --release      SIGNOFF PASS, 32 checks
   own checks                  every one passing: flat timing, physical checks, scaled IR,
                               scan shift, BIST, xcheck, hand-off (49 files), tree pictures
                               and reports, masks, latency by group
   make                        "signoff: release 2.0 signed off at both levels, every own
                               check passing, both release runs passing", exit status 0

Figures of the top's sign-off against run rev2's (``runs/signoff.csv``):

.. code-block:: text

                          rev2          rev2-scan-enable
   power_mw               212.049       212.036
   setup_slack_ns         +0.2937       +0.2253   u_mbist.check_expect to u_mbist.fail[1], every
                                                  mode at slow (the clock trunk's nets are routed
                                                  again by the stage, as by the ECO stage)
   hold_slack_ns          +0.0406       +0.0411
   cell_area_um2          519,735       521,223
   wire_length_um         2,449,070     2,440,400
   timed_endpoints        59,606        64,338    the shift mode times scan_en's paths
   excepted_endpoints     19,800        20,268
   max_delays_ns          20.018        60.018    the 40 ns bound into the TAP's flops
   exceptions             36            36        one case analysis fewer, one max delay more

The partition's figures are run rev2's except exceptions (16 to 15) and
timed endpoints (19,274 to 20,790), which follow its shift mode.

In the top's sign-off the shift mode's worst setup path from ``scan_en`` to
a ``core_clk`` endpoint has +23.844 ns at slow (``u_carrier2``'s pin; the
shift mode's worst setup of all is ``rst_n``'s bound, +5.125 ns). Flat
timing across both levels (``make flat-timing``): setup +0.225 ns and hold
+0.110 ns at slow, +2.560 ns and +0.041 ns at fast, in every mode; shift
+0.855 ns at slow (``trst_n``'s bound); insertion 3.541 and 1.507 ns, skew
over every sink 0.652 and 0.263 ns, the latest register 1.985 ns after its
partition pin. Scaled IR 0.618% (VDD) and 0.494% (VSS). Top utilization
80.5%, decap 94.2% of the free row area (95.0% at run rev2: the stage puts
back fill where its cells left room), spare reach 186.6 um to any kind,
share 1.62%. Scan shift through 21 of 21 chains and BIST on 13 of 13 SRAMs
pass on the final netlists.

``runs/rev2_top_scan_enable.png`` (``make rev2-scan-enable-picture``) draws
the tree from the final database: 580 ``buf_2``, 88 ``buf_4`` (87 of the
tree's and the pin's own), 11 ``buf_8`` and 3 ``buf_16`` over 4,728 loads,
the pin's delay cell drawn as drive 1.

The one-piece build (run rev2-scan-enable-onepiece)
===================================================

A clean clone of 993a1ab, the release commit, with an empty build folder
ran ``make -j 3 signoff THREADS=10`` under ``/usr/bin/time -v`` from 04:47
to 08:00 on 2026-12-24 (3 h 12 min 44 s on the 15 cores, a 13-minute CI run
beside it for part of the time; largest process 9.19 GB; exit status 0).
The lines that make printed are in ``runs/rev2_scan_enable_onepiece.txt``;
the sign-off command's own last lines were:

.. code-block:: text

   bsm_carrier_rev2: SIGNOFF PASS bsm_carrier_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   bsm_carrier_rev2: SIGNOFF PASS bsm_carrier_rev2: 31 passed; not applicable: rebuilt, levels, faults
   bsm_top_rev2: SIGNOFF PASS bsm_top_rev2: 31 passed; not applicable: rebuilt, faults, record
   bsm_top_rev2: SIGNOFF PASS bsm_top_rev2: 32 passed; not applicable: rebuilt, faults
   signoff: release 2.0 signed off at both levels, every own check passing, both release runs passing

It rebuilt release 1.0 at both levels and matched its sums (``eco1:
bsm_carrier is release 1.0``, ``eco1: bsm_top is release 1.0``), built
release 2.0 with the scan-enable stage, and ran every own check. Against
run rev2-scan-enable:

.. code-block:: text

                                     rev2-scan-enable   rev2-scan-enable-onepiece
   final.v, final.def (both levels)  SHA-256 as below   the same bytes
   final.gds (both levels)           -                  every GDS record equal but the
                                                        library's and each cell's dates
                                                        (BGNLIB, BGNSTR)
   runs/signoff.csv, both levels     as committed       every figure written again equal
   top power                         212.036 mW         212.036 mW
   top setup, hold                   +0.2253, +0.0411   +0.2253, +0.0411 ns
   partition setup, hold             +0.3882, +0.0517   +0.3882, +0.0517 ns
   scan_en in shift at the top       +23.844 ns         +23.844 ns (u_carrier2's pin)
   scan_en in shift, partition       +27.159 ns         +27.159 ns
   flat setup, hold (slow / fast)    +0.225, +0.041     +0.225 (slow), +0.041 ns (fast)
   insertion, skew (slow / fast)     3.541 / 1.507,     3.541 / 1.507,
                                     0.652 / 0.263 ns   0.652 / 0.263 ns
   scaled IR, VDD / VSS              0.618% / 0.494%    0.618% / 0.494%
   decap share, top / partition      94.2% / 90.3%      94.2% / 90.3%
   utilization, top / partition      80.5% / 51.4%      80.5% / 51.4%
   spare reach, top (any kind, buf)  186.6, 204.6 um    186.6, 204.6 um (2 flops beyond
                                                        200 um of an unused buf)
   scan shift, BIST                  21 of 21, 13 of 13 21 of 21, 13 of 13
   hand-off views                    49 files           49 files

   SHA-256 of the final views, equal in both builds:
   bsm_top/final.v       d8b1ac8e0b752c5ad57d80dea8bbfdd11b88aa87da4bc3ee7e92cdaf6e8011d6
   bsm_top/final.def     ed8464605324dd3881f145e537c0a9a7f9e0cec48056680da227b6caa2106942
   bsm_carrier/final.v   27b828881853a6da1dac743187c8a513273fc4009749a839727a64586885b45f
   bsm_carrier/final.def ade46634a14be5ef099734e6404caf3ef5bb36fcb8aa2565a4c257f2490a34ec

Commits after 993a1ab change only documents and run records.

The older releases (run old-releases-shift)
===========================================

The mode files are shared by every release's sign-off configuration, so
releases 1.0 to 1.2 are now judged with ``scan_en`` timed in shift as well.
Their layouts are kept as released and were not rebuilt. Their routed
databases are those of the rev2-scan-enable build folder, where release
1.0's sums held at both levels and release 1.1 was rebuilt for the
baseline. ``signoff run signoff/NAME.toml --only timing,crossings -j 4``
timed each configuration whose databases were there:

.. code-block:: text

   first run, with the configurations as they were
     bsm_carrier        FAIL crossings unlisted/shift: 1,504 crossings from rst_n
                        timing passes; scan_en in shift +27.192 ns at slow
     bsm_carrier_eco1   FAIL crossings unlisted/shift: the same
                        timing passes; scan_en in shift +27.191 ns at slow
     bsm_top            FAIL crossings unlisted/shift: 4,654 crossings from rst_n and trst_n
                        FAIL setup/shift/slow -36.41 ns  scan_en to u_datapath/u_output/ldpc_data[153] SCE,
                                                        2,627 of 14,790 endpoints
                        FAIL setup/shift/typ  -11.565 ns 1,024 endpoints
     bsm_top_eco1       the same as bsm_top (release 1.0's top with release 1.1's views)

   second run, with the reset bypass's crossing entry naming shift as well
     bsm_carrier        SIGNOFF PARTIAL, every check run passing
     bsm_carrier_eco1   SIGNOFF PARTIAL, every check run passing
     bsm_top            SIGNOFF PARTIAL, open: slack (the two shift items)
     bsm_top_eco1        SIGNOFF PARTIAL, open: slack (the two shift items)

The crossings are the reset bypass's, which release 2.0's configurations
already list in shift; the older configurations named only capture, and now
name both, as release 2.0's do. On release 1.0's top the change of
``scan_en`` reaches the worst endpoint 65.52 ns after the pin at slow,
through 134 ``sg13g2_buf_1`` in a row, as on run rev2's top before the
scan-enable stage. The shift items of the three tops stand in
``signoff/pending`` with these figures. Release 1.2's databases were not
built here: its top is release 1.1's, so its row gives release 1.1's
figure, and its partition's crossing entry was changed as the others'
without a run.

Open
====

- Releases 1.0 and 1.1 miss the datasheet's ``scan_en`` timing in shift at
  the top (-36.41 ns at slow, ``signoff/pending``); release 1.2's top was not
  timed with the new shift mode, since its databases were not built.
- ``scan_en`` at speed is not signed off (launch-off-shift is not offered);
  on the mended layout it would miss the one-period bound into the TAP's
  flops by 0.118 ns, and ``test_mode`` its recovery by 0.471 ns.
