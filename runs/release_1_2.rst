Release 1.2
===========

Release 1.2 is commit 6866cd7: spare cells in the base layers of the
partition and of the top (implementation plan, section Spare cells; stage
record ``spare.rst``). Its run rebuilt every level of releases 1.0, 1.1 and
1.2 from committed files, signed off release 1.2's partition and top under
the release bars, ran the project's checks on release 1.2's top and the
spare rules on both of its levels, compared the final DEFs of releases 1.0
and 1.1 with their records, and wrote release 1.2's hand-off views.

The run
-------

In a clean clone at 6866cd7, beside the locked files, with an empty build
folder:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release
   make handoff

``--release`` applies the release bars, under which nothing may be open, and
compares each configuration's figures with ``runs/signoff.csv``, whose rows
for both levels a sign-off run with ``--record`` at 1c80fff's files wrote.
The run started at 07:12:48 and ``make signoff`` ended at 07:51:44 (2,336 s,
39 minutes), and ``make handoff`` took 13 s. The flow stages of every level
and release took 429 s in all, the two spare stages 39 s of it. CI ran from
another clean clone on the same machine at the same time (below).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 47 s
   PASS  frozen       8 of 8 items passed, 66 s
   PASS  lvs          10 of 10 items passed, 186 s
   PASS  drc          3 of 3 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfm_part_spare: 31 passed; not applicable: rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       8 of 8 items passed, 318 s
   PASS  lvs          11 of 11 items passed, 698 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  ir           4 of 4 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bomet_tfm_spare: 32 passed; not applicable: rebuilt, faults

Both frozen checks found no change to ports, pins, pin order, outline,
placement, clock tree or netlist beyond the ``spare_*`` cells, and the goals
gave 208 and 741 cells added (at most 208 and 741), none removed, resized or
moved, and 80 and 340 nets rerouted (at most 120 and 350).

Releases 1.0 and 1.1 rebuilt
----------------------------

``make check-release-defs`` in the same run:

.. code-block:: text

   tfm_part/6_final.def: OK
   bomet_tfm/6_final.def: OK
   bomet_tfm_eco/6_final.def: OK

===================================  ====================================================================
file                                 SHA-256
===================================  ====================================================================
``tfm_part/6_final.def``             ``f8d6241b828171dcf494f0926b7801bacad996ce2f9e7181f41f5e4702515864``
                                     (release 1.0, as in its record)
``bomet_tfm/6_final.def``            ``4caa50e6f8fa22562381367145132b83b9dbcde9a1e3b02b6ba35f628010dfab``
                                     (release 1.0, as in its record)
``bomet_tfm_eco/6_final.def``        ``35ebaf885e076a389131f1cccb54e219dd1144e8bc644dbf6669935b0cae08da``
                                     (release 1.1, as in its record)
``tfm_part_spare/6_final.def``       ``6ded50cdf47b80aa32423dfbfea4b92e1276538a1ca45f678ccc73e04ed06362``
                                     (release 1.2; the same in CI and in the working build)
``bomet_tfm_spare/6_final.def``      ``6f146e7fad13d2d6203fe060631df4a27afe1e7db06d28b392189bb23809a0fc``
                                     (release 1.2; the same in CI and in the working build)
===================================  ====================================================================

Figures
-------

==================================  ==============  ==============  ==============  ==============
figure                              tfm_part 1.0    tfm_part 1.2    bomet_tfm 1.1   bomet_tfm 1.2
==================================  ==============  ==============  ==============  ==============
setup slack, func slow, ns          +0.454          +0.454          +0.081          +0.079
hold slack, fast, ns                +0.090          +0.091          +0.061          +0.063
IR drop, worst of VDD and VSS       0.065%          0.065%          0.282%          0.282%
power over the workload, mW         22.8            22.8            175.6           175.6
placed cells                        21,012          21,220          72,522          73,263
die, um2                            930,613         930,613         6,947,697       6,947,697
coverage, lines / branches          100 / 100%      100 / 100%      100 / 99.48%    100 / 99.48%
mutants, all / control              93 / 90%        93 / 90%        90 / 80%        90 / 80%
==================================  ==============  ==============  ==============  ==============

