Release 1.3 metal-only stage
============================

The stage (``flow/bomet_tfm_metal``) was brought up on release 1.2's top as
the working build rebuilt it, whose final DEF was byte-identical to release
1.2's (``6f146e7f...``). Each run reads the final database, applies the
plan, routes and checks in one session: 76 s, and 19 s for the GDS. The
sign-off goals (cells added, removed, resized and moved 0, nets rerouted at
most 37) were set from the plan before the first sign-off run.

First runs
----------

The first version held every other net as a fixed copy and routed the changed
nets whole on Metal2 and Metal3. A trial on the partition showed that the
router routes a net that gains a pin anew: a joined net kept 2 of its 24
shapes and lost its Metal4 wire, so a tap on any net with upper wiring would
have changed a held mask. Changed nets therefore keep their wire, and a
branch net joins the new pins to it.

Rewriting a kept wire from its shapes (one patch a shape) gave the same
geometry, but sign-off's frozen check reads the encoding:

.. code-block:: text

   fail layer/Metal4: 1 changes: u_regs.read_data[2] (patch new at 1996.53 1495.1)

Kept wires are therefore written back path by path, opcode for opcode, which
rebuilt release 1.2's DEF byte for byte in a test on 7,649 nets.

With every neighbour fixed, some spare pins had no way in:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_g47_mux_0/A0 (sg13g2_mux2_2).
   2 pins have none (sg13g2_buf_2/X FS: 1, sg13g2_mux2_2/A0 FS: 1).

``spare_g47_mux_0/A0`` lies under another net's Metal2 wire and was reached in
release 1.2 through a Metal1 patch from A1. ``spare_g36_buf_0/X`` and
``spare_g38_flop_0/Q``, never wired, are shut in the same way. The plan moved
to group g38's mux and buffer and kept g47's flop. Tie nets that reach
Metal4 or Metal5 (g31, g34, g36 and the others but g28, g29, g32, g38 and
g44) left held-layer pieces dangling once their trunks were cut, so the plan
uses groups whose tie nets lie on Metal1 to Metal3, and g47 only for its
flop, whose reset pin is the one that leaves the Metal5 tie net. The tie
nets of the used groups keep their remaining pins' ways in, since a tie
cell's output was shut in too when its tie net was routed anew, and the
router may move those.

The router's check of the whole layout then found faults of the joints, not
of the rules: ``Tie`` and ``DeadEnd`` where a branch ended inside a kept wire
off its points, ``Overlap`` where it ran along one, and one ``Loop`` where two
pieces of one net met on a pin. Anchors now sit on track crossings of kept
points, the kept paths under an anchor leave the fixed copy, wire ends inside
an anchor move onto its point, new wire on a kept wire's track is merged with
it, and pieces that share a pin count as one. Five Metal1 spacing markers
remained where new ways in met kept ways in of the same tie nets; with those
left to the router, the report held only release 1.2's 16 analog-port
markers and the wiring check found no fault.

Result
------

.. code-block:: text

   metal: 16 new nets, 21 base nets changed, 16 spare cells used
   [INFO DRT-9905] check_wiring: 0 faults.
   flow gate passed
   frozen: pass layer/Via3 ... layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

====================================  ===============  ===============
figure                                release 1.2      release 1.3
====================================  ===============  ===============
setup, func, slow (flow)              +0.047 ns        +0.040 ns
hold, fast (flow)                     +0.067 ns        +0.067 ns
setup, func, slow (sign-off)          +0.079 ns        +0.076 ns
hold, fast (sign-off)                 +0.063 ns        +0.063 ns
router markers                        16 analog        16 analog
cells                                 73,263           73,263
spares used                           0                16
====================================  ===============  ===============

The sign-off figures are from ``--only`` runs in the working build at
ff0f848: frozen, slack, electrical and clocks, and function and logic
(design, bench with twelve runs, coverage 100% of lines and 99.48% of
branches, mutants 90% / 80%, gate-level runs, equivalence, RTL, structure,
crossings), all passing. The whole sign-off is the release run's
(``release_1_3.rst``). The endpoints' slacks and the plan against the result
are in the ECO notes, section Release 1.3.

Not done: the held-wire method has been run on this change alone, and no
antenna violation arose, so the router's cure by metal was not exercised.
