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

![Top level after routing](runs/bomet_tfm_final.png)

Both levels are **signed off**, and **release 1.0 is commit 842fed6**.
One `make signoff` from a clean checkout with an empty build folder at
commit f396d8d rebuilt both levels to GDS and ended in SIGNOFF PASS for the
partition and then for the top, with the outline goals in force
(`runs/bomet_tfm_signoff.rst`, `runs/tfm_part_signoff.rst`). Its project
checks stopped on the four-state check's window, which was then widened.
The release run at 842fed6, again from an empty build folder, gave SIGNOFF
PASS at both levels under the release bars, with every project check passing
and the hand-off views built, on byte-identical layouts
(`runs/release.rst`). The table below and `signoff/pending` (empty) give
what is met and what is open.

## Targets and results

Figures come from the final run at commit f396d8d unless the row names
another: "flow" is the layout flow's own report of the final database,
"sign-off" the whole sign-off, "own check" one of the project's scripts on
the final layouts, and "bench" the top-level testbench's workload run.
Limits are the specification's.

| target | limit | tfm_part | bomet_tfm | run |
|---|---|---|---|---|
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.454 ns | +0.117 ns | sign-off |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.090 ns | +0.061 ns | sign-off |
| shift mode (20.0 ns), worst setup or recovery / hold | >= 0 | +8.261 / +0.090 ns | +2.656 / +0.061 ns | sign-off |
| setup slack in the flow, after the ECO | >= 0 | +0.367 ns | +0.086 ns | flow |
| flat timing across both levels, func: slow setup / fast hold | >= 0 | | +0.086 / +0.065 ns | own check |
| flat timing, ADC capture: slow setup / fast hold | >= 0 | | +3.282 / +0.117 ns | own check |
| flat timing, shift: slow setup / fast hold | >= 0 | | +2.662 / +0.065 ns | own check |
| top's Liberty against flat timing on the port paths | within 10 ps | | largest 2.8 ps (slow, reg_rdata[4]) | own check |
| frame cycles at LANES 5 | <= 86,828 | 86,138 (margin 690.8) | | bench in sign-off |
| largest first-firing gate within the frame limit | stated | 78 samples | | model, c773e8c |
| partition utilization (plan's definition, routed) | 62% | 62.16% | | floorplan check |
| spine standard-cell utilization (plan's definition, routed) | <= 70% | | 57.60% | floorplan check |
| channels between partitions | <= 40 um | | 40 um | flow |
| outline, macros included | <= 7 mm2 | 0.931 mm2 (goal <= 0.935) | 6.948 mm2 (3,020.16 x 2,300.44 um) | sign-off goals |
| aspect ratio, die width over height | 1.25 to 1.35 | | 1.313 | sign-off goals |
| static IR drop on VDD / VSS (share of 2.5%) | 1.5% / 1.0% | 0.065% (worst) | 0.282% / 0.255% | sign-off |
| AVDD/AVSS drop and current density | 2%, LEF limits | | 9 mA against 300 mA a pin; 0.009 mV | sign-off, own check |
| router DRC markers, KLayout DRC, LVS | 0, clean | 0, 0, clean | 0, 0, clean | sign-off |
| antennas: sign-off's check, and the kit's deck made stricter | 0 | 0 | 0, 0 markers in 31 rules | sign-off, own check |
| synthesized cells (plan: about 25,000 each) | <= 75,000 (1.5 x 50,000) | 17,739 | 60,990 | sign-off |
| line / branch coverage | >= 90% | 100% / 100% | 100% / 99.47% | sign-off |
| mutants caught, all / control | >= 85% / 70% | 93% / 90% | 90% / 80% | sign-off |
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | sign-off |
| release bars (`--release`), figures against the record | SIGNOFF PASS | **PASS** | **PASS** | release run, 842fed6 |
| CI from an empty build folder | about 30 min | | 10.9 min | `.ci/run` at f396d8d |

Cell counts: sign-off's `synth_cells` counts every cell of a level's
synthesized netlist, and its `logic_cells` leaves out buffers and ties
(17,274 per partition and 57,547 at the top). Its `all_levels_cells`,
126,643, is the top's logic cells plus four times the partition's. The
placed and routed top holds 72,430 cells with the tree, buffers, hold cells
and diodes.

The three timers now agree on the top's worst setup path, the register
port's first read stage: +0.086 ns in the flow, +0.117 ns in sign-off and
+0.086 ns in the flat check, within 0.031 ns (0.4% of the period). The
flow's extraction had taken the platform's via resistance, a tenth of the
technology LEF's, and read 0.16 ns above sign-off; the flat check had
counted the partitions' registers in its port reference and used one SPEF
for both corners (`runs/bomet_tfm_signoff.rst`).

## Status

Closed:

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

- Global route reads the top about 1 ns better than detailed route before
  the ECO (+0.534 against -0.435 ns at f396d8d) on the readout's and the
  register port's paths, because the platform's
  wire figures give Metal1 almost no capacitance while our flow routes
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

## Using the repository

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the
model's self-test, the layout flow at full size through detailed routing at
both levels with its gate, sign-off's early checks on each placed level, the
equivalence proofs of the last netlist of the flow, and the project's own
checks. `make signoff` rebuilds both levels to GDS and runs the whole sign-off
(partition first, then top) and the project's own checks; it takes about two
hours and runs outside CI. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
and `SIGNOFF_FLAGS=--release` applies the release bars. `make handoff` then
writes the views that chip integration takes into `build/handoff`
([hand-off notes](doc/handoff.rst)).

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
| `flow/` | layout stages per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, plan, budgets, review, verification, checks |
| `runs/` | run table, run records, pictures, sign-off figures |

## Documents

- [Specification](doc/specification.rst): function, formats and port timing.
- [Interface specification](doc/interface.rst): ports, register map and what happens where requests meet.
- [Implementation plan](doc/plan.rst): units, clocking, cycle budget, LANES, memories, floorplan, power.
- [Partition budget sheet](doc/budgets.rst).
- [Design review](doc/design_review.rst).
- [Verification](doc/verification.rst) and [own checks](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [hand-off views](doc/handoff.rst).
