# BOMET-TFM

BOMET-TFM is the total-focusing-method imaging subsystem of a casting-inspection
flaw detector, in IHP SG13G2 at 125 MHz. It takes the analog team's 16-channel
receive ADC macro, splits every channel into four analytic sub-bands, stores
one firing per element, and forms a coherent 32 x 32 pixel image per band over
the 16 firings of a frame. Readout takes envelopes, applies per-band depth
gains and streams 16-bit amplitudes on a 64-bit valid/ready port. The top
level `bomet_tfm` holds the ADC macro, the geometry engine, accumulation with
four image SRAMs and readout, and places one hardened partition `tfm_part`
four times; each partition filters and stores four elements and weights their
terms in five lanes.

![Top level of BOMET-TFM-2K after routing](runs/bomet_tfm_2k_final.png)

**Release 1.5 is commit 659c196: BOMET-TFM-2K,** the derivative for the instrument's
wide-aperture probe holder: release 1.4's design with a 2,048-pixel image,
64 columns by 32 depth rows per band, in four 1024x64 image SRAMs, on an
outline of its own (3,174.24 x 2,409.72 um, 7.649 mm2, 1.317:1). Its RTL,
model, cases and bench are patches after release 1.4's (`eco/10-rtl.patch`
to `eco/13-bench.patch`); `make 2k` builds both levels, `tfm_part_2k` on
release 1.4's partition flow three rows taller and `bomet_tfm_2k` with the
lower image SRAMs turned a quarter on either side of the ADC, the upper pair
upright above the geometry band (`runs/spine_study.rst` compares four
arrangements). The 1024x64's slower read is closed in the clock tree: each
image SRAM is clocked 0.78 to 1.00 ns ahead of its read registers through a
buffer of its own, so the RTL keeps release 1.4's one-cycle read. The
release run (`make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` from
a clean clone of 659c196 with an empty build folder, 2,697 s, then `make
handoff` in 18 s) gave SIGNOFF PASS for `tfm_part_2k` (29 passed) and
`bomet_tfm_2k` (31 passed) under the release bars, with every project check
passing and the final DEFs of releases 1.0 to 1.4 byte-identical to their
records (`runs/release_1_5.rst`): 128.94 mW over the workload run against
149.0 mW, setup +0.149 ns and hold +0.078 ns at the top, frame 138,615
cycles against 139,257. The
[specification](doc/specification.rst), [interface](doc/interface.rst) and
[plan](doc/plan.rst) each have a section BOMET-TFM-2K, the design review a
section Release 1.5 review, and the [integration notes](doc/integration.rst)
a section BOMET-TFM-2K.

**Release 1.4 is commit 4d31c21**, with its top's record completed at
8b9982f. It recovers power with release 1.3's
function, registers, ports, clock and targets: 113.54 mW over the bench's
workload run at the typical corner in sign-off, against 175.6 mW in release
1.3 and the goal of at most 149.0 mW (15% less). Each partition draws
15.27 mW (22.84 mW) and the top's own cells with the image SRAMs and the ADC
52.46 mW (84.25 mW). Both levels are synthesized and laid out anew from
release 1.3's RTL with `eco/9-rtl.patch`: synthesis turns every register
enable of three bits or more into a clock gate, which the layout swaps for
the scan gate with its test enable on `scan_en`, and the patch gives more
registers an enable for the cycles in which their value is used (SRAM read
registers, boundary, filter, band-sum, term-pipe, accumulate, readout and
register-port registers). The [power notes](doc/power.rst) hold release
1.3's baseline by level, unit, kind and phase, and the plan; `runs/power.rst`
holds the result against it. The release run (`make -j3 signoff SIGNOFF_FLAGS=--release` from a
clean clone of 4d31c21) passed the partition, the project checks, the gating
check, the spare rules and the released DEFs of releases 1.0 to 1.3, and
failed the top on the record alone, three figures of which were not
recorded; with them recorded at 8b9982f, both levels gave SIGNOFF PASS under
the release bars, and `make handoff` wrote release 1.4's views
(`runs/release_1_4.rst`).

Changes since release 1.3:

- `eco/9-rtl.patch`, the RTL power changes; the design review's section
  Release 1.4 review, with eight findings and their fixes;
