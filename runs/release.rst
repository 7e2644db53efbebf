Release 1.0
===========

Release 1.0 is commit 842fed6. It differs from the sign-off run at f396d8d
(``bomet_tfm_signoff.rst``, fourth run) only by the four-state check's
window, its notes and the record of that run, so the layout is the same:
both levels' final DEFs of the two runs are byte-identical.

The run
-------

In a clean clone at 842fed6 with an empty build folder:

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release
   make handoff

``-j2`` lets the project checks run two at a time; the two sign-off runs
stay one after the other. ``--release`` applies the release bars, under
which nothing may be open, and compares the run's figures with
``runs/signoff.csv`` as the f396d8d run recorded them. The run started at
18:45 and ``make signoff`` ended at 20:22 (97 minutes), ``make handoff``
at 20:22 (23 s, with the views already built by the checks) (flow stages 416 s in all).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  ir           4 of 4 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 2264 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bomet_tfm: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells sign-off leaves out the kit's extra DRC
rules; the whole run at f396d8d ran them on the same layouts and passed.

Figures
-------

================================  ============  ============
figure                            tfm_part      bomet_tfm
================================  ============  ============
setup slack, func slow, ns        +0.454        +0.117
hold slack, fast, ns              +0.090        +0.061
IR drop, worst of VDD and VSS     0.065%        0.282%
power over the workload, mW       22.8          175.7
synthesized cells                 17,739        60,990
die, um2                          930,613       6,947,697
coverage, lines / branches        100 / 100%    100 / 99.47%
mutants, all / control            93 / 90%      90 / 80%
================================  ============  ============

Project checks
--------------

All ran in the same ``make signoff``:

=================================  =====================================================
check                              result
=================================  =====================================================
scan shift                         12 chains at the top, 2 in the partition, 0 mismatches
four-state (8,000 cycles)          ``early`` 2 strobes, 168 acknowledges; ``registers``
                                   7 strobes, 1,601 acknowledges; nothing unknown
flat timing                        func +0.086 / +0.065 ns, shift +2.662 / +0.065 ns
                                   (slow setup / fast hold); ADC capture +3.282 /
                                   +0.117 ns
ADC keep-out                       no cell within 30 um, no digital wire or grid over it
AVDD/AVSS                          9 mA against 300 mA a pin, 0.009 mV
top's Liberty against flat timing  within 2.8 ps at every corner, against 10 ps
strict antenna deck                0 markers in 31 rules
=================================  =====================================================

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with the manifest below (first
lines; the file lists the SHA-256 of each of the 22 files):

.. code-block:: text

   bomet_tfm hand-off, written by make handoff
   commit 842fed6
   built 2026-12-21T20:22Z
   port timing: port timing passed
   mode constraints: mode constraints passed

Each mode's constraints, written by the timer after the tree and read back
in a fresh session with the hand-off netlist, timed the block alike:

======  ==================  =======  =======
mode    figure              written  read
======  ==================  =======  =======
func    setup WNS, slow     0.0860   0.0860
func    hold WNS, fast      0.0651   0.0651
shift   setup WNS, slow     2.6595   2.6595
shift   hold WNS, fast      0.0651   0.0651
======  ==================  =======  =======

The mode constraints are read with the flow's extraction, which reads about
0.03 ns below sign-off, so their func setup is +0.086 ns where sign-off
gives +0.117 ns. The ADC's views in ``rxadc16_estimates/`` are the
project's own estimates, and every figure above that rests on them (the
ADC capture paths, the top's power) is an estimate too.

Not checked by any script: the GDS and the LEF of the hand-off beyond what
sign-off's DRC, LVS and the port timing check read (the LEF's pin edges and
layers were read by hand once, on the third layout).
