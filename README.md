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

Both levels are **signed off**: the whole sign-off of each ends in SIGNOFF
PASS (partition at ceec392, top at 113c627). The table below and
`signoff/pending` give what is met and what is open.

## Targets and results

Figures come from the named run at the named commit: "flow" is the layout
flow's own report of the final database, "sign-off" the whole sign-off run
recorded in `runs/`, "own check" one of the project's scripts on the final
layouts, and "bench" the top-level testbench's workload run. Limits are the
specification's.

| target | limit | tfm_part | bomet_tfm | run, commit |
|---|---|---|---|---|
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.454 ns | +0.007 ns | sign-off, ceec392 (partition), 113c627 (top) |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.091 ns | +0.047 ns | sign-off, as above |
| shift mode (20.0 ns), setup / hold | >= 0 | +8.493 / +0.091 ns | +9.156 / +0.047 ns | sign-off, ceec392 / 113c627 |
| flat timing across both levels, func: slow setup / fast hold | >= 0 | | +0.467 / +0.019 ns | own check, 113c627 |
| flat timing, ADC capture: slow setup / fast hold | >= 0 | | +3.227 / +0.099 ns | own check, 113c627 |
| flat timing, shift: slow setup / fast hold | >= 0 | | +2.523 / +0.019 ns | own check, 113c627 |
| frame cycles at LANES 5 | <= 86,828 | 86,138 (margin 690) | | bench in sign-off, 113c627 |
| largest first-firing gate within the frame limit | stated | 78 samples | | model, c773e8c |
| partition utilization (plan's definition, routed) | 62% | 62.16% | | flow, ca63011 |
| spine standard-cell utilization (plan's definition, routed) | <= 70% | | 68.69% | floorplan check on the final DEF, 0e2feb9 |
| channels between partitions | <= 40 um | | 40 um | flow, 0e2feb9 |
| outline, macros included | <= 7 mm2 | | 6.605 mm2 (3,020.16 x 2,187.04 um) | flow, 0e2feb9 |
| aspect ratio | about 1.3:1 | | 1.381:1 (open) | flow, 0e2feb9 |
| static IR drop on VDD/VSS (share of 2.5%) | 1.5% / 1.0% | 0.039% / 0.065% | 0.271% / 0.254% | sign-off, ceec392 / 113c627 |
| AVDD/AVSS drop and current density | 2%, LEF limits | | 9 mA against 300 mA a pin; 0.009 mV | own check on the sign-off's files, 113c627 |
| router DRC markers, KLayout DRC, LVS | 0, clean | 0, 0, clean | 0, 0, clean | sign-off, ceec392 / 113c627 |
| synthesized cells (plan: about 25,000 each) | <= 75,000 (1.5 x 50,000) | 17,739 | 60,536 | sign-off, ceec392 / 113c627 |
| line / branch coverage | >= 90% | 100% / 100% | 100% / 99.46% | sign-off, ceec392 / 113c627 |
| mutants caught, all / control | >= 85% / 70% | 93% / 90% | 90% / 80% | sign-off, ceec392 / 113c627 |
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | sign-off, ceec392 / 113c627 |

The top's setup slack in sign-off, +0.007 ns on the register port's read
path, is 0.16 ns below the flow's own figure for the same layout; see
`runs/bomet_tfm_signoff.rst`.

## Status

Closed:

- The RTL of both levels, the reference model and the self-checking
  testbench (eleven runs, compared beat for beat with the model); mutants and
  coverage pass at both levels.
- Both levels are placed, routed and streamed to GDS from committed files at
  full size, with LANES 5 (see the implementation plan, section LANES, for
  why not 7).
- Both levels pass their whole sign-off (SIGNOFF PASS).
- The equivalence proofs of the synthesized and the final netlist pass at
  both levels, and the project's own checks run on the final layouts and
  fail on their bad inputs.

Open (each stands in `signoff/pending` where sign-off measures it):

- The die is 1.381:1 against about 1.3:1 (implementation plan, section
  Floorplan, gives why).
- The cell counts are off the plan's estimates: 17,739 per partition and
  60,536 at the top (about 25,000 each planned), 126,453 in all. The lanes
  came out far smaller than planned and the geometry engine far larger
  (implementation plan, section LANES).
- Sign-off's RTL check leaves the next state of seven out-of-range flags of
  the geometry engine to its random runs (`[[retimed]]` in
  `signoff/bomet_tfm.toml`), because it finds them different from the RTL
  while the project's equivalence proofs pass on them. Why the two disagree
  is not found.
- The top's detailed route takes about 21 minutes, against 3 before the port
  buffers, with its last markers at the geometry band's top-left corner
  below `u_img0`; CI took 55 minutes from an empty build folder and 19 with
  the layout stages kept. A trial that thinned the cells at that SRAM's
  corners halved the route time but missed setup by 0.202 ns, and was not
  kept (`runs/bomet_tfm_ports.rst`).
- Antennas on nets that cross the partition's edge are not judged by
  sign-off, which reads the partition without its gate areas. The flow puts
  a diode beside each such gate and pin, and one probe with a stricter copy
  of the kit's antenna deck found 0 markers on the top's GDS at 113c627
  (`runs/bomet_tfm_signoff.rst`); no check of the project's repeats it.
- The ADC's views are the project's own, so every figure resting on them is
  an estimate.

**RTL freeze** is declared at commit 252fa24, with the RTL as it last changed
in 7001c2a. Later RTL changes need a reason from a report, a review or a
failing test.

## Using the repository

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, the
model's self-test, the layout flow at full size through detailed routing at
both levels with its gate, sign-off's early checks on each placed level, the
equivalence proofs of the last netlist of the flow, and the project's own
checks. `make signoff` rebuilds both levels to GDS and runs the whole sign-off
(partition first, then top) and the project's own checks; it takes about two
hours and runs outside CI.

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
- [Integration notes](doc/integration.rst).
