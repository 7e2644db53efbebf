BOMET-TFM ECO notes
===================

The block has had two changes after release 1.0: release 1.1 as an ECO that
adds cells beside the register file, and release 1.3 in metal alone on the
spare cells that release 1.2 put into the base layers.

Release 1.1
-----------

Release 1.1 refuses writes that would change the pixel grid or the angle
tables during a frame, or the depth gains during readout. In release 1.0
such a write was order free (interface specification, section Where requests
meet): one image could mix old and new values, and nothing showed it. The
change was made as an ECO on the signed-off release 1.0 top, because the
partition, the floorplan, the clock tree and every path outside the register
file stay as they were. Release 1.0's RTL, bench and scripts are unchanged,
so ``make`` still rebuilds release 1.0 exactly.

The change
~~~~~~~~~~

The interface specification, section Writes refused during a frame, gives
the rule and its cycles. In short, for a write transfer that starts in cycle
``t``:

=================================  =========================================  ======================
registers                          refused when STATUS in cycle ``t + 2``     outcome
                                   shows
=================================  =========================================  ======================
ELEM_X0, ELEM_PITCH, PIX_X0,       a firing index other than 0, bit 8         acknowledged in
PIX_DX, PIX_Z0, PIX_DZ, DIR[i],    (acquiring) or bit 9 (computing)           ``t + 3``, nothing
TRANS[i]                                                                      changes, STATUS bit 1
GAIN[r]                            bit 10 (reading out)                       (``refused``) set
=================================  =========================================  ======================

STATUS bit 1 is sticky and cleared by writing 1 to it. ID reads 0x7F4D0002.
A review of the changed specification (design review, section Release 1.1
review) found that the 16 cycles between a frame's last window and its
compute start showed an idle block, so a table write there changed only the
last firing. STATUS bit 8 therefore now stays high from the strobe to the
cycle before the compute start, where release 1.0 ended it with the window,
and bits 8 and 9 meet without a gap. After an abandoned frame the firing
index stays other than 0, and a reset is the way to write the tables again.

Patches
~~~~~~~

Every change to the RTL, bench, model and case generator is a patch in
``eco/``, which make applies in name order to a copy of ``rtl``, ``tb``,
``model`` and ``tests`` in ``build/eco/tree`` (``make eco-tree``). The
patched generator then writes the cases again in that copy.

=====================  ===========================================================
patch                  contents
=====================  ===========================================================
``1-rtl.patch``        ``tfm_regfile``: the refusal, STATUS bit 1 and the gated
                       table and gain writes; ``tfm_acq_ctrl``: bit 8 to the
                       compute start; ``tfm_pkg``: the ID
``2-model.patch``      the reference model: refusals decided from STATUS in
                       ``t + 2``, STATUS worked out cycle by cycle
``3-cases.patch``      the case generator: the new run ``refuse``, and the other
                       runs' table writes moved out of frames; model self-tests
``4-bench.patch``      the bench's hold of a frame's last beat, and the unit
                       benches of the register file and acquisition control
=====================  ===========================================================

``signoff/bomet_tfm_eco.toml`` runs the patched bench (twelve runs) and the
patched RTL (``designs/bomet_tfm_eco.json``), with the top's locked limits.

