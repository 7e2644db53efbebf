Release 1.3
===========

Release 1.3 is commit d8aca24: the strobe hold (CTRL bit 2, ``fire_hold``,
and ID 0x7F4D0003), wired in metal alone on release 1.2's top (ECO notes,
section Release 1.3; stage record ``metal.rst``). The partition is release
1.2's. A release run rebuilds every level of releases 1.0 to 1.3 from
committed files, signs off release 1.2's partition (``tfm_part_spare``) and
release 1.3's top (``bomet_tfm_metal``) under the release bars, runs the
project's checks on release 1.3's top, compares the final DEFs of releases
1.0, 1.1 and 1.2 with their records, and writes release 1.3's hand-off views
with the spare map.

The run was made twice at d8aca24 from a clean clone with an empty build
folder:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release
   make handoff

``--release`` applies the release bars, under which nothing may be open, and
compares each configuration's figures with ``runs/signoff.csv``, whose
``bomet_tfm_metal`` rows a whole sign-off with ``--record`` at 66a4d18's
files wrote (SIGNOFF PASS for both configurations, 6,399 s).

First run
---------

The first run was made on the machine of the time, in a clone with no locked
files beside it, so sign-off's ``lock`` check did not apply there (the lock
check passed on all six configurations in the working tree). ``make
signoff`` ran from 17:49:58 to 19:07:42 (4,664 s, 78 minutes, with
``.ci/run`` from another clean clone beside it) and ended with exit status
0; ``make handoff`` took 31 s. Its verdicts, as its output gave them:

.. code-block:: text

   SIGNOFF PASS tfm_part_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS bomet_tfm_metal: 31 passed; not applicable: lock, rebuilt, faults

The checks' times at the top were 2,353 s for drc, 2,552 s for lvs, 2,750 s
for ir and 3,128 s for mutants; the metal-only stage took 59 s and its GDS
16 s, and the flow stages of every level and release 1,061 s in all. That
machine was replaced after the run, and its build folder and logs went with
it; the figures below are those of the repeat, whose results were the same.

Repeat beside the locked files
------------------------------

On the new machine (15 cores, 47 GB), the run was made again at d8aca24 from
a clean clone beside the locked files, so that the lock check applies, with
``.ci/run`` from another clean clone beside it. ``make signoff`` ran from
19:26:41 to 20:11:04 (2,663 s, 44 minutes; peak memory of one process 8.5
GB) and ended with exit status 0, and ``make handoff`` took 14 s. The flow
stages of every level and release took 576 s in all, the metal-only stage
64 s of it and its GDS 10 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  frozen       8 of 8 items passed, 79 s
   PASS  lvs          10 of 10 items passed, 205 s
   PASS  drc          3 of 3 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfm_part_spare: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 291 s
   PASS  bench        15 of 15 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  lvs          11 of 11 items passed, 883 s
   PASS  drc          3 of 3 items passed, 1113 s
   PASS  ir           4 of 4 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1631 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bomet_tfm_metal: 32 passed; not applicable: rebuilt, faults

The top's frozen check, from release 1.2's final DEF:

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   base_layers 0 changes, clock_tree 0 changes (frozen.except allows 1)
   layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
   listed: 0 frozen.except names that match no change
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37

and its goals: cells added, removed, resized and moved 0 (at most 0 each),
nets rerouted 37 (at most 37), with the outline's goals as in release 1.2.
``frozen.except`` names one instance, the spare flip-flop that holds
``fire_hold`` and joins a leaf of the clock tree; the check reports 0
clock-tree changes with that entry.

Released layouts
----------------

``make check-release-defs`` in the repeat:

.. code-block:: text

   tfm_part/6_final.def: OK
   bomet_tfm/6_final.def: OK
   bomet_tfm_eco/6_final.def: OK
   tfm_part_spare/6_final.def: OK
   bomet_tfm_spare/6_final.def: OK

==================================  ====================================================================
file                                SHA-256
==================================  ====================================================================
``bomet_tfm_metal/6_final.def``     ``8d8ca8ee48ebd5da2852b7ec9aa88c8374b649085967fdddc5a086ae08b9f71c``
                                    (release 1.3; the same in the first run, in the repeat, in CI
                                    beside the repeat and in the working build)
