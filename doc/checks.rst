Project checks
==============

Sign-off judges most of the design, but it does not trace scan chains, watch
for unknown control outputs, time the two levels flat, or judge the analog
supplies' current density and the ADC's keep-outs, and it judges the
antennas of nets that cross the partition's edge only in part. Six short scripts
cover these. Each has a make target that runs it on the latest
build and a test target that runs it on a bad case under ``tests/cases``,
which must fail. Every test goes through one rule (``scripts/expect_failure.py``):
the check must fail, every expected text must stand in a line that begins
with ``FAIL``, and a crash of the check fails the test.
A check that cannot run (a missing file, an unread report line, a crash or a
time-out) fails.

The targets come from two make includes, ``tools/checks.mk`` for the checks
that run the simulator or the place and route tool, and ``scripts/checks.mk``
for the others. ``make project-checks`` runs all six, and ``make
project-check-tests`` runs all six bad cases. They read the levels of the
release that ``RELEASE`` names and write to its folder:

=======  ==========================  ==========================  =====================
release  top                         partition                   folder
=======  ==========================  ==========================  =====================
1.4      ``build/bomet_tfm_power``   ``build/tfm_part_power``    ``build/checks_1.4``
1.3      ``build/bomet_tfm_metal``   ``build/tfm_part_spare``    ``build/checks_1.3``
1.2      ``build/bomet_tfm_spare``   ``build/tfm_part_spare``    ``build/checks_1.2``
1.1      ``build/bomet_tfm_eco``     ``build/tfm_part``          ``build/checks_1.1``
1.0      ``build/bomet_tfm``         ``build/tfm_part``          ``build/checks``
=======  ==========================  ==========================  =====================

Release 1.4 is the default. ``make signoff`` runs them on release 1.4, and
``make signoff-1.0`` to ``make signoff-1.3`` on the earlier releases. The
top's export reads the partition view of its own release, since release 1.4's
partition has its pins where its own layout put them. Release 1.4 also has
the clock gating check below, which ``make signoff`` and CI run.

Netlists and parasitics
-----------------------

The scan and timing checks read a netlist of each level, written by
``scripts/export_level.tcl`` from the stage DEF that the flow wrote last
(``build/LEVEL/N_*.def``, or the ECO's ``6_final.def`` in release 1.1). A rerun of an early stage leaves the DEFs of later
stages behind, so the newest file is taken rather than the highest stage
number. Fill, decap and antenna cells are left out of the netlist. Parasitics
come from one of three places:

* the flow's SPEF of the same stage, where there is one;
* an extraction with the kit's rules, once the DEF holds routing (one nominal
  extraction stands in for both corners);
* the placer's estimate, before routing.

``make export-tfm_part`` and ``make export-bomet_tfm`` run this step alone.
A different DEF can be given as ``CHECK_DEF_tfm_part=...`` or
``CHECK_DEF_bomet_tfm=...``.

Scan shift
----------

``scripts/scan_shift.py`` shifts a pseudo-random stream through every chain
with ``scan_en`` high and checks that it comes out after exactly the chain's
length. The partition is simulated alone (chains 0 and 1), and then the top
with its four partition instances (all twelve chains, so that each partition
chain is also seen through the top's ``scan_in[2p+1:2p]`` and
``scan_out[2p+1:2p]``).

* The chain length is first traced in the netlist from ``scan_in[k]`` through
  buffers, inverters and partition instances to ``scan_out[k]``.
* Every flop starts unknown, so a chain's output must stay unknown for exactly
  that many clock edges, and then repeat the stream, inverted where the trace
  found an odd number of inverters. At least 256 bits are compared after the
  longest chain is full.
* Cells are modelled from the functions in the kit's typical Liberty. The clock
  gate cells have no function there, so the script writes their model. The
  flops update with nonblocking assignments, so that a clock that reaches a
  flop through tree buffers or a clock gate cannot race the data.
* The SRAMs and the ADC are on no chain and stand as empty shells.

``make check-scan`` runs it, and ``make test-scan`` runs
``tests/cases/scan_shift_bad/bad.v``, in which one flop of chain 1 has its scan
enable tied low. The netlist trace passes there, and the simulation fails.

