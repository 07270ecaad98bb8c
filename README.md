# hillside-bsm

The bonded soft-bit merger (BSM) of an E-band backhaul modem, in IHP SG13G2 at
133 MHz. Four carrier partitions (`bsm_carrier`) equalize, derotate and demap
8-bit I/Q symbols to 5-bit LLRs. The top level (`bsm_top`) aligns the four
carriers on their frame markers and packs 32 LLRs per cycle into 160-bit rows
for the LDPC decoder, with in-band configuration, memory BIST and a JTAG TAP.

![Top level without fill and decap: the four carrier partitions in one row, the logic band with the clock trunk and H-tree in red, and the five codeword-buffer SRAMs along the south edge](runs/bsm_top_overview.png)

*The top level of the closing run (commit 3e420c3), drawn from its final database by `make top-overview` without fill, decap and antenna diodes: the partitions `u_carrier0` to `u_carrier3`, the five SRAMs, the band's standard cells (spare cells in blue), the TopMetal1 and TopMetal2 straps, and the clock trunk and H-tree.*

Release 1.0's two levels passed their whole sign-off from one `make -j 2
signoff THREADS=10` on a clean checkout of commit 3e420c3 with an empty
build folder (run closing, `runs/closing.rst`, 4 h 4 min): the partition and the top were
rebuilt from RTL to GDS, `signoff run` gave SIGNOFF PASS on `bsm_carrier`
(29 checks) and on `bsm_top` (30 checks, DRC and LVS with the partitions
read as passing black boxes), and every own check passed: flat timing across
both levels (setup +0.144 ns, hold +0.020 ns in every mode at both corners;
skew over every clock sink 0.741 ns against 0.8 ns), scaled IR, utilization,
spare reach and share, decap share, scan shift through all 21 chains, memory
BIST on all 13 SRAMs, the four-state reset check and the hand-off views.
Both levels' `signoff run --release` passes on the same build (Release 1.0
below). Release 1.1 is signed off the same way on its own closing run.
Releases 1.0 and 1.1 were signed off at their own commits with `scan_en`
untimed; their top, kept as released, misses the `scan_en` timing that the
integration datasheet now gives (shift setup -36.41 ns), which stands in
`signoff/pending`, so that `make signoff-1.0` and `make signoff-1.1` now
fail on it. Release 1.2, the power-recovery ECO, is not signed off: its
power goals stand open in `signoff/pending`, and its top, release 1.1's,
misses the same `scan_en` timing (Release 1.2 below). Release 2.0, release
1.1's function rebuilt in all layers with clock trees designed for power, is
the release to use (Release 2.0 below). Its top's scan-enable tree was
rebuilt on the routed database, so that the change of `scan_en` within a
40 ns shift cycle is timed and met at both levels (Scan enable and test
mode, below); that layout passed the whole `make signoff` in one piece on a
clean clone of commit 993a1ab with an empty build folder (run
rev2-scan-enable-onepiece). It had two faults of the kit's rules on its GDS
that the sign-off command does not show: one partition net over its antenna
ratio when a driver counts only from the metal that joins it, and the top's
TopMetal2 collectors 4.0 um apart (TM2.bR). The layout was changed against
both and signed off again at both levels with both power goals met
(partition 36.880 mW, top 212.145 mW, 16 to 17% below release 1.1) and
every own check of `make signoff` passing, on one build folder resumed after
each fix, the top's sign-off runs started by hand (run rev2-antenna). The
strict antenna deck passes the partition's GDS and the whole top's GDS (0
items), and no TopMetal2 pair stands closer than 5.0 um beside a wide line
(Release 2.0 and Known issues, below).

## Targets and results

Each figure names the run that measured it and the commit of its inputs. Run
records are in `runs/`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, all carriers at 256-QAM | 32 LLRs per cycle | 32.000 (`FIGURE llrs_per_cycle`) | `bsm_top:+test=workload` in `make test`, db16527 |
| Phase loop latency | at most 6 cycles | 5, asserted | `bsm_carrier:+test=latency` in `make test`, db16527 |
| LMS latency | at most 9 cycles | 8, asserted | `bsm_carrier:+test=latency` in `make test`, db16527 |
| Bench runs | all pass | 9 of 9 carrier, 12 of 12 top | `make test`, db16527 |
| Mutants caught | sign-off bars (85% of all, 70% of control) | partition 29 of 30 (96.7%) and 20 of 20 control; top 30 of 30 and 20 of 20; the survivor argued in `runs/mutants.rst` | closing, 3e420c3 |
| Line and branch coverage | 90% | carrier 99.7% and 99.4%, top 98.8% and 96.6% | closing, 3e420c3 |
| Size, partition | first estimate 18,000 instances, corrected to 27,000 synthesized cells and about 29,000 placed (specification, section 8) | 27,042 synthesized, 29,226 placed after routing with `NTAPS` = 3 | closing, 3e420c3 |
| Size, top | first estimate 15,000 instances, corrected to 19,000 synthesized cells and about 23,000 placed before the clock tree | 18,752 synthesized, 28,718 placed after routing, of them 1,643 antenna diodes, 1,008 clock leveling stages, 39 SRAM clock stages and 68 clock-gate enable buffers; fill and decap not counted | closing, 3e420c3 |
| Die area | partition 980,000 um2, top 6,300,000 um2 | 978,470 um2 (1,209.6 x 808.92 um) and 6,287,050 um2 (5,009.76 x 1,254.96 um) | closing, 3e420c3 |
| Utilization, partition and top | about 54% (partition) | 54.0% and 81.2% (top, partitions counted as macros) | closing, 3e420c3 |
| Setup and hold after routing, every mode and corner | met | partition setup +0.318 ns, hold +0.020 ns; top setup +0.160 ns, hold +0.036 ns; flat across both levels setup +0.144 ns, hold +0.020 ns (`make flat-timing`) | closing, 3e420c3: both sign-off runs and `make flat-timing` |
| Partition clock tree | 2.0 ns insertion, 0.35 ns skew | slow corner, extracted: insertion 1.444 to 1.680 ns (mean 1.638 ns), skew 0.236 ns (partition's final report); 0.240 ns in flat timing | closing, 3e420c3 |
| Clock insertion from the corner pin, skew | 5.1 ns, 0.8 ns | slow: 3.315 ns, skew over every sink 0.741 ns, SRAMs the earliest sinks at 2.574 ns, registers alone 0.473 ns, partition pins 1.612 to 1.740 ns; fast: 1.470 ns, skew 0.333 ns (`make flat-timing`) | closing, 3e420c3 |
| Every top port meets a buffer of the top's own | sign-off `electrical` | every port has its buffer (`electrical` passes all 37 items), and 88 of 88 ports into the partitions have it within 28.4 um of their pin (floorplan check of the north rows) | closing 3e420c3; floorplan check on run top-north ff2c6c3 |
| Static IR drop per rail at the workload | 0.8% a level | partition 0.115%; top VDD 0.42%, VSS 0.43% (244 mW) | closing, 3e420c3 |
| Static IR drop per rail at 1.25 x full load, both levels | 2% | VDD 0.702%, VSS 0.643% (`make check-ir-scaled RELEASE=1.0`, full load measured: partition 44.408 mW over its 256-QAM window, top 253.426 mW); with the earlier 175 mW estimate the closing run read 1.127% and 0.877% | closing 3e420c3 reports, full load from power-baseline-1.0 at c81364b |
| Power at full load (typical corner) | no limit at release 1.0; release 1.2 goal 5% below release 1.1 | release 1.1: partition 44.475 mW over its 256-QAM window, top 253.329 mW; release 1.2: partition 43.791 mW, top 250.592 mW (-1.08%) (goals missed, Release 1.2 below) | power-baseline c81364b; eco2 50ab667 and fbcd4e9 |
| Spare cells within 200 um of every flop, about 1.5% | 200 um, 1.5% | partition 166.7 um, 1.49%; top 181.9 um, 1.48% (`make check-physical`) | closing, 3e420c3 |
| Decap in half of the free row area | 50% | partition 90.4%, top 94.3% | closing, 3e420c3 |
| Scan shift through every chain | all chains | partition 4 of 4, top 21 of 21 (`make scan-shift-*`) | closing, 3e420c3 |
| DRC, LVS, antenna with IHP fill | clean | partition DRC (density at the top), LVS and antenna clean; top DRC clean on every deck with the partitions as passing black boxes, LVS and antenna clean (whole sign-off runs); the top's TopMetal2 collectors 4.0 um apart (TM2.bR), which the sign-off's deck does not find (Known issues) | closing, 3e420c3 |
| Memory BIST on the final netlists | all 13 SRAMs pass | 13 of 13 at the top through the TAP (done 2,814 cycles after the request), 2 of 2 in the partition alone (2,567 cycles), from random and all-ones starts (`make bist-final`) | closing, 3e420c3 |
| Constraints of every mode (`signoff --early`) | pass | both levels pass | `make ci-flow`, fae3c81 |

## Release 1.0

Release 1.0 is commit 3e420c3, signed off at both levels on the build of the
closing run (`runs/closing.rst`):

- `make -j 2 signoff THREADS=10` from a clean checkout of 3e420c3 with an
  empty build folder: both levels rebuilt from RTL, SIGNOFF PASS at
  `bsm_carrier` (29 checks) and at `bsm_top` (30 checks), every own check
  passing.
- `signoff run signoff/bsm_carrier.toml --release` on that build: SIGNOFF
  PASS, 30 checks.
- `signoff run signoff/bsm_top.toml --release` on that build: SIGNOFF PASS,
  31 checks, with DRC and LVS reading the partition's passing release run on
  the same GDS file.

Every figure in the table above comes from that run, except the bench and
early-constraint rows, which name their own commits. `rtl/`, `tb/`, `model/`,
the constraints and the flow of release 1.0 are kept as released, so that
`make` rebuilds its databases exactly: run eco1 rebuilt both levels from an
empty build folder and matched the SHA-256 sums of both final netlists and
DEFs (`eco/eco1/release_1.0.sha256`), and so did the closing run of release
1.1. `make -j 2 signoff-1.0 THREADS=10` runs release 1.0's sign-off on a
build of it with its own configurations (`signoff/bsm_carrier.toml`,
`signoff/bsm_top.toml`), and `RELEASE=1.0` points the own checks and `make
handoff` at it. It passed on the build of the closing run of release 1.1 at
commit 0cbb025 (1 h 36 min, `runs/closing_eco1.rst`): SIGNOFF PASS at both
levels and in both release runs, every own check passing, every figure that
of the closing run.

Release 1.0 was signed off with `scan_en` held in every mode. The mode
files are shared by every release, and the shift mode now times the change
of `scan_en` (Scan enable and test mode, below). Timed so, release 1.0's
partition meets it (`scan_en` in shift +27.192 ns at slow), but its top
misses it: `setup/shift/slow` -36.41 ns from `scan_en` to
`u_datapath/u_output/ldpc_data[153]` SCE, 2,627 of 14,790 endpoints, and
-11.565 ns at typical (run old-releases-shift, `runs/scan_enable.rst`).
The miss stands in `signoff/pending` under `bsm_top`, so that `make
signoff-1.0` now fails on it. Release 1.0's layout is kept as released and
was not rebuilt; release 2.0 carries the mended scan-enable tree.

## Release 1.1

Release 1.1 writes the LLR code 10000 (-16) as 10001 (-15) on lanes 0 to 6, for
the LDPC decoder's sign-magnitude input (specification, section 11). It is a
metal-only ECO of release 1.0 on the partition's spare cells: 42 gates from 14
spare groups, 105 nets changed, routed on Metal2 and Metal3 with every other
wire held. Five masks change at both levels (Metal1, Via1, Metal2, Via2,
Metal3); the base layers and every layer from Via3 up are release 1.0's. The
top is release 1.0's database read with the new partition, and only its GDS
is streamed again. The record is `runs/eco1.rst`.

The RTL, model and bench changes are the patches in `eco/eco1/`, applied by
make to a copy in `build/eco1/src/`; the ECO stage is `flow/eco1/` on release
1.0's final partition database, and its configurations are
`signoff/bsm_carrier_eco1.toml` and `signoff/bsm_top_eco1.toml` with the same
locked limits and a `[frozen]` table each.

Release 1.1 is signed off in one piece by the closing run of release 1.1
(run closing-1.1, `runs/closing_eco1.rst`): `make -j 2 signoff THREADS=10`
on a clean checkout of commit 1958b73 with an empty build folder, 2 h 6 min,
without a failure. It rebuilt release 1.0 at both levels and matched its four
sums, applied the ECO, and gave SIGNOFF PASS on `bsm_carrier_eco1` (30
checks, release run 31) and on `bsm_top_eco1` (31 checks, release run 32),
with flat timing (setup +0.143 ns, hold +0.020 ns in every mode at both
corners), scaled IR (1.128% and 0.880%), scan shift (21 of 21 chains), memory
BIST (13 of 13 SRAMs), the reset check, the physical checks, the mask
comparison and the hand-off views (46) passing on the 1.1 build; the ECO's
fix paths keep 3.303 ns of setup and 0.336 ns of hold slack. Every figure
equals that of run eco1 (commits ccfc297 and 2db216f, `runs/eco1.rst`), where
the ECO was developed and first signed off in steps. `signoff/pending` held
no row for release 1.1 then. Release 1.1 was signed off with `scan_en`
untimed; its top is release 1.0's and misses the datasheet's `scan_en`
timing in the same way (shift setup -36.41 ns at slow, run
old-releases-shift), which stands in `signoff/pending` under `bsm_top_eco1`,
so that `make signoff-1.1` now fails on it. Its partition meets it
(+27.191 ns).

## Release 1.2

Release 1.2 was to lower the block's full-load power by at least 5% at both
levels, at the same function, ports, pins, outline and speed, as an
all-layer ECO on release 1.1's final databases (specification, section 11;
record `runs/eco2.rst`, baseline `runs/power_baseline.rst`). **Release 1.2
is not signed off: both power goals are missed, and release 1.1 stays the
release to use.** The goals stand as open rows in `signoff/pending` with the
best figures and what limits them.

| Level | Baseline (release 1.1) | Goal | Release 1.2 | Run, commit |
|---|---|---|---|---|
| Partition, 256-QAM window | 44.475 mW | 42.251 mW | 43.791 mW (-1.54%) | baseline: power-baseline, c81364b; 1.2: eco2 (`signoff run --record`), 50ab667 |
| Top, partitions at their windowed figure | 253.329 mW | 240.662 mW | 250.592 mW (-1.08%) | baseline: power-baseline, c81364b; 1.2: eco2, fbcd4e9 |

Full load is four carriers at 256-QAM. The partition's workload spends its
first 2,090 cycles idle and at lower modulations, so its power is taken over
the 256-QAM section (`[power] from_ns`, `to_ns`) and release 1.1 was measured
again the same way. The partition's ECO downsized 2,499 cells and removed 45
repair buffers, with the clock tree, registers, SRAMs and spare cells kept,
and was routed clean in one session. The top's own levers (419 of 675 clock
leaves and the leveling stages made smaller within 10 ps of release 1.1 at
both corners, and sizing) estimated 2.5 mW more on the database, but their
2,169 changed nets did not route with the trunk and H-tree held; the top of
release 1.2 is therefore release 1.1's top read with the new partition.
OpenROAD's `repair_timing -recover_power` saved 0.2% and was dropped. About
72% of the partition's power and 69% of the top's are in what the release
keeps.

The stage is `flow/eco2/` (`make eco2`), with the configurations
`signoff/bsm_carrier_eco2.toml` and `signoff/bsm_top_eco2.toml` (release 1.0's
limits under their names, a `[frozen]` table from release 1.1's databases,
the power window and goals). `make signoff-1.2` runs release 1.2 and fails
on the open goals and on its top's `scan_en` timing in shift, which is
release 1.1's top and stands in `signoff/pending` with release 1.1's figure
(release 1.2's databases were not built to time it again).


## Release 2.0

Release 2.0 is release 1.1's function rebuilt in all layers with both
levels' clock trees designed for power (specification, section 12; record
`runs/rev2.rst`). It builds release 1.1's RTL and benches, unchanged, with
its own stage scripts in `flow/rev2/`, make file `mk/rev2.mk` and build
folder `build/rev2/`; the scripts of releases 1.0 and 1.1 are unchanged. The
partition is synthesized from the 1.1 RTL and placed with release 1.0's
floorplan, pins, grid, scan, spare and placement scripts; the top is release
1.0's placed top, redone from its clock tree stage. Ports, pins, pin order,
outline and supply taps are release 1.1's at both levels (the sign-off's
`frozen` check against release 1.0's databases built in the same folder).

**Release 2.0's layout changed after its first sign-off, against two
faults that the sign-off command does not show on the GDS, and the changed
layout is signed off again at both levels.** The partition gets a diode
beside every SRAM input and every gate that an SRAM output drives, and an
antenna margin stage that gives each pin within 15% of a ratio a diode of
its own; the top gets diodes at every pin of its SRAMs and partitions, its
own antenna stage, an antenna margin stage that gives each pin within 2% of
a ratio a diode of its own, and its two TopMetal2 collectors set 5.0 um
apart (run rev2-antenna, `runs/rev2_antenna.rst`; Known issues, below). On
one build folder, with make resumed after each fix and every stage last
built from the scripts of commit b66924f, the changed partition passed
`signoff run --record` (SIGNOFF PASS, 30 checks) and `--release` (31
checks), and the changed top passed `--record` (SIGNOFF PASS, 31 checks)
and `--release` (32 checks). The top's two runs were started by hand with
the commands of `make signoff`, at 12 cores in place of its 6, and every
own check of `make signoff` was run by its own make target on that build
and passed. `make signoff` did not run in one piece on the changed layout.
The strict antenna deck finds 0 items on the partition's GDS and on the
whole top's GDS (`make antenna-strict`, `make antenna-strict-top`); before
the top's margin stage it found one top-level net at 200.17 against 200.
`make tm2-space` finds no TopMetal2 pair closer than 5.0 um beside a wide
line (one before the change). The table gives the changed layout's figures
(run rev2-antenna) beside those of the layout signed off at 993a1ab where
they differ.

The layout before these changes (run rev2-scan-enable-onepiece, excerpt
`runs/rev2_scan_enable_onepiece.txt`) passed the whole `make -j 3 signoff
THREADS=10` in one piece on a clean clone of commit 993a1ab with an empty
build folder: it rebuilt release 1.0 at both levels and matched its sums,
built release 2.0 with the scan-enable stage, gave SIGNOFF PASS in both
levels' record and release runs, passed every own check, and ended
"signoff: release 2.0 signed off at both levels, every own check passing,
both release runs passing" in 3 h 13 min on this machine's 15 cores.

| Target (specification, section 12) | Limit | Release 1.1 | Release 2.0 (changed layout) | Run, commit |
|---|---|---|---|---|
| Power, partition, 256-QAM window | at most 42.251 mW (5% below 1.1) | 44.475 mW | 36.880 mW (-17.1%; 36.866 mW before the changes) | 1.1: power-baseline, c81364b; 2.0: rev2-antenna, `bsm_carrier_rev2 --record`, c95bcdf; before: rev2-scan-enable-onepiece, 993a1ab |
| Power, top, partitions at their windowed figure | at most 240.662 mW | 253.329 mW | 212.145 mW (-16.3%; 212.036 mW before the changes) | rev2-antenna, `bsm_top_rev2 --record`, b66924f |
| Clock power (sign-off's clock group) | none | partition 10.789 mW, top 20.865 mW | partition 4.059 mW, top 10.233 mW | rev2-antenna, partition c95bcdf, top b66924f |
| Setup, every mode, slow | at least +0.10 ns | partition +0.318, top +0.160, flat +0.143 ns | partition +0.255, top +0.182, flat +0.182 ns (+0.388, +0.225 and +0.225 before the changes; the top's worst path is still `u_mbist.check_expect` to `u_mbist.fail[1]`; the partition's, `u_dsp.u_equalizer/taps_q[7]` to `g_tap[0].product_iq[17]`, was not read further) | rev2-antenna sign-off runs (partition c95bcdf, top b66924f) and `make flat-timing`, b66924f |
| Hold, every mode, both corners | at least +0.020 ns | partition +0.020, top +0.036, flat +0.020 ns | partition +0.051, top +0.040, flat +0.040 ns | the same |
| `scan_en` into every scan flop, clock gate and partition pin, shift (10 ns outside, 40 ns) | met | not timed | top +23.985 ns (sign-off, at `u_carrier3`'s pin), TAP's flops +23.051 ns of their 40 ns bound (the stage's own timing); partition +27.150 ns; before the scan-enable stage -37.608 ns | rev2-antenna, b66924f; scan-enable-before (`runs/scan_enable.rst`) |
| Insertion from the corner pin | at most 5.1 ns | 3.315 ns slow, 1.470 ns fast | 3.528 ns slow, 1.496 ns fast | `make flat-timing`, rev2-antenna, b66924f |
| Skew over every sink | at most 0.741 ns at both corners | 0.741 ns, 0.333 ns | 0.619 ns, 0.250 ns | the same and `make group-latency-rev2` |
| Partition tree: insertion, skew | 2.0 ns, 0.35 ns | 1.561 ns after the pin, skew 0.240 ns (flat) | in the block 1.981 ns after the pin, skew 0.308 ns slow, 0.112 ns fast (flat); the partition alone, with its flow constraints' driver on the clock port: latest register 2.050 ns by its final report and 2.102 ns on the sign-off's parasitics (`make rev2-trees`), **50 to 102 ps over**, skew 0.296 and 0.307 ns; before the changes, with the top's `sg13g2_buf_16` on that port, 2.007 ns, 7 ps over (not measured on the changed layout) | rev2-antenna, b66924f; probe-driver (`runs/rev2.rst`, 7ac0837) |
| Clock slew | sign-off's limit | pass | `electrical` passes at both levels; before the changes, worst at a register 0.110 ns (partition), 0.122 ns (top), not read on the changed layout | rev2-antenna, b66924f; rev2, 7ac0837 |
| IR at 1.25 x full load, per rail | at most 2% | VDD 1.128%, VSS 0.880% (run closing-1.1, with the 175 mW estimate of full load); 0.701% and 0.643% with full load from the baseline runs (`make signoff-1.1` on run rev2-onepiece's build) | VDD 0.705%, VSS 0.546% (full load 36.88 and 212.1 mW, 2.0's own) | `make check-ir-scaled`, rev2-antenna, b66924f |
| Decap in the free rows | at least half | partition 90.4%, top 94.3% | partition 89.5%, top 93.4% (the partition's antenna margin stage refills with fill only where it takes out fill and decap; 90.3% and 94.2% before the changes) | 1.1: `make check-physical RELEASE=1.1` on the rev2-scan-enable build; 2.0: `make check-physical`, rev2-antenna, b66924f |
| Spares: every flop within 200 um of an unused spare of each kind; share | 200 um; about 1.5% | partition 196.7 um (nand2), 1.38%; top 182.6 um to any kind, 205.0 um to a buf, **2 flops beyond 200 um of an unused buf**, 1.48% | partition 190.1 um (nand2), 1.58%; top 186.6 um to any kind, 204.6 um to a buf, **2 flops beyond 200 um of an unused buf** (the top's spares are release 1.0's, placed with its top), 1.58% | the same |
| Partition utilization | about 54% | 54.0% | 51.8% (same outline, smaller clock cells, downsizing and the diodes; 51.4% before the changes) | the same |
| Scan shift, BIST, reset check | 21 chains, 13 SRAMs | pass | 21 of 21 chains (4 of 4 in the partition), 13 of 13 SRAMs (2 of 2 alone), `xcheck` passes | `make scan-shift-*`, `bist-final`, `xcheck`, rev2-antenna, b66924f |
| DRC, LVS, antenna with IHP fill | clean | clean | clean at both levels (whole sign-off runs, the top with the partitions as passing black boxes); strict antenna deck on the GDS: partition 0 items, whole top 0 items; TopMetal2 beside a wide line (`make tm2-space`): 0 pairs | rev2-antenna sign-off and release runs, `make antenna-strict`, `make antenna-strict-top`, `make tm2-space`, b66924f |
| Interface | release 1.1's | - | ports, pins, pin order and outline kept at both levels (`frozen`); the partition's LEF byte for byte release 1.1's; 328 top pins and 10 supply taps | rev2-antenna, b66924f; pin and tap counts from rev2, 7ac0837 |

Both levels' sign-off of the changed layout (run rev2-antenna):
`bsm_carrier_rev2` SIGNOFF PASS, 30 checks, and `--release` SIGNOFF PASS,
31 checks; `bsm_top_rev2` SIGNOFF PASS, 31 checks, and `--release` SIGNOFF
PASS, 32 checks. Every own check of `make signoff` passed on that build:
flat timing in every mode at both corners, the latency table by group
against release 1.1, scaled IR, the physical checks, scan shift, BIST, the
reset check, the tree reports and pictures, the mask comparison, the
hand-off views, the strict antenna deck on the partition's GDS, the
TopMetal2 check on the top's GDS and both checks' bad cases. The layout
before the changes passed the same in one piece (run
rev2-scan-enable-onepiece, above). The clock trees cost no margin that the
limits need; the partition's insertion is within its 2.0 ns budget in the
block but 50 to 102 ps over it when the partition is timed alone with the
driver that its flow constraints put on the clock port, which is listed as
open in `runs/rev2.rst`. The partition's clock network fell from 10.8 to
4.1 mW and the top's own from 20.9 to 10.2 mW; the rest of the saving is
downsizing (0.6 mW at each partition) and smaller register clock loads.

### Scan enable and test mode

`scan_en` changes only in a 40 ns shift cycle: at most 10 ns after the
`core_clk` edge that begins the cycle, and at least 40 ns before the next edge
of `tck`, falling in the cycle that ends at the launch edge of an at-speed
capture and rising in the one that begins at its capture edge (integration
datasheet, sections 5 and 6.1). Both levels' shift mode times that change
into every scan flop, clock gate and partition pin, and bounds it to 40 ns
into the TAP's scan flops on `tck`; every other mode holds `scan_en` low.
`test_mode` is static: it changes only while `rst_n` is low and is held in
every mode. Launch-off-shift, a change of `scan_en` within an at-speed
cycle, is not signed off.

Timed with these constraints, the layout that run rev2 built failed
(run scan-enable-before, `runs/scan_enable.rst`): the far scan flops saw
the pin's change 66.66 ns later at the slow corner, through up to 135
`sg13g2_buf_1` in a row, since the flow leaves the setup of `scan_en` out
and its repair had served the 4,737 loads by fanout alone (shift setup
-37.608 ns, 2,651 endpoints; at the old datasheet figure of 1.0 ns at speed
-61.09 ns, 4,671 endpoints, and `test_mode` -0.731 ns of recovery). The
partition met both at its own 4.5 ns and needs no change. The top now has a
scan-enable stage after its ECO stage (`flow/rev2/top_scan_enable.tcl`,
`make` target `12_scan_enable`): it replaces the cells behind the pin's
buffer by a tree of buffers built by location in five levels, with every
other cell locked, and routes the changed nets again. On the changed layout
of run rev2-antenna it replaced 736 cells by 679 buffers, and its
shift-mode setup from `scan_en` is then +23.051 ns (TAP bound) and
+24.102 ns (partition pin) at slow, hold +0.823 ns at fast, on the stage's
own extraction (737 cells, 681 buffers, +23.124, +24.190 and +0.809 ns on
the layout before the changes). `make rev2-scan-enable-picture` draws the tree
(`runs/rev2_top_scan_enable.png`). At 1.0 ns at speed the tree would reach
every `core_clk` flop with +0.362 ns but miss the TAP's one-period bound by
0.118 ns, and `test_mode` would miss by 0.471 ns; neither is offered.

`make signoff` signs off release 2.0; `make handoff` and the own checks read
release 2.0 by default, and `RELEASE=1.2`, `1.1` or `1.0` selects another.

| Release | State | Record |
|---|---|---|
| 1.0 | Signed off at its own commit with `scan_en` untimed (run closing, commit 3e420c3; again on the closing-1.1 build at 0cbb025); its sums held again on the rev2 build. Its top misses the datasheet's `scan_en` timing in shift (-36.41 ns, `signoff/pending`) | `runs/closing.rst`, `runs/scan_enable.rst` |
| 1.1 | Signed off at its own commit with `scan_en` untimed (run closing-1.1, commit 1958b73); its sums held again on the rev2 build. Its top, release 1.0's, misses the datasheet's `scan_en` timing in shift (-36.41 ns, `signoff/pending`) | `runs/closing_eco1.rst`, `runs/scan_enable.rst` |
| 1.2 | Not signed off: power goals missed at both levels; its top, release 1.1's, misses the `scan_en` timing in shift as well | `runs/eco2.rst` |
| 2.0 | Signed off at both levels with both power goals met, with the top's scan-enable stage and `scan_en` timed in shift, by the whole `make signoff` in one piece on a clean clone (run rev2-scan-enable-onepiece, commit 993a1ab); that layout has an antenna fault in the partition and TM2.bR at the top on its GDS. Changed against both and signed off again at both levels, record and release runs passing and every own check passing, the strict antenna deck passing both levels' GDS, on one build resumed after each fix (run rev2-antenna, scripts of commit b66924f) | `runs/rev2.rst`, `runs/scan_enable.rst`, `runs/rev2_antenna.rst` |

## Known issues

Faults of the kit's rules found on the GDS that the sign-off command does
not show, by the names they have in the sign-off, with their figures.
Releases 1.0 to 1.2 are kept as released.

| Item | Release | Figure | State |
|---|---|---|---|
| Antenna ratio of `bsm_carrier_rev2` on the GDS, a driver or diode counted only from the metal that joins it, with the SRAMs' own metal and gates | 2.0 as signed off at 993a1ab | `u_fifo.u_sram0.u_macro/A_ADDR[7]` (net `net4958`): 235 on Metal4, against 200 | changed layout of run rev2-antenna: 0 items (`make antenna-strict`), partition signed off again |
| `bsm_top_rev2:drc:rule/TM2.bR` at (2505.76, 1177.84) | 2.0 as signed off at 993a1ab | the two TopMetal2 collectors 4.0 um apart from 28.08 to 4983.44 um | changed layout of run rev2-antenna: 5.0 um apart (`flow/rev2/top_collectors.tcl`), 0 pairs by `make tm2-space` on its GDS; the changed top signed off again |
| `bsm_top:drc:rule/TM2.bR`, `bsm_top_eco1:drc:rule/TM2.bR`, `bsm_top_eco2:drc:rule/TM2.bR` | 1.0, 1.1, 1.2 (one top) | the two TopMetal2 supply collectors 4.0 um apart over 4955.36 um, from 28.08 to 4983.44 um, one pair at (2505.76, 1177.84), against 5.0 um beside a line wider than 5.0 um over more than 50 um: measured on release 1.0's top GDS (`make tm2-space RELEASE=1.0`, run rev2-antenna); releases 1.1 and 1.2 stream the same top with their partitions and were not measured | open: release 1.0's grid draws them so (`flow/bsm_top/grid.tcl`); release 2.0's changed layout sets them 5.0 um apart |
| Antenna ratio on the GDS with a driver or diode counted only from the metal that joins it (`make antenna-strict`) | 1.0, 1.1, 1.2 | release 1.0's partition GDS, streamed on this build (`make antenna-strict RELEASE=1.0`, run rev2-antenna): 2 nets, each to two gates inside `u_fifo.u_sram0.u_macro` near (83.7, 309.4) and (100.8, 301.2) um, at 217.94 and 218.49 from Metal3 up (20 items, Ant.b on Metal3 to TopMetal2); releases 1.1 and 1.2 not measured | open: their partitions place no diode at the SRAMs' pins |
| The same, whole top GDS with its partitions (`make antenna-strict-top`: Ant.b on Metal3 to TopMetal2) | 2.0, first build of the changed layout | 1 net, 10 items: `place12047/A` (`sg13g2_buf_2`, net `net7189`, driven by `u_datapath/_4862_` 211 um away) at 200.17 from Metal1 to Metal3 (198.41 of it on Metal3), against 200, where check_antennas put the same pin at 199.48; no other net over (run rev2-antenna) | changed layout with the top's antenna margin stage (`flow/rev2/top_antenna_margin.tcl`, a diode beside each pin within 2% of a ratio): 0 items, signed off again |

## RTL freeze

The RTL is frozen at commit db16527, the last commit that changed `rtl/`. A
later change to `rtl/` must name in its commit message the report, review
finding or failing test that calls for it.

## Use

The tools are those installed on the build machine: `signoff` (the project's
sign-off command, needed for every check below), Yosys with `read_slang`,
OpenROAD, Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD-flow-scripts platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | **Test command.** The sign-off command's lock, design, bench, mutant and coverage checks on both levels, for release 1.0 and for release 1.1 (the `_eco1` configurations on the patched copy), and the lock check of the configurations of releases 1.2 and 2.0 |
| `make ci-flow CARRIER_ABSTRACT=7_detail_place` | Partition through detailed placement with its floorplan and scan check, the check shown failing on a spoiled floorplan, and `signoff run --early` on both levels (the top on its netlist, with views of the placed partition) |
| `make carrier-place`, `make top-place` | Synthesis, floorplan, scan, grid and placement of a level (`-synth`, `-floorplan`, `-scan`, `-grid`, `-global`, `-stitch`, `-place`, `-timing`, `-check` for one stage) |
| `make carrier-route`, `make carrier-gds`, `make carrier-picture` | Spare cells, clock tree, routing, antenna repair, fill and GDS of the partition, and its picture |
| `make carrier-abstract` | LEF and Liberty views of the routed partition (or of the placed one with `CARRIER_ABSTRACT=7_detail_place`), one corner per session, with the partition's mean clock insertion beside each |
| `make top-route`, `make top-gds`, `make top-picture` | The same stages for the top, on the routed partition's abstract (`top-spares`, `top-cts`, `top-grt`, `top-antenna`, `top-eco`, `top-final` for one stage); `top-eco` repairs the routed top on its extracted timing at the sign-off's capacitance scale, routes the changed and open nets again, joins the router's gaps and `top-gds` draws the collectors' slits into the GDS |
| `make -j 3 signoff THREADS=10` | Release 2.0 (`-j 3` lets the 2.0 top's flow run beside the partition's sign-off runs and release 1.0's top): release 1.0 rebuilt to GDS and checked against its sums, ECO 1's synthesis of the 1.1 RTL, release 2.0 in `build/rev2/` (`make rev2`), `signoff run --record` on `bsm_carrier_rev2` and its `--release` run, then `signoff run --record` on `bsm_top_rev2` (at `SIGNOFF_JOBS` cores, 6 by default) and its `--release` run, and every own check below on the 2.0 build with the tree reports, the tree pictures, the mask comparison, the strict antenna check of the partition's GDS, the TopMetal2 spacing check of the top's GDS and the latency table against release 1.1 (which needs release 1.1's baseline runs); fails at the end unless every step passed |
| `make -j 2 signoff-1.2 THREADS=10`, `make -j 2 signoff-1.1 THREADS=10`, `make -j 2 signoff-1.0 THREADS=10` | The same for releases 1.2, 1.1 and 1.0 on their own configurations; each now fails, since its top misses the `scan_en` timing of the shift mode (`signoff/pending`), and 1.2 also on its open power goals |
| `make rev2`, `make rev2-carrier`, `make rev2-top`, `make rev2-trees`, `make rev2-pictures`, `make masks-rev2`, `make group-latency-rev2`, `make group-latency-rev2-bad` | Release 2.0's build (`flow/rev2/`, `mk/rev2.mk`) of the partition and of the top; each level's clock tree at the clock-tree stage against release 1.0's and routed against release 1.1's (`flow/rev2/tree_report.tcl`); the pictures of the new trees; the masks that differ from release 1.1; every top sink's latency at slow and fast against release 1.1 by group (`scripts/rev2_latency.py`), and that check shown failing on a late register and on a missing sink |
| `make power-baseline`, `make power-baseline-1.0`, `make power-breakdown` | Release 1.1's power with the partition over its 256-QAM window and the top counting it so, with the sign-off's parasitics (the ECO's inputs); release 1.0 the same way; the breakdown by unit, cell, drive and clock network (`scripts/power_breakdown.py`) |
| `make eco2`, `make eco2-picture`, `make masks-eco2`, `make group-latency`, `make worst-paths` | ECO 2 in `build/eco2/`; the picture of its changed cells; the masks that differ from release 1.1; every top clock sink's latency at slow and fast against release 1.1, by group; each level's worst setup and hold paths of releases 1.1 and 1.2 |
| `make eco1`, `make eco1-picture` | The ECO of release 1.1 (patched sources, synthesis of the patched RTL, the partition's ECO stage, abstract and GDS, the top's GDS streamed again) in `build/eco1/`; the picture of the ECO's cells and wiring |
| `make masks-eco1`, `make masks-bad` | The masks that differ between release 1.0 and 1.1 at each level (layer-by-layer XOR of the GDS); and the comparison shown naming base layers on a copy with one cell moved |
| `make range-bad`, `make test-eco1` | Release 1.1's benches shown failing on release 1.0's RTL; the test checks of the 1.1 configurations alone |
| `make flat-timing`, `make flat-timing-bad` | Flat timing of the top with its four partitions in sta, every mode at the slow and fast corners, with insertion from the corner pin and skew across all partitions; and the script shown failing on a bad two-level case |
| `make scan-shift-carrier`, `make scan-shift-top`, `make scan-shift-bad` | Shift simulation through every scan chain of a final netlist, and the check shown failing on spoiled netlists |
| `make check-physical`, `make check-ir-scaled`, `make check-physical-bad` | Utilization, spare-cell reach and share, decap share of each routed level; IR drop of both levels at 1.25 times full load; each shown failing on a bad input |
| `make bist-final`, `make bist-final-bad` | Memory BIST simulated on the final netlists: the top's five SRAMs and the partitions' eight started through the TAP, and the partition's two alone; and the check shown failing on netlists with one SRAM's BIST enable tied low |
| `make handoff`, `make handoff-bad` | Hand-off views for chip integration of the release to use: `build/rev2/handoff/` (release 2.0; `RELEASE=1.1` for `build/eco1/handoff/`, `RELEASE=1.2` for `build/eco2/handoff/`, `RELEASE=1.0` for `build/handoff/`) (GDS, netlists, partition abstract with mean insertion and, for 2.0, latest register latency, top abstract, SPEF per corner, SDC per mode, pin and tap tables, spare-cell map, manifest); and each view's check shown failing on a spoiled input |
| `make antenna-strict`, `make antenna-strict-top`, `make antenna-strict-bad` | The kit's antenna deck with a driver or diode counted only from the metal that joins it, on the partition's GDS with the metal and gates inside its SRAMs (`scripts/antenna_strict.py`, about 15 minutes), or on the whole top GDS, its partitions included (about 40 minutes); and the check shown failing on a gate under a 144 um2 Metal2 plate and passing with a diode on it (`tests/cases/antenna_bad`) |
| `make tm2-space`, `make tm2-space-bad` | TopMetal2 space beside a line wider than 5.0 um over more than 50 um (TM2.bR) on the top's GDS (`scripts/tm2_wide_space.py`), which the kit's deck does not find on two 40 um lines 4.0 um apart; and the check shown failing on such lines and passing at 5.0 um (`tests/cases/tm2_bad`) |
| `make top-overview` | The overview picture of the routed top, without fill and decap |
| `make check-floorplan-bad-top`, `make top-diode-estimate` | The floorplan check shown failing on a spoiled placed top (outside CI); the antenna estimate of the nets at the partitions' pins from the top's global route |
| `make xcheck`, `make xcheck-bad` | Four-state Icarus simulation of both levels' RTL in which no control output may be unknown after reset, and the same check shown failing on a patched copy |
| `make model` | Murphi models of the alignment and ratio-change protocol (outside CI; needs Debian's `rumur`) |
| `python3 model/gen_carrier_vectors.py` | Regenerates the carrier bench's vectors in `tests/cases/carrier` |

`.ci/run` runs `make test`, `make range-bad`, `make xcheck xcheck-bad` and `make ci-flow` (which includes `make flat-timing-bad`) on a clean clone, in about 10 minutes. The own checks (`make flat-timing`, `make check-physical`, `make check-ir-scaled`, `make scan-shift-*`, `make bist-final`, `make xcheck`) and `make handoff` read the newest signed-off release, release 2.0, unless `RELEASE=1.2`, `RELEASE=1.1` or `RELEASE=1.0` is given; `make signoff` reads release 2.0 and the `signoff-1.x` targets their own release. The scan-shift and physical checks and their bad cases need a routed partition, which CI does not build, so they run in `make signoff` only.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file (`common/`, `carrier/`, `top/`) |
| `tb/` | Self-checking benches of both levels |
| `model/` | Bit-accurate carrier model, vector generator, Murphi models |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`, `capture`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface reference, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | Patches and start sums of each ECO (`eco1/`: release 1.1, `eco2/`: release 1.2); release 2.0 checks release 1.0's sums in `eco1/` |
| `tests/cases/` | Test inputs written by the project |