==================================  ====================================================================

The five earlier DEFs carry the SHA-256 of their release records
(``runs/release_defs.sha256``). Release 1.3's is not yet in that file: the
next release adds it, as release 1.3 added release 1.2's.

Figures
-------

==================================  ==============  ==============  ==============
figure                              tfm_part 1.2    bomet_tfm 1.2   bomet_tfm 1.3
==================================  ==============  ==============  ==============
setup slack, func slow, ns          +0.454          +0.079          +0.076
hold slack, fast, ns                +0.091          +0.063          +0.063
IR drop, worst of VDD and VSS       0.065%          0.282%          0.282%
power over the workload, mW         22.8            175.6           175.6
placed cells                        21,220          73,263          73,263
die, um2                            930,613         6,947,697       6,947,697
synthesized cells                   17,739          61,184          61,236
coverage, lines / branches          100 / 100%      100 / 99.48%    100 / 99.48%
mutants, all / control              93 / 90%        90 / 80%        90 / 80%
==================================  ==============  ==============  ==============

The release 1.2 columns are those of the release 1.2 run. At release 1.3's
top, lines are 885 of 885 and branches 386 of 388, mutants 27 of 30 and 16
of 20 caught; the IR drop is 3.38 mV on VDD and 3.05 mV on VSS (0.282% and
0.254%), and 0.009 mV on AVDD and AVSS.

Project checks
--------------

All ran in the same ``make signoff``, on release 1.3's top with release
1.2's partition:

=================================  =======================================================
check                              result
=================================  =======================================================
spare rules, top                   57 groups; 16 used spares of the map stand in the
                                   layout, 16 used and 725 free; every input of a used
                                   spare driven once; the used flop clocked from the
                                   tree with SCE tied low, off the chains
reach of the free spares           worst cell 292.5 um (nand, 111 free) to 306.8 um
                                   (buf, 56 free)
spare rules, partition             16 groups, every cell within 243.7 um
scan shift                         12 chains at release 1.2's lengths (948 to 1,867
                                   flops), 0 mismatches
four-state (8,000 cycles a run)    nothing unknown in the runs ``early`` and
                                   ``registers`` of the patched cases
flat timing, func                  +0.040 / +0.067 ns
flat timing, shift                 +2.662 / +0.067 ns
ADC capture                        +3.283 / +0.117 ns
ADC keep-out                       passed
AVDD/AVSS                          passed, 0.009 mV (limit 24 mV)
top's Liberty against flat timing  within 2.7 ps
strict antenna deck                0 markers in 31 rules (23.5 min)
=================================  =======================================================

Flat timing is given as slow setup / fast hold, in both modes and at both
corners, from release 1.3's top netlist and SPEF with release 1.2's
partition's. The partition's scan check gave its 2 chains at 948 and 949
flops with no mismatch.

Hand-off
--------

``make handoff`` wrote release 1.3's views into ``build/handoff``, 21 files
with ``MANIFEST.txt``, the spare map with the used spares marked among them,
whose head reads in the repeat:

.. code-block:: text

   bomet_tfm release 1.3 hand-off, written by make handoff
   commit d8aca24
   built 2026-12-22T20:11Z
   port timing: port timing passed
   mode constraints: mode constraints passed
   LEF pins: PASS  hand-off LEF pins agree with the DEF: 194 DEF pins, 194 LEF pins, 654 DEF shapes, within 0.005 um

``make handoff RELEASE=1.2``, ``1.1`` and ``1.0`` were not run in these
builds.

CI
--

``.ci/run`` from a clean clone at d8aca24, with an empty HOME and an empty
build folder, ended with exit 0 in 28.9 minutes beside the first run and in
19.6 minutes (1,173 s) beside the repeat. In the second, the metal-only stage
passed the flow's gate and gave the same final DEF as the release run; its
equivalence proof was EQUIVALENT; ``--only lock,design`` on
``bomet_tfm_metal`` passed the design check, with ``lock`` not applicable
as the clone has no locked files beside it; the patched model's self-tests
passed, and the bench's runs ``hold`` and ``stall`` passed in the simulator.