Last result, the project checks of the release run at commit 842fed6
(``runs/release.rst``), on the final databases of both levels
(``6_final.def``):

=====================  ======  ===============  =================================
chains                 level   flops            bits compared after the chain
=====================  ======  ===============  =================================
0, 1                   part    948, 949         258, 257
0 to 7 (via the top)   top     948, 949         1,175, 1,174
8 to 11                top     1,865 to 1,866   258, 257
=====================  ======  ===============  =================================

Release 1.1's top has chain 11 one flop longer (1,867), with the ECO's new
register (release 1.1 run at db717ba).

Every chain passed.

Unknown control outputs
-----------------------

``scripts/xcheck.py`` runs the top-level testbench (the files that
``design.json`` lists for it) in four states, with a monitor bound into
``bomet_tfm``. From the first cycle after reset (the synchronized reset
released) it samples these nets at every falling clock edge for 8,000 cycles:

* ``reg_ack``, ``img_valid`` and ``img_last``
* ``adc_en`` and ``adc_sync``, which drive the ADC's ``EN`` and ``SYNC``
* ``pix_valid`` into each partition and ``psum_valid`` out of each partition

A run fails if any bit is unknown, if the bench ends before 8,000 cycles, if
it reports an error, or if no strobe or no register acknowledge was seen. The
check runs the bench's ``early`` and ``registers`` cases, which strobe ``fire`` and
keep the register port busy within those cycles. At the register port's
latency of three cycles the ``registers`` case strobes first in cycle
6,394, so the window is 8,000 cycles (it was 6,000 at a latency of two).
The clock gate cell runs on
the kit's Verilog model with its timing checks off.

``make check-xcheck`` runs it, and ``make test-xcheck`` runs the ``early``
case on a copy of ``tfm_adc_capture.sv`` whose EN flop has lost its reset
value (``tests/cases/xcheck_bad/edit.json``). ``EN`` is then unknown in every
cycle.

Last result, same run: pass. ``reg_ack``, ``img_valid``, ``img_last``, the
ADC's ``EN`` and ``SYNC``, ``pix_valid`` to every partition and
``psum_valid`` from every partition were known in every cycle of both cases:

==============  ======  =======  ========  ============  ======
case            cycles  unknown  strobes   acknowledges  result
==============  ======  =======  ========  ============  ======
``early``       8,000   0        2         168           pass
``registers``   8,000   0        7         1,601         pass
==============  ======  =======  ========  ============  ======

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the partition's
netlist under all four instances, reads the top's SPEF and the partition's
SPEF once for each instance (``read_spef -path u_partN``), and times the whole
design for each mode and corner. A first session finds the port budgets'
reference register as sign-off finds it for the top, the register clock
pin nearest the mean arrival over the top's own registers, with the
partitions' left out. The second reads the constraints with that register
named (``::port_reference_pin``) and times the design:

====== ======================================== ======= ================
mode   constraints                              period  corners
====== ======================================== ======= ================
func   ``constraints/bomet_tfm.sdc``            8 ns    slow, fast
shift  ``constraints/bomet_tfm_shift.sdc``      20 ns   slow, fast
====== ======================================== ======= ================

The partition's own timing view is not read, so every path inside it is timed
from its cells. The ADC and the SRAMs are timed by their Liberty views. The
clock is propagated once the top's DEF is from the clock tree stage or later,
and is ideal before. Each run writes setup and hold WNS and TNS, the five worst
setup and hold paths through a pin of a partition instance, and the three
worst through a pin of ``u_adc``. ``scripts/flat_timing_summary.py`` gathers
the four runs and fails on any negative WNS, on a missing run or line, and on
unannotated drivers once both levels have extracted parasitics.

``make check-flat-timing`` runs it, and ``make test-flat-timing`` runs a small
top and partition in ``tests/cases/flat_timing_bad`` whose path through the
partition misses 8 ns at the slow corner.

Last result, same run, both levels routed and extracted:

