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

**Release 1.3 is commit d8aca24.** It adds the strobe hold: CTRL bit 2,
`fire_hold`, keeps `fire` out while the host reloads the tables between
frames, and ID reads 0x7F4D0003 (interface specification, section Strobe
hold; integration notes, section Strobe hold). The change is made in metal
alone on release 1.2's top: 16 spare cells of four groups are wired in, no
cell is added, removed, moved or resized (fill included), and only Metal1,
Via1, Metal2, Via2 and Metal3 change, while Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as release 1.2 drew them.
37 nets are wired again, as planned: 16 new nets, 11 base nets cut or
joined and the used groups' 10 tie nets ([ECO notes](doc/eco.rst), section
Release 1.3; `runs/metal.rst`). The partition is release 1.2's.
One `make -j3 signoff SIGNOFF_FLAGS=--release` from a clean clone at
d8aca24 with an empty build folder gave SIGNOFF PASS for release 1.2's
partition and release 1.3's top, with every project check passing, and
rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte-identical to their
records; `make handoff` wrote release 1.3's views with the spare map. The
run was made on the machine of the time (78 minutes, in a clone with no
locked files beside it, so sign-off's lock check did not apply) and again
on a new machine beside the locked files (44 minutes, lock passing), with
the same verdicts and DEF checksums (`runs/release_1_3.rst`).

Changes since release 1.2:

- `eco/5-rtl.patch` to `eco/8-bench.patch`: the hold register, strobe mask
  and read-back in the RTL, the model, the bench's new run `hold` and the
  unit benches; the design review's section Release 1.3 review with seven
  findings and their fixes;
- the metal-only stage `flow/bomet_tfm_metal` (`make metal`) and the
  sign-off configuration `bomet_tfm_metal`, with frozen base layers and
  masks and goals;
- the floorplan check's spare rules count used spares as used and give the
  free spares' reach; the scan check holds every chain at release 1.2's
  length, since the hold register is on no chain (a test gap);
- sign-off takes twelve bench runs at most, so release 1.3's sign-off runs
  `hold` and eleven of release 1.1's, and `make bench-metal` runs `hold`
  and `stall` in the simulator, in CI too.

**Release 1.2 is commit 6866cd7**, spare cells in the base layers of both
levels (`runs/spare.rst`, `runs/release_1_2.rst`).
**Release 1.1 is commit db717ba**, the refused writes to the tables during
a frame, as a functional ECO on the release 1.0 top ([ECO
notes](doc/eco.rst), `runs/release_1_1.rst`). **Release 1.0 is commit
842fed6.** Make still builds releases 1.0, 1.1 and 1.2 exactly: the release
1.3 run rebuilt their final DEFs byte-identical to their release records
(`make check-release-defs` compares them with `runs/release_defs.sha256`).
`make signoff-1.0` was run once at 516539d in the working build: SIGNOFF
PASS for `tfm_part` (30 passed) and `bomet_tfm` (31 passed) and every
project check of release 1.0 passing, exit 0 in 5,744 s beside other runs.

| release | builds | signs off | hand-off |
|---|---|---|---|
| 1.0 | `make finish-tfm_part finish-bomet_tfm` | `make signoff-1.0` | `make handoff RELEASE=1.0` |
| 1.1 | `make eco` | `make signoff-1.1` | `make handoff RELEASE=1.1` |
| 1.2 | `make spare` | `make signoff-1.2` | `make handoff RELEASE=1.2` |
| 1.3 | `make metal` | `make signoff` | `make handoff` |

Each release's documents are those of its commit; the commits after
d8aca24 change documents and run records only. `signoff/pending` is empty.

## Targets and results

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
| largest first-firing gate within the frame limit | stated | 78 samples | | | | |  | model, c773e8c |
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
on the release 1.2 and 1.3 configurations, the model's self-tests of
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
`make signoff` rebuilds every level of every release to GDS, runs the whole
sign-off of release 1.2's partition and release 1.3's top, the project's own
checks on release 1.3's top and the spare rules on both levels, and compares
the final DEFs of releases 1.0, 1.1 and 1.2 with their records; it runs
outside CI. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make handoff` then
writes release 1.3's views into `build/handoff` ([hand-off
notes](doc/handoff.rst)); the table above gives the targets of the earlier
releases. Release 1.0 needs no patch: its RTL, bench and scripts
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
| `flow/` | layout stages per level, the release 1.1 ECO (`flow/bomet_tfm_eco`), the release 1.2 spare stage (`flow/spare`) and the release 1.3 metal-only stage (`flow/bomet_tfm_metal`) |
| `scripts/` | the project's own checks |
| `eco/` | patches of the RTL, model, cases and bench: release 1.1's (1 to 4) and release 1.3's (5 to 8) |
| `designs/` | design descriptions of the partition and of releases 1.1 and 1.3 |
| `signoff/` | sign-off configurations of every release's levels, locked limits, pending list |
| `doc/` | specification, interface, plan, budgets, review, verification, checks |
| `runs/` | run table, run records, pictures, sign-off figures |

## Documents

- [Specification](doc/specification.rst): function, formats and port timing.
- [Interface specification](doc/interface.rst): ports, register map and what happens where requests meet.
- [Implementation plan](doc/plan.rst): units, clocking, cycle budget, LANES, memories, floorplan, power.
- [Partition budget sheet](doc/budgets.rst).
- [Design review](doc/design_review.rst).
- [ECO notes](doc/eco.rst): release 1.1 and release 1.3; release 1.2's spare cells are in the implementation plan, section Spare cells.
- [Verification](doc/verification.rst) and [own checks](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [hand-off views](doc/handoff.rst).