The ECO on the database
~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` reads the release 1.0 final database of the top as make rebuilds
it and writes release 1.1's into ``build/bomet_tfm_eco``. It runs in four
steps:

#. Synthesis of the patched RTL, as release 1.0's was, gives the reference
   netlist for equivalence and the new register's name
   (``u_regs.refused$_DFFE_PP0P_``).
#. The new logic alone (``flow/bomet_tfm_eco/patch_logic.sv``) is mapped by
   synthesis between registers of release 1.0. Each bit of the read mux
   meets its change in one gate, so that the late read data sees one stage
   more.
#. ``flow/bomet_tfm_eco/plan.py`` draws the edits from the netlist of the
   release 1.0 database. For the grid, DIR and TRANS registers it follows the
   write register forward to the first gate inputs from which only those
   registers are reached: ten inputs on the write-cycle net and its buffered
   and inverted copies. Those inputs take the write cycle with the frame
   condition gated in, from a cloned AND gate and inverter. For GAIN the cut
   is one input of the three-input gate that decodes GAIN writes. STATUS bits
   0, 1 and 8 change at the read data register's D pins. Every release 1.0
   register that the new logic reads drives it through a buffer of its own
   beside the register, so that release 1.0's paths from it see one small
   load more. ``u_regs.address[2]``, which already drove eight loads, hands
   its scan input to its buffer to stay within the fanout limit.
#. ``flow/bomet_tfm_eco/eco.tcl`` applies the edits to the database. No cell
   of release 1.0 moves or changes size: fill gives way, the new cells are
   placed at the mean of their drivers and loads and legalized with every
   release 1.0 cell locked, and fill is placed again. The new register joins
   the nearest leaf of the clock tree with room under the fanout limit
   (``clknet_leaf_193_clk``, seven sinks before), without a new tree, and
   enters a top-level scan chain ahead of ``u_regs.gain_flipped[741]``. Only
   the nets whose pins changed lose their wires and are routed again. The
   repair of slew, setup and hold may touch only the ECO's own cells and
   nets, with every release 1.0 cell and net held untouched, and the
   antenna check runs on the result.

The ECO's netlist is proved equivalent to the patched RTL by the
equivalence checker (``make equiv-eco``), and sign-off's own equivalence
check compares it with the patched RTL's synthesis.

What the ECO touched
~~~~~~~~~~~~~~~~~~~~

The figures come from the ECO stage, which every build from commit d81d906
on repeats exactly (the ECO's final DEF is byte-identical in CI and in the
release run), and from the ECO's sign-off in the release run
(``runs/release_1_1.rst``).

==========================================  =====  ======================================
item                                        count  cells
==========================================  =====  ======================================
new logic, mapped                           37     gates, three of them the read data
                                                   bits' gates
buffers on release 1.0 registers            28     ``sg13g2_buf_1``
cloned write-cycle gates                    2      AND gate and inverter
new register                                1      ``sg13g2_sdfrbpq_1``
repair of the new nets                      24     buffers and inverters
cells added (sign-off's figure)             92     goal: at most 110
cells removed, resized and moved            0      goal: 0
nets with changed pins, routed again        130
nets rerouted (sign-off's figure)           185    goal: at most 250
==========================================  =====  ======================================

The goals were set from the ECO plan (68 cells and 106 nets with changed
pins) with room for the repair and for the neighbours that the router
moves, before the ECO's sign-off first ran whole; a sign-off run of the
frozen check alone, on the ECO's first complete layout (95 cells added, 189
nets rerouted, before the fanout fix below), came first.

.. image:: ../runs/bomet_tfm_eco_cells.png
   :alt: The added cells over the layout round them

The picture shows the cells that the ECO added (new logic in red, the
repair's buffers in orange) over release 1.0's cells in the register file's
column of the top, about 210 um wide and 1,010 um high with a margin of
40 um.

The first complete layout failed sign-off's fanout check on
``u_regs.address[2]``, whose new buffer made nine loads against the kit's
eight. The plan then moved that register's scan-chain load onto its buffer,
which keeps the register at eight.

Before and after
~~~~~~~~~~~~~~~~

Sign-off of the release 1.0 top (release run at 842fed6) against sign-off of
the ECO's top (release run of release 1.1):

=============================================  ===================  ===================
figure                                         release 1.0          release 1.1
=============================================  ===================  ===================
setup slack, func, slow corner                 +0.117 ns            +0.081 ns
worst setup path                               ``address[1]`` to    ``address[3]`` to
                                               ``read_data[7]``     ``read_data[7]``
hold slack, fast corner                        +0.061 ns            +0.061 ns
shift mode, worst setup or recovery / hold     +2.656 / +0.061 ns   +2.656 / +0.061 ns
setup slack in the flow                        +0.086 ns            +0.047 ns
flat timing, func slow setup / fast hold       +0.086 / +0.065 ns   +0.047 / +0.065 ns
synthesized cells (1.1: patched RTL)           60,990               61,184
placed cells                                   72,430               72,522
cell area                                      1,076,113 um2        1,077,001 um2
wire length                                    4.771 m              4.780 m
power over the workload run                    175.7 mW             175.6 mW
IR drop, VDD / VSS                             0.282% / 0.255%      0.282% / 0.254%
DRC, LVS, router markers                       0, clean, 0          0, clean, 0
bench runs                                     11                   12
coverage, lines / branches                     100% / 99.47%        100% / 99.48%
mutants caught, all / control                  90% / 80%            90% / 80%
longest scan chain (chain 11)                  1,866                1,867
=============================================  ===================  ===================

Both columns come from the release 1.1 run at db717ba, which signed off
both tops (``runs/release_1_1.rst``); the release 1.0 figures equal the
release 1.0 run's.

The sign-off report's path, slow corner, arrival in ns:

.. code-block:: text

   release 1.0                                        release 1.1
   u_regs.address[1]$_DFF_PP0_/Q         2.6053      u_regs.address[3]$_DFF_PP0_/Q         2.6679
   u_regs._10335_/Y  (nand4_1)           6.6991      u_regs._12394_/Y  (nand4_1)           6.6689
   u_regs._14872_/Y  (nor4_1)            7.2684      u_regs._14872_/Y  (nor4_1)            7.2934
   u_regs._15576_/Y  (nand2_1)           9.3220      u_regs._15576_/Y  (nand2_1)           9.3565
   u_regs.read_data[7]$_DFFE_PP0P_/D     9.3223      u_regs.read_data[7]$_DFFE_PP0P_/D     9.3568
   slack                                 +0.1175     slack                                 +0.0810

The worst setup path of both releases runs from an address register
through the register file's read mux to ``u_regs.read_data[7]``, a bit that
the ECO does not change. It lost 0.036 ns. Each address register now drives
the new logic's buffer as well, one load more beside the register, and the
address nets were routed again; the paths from ``address[3]`` now leave
the common four-input gate 0.025 ns later than those from ``address[1]``
did.

Open items
~~~~~~~~~~

* The router of the ECO stage reports each of the 16 analog input ports
  against the ADC's obstruction. Release 1.0 moves those ports after its
  routing, so its router never saw them. Since release 1.2 the flow's gate
  reads the router's report and requires exactly one Short on Metal4 for
  each of ``ain[0]`` to ``ain[15]`` and no other marker, where it first
  subtracted every marker on those nets; the ECO's final DEF did not change.
  Sign-off's routing and DRC checks, on the layout and the GDS, pass.
* The router moved 55 nets beyond the 130 whose pins changed.
* A refusal and a clear of STATUS bit 1 in the same cycle cannot be made at
  the port or inside the register file, so the refusal's priority in the RTL
  is not exercised.
* The model holds the end of computing, ``e``, at five lanes only, and the
  ``refuse`` run needs five lanes.
* A readout pass of zeros (a frame with no accepted firing) is not covered,
  as in release 1.0.

Release 1.3
-----------

Release 1.3 adds the strobe hold, ``CTRL.fire_hold`` (interface
specification, section Strobe hold), in metal alone on release 1.2's top.
Every cell of release 1.2, fill included, keeps its place and size, so the
change costs only the masks that it names below. The partition is release
1.2's, and release 1.3's top reads its views.

The change
~~~~~~~~~~

The RTL patch ``eco/5-rtl.patch`` adds the register ``fire_hold`` in the
register file, loaded by a CTRL write from data bit 2 and cleared by reset,
masks ``fire`` into the strobe register, and sets ID bit 0. The new read
terms (CTRL bit 2 and ID bit 0) join the read data at the port register's
input, one stage after the read mux, because the read mux holds the top's
tightest paths. In release 1.2's flow timing the read data register has
+0.186 ns at bit 0 and +0.407 ns at bit 2, where one spare gate costs up to
0.4 ns, while the gates that load the port register have more than 4.3 ns.
The master holds the address until ``reg_ack`` and only this port's writes
change the hold, so the late terms read as of the cycle after the start,
as the register port requires. The patches ``6-model.patch`` to
``8-bench.patch`` carry the model, the cases (the new run ``hold``) and the
unit benches (verification notes, section Release 1.3: strobe hold).

The metal-only plan
~~~~~~~~~~~~~~~~~~~

``flow/bomet_tfm_metal/plan.tcl`` states the change as pin moves on release
1.2's top netlist. The taps were found by evaluating the top netlist's
address decode over every address and by the base's timing
(``flow/bomet_tfm_metal/plan_timing.tcl``). The groups are those whose tie
nets lie on Metal1 to Metal3 (g29, g32, g38), and g47 for the register,
whose clock leaf is the only one with room within 50 um of a group.

=======  ==================================  ============================================
group    spares used                         function
=======  ==================================  ============================================
g47      ``flop_0``                          ``fire_hold``
g38      ``mux_0``, ``inv_0``                its input: CTRL write ? data bit 2 : hold
g38      ``inv_1``, ``nor_0``                strobe register's D: ``fire`` and not hold
g38      ``buf_0``                           the hold repeated towards g29
g32      ``inv_0``, ``nand_0``, ``nand_1``,  CTRL write: write cycle (``eco_tap_pending_X``,
         ``nor_0``                           ``net4289``) and CTRL address (``_4032_`` low,
                                             ``eco_net_010`` high)
g29      ``nand_0``, ``mux_0``               read data bit 0 or ID address (``eco_net_010``,
                                             ``u_regs._01863_``)
g29      ``inv_0``, ``nor_0``, ``nor_1``,    read data bit 2 or (hold and CTRL address)
         ``inv_1``
=======  ==================================  ============================================

Base nets cut, each losing one pin to a new net: ``net20814`` (the strobe
register's D behind its hold buffer), ``u_regs.read_data[0]`` and
``u_regs.read_data[2]`` (the B_N pins of ``u_regs._07877_`` and
``u_regs._07879_``, the gates that load the port register). Base nets
joined, each gaining one or two spare inputs: ``_4032_``, ``eco_net_010``,
``eco_tap_pending_X``, ``net4289``, ``u_regs._01863_``, ``net3664`` (data bit
2 inverted), ``net13641`` (synchronized reset) and ``clknet_leaf_271_clk``,
besides the three cut nets. Tie nets undone: ``spare_g29_hi``,
``spare_g29_lo0``, ``spare_g29_lo1``, ``spare_g32_hi``, ``spare_g32_lo0``,
``spare_g38_hi``, ``spare_g38_lo0``, ``spare_g38_lo1``, ``spare_g47_hi`` and
``spare_g47_lo1``; ``spare_g29_hi`` also takes ``spare_g29_mux_0/A0``, the
mux's constant 1. The plan counts 16 new nets, 11 base nets and 10 tie nets:
37 nets wired again.

Each new path's slack at the slow corner before routing, from release 1.2's
flow timing (latest arrival at the tapped nets, required time where the path
joins the base) less 0.4 ns for each spare stage, the budget in which the
spare plan's reach table (``make spare-reach``) lets a spare drive its wire:

==================================================  ======  ==========
path                                                stages  slack, ns
==================================================  ======  ==========
``fire`` to the strobe register                     2       +2.618
hold to the strobe register                         1       +6.022
write cycle and CTRL address to the hold            4       +3.648
data bit 2 to the hold                              2       +5.433
ID address to read data bit 0's port gate           2       +3.450
read data bit 0 to its port gate                    1       +4.829
hold and CTRL address to bit 2's port gate          6       +1.985
read data bit 2 to its port gate                    2       +4.516
==================================================  ======  ==========

The hold register's clock arrives with ``clknet_leaf_271_clk``'s seven
sinks: 2.192 ns at the slow corner and 0.887 ns at the fast one, against
2.174 and 0.879 ns at the strobe register's leaf. Its short path into the
strobe register (one NOR2) therefore faces 8 ps of skew at the fast corner,
well inside a clock-to-output of the spare flop. The leaf goes from seven
sinks to eight, the kit's fanout limit. The register has no scan path: its
scan enable stays tied low, and its scan input follows D, with which it
shares its way in. It is a test gap: stuck-at faults on the hold register
and its input mux are seen by no scan pattern, only by the bench's hold run,
and the strobe register's capture is unknown while ``fire`` is high after a
scan load (integration notes, section Scan).

Masks. The used spares' pins are on Metal1, their tie wiring in these groups
on Metal1 to Metal3, and every new net is shorter than 260 um, which Metal2
and Metal3 carry. The cut nets ``read_data[0]`` and ``read_data[2]`` climb to
Metal4 and Metal5, so each is cut at its Via3 landing beside the load and
keeps its upper wiring; ``spare_g47_hi`` reaches Metal5 and loses only the
register's reset pin. So Metal1, Via1, Metal2, Via2 and Metal3 change, and
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay:
five masks of thirteen. An antenna violation on a rewired net would be cured
by the router with metal alone; no diode can be added.

The stage
~~~~~~~~~

``make metal`` runs ``flow/bomet_tfm_metal/metal.tcl`` on release 1.2's top
final database as make rebuilds it:

#. The plan's pin moves are applied, each spare checked to be free and every
   input of a used spare driven.
#. Each changed net keeps its wire but near the pins that left it: paths on
   Metal1 to Metal3 that end at nothing are taken back from the lost pin to
   the first branch, pin or held layer, within 20 um. A tie net of a used
   group on Metal1 to Metal3 keeps only its remaining pins' ways in, which
   the router may move.
#. Every other net lends its wire to a special copy, which the router keeps
   clear of, and gets the same wire object back afterwards.
#. A changed net that gains pins is joined by a branch net of its own, from
   an anchor pin on its kept wire, on a track crossing, to the new pins. The
   router works on Metal2 and Metal3 only; wire ends inside an anchor meet
   the kept point, and new wire laid on a kept wire's track is merged with
   it.
#. The stage fails on any new or removed path on a held layer, on any base
   cell moved, changed or added, and on an antenna violation. The router's
   check of the whole layout must report only the 16 analog-port markers of
   release 1.2.

It writes release 1.3's top, its spare map (``spare_map.tsv``, with a state
column), the list of changed nets and the shapes of the new wiring. The
equivalence checker proves the netlist written from the final DEF equal to
release 1.3's patched RTL, and that RTL's synthesis equal to it too
(``make equiv-metal``); sign-off's own equivalence check compares the
netlist with that synthesis.

What the change touched
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========  ===========================
item                                   plan        stage and sign-off
=====================================  ==========  ===========================
spare cells used                       16          16
cells added, removed, moved, resized   0           0
new nets                               16          16
base nets cut or joined                11          11
tie nets undone                        10          10
nets rerouted (sign-off's figure)      37          37
masks changed                          5           5 (frozen layers: 0
                                                   changes on the other 8)
router markers                         16 analog   16 analog
=====================================  ==========  ===========================

Slack at the endpoints that the change reaches, and at the read data
registers, from sign-off's parasitics of each layout (release 1.2's and
release 1.3's top, func mode), by ``flow/bomet_tfm_metal/plan_timing.tcl``:

=====================================  ===================  ===================
endpoint                               release 1.2          release 1.3
                                       setup / hold, ns     setup / hold, ns
=====================================  ===================  ===================
strobe register D                      +3.431 / +0.132      +2.986 / +0.232
``reg_rdata[0]`` D                     +4.428 / +0.463      +3.229 / +0.569
``reg_rdata[2]`` D                     +4.393 / +0.426      +2.622 / +0.524
hold register D                        none                 +3.054 / +0.349
``read_data[7]`` D (worst of the top)  +0.079 / +0.484      +0.076 / +0.484
``read_data[6]`` D                     +0.146 / +0.582      +0.143 / +0.582
``read_data[4]`` D                     +0.701 / +0.475      +0.371 / +0.475
=====================================  ===================  ===================

The read-back terms take none of the read mux's margin by their own gates.
The top's worst path is the same, ``u_regs.address[3]`` to
``u_regs.read_data[7]``, at +0.076 ns against +0.079 ns; its arrival at
``u_regs._12394_`` came 5 ps later, upstream of every changed net, and the
flow's extraction shows 1,037 nets whose capacitance moved, mostly by
coupling to the new wires. ``read_data[4]`` lost 0.33 ns: its worst path
runs through ``_4032_``, the CTRL address tap, which now drives a 130 um
branch to group g32 as well.

.. image:: ../runs/bomet_tfm_metal_change.png
   :alt: The used spares and the new wiring beside the register file

The picture shows the register file's column of the top, 0.5 um a pixel,
with the spare groups outlined in red, the used spares in blue and the new
wiring in orange.

Open items
~~~~~~~~~~

* The hold register is on no scan chain (above), a test gap by the plan.
* ``read_data[4]`` keeps +0.371 ns where it had +0.701 ns, because the CTRL
  address is tapped from ``_4032_``, a net of the read mux; a tap from a
  buffered copy would have spared it.
* The bench runs twelve runs in sign-off (``stall`` runs in
  ``make bench-metal``), since sign-off takes twelve at most.
* The router's check of the anchors and merged wire is its own; the
  held-wire method was not tried on another change.
