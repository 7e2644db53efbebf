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

The design is **not signed off**. The table below and `signoff/pending` give
what is met and what is open.

## Targets and results

Figures come from the named run at the named commit: "flow" is the layout
flow's own report of the final database, "sign-off" the whole sign-off run
recorded in `runs/`, and "bench" the top-level testbench's workload run.
Limits are the specification's.

| target | limit | tfm_part | bomet_tfm | run, commit |
|---|---|---|---|---|
| setup slack, slow corner, 8.0 ns, 5% OCV, 0.24 ns uncertainty | >= 0 | +0.454 ns | +0.226 ns | sign-off, ca63011 (both levels) |
| hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.091 ns | +0.049 ns | sign-off, ca63011 |
| shift mode (20.0 ns), setup / hold | >= 0 | +8.26 / +0.091 ns | +3.29 / +0.049 ns | sign-off, ca63011 |
| flat timing across both levels, func: slow setup / fast hold | >= 0 | | +0.430 / +0.072 ns | own check, c6878ce |
| flat timing, ADC capture: slow setup / fast hold | >= 0 | | +3.49 / +0.106 ns | own check, c6878ce |
| flat timing, shift: slow setup / fast hold | >= 0 | | +3.369 / +0.072 ns | own check, c6878ce |
| frame cycles at LANES 5 | <= 86,828 | 86,138 (margin 690) | | bench in sign-off, ca63011 |
| largest first-firing gate within the frame limit | stated | 78 samples | | model, c773e8c |
| partition utilization (plan's definition, routed) | 62% | 62.16% | | flow, ca63011 |
| spine standard-cell utilization (routed) | <= 70% | | 68.50% | flow, ca63011 |
| channels between partitions | <= 40 um | | 40 um | flow, ca63011 |
| outline, macros included | <= 7 mm2 | | 6.605 mm2 (3,020.16 x 2,187.04 um) | flow, ca63011 |
| aspect ratio | about 1.3:1 | | 1.381:1 (open) | flow, ca63011 |
| static IR drop on VDD/VSS (share of 2.5%) | 1.5% / 1.0% | 0.065% | 0.26% | sign-off, ca63011 |
| AVDD/AVSS drop and current density | 2%, LEF limits | | 9 mA against 300 mA a pin; 0.009 mV | own check on the sign-off's files, ca63011 |
| router DRC markers, KLayout DRC, LVS | 0, clean | 0, 0, clean | 0, 0, clean | sign-off, ca63011 |
| synthesized cells (plan: about 25,000 each) | <= 75,000 (1.5 x 50,000) | 17,739 | 60,536 | sign-off, ca63011 |
| line / branch coverage | >= 90% | 100% / 100% | 100% / 99.46% | sign-off, ca63011 |
| mutants caught, all / control | >= 85% / 70% | 93% / 90% | 90% / 80% | sign-off, ca63011 |
| sign-off verdict | SIGNOFF PASS | **PASS** | FAIL: rtl, parasitics, electrical (pending) | sign-off, ca63011 |


## Status

Closed:

- The RTL of both levels, the reference model and the self-checking
  testbench (eleven runs, compared beat for beat with the model); mutants and
  coverage pass at both levels.
- Both levels are placed, routed and streamed to GDS from committed files at
  full size, with LANES 5 (see the implementation plan, section LANES, for
  why not 7).
- The partition is signed off (SIGNOFF PASS).
- The equivalence proofs of the synthesized and the final netlist pass at
  both levels, and the project's own checks run and fail on their bad inputs.

Open (each stands in `signoff/pending` where sign-off measures it):

- The top's sign-off fails three checks, each listed with its figure and cause
  in `signoff/pending`: 92 ports without a port buffer, 9 image SRAM address
  pins over their slew limit (1.759 ns against 0.595 ns), and the 16 `ain`
  nets, which join the ADC's pins by abutment and have no wire to extract.
  A trial that buffered the ports and laid the `ain` wires did not route clean
  in its ECO and was not kept.
- Sign-off's RTL check finds 7 of 7,430 top registers (the geometry engine's
  out-of-range flags) whose next state differs from the RTL, while the
  project's equivalence proofs and the gate-level bench pass. The cause is not
  found yet.
- The die is 1.381:1 against about 1.3:1 (implementation plan, section
  Floorplan, gives why).
- The cell counts are off the plan's estimates: 17,739 per partition and
  60,536 at the top (about 25,000 each planned), 126,453 in all. The lanes
  came out far smaller than planned and the geometry engine far larger
  (implementation plan, section LANES).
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
(partition first, then top) and the project's own checks; it takes about an
hour and a half and runs outside CI.

The project needs the machine's `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). Python 3 with numpy runs the model and
the project's own scripts.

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
