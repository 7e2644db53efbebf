Release 1.4
===========

Release 1.4 is commit 4d31c21, with the top's record completed at 8b9982f
(only ``runs/signoff.csv`` changed): both levels synthesized and laid out
anew from release 1.3's RTL with ``eco/9-rtl.patch`` and clock gates
inferred from register enables, for power (power notes; run record
``power.rst``). A release run rebuilds every level of releases 1.0 to 1.4
from committed files, signs off release 1.4's partition
(``tfm_part_power``) and top (``bomet_tfm_power``) under the release
bars, runs the project's checks, the gating check and the spare rules on
release 1.4, compares the final DEFs of releases 1.0 to 1.3 with their
records, and writes release 1.4's hand-off views.

Release run
-----------

The run was made from a clean clone of 4d31c21 beside the locked files,
with an empty build folder, and ``.ci/run`` from another clean clone
beside it:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It ran from 01:53:27 to 02:51:21 UTC (3,474 s, 58 minutes) and ended with
exit status 2. The flow stages of every level and release took 1,078 s in
all. The partition passed, and the top failed on the record alone:

.. code-block:: text

   SIGNOFF PASS tfm_part_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio, frame_cycles_margin, timed_endpoints
   SIGNOFF FAIL bomet_tfm_power (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check of the top passed, the figures that the record held among
them (within 2%). The top's record at 4d31c21 came from a sign-off with
``--record`` on the checks that give the power, slack, size, placement,
routing, bench and exception figures, which left out the goals' figures and
the timed endpoints. Sign-offs with ``--record`` on the goals and on the
constraint check, run in the release clone on its layouts, added the three
rows (1.31286, 690.8 and 41,389), committed at 8b9982f.

Before the top's sign-off stopped the run, every other target had passed:
the gating check on both levels, the spare rules on both levels, the
project's checks of release 1.4 (scan shift, unknown control outputs, flat
timing, ADC keep-out, strict antenna deck, port timing) and the released
DEFs:

.. code-block:: text

   tfm_part/6_final.def: OK
   bomet_tfm/6_final.def: OK
   bomet_tfm_eco/6_final.def: OK
   tfm_part_spare/6_final.def: OK
   bomet_tfm_spare/6_final.def: OK
   bomet_tfm_metal/6_final.def: OK
   strict antenna check passed: 0 markers in 31 rules
   scan shift passed on 12 chains
   flat timing passed
   port timing passed

``make handoff`` in the same clone, at 8b9982f, took 21 s and wrote 23
files; the manifest's checks: port timing passed, mode constraints passed,
hand-off LEF pins agree (194 pins, 654 shapes).

Repeat of both sign-offs
------------------------

With the record completed, both configurations were signed off again under
the release bars in the release clone at 8b9982f, on the release build's
layouts, one at a time (the partition first, whose run the top's power and
LVS checks read), and the analog supplies' check after them:

.. code-block:: text

   signoff run signoff/tfm_part_power.toml -j 4 --release      1,128 s
   signoff run signoff/bomet_tfm_power.toml -j 4 --release     2,239 s
   make check-analog-em RELEASE=1.4

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfm_part_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 659 s
   PASS  power        3 of 3 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 2226 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bomet_tfm_power: 31 passed; not applicable: frozen, rebuilt, faults
   analog supply check passed (AVDD and AVSS drop 0.009 mV, limit 24 mV)

The release's ``make signoff`` is therefore not one unbroken run: its
partition, project checks, gating check, spare rules and released DEFs passed
at 4d31c21, and its two sign-offs passed in this repeat at 8b9982f, whose
only change is the record. The goals: power 113.54 mW (at most 149.0),
frame cycles margin 690.8, outline 6.948 mm2, aspect 1.313; the partition's
power 15.27 mW (at most 16.0) and outline 0.931 mm2.

Release 1.4's final DEFs, the same in the release build and the working
build:

==================================  ====================================================================
file                                SHA-256
==================================  ====================================================================
``tfm_part_power/6_final.def``      ``5d23e9c291d2ee4a37d328f1f008b3d4c69d6a28ed8ff76ce5414ed8cf159102``
``bomet_tfm_power/6_final.def``     ``9005abfe01a7b44cfb2c1044fe872c126e44e5380513ad995e401c1d39ef3647``
==================================  ====================================================================

Figures
-------

==================================  ==============  ==============  ==============  ==============
figure                              tfm_part 1.2    bomet_tfm 1.3   tfm_part 1.4    bomet_tfm 1.4
==================================  ==============  ==============  ==============  ==============
power over the workload, mW         22.84           175.62          15.27           113.54
workload energy, nJ                 31,498          243,098         21,138          157,166
setup slack, func slow, ns          +0.454          +0.076          +0.346          +0.183
hold slack, fast, ns                +0.091          +0.063          +0.073          +0.068
clock insertion, slow / fast, ns    1.171 / 0.482   2.107 / 0.942   1.295 / 0.527   2.392 / 1.126
IR drop, worst of VDD and VSS       0.065%          0.282%          0.060%          0.193%
placed cells                        21,220          73,263          20,122          67,747
synthesized cells                   17,739          61,236          16,221          53,284
coverage, lines / branches          100 / 100%      100 / 99.48%    100 / 100%      100 / 99.52%
mutants, all / control              93 / 90%        90 / 80%        97 / 75%        93 / 90%
==================================  ==============  ==============  ==============  ==============

Unbroken release run
--------------------

Release 1.4's sign-off was then run once, whole, as ``make signoff-1.4``
(the release's sign-off under a name of its own, with release 1.4's final
DEFs added to ``runs/release_defs.sha256``): ``make -j3 signoff-1.4
SIGNOFF_FLAGS=--release`` from a clean clone of 8868711 with an empty build
folder, then ``make handoff RELEASE=1.4``. It ran from 04:49:06 to 05:54:00
UTC, 3,894 s (65 minutes), and exited 0. The derivative's work went on
beside it on the same machine.

.. code-block:: text

   SIGNOFF PASS tfm_part_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bomet_tfm_power: 30 passed; not applicable: lock, frozen, rebuilt, faults
   clock gating of tfm_part_power passed / clock gating of bomet_tfm_power passed
   port timing passed, xcheck passed, flat timing passed, ADC keep-out check passed
   scan shift passed on 2 chains (950, 951) / on 12 chains (950 to 1,867)
   strict antenna check passed: 0 markers in 31 rules
   analog supply check passed (AVDD drop 0.009 mV against 24 mV)
   tfm_part/6_final.def: OK ... tfm_part_power/6_final.def: OK, bomet_tfm_power/6_final.def: OK

* Both sign-offs passed every check under the release bars, record and
  goals included (power 15.27 and 113.54 mW, setup +0.346 and +0.183 ns,
  hold +0.073 and +0.068 ns, as recorded).
* The lock check was not applicable in this run: the clone stood in
  ``/var/cache``, beside no copy of the locked files, and sign-off notes
  "there is no ../shared/lock, so nothing was compared". The lock check
  passed on every configuration in the working checkout at the same commit.
* The final DEFs of all eight released levels, releases 1.0 to 1.4, were
  byte-identical to ``runs/release_defs.sha256``.
* ``make handoff RELEASE=1.4`` took 31 s and wrote release 1.4's 23 files
  with both spare maps and both power breakdowns (at 8868711 into
  ``build/handoff``; from release 1.5 on, ``build/handoff_1.4``).