- the levels `tfm_part_power` and `bomet_tfm_power` (`make power`), laid out
  by release 1.0's stage scripts with their own settings
  (`flow/tfm_part_power`, `flow/bomet_tfm_power`): clock gates moved to their
  registers before the tree, double-spaced clock wires on the root nets only,
  spares laid in before detailed routing by release 1.2's plan, a clock gate
  moved off a clock net that the image SRAMs' clock pins leave over the
  fanout limit, and delay cells on the last hold misses at the image SRAMs;
- the top's router reports no marker at the 16 analog ports: release 1.4's
  top is routed by release 1.0's stages, which keep the analog nets out of
  the router and draw their wires after it; the markers of releases 1.1 to
  1.3 came from the incremental routes of their ECO, spare and metal stages;
- the strobe hold register is an ordinary register on scan chain 10, which
  closes release 1.3's test gap; the chains hold 950 and 951 flops in each
  partition and 1,866 and 1,867 at the top;
- the gating check (`scripts/check_gating.py`: registers behind each gate and
  the share of the workload's cycles each gate is closed), the bench of the
  gating intent (`tests/power`, with eleven gates held open that it
  catches), proofs of the inferred gates alone against release 1.3's RTL, and
  the power breakdown (`scripts/power_breakdown.py`), which the hand-off
  carries for each level;
- the block's insertion delay grows by 0.285 ns at the slow corner (2.392
  against 2.107 ns), as each gate has a small tree of its own: the chip's tree must be balanced for
  release 1.4 ([integration notes](doc/integration.rst), section Release
  1.4).

**Release 1.3 is commit d8aca24**, the strobe hold wired in metal on release
1.2's top (`runs/release_1_3.rst`). **Release 1.2 is commit 6866cd7**, spare
cells in the base layers of both levels (`runs/spare.rst`,
`runs/release_1_2.rst`). **Release 1.1 is commit db717ba**, the refused
writes to the tables during a frame, as a functional ECO on the release 1.0
top ([ECO notes](doc/eco.rst), `runs/release_1_1.rst`). **Release 1.0 is
commit 842fed6.** Make still builds releases 1.0 to 1.3 exactly: the release
1.4 run rebuilt their final DEFs byte-identical to their release records
(`make check-release-defs` compares them with `runs/release_defs.sha256`).

| release | builds | signs off | hand-off |
|---|---|---|---|
| 1.0 | `make finish-tfm_part finish-bomet_tfm` | `make signoff-1.0` | `make handoff RELEASE=1.0` |
| 1.1 | `make eco` | `make signoff-1.1` | `make handoff RELEASE=1.1` |
| 1.2 | `make spare` | `make signoff-1.2` | `make handoff RELEASE=1.2` |
| 1.3 | `make metal` | `make signoff-1.3` | `make handoff RELEASE=1.3` |
| 1.4 | `make power` | `make signoff-1.4` | `make handoff RELEASE=1.4` |
| 1.5, BOMET-TFM-2K | `make 2k` | `make signoff` | `make handoff` |

Each release's documents are those of its commit; the commits after
659c196 change documents and run records only. `signoff/pending` is
empty.

## Targets and results

### BOMET-TFM-2K (release 1.5)

Figures come from the release 1.5 run at 659c196 (`runs/release_1_5.rst`),
whose sign-off figures equal those recorded by the runs with `--record`
(partition at f54a4ed, top at 953e80e, layouts of 812e2fa), unless the row
names another run. Limits are the derivative's requirements'.

