Release 1.2 spare stages
========================

The spare stages (``flow/spare``) were brought up on the release 1.0
partition and the release 1.1 top rebuilt in the working build, whose final
DEFs were byte-identical to their releases'. Each run is one ``make spare``,
which takes about two minutes for both levels: the plan (10 s for the
partition, 40 s for the top), the stage (6 s and 28 s) and the GDS merge.
The goals of both sign-off configurations were set from the plan before the
first sign-off run and have not changed:

=================  ====================  ====================
goal               partition             top
=================  ====================  ====================
cells added        at most 208           at most 741
cells removed      0                     0
cells resized      0                     0
cells moved        0                     0
nets rerouted      at most 120           at most 350
=================  ====================  ====================

The cells added are the planned groups (16 and 57 of 13 cells). The nets
rerouted are the tie nets (48 and 171) with room for about one and a half
and one moved base net per tie net.

First runs
----------

The first plan put each group on the free sites nearest its place, wherever
they were. The stage ran clean (no router marker, no antenna violation, 0
base cells moved), but the partition's first sign-off failed one goal:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 123 (at most 120)

The router's first pass had 100 violations in the partition (88 Metal2
shorts) and 866 at the top, and its repair moved 75 base nets in the
partition and 391 at the top. A comparison of each base net's wiring with
the new DEF showed most of them crossing the new cells on Metal2, where the
tie nets reach the input pins. Three changes followed, each judged on the
stage's DEF against the base's:

* The planner reads the base's routed Metal1 and Metal2 wires and takes
  sites that no wire crosses first, then sites where only the tied pins are
  clear, and any free site last (implementation plan, section Spare cells).
  A group's cells may spread to 60 um where none fits within 40 um.
* A control register that the cover leaves beyond 100 um gets its group
  first in a second attempt. In one trial a register at the top's north
  edge was left at 101.4 um and got its group so; the kept plan needed no
  second attempt.
* A trial that held every base wire near the groups (the nets special and
  their shapes obstructions while the tie nets were routed) moved almost as
  many nets (38 against 40), since the moved nets were those over tied pins,
  which cannot be held, and its own obstructions filled the router's report
  with 53,252 markers. It was dropped.

==============================================  ===========  ===========  ===========
plan                                            partition    top          top groups
                                                                          over wiring
==============================================  ===========  ===========  ===========
any free site (first run)                       75           391          not counted
tied pins clear within 40 um, else any          46           337          21
whole cell clear, else pins clear, else any     40           250          19
the same, with spread to 60 um                  32           192          9
the same, with pins clear to 0.2 um             32           188          6
the same, with pins clear to 0.1 um (kept)      32           169          1
==============================================  ===========  ===========  ===========

The figures are base nets rerouted, without the tie nets. A plan that took
only wholly clear sites moved 15 base nets in the partition, but at the top
it needed 66 groups (1.16% of the area) to reach every cell, and was dropped. The kept plan
leaves 80 and 340 nets rerouted with the tie nets, within both goals. The
floorplan check's first run on the top also found two groups between facing
image SRAMs, which its first version forbade. The plan forbids only the
channels between partitions, and those two groups are the only ones that can
serve the SRAMs' own registers, so the check was put right, not the plan.

Kept run
--------

``make spare`` at commit 0ff6d31 (plan figures from
``build/LEVEL/plan/plan.txt``, the rest from the spare check and sign-off):

==============================================  =============  =============
figure                                          partition      top
==============================================  =============  =============
groups (of the cover)                           16 (15)        57 (51)
spare cells, tie cells included                 208            741
spare area, share of standard-cell area         0.996%         0.999%
utilization by the plan, without / with         62.16 / 62.78% 57.64 / 58.22%
groups clear / pins clear / over wiring         6 / 8 / 2      15 / 41 / 1
worst distance, every cell (limit 250 um)       243.7 um       246.5 um
worst distance, control register (100 um)       none           99.0 um
worst distance, facing-SRAM channel (320 um)    none           302.9 um
largest spread of a group (60 um)               54.9 um        58.1 um
tie nets, largest load (8)                      48, 7          171, 7
router markers                                  0              16 (analog ports)
==============================================  =============  =============

The pictures ``runs/tfm_part_spare_groups.png`` and
``runs/bomet_tfm_spare_groups.png`` (``make picture-tfm_part_spare
picture-bomet_tfm_spare``) mark each group in red over the level's cells.

The sign-off runs with ``--record`` at commit 1c80fff (``make -j3 signoff
SIGNOFF_FLAGS=--record`` in the working build, 51 minutes) gave SIGNOFF
PASS for both levels, and wrote their rows of ``runs/signoff.csv``. Against
the sign-off of each base:

==========================  ===============  ===============  ===============  ===============
figure                      partition 1.0    partition 1.2    top 1.1          top 1.2
==========================  ===============  ===============  ===============  ===============
setup, slow corner          +0.454 ns        +0.454 ns        +0.081 ns        +0.079 ns
hold, fast corner           +0.090 ns        +0.091 ns        +0.061 ns        +0.063 ns
power                       22.84 mW         22.84 mW         175.6 mW         175.6 mW
cells added                                  208 (goal 208)                    741 (goal 741)
removed, resized, moved                      0, 0, 0                           0, 0, 0
nets rerouted                                80 (goal 120)                     340 (goal 350)
==========================  ===============  ===============  ===============  ===============

The partition's release 1.2 LEF is byte-identical to release 1.0's, and its
Liberty tables differ in the sixth digit.

The partition's spares add no timing arc to a base path: their outputs are
open and their inputs tied. Its slack is release 1.0's within 1 ps, as
expected where only fill and 32 rerouted nets change.

What was not checked
--------------------

* The spares are not simulated: sign-off's gate-level run covers the base's
  function, and the equivalence proofs show that they change none.
* A metal-only change has not been made on them; its reach rests on the
  plan's delay table, from the slow Liberty and the platform's wire figures,
  not on an extracted layout.
* The stage fails on any antenna violation instead of repairing it. None
  occurred.