======  ======  ============  ============  ===========  ===========
mode    corner  setup WNS ns  setup TNS ns  hold WNS ns  hold TNS ns
======  ======  ============  ============  ===========  ===========
func    slow    0.086         0.000         0.269        0.000
func    fast    2.543         0.000         0.065        0.000
shift   slow    2.662         0.000         0.269        0.000
shift   fast    3.551         0.000         0.065        0.000
======  ======  ============  ============  ===========  ===========

* The worst setup, +0.086 ns, is the register port's first read stage
  (``u_regs.address`` to ``u_regs.read_data``), as in the flow (+0.086 ns)
  and sign-off (+0.117 ns).
* The ADC interface meets setup by 3.282 ns at the slow corner and hold by
  0.117 ns at the fast corner (``DOUT[23]``), against the views' 0 ns
  minimum clock-to-output.
* The worst setup across the partition boundary is the synchronized reset
  into the partitions' flops (recovery, 0.707 ns, func slow). The worst hold
  across it is from the band sums into the accumulator (0.211 ns, fast, and
  0.584 ns, slow).
* The extraction was nominal, so both corners saw the same wires. The check
  now scales each corner's capacitance by 1.12 and 0.88, as sign-off does.

Earlier, on the placed top before its hold repair, the fast corner missed
hold by 0.196 ns inside the top; the clock tree stage's hold repair closed it.

The check took about 25 s for the four sessions, with the export of both
levels.

ADC ring and keep-outs
----------------------

``scripts/check_adc_keepout.py`` reads the top's stage DEF that the flow wrote
last, so the placed layout now and the routed one later, and checks that:

* no instance lies within 30 um of ``u_adc``;
* no wire or via of a digital signal net overlaps the macro, except where a net
  reaches its own pin of the macro (within 0.5 um of that pin);
* no top port of a digital net and no grid shape of another supply overlaps
  the macro;
* AVDD and AVSS touch no shape of another supply net on the same layer, are
  special nets that join only ``u_adc`` and their ports, and no digital supply
  net takes an AVDD or AVSS pin.

The analog inputs (the nets on the macro's ``AIN`` pins) and AVDD and AVSS are
not digital nets and may lie over the macro. The DEF's routing is read with
each layer's default width and half-width end extensions, and a via by the
shapes of its definition.

``make check-adc-keepout`` runs it, and ``make test-adc-keepout`` runs
``tests/cases/adc_keepout_bad/case.def``, which has a cell in the ring, a
signal wire and a VDD strap over the macro, and a VDD strap that abuts AVDD.

Last result, same run, on the routed ``6_final.def``: pass. No cell lies in
the ring, no digital wire, via, port or grid shape lies over the macro, and
AVDD and AVSS touch no digital shape.

AVDD and AVSS current and drop
------------------------------

Sign-off's IR analysis of the top writes ``ir/NET.current.csv`` (the current
in amperes through each segment and via of the solved grid, between two nodes
given by layer and position in um) and ``ir/NET.voltage.csv`` (the voltage at
each instance pin) into its run folder. ``scripts/check_analog_em.py`` reads
these files for AVDD and AVSS, and the DEF that the run exported
(``layout/final.def``), and checks:

* every segment against the technology LEF's ``DCCURRENTDENSITY`` of its layer
  in mA per um, times the width of the DEF shape that holds both its nodes,
  measured across the segment;
* every via against the figure of its cut layer in mA per cut, times the cuts
  of the DEF via at that point;