| target | limit | tfm_part_2k | bomet_tfm_2k | run |
|---|---|---|---|---|
| power over the workload run, typical corner | <= 149.0 mW (block) | 17.00 mW | 128.94 mW, partitions and ADC included | sign-off |
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.163 ns | +0.149 ns | sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.108 ns | +0.078 ns | sign-off |
| setup / hold slack in the flow, last stage | >= 0 | +0.102 / +0.103 ns | +0.059 / +0.084 ns | flow |
| flat timing across both levels, func / shift: slow setup, fast hold | >= 0 | | +0.059 / +0.081 ns; +2.988 / +0.081 ns | own check |
| frame cycles at LANES 5; every LANES 1 to 8 | <= 139,257; 16 x (2,150 + 32,768 / LANES) | 138,615 | 138,615 (margin 642.6); all eight within, 642 to 748 cycles to spare | bench in sign-off; lanes sweep |
| outline; aspect ratio | <= 8.0 mm2; 1.25 to 1.35 | 0.940 mm2 | 7.649 mm2 (3,174.24 x 2,409.72 um); 1.317 | sign-off goals |
| channels between partitions | <= 40 um | | 40 um | floorplan check |
| partition utilization (plan's definition, routed) | 62% | 61.56% with spares (60.95% without) | | floorplan check |
| insertion delay, slow / fast (mean clock arrival at the registers) | no worse than 2.392 / 1.126 ns | 1.216 / 0.521 ns | 2.254 / 1.048 ns | sign-off |
| image SRAM clock ahead of its read registers, slow | >= 0.75 ns | | 0.78 to 1.00 ns (routed) | flow |
| static IR drop (shares of 2.5%) | 1.5% / 1.0% | 0.058% | 0.228% | sign-off |
| AVDD/AVSS drop | 2% | | 0.009 mV | own check |
| router DRC markers, KLayout DRC, LVS, antennas | 0, clean | 0, clean, clean, 0 | 0, clean, clean, 0; 0 markers in 31 rules of the stricter deck | sign-off, own check |
| clock gates: registers behind a gate | >= 95% | 1,878 of 1,902 (98.7%) | 7,391 of 7,483 (98.8%) | gating check |
| spare cells: groups, share | about 1%, partition <= 1% | 16, 0.990% | 56, 1.011% | spare check |
| scan chains shifted, mismatches | 0 | 951, 951 flops, 0 | 12 chains up to 1,871 flops, 0 | scan check |
| equivalence, synthesized and final netlists against the derivative's RTL | EQUIVALENT | both | both | `make equiv-*_2k` |
| synthesized cells | <= 75,000 | 16,558 | 53,260 | sign-off |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 75% | 93.3% / 90% | sign-off |
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | sign-off, `--record` |
| release run (`make signoff SIGNOFF_FLAGS=--release`) | SIGNOFF PASS | **PASS** (29 passed) | **PASS** (31 passed) | release run at 659c196 |
| released DEFs of releases 1.0 to 1.4 | byte-identical | all eight OK | | release run |
| CI from an empty build folder | about 30 min | | 17.3 min (1,039 s at 17d28e3); 27.0 min (1,617 s at f54a4ed, beside sign-off) | `.ci/run` |

### Release 1.4

Figures come from the release 1.4 run at 4d31c21 (`runs/release_1_4.rst`)
unless the row names another run; release 1.3's are in the table below.
Limits are the specification's.

| target | limit | tfm_part 1.4 | bomet_tfm 1.4 | run |
|---|---|---|---|---|
| power over the workload run, typical corner | top <= 149.0 mW; partition goal <= 16.0 mW | 15.27 mW (release 1.3: 22.84) | 113.54 mW, partitions and ADC included (release 1.3: 175.62) | sign-off |
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.346 ns | +0.183 ns | sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.073 ns | +0.068 ns | sign-off |
| shift mode (20.0 ns), worst setup or recovery / hold | >= 0 | +7.792 / +0.073 ns | +3.002 / +0.068 ns | sign-off |
| setup / hold slack in the flow, last stage | >= 0 | +0.277 / +0.074 ns | +0.111 / +0.068 ns | flow |
| flat timing across both levels, func: slow setup / fast hold | >= 0 | | +0.111 / +0.068 ns | own check |
| flat timing, ADC capture: slow setup / fast hold | >= 0 | | +3.030 / +0.100 ns | own check |
| flat timing, shift: slow setup / fast hold | >= 0 | | +3.002 / +0.068 ns | own check |
| top's Liberty against flat timing on the port paths | within 10 ps | | largest 3.7 ps (slow, reg_rdata[18]) | own check |
| frame cycles at LANES 5 | <= 86,828 | 86,138 | 86,138 | bench in sign-off |
| clock gates; registers behind a gate; clock edges removed | | 355; 1,877 of 1,901 (98.7%); 73.3% | 1,212; 7,377 of 7,469 (98.8%); 77.2% | gating check on the synthesized netlists |
| partition utilization (plan's definition, routed) | 62% | 62.33% with spares (61.75% without) | | floorplan check |
| spare cells: groups, share of standard-cell area | about 1%, partition <= 1% | 15, 0.940% | 60, 1.081% | spare check |
| spare reach: every cell / control register / SRAM channel | 250 / 100 / 320 um | 240.8 um / none / none | 233.7 / 96.8 / 318.2 um | spare check |
| channels between partitions; outline; aspect ratio | <= 40 um; <= 7 mm2; 1.25 to 1.35 | 0.931 mm2 (goal <= 0.935) | 40 um; 6.948 mm2; 1.313 | sign-off goals |
| static IR drop on VDD / VSS (share of 2.5%) | 1.5% / 1.0% | 0.060% (worst) | 0.193% / 0.176% | sign-off |
| AVDD/AVSS drop and current density | 2%, LEF limits | | 0.009 mV, every segment within its limit | own check |
| router DRC markers, KLayout DRC, LVS | 0, clean | 0, 0, clean | 0, 0, clean | sign-off |
| antennas: sign-off's check, and the kit's deck made stricter | 0 | 0 | 0, 0 markers in 31 rules | sign-off, own check |
| scan chains shifted, mismatches | 0 | 2 chains, 950 and 951 flops, 0 | 12 chains, up to 1,867 flops, 0 | scan check |
| synthesized cells | <= 75,000 (1.5 x 50,000) | 16,221 | 53,284 | sign-off |
| line / branch coverage | >= 90% | 100% / 100% | 100% / 99.52% | sign-off |
| mutants caught, all / control | >= 85% / 70% | 97% / 75% | 93% / 90% | sign-off |
| sign-off verdict under the release bars | SIGNOFF PASS | **PASS** (4d31c21 and 8b9982f) | **PASS** (8b9982f; at 4d31c21 failed the record alone) | release run |
| CI from an empty build folder | about 30 min | | 19.1 min (1,145 s at 4d31c21, beside the release run); 17.3 min at 1c294d5 | `.ci/run` |

### Releases 1.0 to 1.3

Figures of release 1.0's partition and top come from the final run at
commit f396d8d unless the row names another, those of release 1.1's top
from the release 1.1 run, those of release 1.2's levels from the release
1.2 run (`runs/release_1_2.rst`), and those of release 1.3's top from the
release 1.3 run (`runs/release_1_3.rst`): "flow" is the layout flow's own
report of the final database, "sign-off" the whole sign-off, "own check" one
of the project's scripts on the final layouts, and "bench" the top-level
testbench's workload run. Limits are the specification's.

| target | limit | tfm_part 1.0 | tfm_part 1.2 | bomet_tfm 1.0 | bomet_tfm 1.1 | bomet_tfm 1.2 | bomet_tfm 1.3 | run |
|---|---|---|---|---|---|---|---|---|
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.454 ns | +0.454 ns | +0.117 ns | +0.081 ns | +0.079 ns | +0.076 ns | sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.090 ns | +0.091 ns | +0.061 ns | +0.061 ns | +0.063 ns | +0.063 ns | sign-off |
| shift mode (20.0 ns), worst setup or recovery / hold | >= 0 | +8.261 / +0.090 ns | +8.261 / +0.091 ns | +2.656 / +0.061 ns | +2.656 / +0.061 ns | +2.656 / +0.063 ns | +2.656 / +0.063 ns | sign-off |
| setup slack in the flow, last stage | >= 0 | +0.367 ns | +0.367 ns | +0.086 ns | +0.047 ns | +0.047 ns | +0.040 ns | flow |
| flat timing across both levels, func: slow setup / fast hold | >= 0 | | | +0.086 / +0.065 ns | +0.047 / +0.065 ns | +0.047 / +0.067 ns | +0.040 / +0.067 ns | own check |
| flat timing, ADC capture: slow setup / fast hold | >= 0 | | | +3.282 / +0.117 ns | +3.282 / +0.117 ns | +3.283 / +0.117 ns | +3.283 / +0.117 ns | own check |
| flat timing, shift: slow setup / fast hold | >= 0 | | | +2.662 / +0.065 ns | +2.662 / +0.065 ns | +2.662 / +0.067 ns | +2.662 / +0.067 ns | own check |
| top's Liberty against flat timing on the port paths | within 10 ps | | | largest 2.8 ps (slow, reg_rdata[4]) | largest 2.8 ps (slow, reg_rdata[4]) | largest 2.8 ps (slow, reg_rdata[4]) | largest 2.7 ps (slow, reg_rdata[4]) | own check |
| frame cycles at LANES 5 | <= 86,828 | 86,138 (margin 690.8) | 86,138 | | 86,138 (margin 690.8) | 86,138 | 86,138 | bench in sign-off |
| largest first-firing gate within the frame limit | stated | 80 samples (the model gives 78 against its 86,816) | | | | |  | plan, section Cycle budget; model, c773e8c |
| partition utilization (plan's definition, routed) | 62% | 62.16% | 62.78% with spares | | | |  | floorplan check |
| spine standard-cell utilization (plan's definition, routed) | <= 70% | | | 57.60% | | 58.22% with spares | 58.22% with spares | floorplan check |
| spare cells: groups, share of standard-cell area | about 1%, partition <= 1% | | 16, 0.996% | | | 57, 0.999% | 57, 0.999%, 16 used | spare check |
| spare reach: every cell / control register / SRAM channel | 250 / 100 / 320 um | | 243.7 um / none / none | | | 246.5 / 99.0 / 302.9 um | 246.5 / 99.0 / 302.9 um; free spares of each role within 292.5 to 306.8 um | spare check |
| channels between partitions | <= 40 um | | | 40 um | 40 um | 40 um | 40 um | flow |
| outline, macros included | <= 7 mm2 | 0.931 mm2 (goal <= 0.935) | same outline | 6.948 mm2 (3,020.16 x 2,300.44 um) | same outline | same outline | same outline | sign-off goals |
| aspect ratio, die width over height | 1.25 to 1.35 | | | 1.313 | 1.313 | 1.313 | 1.313 | sign-off goals |
| ECO or spares: cells added / removed, resized or moved / nets rerouted | goals | | 208 / 0 / 80 (goals 208 / 0 / 120) | | 92 / 0 / 185 (goals 110 / 0 / 250) | 741 / 0 / 340 (goals 741 / 0 / 350) | 0 / 0 / 37 (goals 0 / 0 / 37), metal-only | sign-off frozen, goals |
| static IR drop on VDD / VSS (share of 2.5%) | 1.5% / 1.0% | 0.065% (worst) | 0.065% (worst) | 0.282% / 0.255% | 0.282% / 0.254% | 0.282% / 0.254% | 0.282% / 0.254% | sign-off |
| AVDD/AVSS drop and current density | 2%, LEF limits | | | 9 mA against 300 mA a pin; 0.009 mV | 9 mA against 300 mA a pin; 0.009 mV | 0.009 mV, every segment within its limit | 0.009 mV, every segment within its limit | sign-off, own check |
| router DRC markers, KLayout DRC, LVS | 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off |
| antennas: sign-off's check, and the kit's deck made stricter | 0 | 0 | 0 | 0, 0 markers in 31 rules | 0, 0 markers in 31 rules | 0, 0 markers in 31 rules | 0, 0 markers in 31 rules | sign-off, own check |
| synthesized cells (plan: about 25,000 each) | <= 75,000 (1.5 x 50,000) | 17,739 | 17,739 | 60,990 | 61,184 (patched RTL) | 61,184 (patched RTL) | 61,236 (patched RTL) | sign-off |
| line / branch coverage | >= 90% | 100% / 100% | 100% / 100% | 100% / 99.47% | 100% / 99.48% | 100% / 99.48% | 100% / 99.48% | sign-off |
| mutants caught, all / control | >= 85% / 70% | 93% / 90% | 93% / 90% | 90% / 80% | 90% / 80% | 90% / 80% | 90% / 80% | sign-off |
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | **PASS** | **PASS** | **PASS** | sign-off |
| release bars (`--release`), figures against the record | SIGNOFF PASS | **PASS** (1.1 run) | **PASS** (1.2 run) | **PASS** (1.1 run) | **PASS** (1.1 run) | **PASS** (1.2 run) | **PASS** (1.3 runs) | release runs |
| CI from an empty build folder | about 30 min | | | | 10.5 min (db717ba) | 15.8 min (beside the release run) | 19.6 min (d8aca24, beside the repeated release run; 28.9 min beside the first) | `.ci/run` at 6866cd7 and d8aca24 |

Cell counts: sign-off's `synth_cells` counts every cell of a level's
synthesized netlist, and its `logic_cells` leaves out buffers and ties
(17,274 per partition and 57,547 at the top). Its `all_levels_cells`,
126,643, is the top's logic cells plus four times the partition's. The
placed and routed top holds 72,430 cells with the tree, buffers, hold cells
and diodes; release 1.2's holds 73,263 with its 741 spares, and each
partition 21,220 with its 208.

The three timers now agree on the top's worst setup path, the register
port's first read stage: +0.086 ns in the flow, +0.117 ns in sign-off and
+0.086 ns in the flat check, within 0.031 ns (0.4% of the period). The
flow's extraction had taken the platform's via resistance, a tenth of the
technology LEF's, and read 0.16 ns above sign-off; the flat check had
counted the partitions' registers in its port reference and used one SPEF
for both corners (`runs/bomet_tfm_signoff.rst`).

## Status

Closed:

- Release 1.4: release 1.3's baseline and the power plan (power notes),
  reviewed once (design review, section Release 1.4 review: eight findings,
  each with its fix or the reason for none, and its test or run); both
  levels synthesized with inferred clock gates and laid out anew, 113.54 mW
  against the goal of 149.0 mW; every run of the locked bench passes on
  release 1.4's RTL; the gating check and the gating-intent bench (eleven
  gates held open, each caught); proofs of both levels against release 1.4's
  RTL, and of the inferred gates alone against release 1.3's; the strobe
  hold register on a scan chain.
- Release 1.3: the strobe hold specified to the cycle and reviewed (design
  review, section Release 1.3 review: seven findings, each with its fix and
  test); the bench's run `hold` drives a strobe in every cycle round both
  writes, a hold in mid-frame and the read-back, and every release 1.1 run
  passes; the change is wired in metal on release 1.2's spares with base
  layers and eight masks unchanged (sign-off's frozen check) and proved
  equivalent to the patched RTL.
- Release 1.2: spare groups in both levels by a plan derived from the reach
  of a spare at the slow corner, inserted on the signed-off databases with
  no base cell moved or resized (sign-off's frozen check, with the netlist
  kept), held by the floorplan check's spare rules on both final layouts,
  and proved equivalent to each level's RTL.
- Release 1.1: the refused writes are specified to the cycle and reviewed
  (design review, section Release 1.1 review: ten findings, one of them, a
  16-cycle gap before the last compute, closed by holding STATUS bit 8 to the
  compute start); the patched bench's new run `refuse` drives every edge of
  the window; the ECO on the release 1.0 database keeps ports, pins,
  outline, placement and clock tree (sign-off's frozen check) and is proved
  equivalent to the patched RTL; the hand-off LEF's pins are now checked
  against the final DEF.
- The RTL of both levels, the reference model and the self-checking
  testbench (eleven runs, compared beat for beat with the model); mutants and
  coverage pass at both levels.
- Both levels are placed, routed and streamed to GDS from committed files at
  full size, with LANES 5 (see the implementation plan, section LANES, for
  why not 7), and pass their whole sign-off in one run.
- The outline meets its goals: a 113.40 um band along the north edge makes
  the die 3,020.16 x 2,300.44 um, 1.313:1 (implementation plan, section
  Floorplan).
- The register port's read-back is pipelined, so reg_ack comes in the third
  cycle after the start (interface specification, section Register port).
  Its first stage is the top's worst setup path in sign-off at +0.117 ns,
  against +0.007 ns before.
- The top's detailed route takes 71 to 87 s (1,244 s before) and its ECO
  about 2 minutes, after partial blockages at the lowest image SRAM's lower
  corners (`runs/bomet_tfm_north_band.rst`, with congestion maps before and
  after).
- Sign-off's RTL check proves the geometry engine's far flags without any
  `[[retimed]]` entry; the cause was the bit order of an unpacked array of
  single bits, now a packed vector (`runs/bomet_tfm_flags.rst`).
- Both levels' abstracts carry the pins' antenna figures from the layout,
  which sign-off's antenna check reads, and a stricter copy of the kit's
  antenna deck runs on the top's merged GDS as a project check.
- The equivalence proofs of the synthesized and the final netlist pass at
  both levels, and the project's own checks run on the final layouts and
  fail on their bad inputs.
- `make handoff` writes the hand-off views (doc/handoff.rst), and the
  integration notes cover the block for an integrator.

Open:

- Release 1.5 (BOMET-TFM-2K): its final DEFs are not yet in
  `runs/release_defs.sha256` (the next release adds them; their SHA-256 are
  in `runs/release_1_5.rst`). The floorplan check pairs the image
  SRAMs two at a time and does not report an unpaired one (design review,
  R15-4). Release 1.4's register file unit bench, compute bench and gating
  intent bench are not adapted to the derivative, whose gating check and
  proofs stand in (R15-5). The partition keeps release 1.4's mutant
  survivors (96.7% and 75% caught).
- Release 1.4: the block's insertion delay grew by 0.285 ns at the slow
  corner, as the tree builder gives each clock gate a small tree of its own
  (top: 3,066 tree cells against 1,247), so the chip's tree must be balanced
  again and the tree's power came to 27.59 mW with the gates, not the
  estimated 17.7 mW; the top's equivalence proofs against release 1.4's RTL
  run without eqcheck's control rule, since a register that a gate's enable
  reads has no partner of its own there (sign-off's own equivalence check
  passes); `tfm_filter_bank`'s patched form was not proved equal to release
  1.3's by model checking (it did not finish), and rests on the bench runs;
  downsizing after routing and skipping the first firing's image SRAM reads
  (1.6 mW by the plan) were not built; four gated register groups cannot
  be told from a gate held open in RTL simulation, since they load only
  values that they hold (Verification notes, section Gating intent bench);
  sign-off runs twelve of the bench's thirteen runs, and `stall` runs in
  `make bench-power`.
- Release 1.3's open items below stand for release 1.3; its scan gap is
  closed in release 1.4.
- Release 1.3: the hold register is on no scan chain, a test gap of the
  metal-only plan; `read_data[4]` lost 0.33 ns (+0.371 ns left) because the
  CTRL address is tapped from `_4032_` of the read mux; the top's worst
  path lost 3 ps (+0.076 against +0.079 ns) to coupling of the new wires;
  sign-off runs twelve of the bench's thirteen runs, the thirteenth
  (`stall`) runs in `make bench-metal`; the held-wire routing method has
  served this one change (ECO notes, section Release 1.3, Open items).
- The spares' reach rests on the plan's delay table; release 1.3's paths,
  built from it, met it with 2.6 ns or more of setup slack at their
  endpoints in sign-off.
- Release 1.2: 32 base nets of the partition and 169 of the top are routed
  again beside the tie nets, where a tied pin lies under a base wire; three
  groups of the two levels stand where no clear site was left. The top's
  groups in the facing image-SRAM channels are two, and those channels'
  5,214 cells are held to 320 um rather than 250 um (`runs/spare.rst`).
- Release 1.1's worst setup path ends where release 1.0's does, at
  `u_regs.read_data[7]` through the register file's read mux (from
  `u_regs.address[3]`, against `u_regs.address[1]`), and lost 0.036 ns in
  sign-off (+0.081 against +0.117 ns), from the new logic's buffer on each
  address register and the nets routed again (ECO notes, section Before and
  after).
- The ECO's and the spare stage's router reports the 16 analog input ports
  against the ADC's obstruction, which release 1.0's router never sees; the
  flow's gate requires exactly one marker on each port and no other, and
  sign-off's routing and DRC checks pass. A refusal and a
  clear of STATUS bit 1 in one cycle cannot be made at the port, so that
  rule is not exercised (ECO notes, section Open items).
- Global route reads the top about 1 ns better than detailed route before
  the ECO (+0.534 against -0.435 ns at f396d8d) on the readout's and the
  register port's paths, because the platform's
  wire figures give Metal1 almost no capacitance while the flow routes
  signals on it. Estimates corrected for this agreed within 0.03 ns, but the
  repairs they drew crowded the ECO, which ended at -2.305 ns, so they were
  taken back (`runs/bomet_tfm_north_band.rst`).
- The top's check_antennas reads the partition pins' gate and diffusion
  areas but not their partial metal areas, so the partition's own wiring
  does not enter the top's ratios in sign-off. The stricter deck on the
  merged GDS stands in.
- Cell counts are off the plan's estimates (17,739 per partition and 60,990
  at the top against about 25,000 each). The lanes came out far smaller than
  planned and the geometry engine far larger (implementation plan, section
  LANES).
- The ADC's views are the project's own, so every figure resting on them is
  an estimate.
- The north band's rows over the partitions stay mostly empty: the band is
  there for the outline's ratio.
- The IR shares of the two levels (1.5% and 1.0%) take the whole 2.5%, so
  by budget none is left to the chip's grid; the measured drops leave about
  2.18% (integration notes, section Supplies).

**RTL freeze** is declared at commit 252fa24. Since then the RTL changed
twice, each for a report: the register port's read pipeline (sign-off's
slack report, +0.007 ns) and the packed far flags (sign-off's RTL check).
Release 1.1 leaves `rtl/` and `tb/` as release 1.0 has them; its RTL change
is `eco/1-rtl.patch`.

## Using the repository

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels and on release 1.1's patched bench, sign-off's lock and design checks
on the release 1.2, 1.3 and 1.4 configurations, release 1.4's synthesis and
layout of both levels with the flow's gate, its equivalence proofs, the
gating check, the gating-intent bench with its held-open gates, and its
`stall` run in the simulator, the model's self-tests of
releases 1.0, 1.1 and 1.3, release 1.3's hold run and its `stall` run in the
simulator (`make bench-metal`), the layout flow at full size through
detailed routing at both levels with its gate, the release 1.1 ECO on the
routed top, release 1.2's spare stages on both levels and release 1.3's
metal-only stage with the same gate and the spare rules, sign-off's early
checks on each placed level, the equivalence proofs of the last netlist of
the flow, of the ECO, of both spare stages and of the metal-only stage, and
the project's own checks' bad cases. `make eco` applies release 1.1's
patches in `eco/` to a copy in `build/eco/tree` and runs the ECO on release
1.0's top; `make spare` adds the spares to release 1.0's partition and
release 1.1's top; `make metal` applies every patch to a copy in
`build/metal/tree` and wires release 1.3's change on release 1.2's top.
`make power` applies every patch to a copy in `build/power/tree` and lays
out both levels of release 1.4. `make signoff` rebuilds every level of every
release to GDS, runs the whole sign-off of release 1.4's partition and top,
the project's own checks on release 1.4, the gating check and the spare
rules on both levels, and compares the final DEFs of releases 1.0 to 1.3
with their records; it runs outside CI. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
`make handoff` then writes release 1.4's views into `build/handoff`
([hand-off notes](doc/handoff.rst)); the table above gives the targets of
the earlier releases. Release 1.0 needs no patch: its RTL, bench and scripts
are the committed ones.

The project needs the machine's `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). Python 3 with numpy, pytest and tkinter
runs the model and the project's own scripts, and `.ci/run` installs what is
missing.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tfm_pkg.sv` holds LANES |
| `tb/`, `tests/` | top-level testbench, ADC behavioural model, unit benches, case files and their generator |
| `model/` | bit-exact reference model |
| `constraints/` | SDC per level and mode |
| `views/` | the ADC macro's LEF and Liberty (generated, estimates) |
| `flow/` | layout stages per level, the release 1.1 ECO (`flow/bomet_tfm_eco`), the release 1.2 spare stage (`flow/spare`), the release 1.3 metal-only stage (`flow/bomet_tfm_metal`) and release 1.4's levels (`flow/tfm_part_power`, `flow/bomet_tfm_power`, `flow/power`) |
| `scripts/` | the project's own checks |
| `eco/` | patches of the RTL, model, cases and bench: release 1.1's (1 to 4), release 1.3's (5 to 8) and release 1.4's RTL (9) |
| `designs/` | design descriptions of the partition and of releases 1.1, 1.3 and 1.4 |
| `signoff/` | sign-off configurations of every release's levels, locked limits, pending list |
| `doc/` | specification, interface, plan, budgets, review, verification, checks |
| `runs/` | run table, run records, pictures, sign-off figures |

## Documents

- [Specification](doc/specification.rst): function, formats and port timing.
- [Interface specification](doc/interface.rst): ports, register map and what happens where requests meet.
- [Implementation plan](doc/plan.rst): units, clocking, cycle budget, LANES, memories, floorplan, power.
- [Partition budget sheet](doc/budgets.rst).
- [Design review](doc/design_review.rst).
- [Power notes](doc/power.rst): release 1.3's power baseline, the plan of release 1.4 and its result.
- [ECO notes](doc/eco.rst): release 1.1 and release 1.3; release 1.2's spare cells are in the implementation plan, section Spare cells.
- [Verification](doc/verification.rst) and [own checks](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [hand-off views](doc/handoff.rst).
