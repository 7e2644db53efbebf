Release 1.5
===========

Release 1.5 is commit 659c196: BOMET-TFM-2K, the 2,048-pixel derivative,
with its partition ``tfm_part_2k`` and top ``bomet_tfm_2k``. A release run
rebuilds every level of releases 1.0 to 1.5 from committed files, signs off
the derivative's partition and top under the release bars, runs the
project's checks, the gating check and the spare rules on them, compares the
final DEFs of releases 1.0 to 1.4 with their records, and writes the
derivative's hand-off views.

Release run
-----------

The run was made from a clean clone of 659c196 beside the locked files, with
an empty build folder:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
   make handoff

The sign-off ran from 08:12:14 to 08:57:11 UTC (2,697 s, 45 minutes) and
exited 0; ``make handoff`` took 18 s and exited 0. The flow stages of every
level and release took 1,063 s in all.

.. code-block:: text

   SIGNOFF PASS tfm_part_2k: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bomet_tfm_2k: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock  ... 0 of 85 locked files are missing or changed (both levels)
   PASS  record       19 of 19 items passed (top)
   clock gating of tfm_part_2k passed / clock gating of bomet_tfm_2k passed
   floorplan check passed (spare rules, both levels)
   xcheck passed, port timing passed, ADC keep-out check passed, flat timing passed
   scan shift passed on 2 chains / on 12 chains
   strict antenna check passed: 0 markers in 31 rules
   analog supply check passed (AVDD drop 0.009 mV against 24 mV)

Released DEFs
-------------

The final DEFs of releases 1.0 to 1.4, rebuilt in the run, were
byte-identical to ``runs/release_defs.sha256``:

==================================  ====================================================================
file                                SHA-256
==================================  ====================================================================
``tfm_part/6_final.def``            ``f8d6241b828171dcf494f0926b7801bacad996ce2f9e7181f41f5e4702515864``
``bomet_tfm/6_final.def``           ``4caa50e6f8fa22562381367145132b83b9dbcde9a1e3b02b6ba35f628010dfab``
``bomet_tfm_eco/6_final.def``       ``35ebaf885e076a389131f1cccb54e219dd1144e8bc644dbf6669935b0cae08da``
``tfm_part_spare/6_final.def``      ``6ded50cdf47b80aa32423dfbfea4b92e1276538a1ca45f678ccc73e04ed06362``
``bomet_tfm_spare/6_final.def``     ``6f146e7fad13d2d6203fe060631df4a27afe1e7db06d28b392189bb23809a0fc``
``bomet_tfm_metal/6_final.def``     ``8d8ca8ee48ebd5da2852b7ec9aa88c8374b649085967fdddc5a086ae08b9f71c``
``tfm_part_power/6_final.def``      ``5d23e9c291d2ee4a37d328f1f008b3d4c69d6a28ed8ff76ce5414ed8cf159102``
``bomet_tfm_power/6_final.def``     ``9005abfe01a7b44cfb2c1044fe872c126e44e5380513ad995e401c1d39ef3647``
==================================  ====================================================================

Release 1.5's final DEFs, the same in the release build and the working
build, are not yet in that file (the next release adds them):

==================================  ====================================================================
``tfm_part_2k/6_final.def``         ``a3ff3f4a782b609c9b43fd0fa54f0f2a4bcc3f8159e1601a7bd89a1cc0d2ce63``
``bomet_tfm_2k/6_final.def``        ``ec9f808a272533ade43a11e4786d7908999c5f6a10edc8a8231a453882e25cb8``
==================================  ====================================================================

Figures
-------

From the release run's sign-off reports, equal to the recorded figures:

==================================  ==============  ==============
figure                              tfm_part_2k     bomet_tfm_2k
==================================  ==============  ==============
power over the workload, mW         17.00           128.94
setup slack, func slow, ns          +0.163          +0.149
hold slack, fast, ns                +0.108          +0.078
clock insertion, slow / fast, ns    1.216 / 0.521   2.254 / 1.048
IR drop, worst of VDD and VSS       0.058%          0.228%
mutants, all / control              96.7 / 75%      93.3 / 90%
frame cycles at LANES 5             138,615         138,615
==================================  ==============  ==============

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff``: the top's GDS, LEF
(194 pins, 674 shapes, agreeing with the DEF), netlists, Liberty and SPEF of
each corner, the SDC of both modes, both spare maps, both power breakdowns,
the ADC's views marked as estimates, the budget sheet and the hand-off notes.
Its MANIFEST names commit 659c196, with port timing, mode constraints and
LEF pins passed.

Not done in this run: release 1.4's sign-off (its own unbroken release run
is recorded in ``release_1_4.rst``), and CI beside it. CI passed at f54a4ed
(1,617 s); the commits from there to 659c196 change run records, documents
and pictures only.