The release 1.0 and 1.1 columns are those of the release 1.1 run.

Project checks
--------------

All ran in the same ``make signoff``, on release 1.2's top with release
1.2's partition:

=================================  =======================================================
check                              result
=================================  =======================================================
spare rules, partition             16 groups, 0.996%, every cell within 243.7 um, largest
                                   spread 54.9 um, 48 tie nets of at most 7 loads
spare rules, top                   57 groups, 0.999%, every cell within 246.5 um, control
                                   registers within 99.0 um, channel cells within
                                   302.9 um, largest spread 58.1 um
scan shift                         12 chains at release 1.1's lengths, 0 mismatches
four-state (8,000 cycles)          nothing unknown (release 1.1's bench)
flat timing, func                  +0.047 / +0.067 ns
flat timing, shift                 +2.662 / +0.067 ns
ADC capture                        +3.283 / +0.117 ns
ADC keep-out                       passed
AVDD/AVSS                          passed, 0.009 mV
top's Liberty against flat timing  within 2.8 ps
strict antenna deck                0 markers in 31 rules
=================================  =======================================================

Flat timing is given as slow setup / fast hold. The partition's scan check
gave its 2 chains at 948 and 949 flops with no mismatch.

Hand-off
--------

``make handoff`` wrote release 1.2's views into ``build/handoff``, 21 files
with ``MANIFEST.txt``, both spare maps among them, whose head reads:

.. code-block:: text

   bomet_tfm release 1.2 hand-off, written by make handoff
   commit 6866cd7
   built 2026-12-22T07:51Z
   port timing: port timing passed
   mode constraints: mode constraints passed
   LEF pins: PASS  hand-off LEF pins agree with the DEF: 194 DEF pins, 194 LEF pins, 654 DEF shapes, within 0.005 um

``make handoff RELEASE=1.0`` and ``RELEASE=1.1`` were not run in this build.

CI
--

``.ci/run`` from a clean clone at 6866cd7, with an empty HOME and an empty
build folder, ended with exit 0 in 15.8 minutes. It ran beside the release
run, at a lower priority. Both spare stages gave the same final DEFs as the
release run, both spare proofs were EQUIVALENT, and both stages passed the
flow's gate and the spare rules.

Repeat on a new machine
-----------------------

The machine was replaced after the release, so the release run was made
again on the new one, from a clean clone at a62f240 (whose files differ from
6866cd7's only in documents), beside the locked files, with an empty build
folder: ``make -j3 signoff SIGNOFF_FLAGS=--release`` ran from 09:46 to
11:00 (4,432 s, 74 minutes, with ``.ci/run`` from another clean clone beside
it) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS tfm_part_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bomet_tfm_spare: 32 passed; not applicable: rebuilt, faults
   tfm_part/6_final.def: OK
   bomet_tfm/6_final.def: OK
   bomet_tfm_eco/6_final.def: OK

Every project check passed, and all five final DEFs carry the SHA-256 of the
table above, release 1.2's two included. In the same build, ``make
handoff`` (47 s), ``make handoff RELEASE=1.1`` (133 s) and ``make handoff
RELEASE=1.0`` (105 s) each ended with exit status 0 and wrote 21, 19 and 19
files; each manifest reports that port timing, mode constraints and the LEF
pins passed (194 pins, 654 shapes).

``.ci/run`` from a clean clone at a62f240, with an empty HOME and an empty
build folder, finished without error in 30.4 minutes beside that run; both
spare proofs were EQUIVALENT.

The partition's timing views are written in one session a corner (the
abstract rule of the Makefile). In that CI build, the partition's output
``psum_i[71]`` has a clock-to-output of 0.669 ns in the fast view and
1.639 ns in the slow view (first entry of the rising table), so the fast
view carries fast delays.