* each pin of ``u_adc`` against the ``DCCURRENTDENSITY`` property of that pin
  in ``views/rxadc16.lef`` (15 mA per um over the pin's 20 um, so 300 mA). The
  pin's current is what crosses its outline in the solved grid, or the LEF's
  ``DCCURRENT`` estimate of 9 mA where that is larger;
* the worst drop on each net against the specification's limit of 2% of
  1.2 V, which is 24 mV.

A missing or empty file, a header other than the solver's, a line that does
not parse, or a segment or via that matches no shape of the net fails the
check.

``make check-analog-em`` runs it on ``build/signoff/bomet_tfm``, and
``make test-analog-em`` runs ``tests/cases/analog_em_bad``, a small layout
with a 2 um TopMetal1 strap carrying 40 mA, a two-cut TopVia2 carrying 25 mA
and a drop of 30 mV.

Last result, same run, on the release sign-off's files of the top
(``build/signoff/bomet_tfm``): pass. Each net's
9 mA stays far under the 300 mA of its 20 um pin, and the drop is 0.009 mV
against 24 mV. The macro abuts the south edge, so each supply runs only from
its port over the macro's pin: the solver saw one segment a net, and the
current is checked at the pin from the LEF's 9 mA. Before that run the file
format was checked on the solver's own output for the placed top (9 mA on each net, a drop
of 0.009 mV, and one segment under the macro's pin), where it passed.

Antennas across the partition's edge
------------------------------------

The top sees each partition through its abstract, so the antenna figures of
the abstract's pins are all that the top's own antenna check knows of the
gates, drivers, diodes and wires behind them. The abstract rule writes these
figures with ``flow/common/antenna_lef.py``, after the place and route tool
has written the LEF, for both levels. The script reads the level's DEF and the
cells' and macros' LEFs, drops whatever antenna lines the tool wrote, and
gives every signal pin:

=============================  ==============================================
statement                      figure
=============================  ==============================================
``ANTENNAGATEAREA``            gate area of every load on the pin's net, inputs only
``ANTENNADIFFAREA``            diffusion area of the driver and of every diode on the net
``ANTENNAPARTIALMETALAREA``    area of the net's wires and port shapes on each routing layer
``ANTENNAPARTIALCUTAREA``      area of the net's via cuts on each cut layer
=============================  ==============================================

The metal and cut areas count all of the net's wiring inside the level, not
only the part that reaches the pin on the same layer, so they are upper
bounds. A macro pin on the net adds its own partial areas. Gates behind an
output are left out, because the driver protects them. The script stops on a
net whose non-default rule widens a layer, on a cell that no LEF holds, and on
a pin that the DEF and the abstract do not share. It writes a table of every
pin to ``build/LEVEL/abstract/antenna.tsv``.

On the layouts of the last whole sign-off (partition at commit ceec392, top
at 113c627), the gate and diffusion areas of all 287 signal pins of the
partition equal those that the place and route tool had written into its
abstract, and so do those of all 194 pins of the top's abstract. On the
partition, the metal areas are equal or larger on every pin layer, by up to
2.65 um2. The script takes 3 s on the partition and 9 s on the top.

Sign-off's antenna check runs OpenROAD's ``check_antennas`` on the top. It was
run on the top's final DEF of that sign-off, once for each of four copies of
the partition's LEF:

=====================================================  ==============
partition LEF                                          nets flagged
=====================================================  ==============
figures of ``antenna_lef.py``                          0
no antenna figures                                     12
gate areas of every input set to 0.00001 um2           348
partial metal areas of every input set to 100,000 um2  0
=====================================================  ==============

Sign-off's own antenna check, run alone on copies of the same layouts with
the first LEF, also passed (0 nets). The gate and diffusion areas are
therefore read. The 12 nets that fail without them run from a partition's
``psum`` output to a top buffer that repair added after the diodes were
placed, so only the partition's driver protects them. The partial areas are
not read, so the partition's own wiring never enters the top's ratios. The
check also counts a diffusion behind a pin as joined on every layer, while
inside the partition it may join the net only through a higher metal. A
KLayout deck on the merged GDS covers both.

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

``scripts/check_antenna_deck.py`` runs a stricter copy of the kit's KLayout
antenna deck on the top's GDS (``6_final.gds`` of the release's top, which holds
the partitions' layouts). The copy is made at run time from the kit's
``antenna.drc`` into ``build/checks/antenna``, and is never committed. The
kit's deck lets any diffusion on a gate's net switch it to the relaxed limits
(Ant.e, Ant.f), even a drain that a higher metal joins. In the copy the
diffusion is looked up at each layer, a layer's area counts as zero only where
diffusion already joins the net at that layer, and the relaxed limits never
apply. Every other rule is the kit's. The script fails if any of its edits
does not apply exactly once, so that a changed kit deck cannot pass as the
strict one.

The check runs KLayout in deep mode with ``THREADS`` threads and reads the
report database. It prints the markers by rule, and fails on any marker, on
an exit code other than 0, on a missing or unreadable report, on a report
without one of the deck's 31 rules, on a run longer than 180 minutes, and on a
GDS in which the deck finds no Activ, GatPoly or Metal1 polygons.

``make check-antenna`` runs it, and ``make test-antenna`` runs it on a GDS that
``tests/cases/antenna_bad/make_case.py`` writes at run time on the kit's
layers. It holds two NMOS gates of 0.5 x 0.13 um, one on a 200 um Metal1 wire
with no diffusion on its net, and one on a 100 um Metal1 wire that reaches a
drain through Metal2 only. The strict copy flags both gates in each of the
seven Ant.b rules (14 markers), and the kit's own deck flags only the first
(7 markers).

Last result, same run, on the top's merged GDS: pass, 0 markers in all 31
rules, in 33.4 minutes. On the third top layout (commit 113c627, 72.7
million polygons) it also found 0 markers, in 33.5 minutes on about one core
and up to 4.7 GB.


Spare cells
-----------

From release 1.2 the floorplan check (``scripts/check_floorplan.py``) also
holds the spare plan of the implementation plan (section Spare cells) on a
level's final DEF, when it is given the plan's settings
(``--spare flow/spare/settings.tcl``). It reads the plan's numbers from that
file, never from the planner, and checks:

* the groups: names, cells and their count, the count against the area share,
  and the spare area and the utilization with and without the spares;
* that every cell of a group lies within 60 um of the group's centre;
* the distances, Manhattan from a cell's centre to the nearest group's centre:
  every standard cell within 250 um, every control register within 100 um,
  and the cells between facing SRAMs within 320 um;
* the places: no spare over a macro, within a halo or the ADC's ring, or in a
  placement blockage (the channels between partitions are blockages);
* the connections: every spare input on a tie net of its own group's tie
  cell, the tie nets loaded as the plan lists them and with at most eight
  loads, the flip-flop's reset tied high and its clock, data, scan enable and
  scan input low, and no spare output on a net;
* the clock tree and scan: no spare pin on a net traced back from a base
  register's, clock gate's or macro's clock pin, and none on a base register's
  clock, scan input or scan enable net. The scan rules leave the spare
  flip-flops out of their counts, so the chains read as in the base.

``make check-spare-tfm_part_spare`` and ``make check-spare-bomet_tfm_spare``
run it. ``make test-spare-check`` runs it on ``tests/cases/spare_bad``, a
400 x 300 um layout that ``make_case.py`` writes, with its own settings
scaled to its size: one group taken out, an input left open, an output on a
base net, two groups' tie cells crossed, a spare in a halo, a spare
flip-flop's clock on the clock and a scan enable on ``scan_en``. It fails on
17 lines.

On release 1.3's top the same rules run with ``--used`` and the stage's
spare map, whose state column marks the spares now in the logic
(``make check-spare-bomet_tfm_metal``). Used spares leave the tie rules, and
each must stand in the layout, have every input driven once, and, for a
flip-flop, be clocked from the tree with its scan enable tied low. The
check gives, for each cell role, the worst distance from a cell of the level
to the nearest free spare of that role. ``make test-spare-used-check`` runs
it on ``tests/cases/spare_used_bad``, the same layout with a map that marks a
spare that does not exist, one with an open input and a flip-flop on a scan
enable net; it fails on those three rules.

The scan shift check of releases 1.2 and 1.3 also holds every chain to release 1.1's
length (948 and 949 in the partition, 1,865 and 1,867 at the top), and its
bad case fails on lengths that it is not given. Release 1.4's chains are stitched anew and
hold every register, the strobe hold register among them. The check holds
them to 950 and 951 in the partition and to 1,866 and 1,867 at the top.

Released layouts
----------------

``make check-release-defs`` rebuilds release 1.0's partition and top and
release 1.1's top and compares their final DEFs with the SHA-256 that the
release records give, listed in ``runs/release_defs.sha256``.
``make test-release-defs`` runs the same comparison on three altered files,
which must fail.

Clock gating
------------

Release 1.4's synthesis turns register enables into clock gates, and the
layout swaps each for the scan gate, as it swaps the flops. The RTL's own
``clock_gate`` wrappers stay as they are. ``scripts/check_gating.py`` measures
how much of each level sits behind a gate and how often each gate is closed
while the ``workload`` case of the top-level testbench runs.

The level's flat netlist is simulated with the kit's Verilog cell models,
with their timing off. The partition's netlist takes the place of the
partition RTL under all four instances in the top's RTL. The top's netlist
runs around the partition's RTL. A monitor is bound into the level's module,
so that it runs under the bench unchanged. It counts the rising edges of the
level's ``clk`` and of every gate's ``GCLK`` pin from time zero to the end of
the run. A gate is closed in a cycle whose clock edge does not reach its
output. An unknown edge counts as open.

The netlist is traced from every flop's clock pin back through buffers and
inverters to the clock port, a gate or a tie cell, so a routed netlist with
its clock tree reads the same as a synthesized one. Flops with a tied clock
(the spares) are left out. A flop is counted behind the gate nearest its clock
pin. The report has three parts:

* each gate with its cell, the flops behind it, their unit and the share of
  cycles in which it was closed;
* each unit with the flops behind a gate against all its flops, and the share
  of its flops' clock edges that gating removed;
* the same two figures for the whole level.

A unit is the first scope of the instance path. A generate scope such as
``g_lane[0]`` takes the instance below it along, and a scope listed under
``split_units`` is split into the scopes below it. For the partition, the
four copies' counts are summed.

The rules come from ``scripts/gating.toml``:

====================  =================================================================
setting               rule
====================  =================================================================
``register_floor``    the least share of a level's flops behind a gate
``always_open``       gates allowed to stay open through the whole run, each with its
                      reason
``split_units``       scopes that the report splits into units
====================  =================================================================

A level fails if its share is under the floor, or if a gate that is not
listed never closes. A listed gate that closed, or that is not in the netlist,
also fails, so that the list stays current. The check fails when the bench does
not end on ``BENCH PASS``, when the simulator exits with an error or runs
past its time-out, or when a bound copy of the monitor does not report every
gate.

``make check-gating-tfm_part_power`` and ``make check-gating-bomet_tfm_power``
run the check on the synthesized netlists in ``build/tfm_part_power/synth``
and ``build/bomet_tfm_power/synth``, and write ``build/LEVEL/gating.txt``.
Another netlist, such as an export of the final DEF, can be given as
``GATING_NETLIST_tfm_part_power=...`` or ``GATING_NETLIST_bomet_tfm_power=...``.
Each run takes under half a minute.

``make test-gating`` runs ``tests/cases/gating_bad``, a small netlist with its
own bench and settings. The enable of ``u_b``'s gate is tied high, and five of
its twelve flops are on the clock port. The check must fail on both:

* ``u_b.clockgate$_1 never closes``
* ``7 of 12 registers behind clock gates (58.3%), floor 75.0%``

A third gate, ``u_c.u_cell``, is also tied open, but it is listed with its
reason, so it must pass.

Result on release 1.4's synthesized netlists (``make check-gating-tfm_part_power``
and ``make check-gating-bomet_tfm_power`` in the working build from the files of commit
9166bf3, the ``workload`` case, 173,026 cycles, ``BENCH PASS`` at both
levels):

==========  =====  ===================  ====================
level       gates  flops behind a gate  clock edges removed
==========  =====  ===================  ====================
partition   355    1,877 of 1,901       73.3%
top         1,212  7,377 of 7,469       77.2%
==========  =====  ===================  ====================

The floors stand at 95% for both levels, a few points under these shares. No
gate stayed open through the run, so the ``always_open`` list is empty. In
the top, 126 gates never opened: the 607 flops behind them keep their reset
values through the case (the drop counter in ``u_acq`` and the second queue
entry's bits in ``u_compute.u_readout``, for example). The flops left on the
clock port are the ADC capture registers (30), which stay plain registers at
the macro, the two reset synchronizer flops, and single registers whose
enable has fewer than three bits.
