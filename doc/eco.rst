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
* The end of computing, ``e``, is exact at five lanes only, where the
  specification gives ``c0``; the ``refuse`` run needs five lanes.
* A readout pass of zeros (a frame with no accepted firing) is not covered,
  as in release 1.0.
