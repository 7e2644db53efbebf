BOMET-TFM implementation plan
=============================

This note is the plan that the RTL, the constraints and the layout follow:
the units of each level, the clocking, the floorplan and the main budgets.
The function is in the specification, and what is seen at the ports is in
the interface specification. Section BOMET-TFM-2K gives what the 2,048-pixel
derivative changes.

Units
-----

The top level ``bomet_tfm`` contains:

============  ==================  ==============================================
instance      module              contents
============  ==================  ==============================================
u_reset       reset_sync          two-flop reset synchronizer
u_regs        tfm_regfile         register port, tables, grid, gains, gate
u_acq         tfm_acq_ctrl        strobes, firing records, windows, compute start, release, frame bookkeeping
u_capture     tfm_adc_capture     ADC capture register, EN and SYNC
u_dist        tfm_sample_dist     one sample register set per partition
u_compute     tfm_compute         geometry engine, term registers, capture registers, accumulate, readout
u_img0..3     sram_512x64         image SRAM of band 0 to 3
u_adc         rxadc16             the analog team's ADC macro
u_part0..3    tfm_part            hardened partition, elements 4p to 4p+3
============  ==================  ==============================================

The partition ``tfm_part`` contains the filter bank, the sample store and
the element SRAMs ``u_mem0`` to ``u_mem3`` (``sram_256x64``), the term
pipeline with the pair weights, ``LANES`` lanes and the band sum.

Clocking and reset
------------------

There is one clock, ``clk``, entering at the north edge. The ADC's ``CLK``
pin, the SRAMs and all flops are sinks of one tree. The ADC view carries a
0.4 ns internal insertion delay, so the tree builder can balance the macro's
capture point against the capture registers. The partition is clocked at its
own ``clk`` pin, and the top's tree allows for the insertion delay that the
partition's timing views give.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) stop the partition's lanes
and the top's geometry engine while no firing computes. Their test enable is
``scan_en``.

``rst_n`` asserts asynchronously and releases through ``reset_sync``. The
synchronized reset is the asynchronous reset of every top flop and drives the
partitions' ``rst_n`` ports as a clocked signal, so the partitions need no
synchronizer of their own. The synchronizer's output is held inactive while
``scan_en`` is high, and its two flops stay off the scan chains.

Modes:

====== ========== ======== ==============================
mode   period     scan_en  use
====== ========== ======== ==============================
func   8.0 ns     0        normal operation
shift  20.0 ns    1        scan shift through every chain
====== ========== ======== ==============================

Cycle budget
------------

LANES is 5 (see LANES below), so a firing's compute takes ceil(16384 / 5) =
3,277 windows. The window of the next firing opens at the first pair-0 cycle
at or after the release, so with every strobe at its earliest accepted cycle
the windows are

.. code-block:: text

   8 * ceil((2048 + 16 + 40 + 3277) / 8) = 5,384 cycles apart.

The last firing adds its compute start (2,064 cycles after its window opens),
at most 30 cycles to the first term, 3,277 windows, the 6-cycle return and
the readout tail of at most 40 cycles. The first firing adds its strobe to
window delay of ``1 + 8G`` cycles plus at most 7 of alignment. The frame is
therefore at most

.. code-block:: text

   8 + 8G + 15 * 5,384 + 2,064 + 30 + 3,277 + 6 + 40 = 86,185 + 8G cycles

against the limit of 16 x (2,150 + 16,384 / 5) = 86,828, which leaves a gate
of up to 80 samples for the first firing. At four lanes the same sum gives
6,200-cycle firings and a gate of up to 86 samples.

The return path from the top's term register to its capture register is six
register stages (term register, partition input register, SRAM address, SRAM
read register, lane product, band sum output register, top capture register),
within the limit of 10, and none is added between the levels. The count on
the final netlists is in Known risks, closed.

LANES
-----

Trial synthesis gave far smaller lanes than the plan's 2,700 cells (about 800
to 1,050 each), so no LANES reaches 25,000 cells per partition, while the
top's geometry engine grows by about 6,500 cells a lane:

======  =========  ======
LANES   partition  top
======  =========  ======
4       14,454     48,970
5       17,260     59,345
6       17,159     65,866
7       19,596     72,107
======  =========  ======

LANES 7 comes nearest the partition's plan but brings the top within 4% of
its size ceiling and the outline to about 7.1 mm2. The design uses LANES 5, the
nearest value that keeps the 7 mm2 outline and the top's ceiling.

Memories
--------

=================  ==================================  =====  =========================
instances          macro                               level  read clock-to-output, slow
=================  ==================================  =====  =========================
u_part*/u_mem0..3  RM_IHPSG13_1P_256x64_c2_bm_bist      part   5.15 ns
u_img0..3          RM_IHPSG13_1P_512x64_c2_bm_bist      top    6.42 ns
=================  ==================================  =====  =========================

Each macro's read data goes straight into the wrapper's register. At the slow
corner the image SRAM's path leaves

.. code-block:: text

   8.0 - 6.42 * 1.05 - 0.24 - 0.15 (flop setup) = 0.87 ns

for wire and clock skew, so the tree must not clock an image SRAM later than
its read registers. The element SRAMs leave about 2.2 ns.

ADC interface
-------------

The macro's data is valid 3.4 ns after its ``CLK`` pin at the slow corner, and
its ``EN`` and ``SYNC`` inputs need 1.8 ns of setup. The capture register
takes ``DOUT`` and ``DPAIR`` with no logic ahead of it and is placed at the
macro's north pin edge. With 5% derate and 0.24 ns uncertainty about 4.0 ns
remain for wire and for the skew between the macro's pin and the capture
flops. The analog team gives no earliest output change, so the macro's views
take 0 ns as its minimum clock-to-output at every corner, and hold at the fast
corner is closed against that. These figures rest on views that the project
wrote, so they are estimates. The routed layout's figures are in Known risks,
closed.

Floorplan
---------

.. code-block:: text

              north edge: clk rst_n reg_* fire img_* scan_*
   +--------------+------------------------+--------------+
   | north band, 113.4 um, joined to the spine's strip    |
   +--------------+------------------------+--------------+
   | u_part1 (MX) | image SRAMs u_img0..3  | u_part2 (R180)|
   |  pins ->     | accumulate             |   <- pins    |
   |--- 40 um ----| geometry engine        |--- 40 um ----|
   | u_part0 (R0) | sample distribution    | u_part3 (MY) |
   |  pins ->     | capture  +---------+   |   <- pins    |
   |              |   30 um  |  u_adc  |   |              |
   |              |   ring   | 550x800 |   |              |
   +--------------+----------+---------+---+--------------+
          south edge: ain[15:0], AVDD, AVSS under the macro only

* The top logic is a spine down the middle, so the north I/O, the ADC and
  every partition's pin edge face it.
* The ADC abuts the centre of the south edge with a 30 um ring of placement
  blockage, and no signal or grid wire crosses it.
* One partition LEF is placed in four orientations, so that every pin edge
  faces the spine.
* Inside a partition the four SRAMs lie horizontally on the side away from
  the pins, in two pairs whose pin edges face a shared logic channel. The
  filters and SRAM interfaces sit in those channels, and the term pipeline,
  lanes and boundary registers in the column next to the pin edge.
* The image SRAMs are stacked in the spine above the geometry engine, in
  facing pairs, with their read registers at their pins.
* A band along the whole north edge, above the upper partitions, brings the
  outline to 1.31:1. Its rows join the spine's north strip under the pins.
  TopMetal1 straps cross it at the spine's pitch. The placer leaves most of
  its rows over the partitions empty, since nothing there pulls cells away
  from the spine.

The sizes follow from the routed areas at five lanes (the derivation is in
the layout run records):

==========================  =========================  ===============================
item                        size                       governed by
==========================  =========================  ===============================
partition                   866.88 x 1,073.52 um       62% utilization; the narrowest
                                                       width whose centre column routes
spine                       1,286.40 um wide           70% spine utilization
channels                    40 um                      requirement
north band                  113.40 um high             outline 1.25 to 1.35:1
die                         3,020.16 x 2,300.44 um     6.948 mm2, 1.313:1
==========================  =========================  ===============================

The partitions and the spine set the die's width. Without the band the
partitions set its height too, and the die was 1.381:1, since the 70% spine
allowed no narrower spine and a 1.3:1 die would have needed the spine at
about 91%. The die grows in height instead, by the north band. The
outline's goal allows 7 mm2, so the band could reach about 130 um; 30 rows
give 1.313:1 with 0.05 mm2 to spare.

Utilization is the standard-cell area (buffers, clock tree and hold cells
included, fill and decap excluded) over the core area less the SRAMs and
their 10 um halos. Each routed partition is held to 62% by this definition,
which governs routability. Sign-off's ``utilisation_pct`` counts the macros
too, and the floorplan check reports both figures. The spine is held to at
most 70% standard-cell utilization.

Power
-----

========== ================ ===================================================== ==============
level      signal layers    grid                                                  IR share
========== ================ ===================================================== ==============
partition  Metal1 to Metal5 Metal5 straps over the SRAMs' Metal4 pins, TopMetal1   1.5%
                            straps as the block's pins
top        Metal1 to Metal5 TopMetal1 straps in the spine, TopMetal2 straps over   1.0%
                            everything but the ADC
========== ================ ===================================================== ==============

The drops of the two levels add, so the shares add up to the 2.5% limit.
AVDD and AVSS run on TopMetal2 and TopMetal1 from their south-edge pins to
the macro and never join the digital grid.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that
a late fix can be made in metal alone. The spares go into free sites of the
signed-off databases (the partition of release 1.0 and the top of release
1.1), and no cell of the base moves or changes size.

Group
~~~~~

Every group holds the same 13 cells. The gates are those that the two levels'
control logic is built from, at strength 2 where the kit has it, so that a
spare can drive a local net, and the flip-flop is the scan flop with reset that
synthesis uses for every register. A group can build a state bit with a
multiplexer or gates in front of it.

================  =====  ==========  ===============================================
cell              count  area, um2   in the release 1.0 partition / release 1.1 top
================  =====  ==========  ===============================================
sg13g2_sdfrbpq_2  1      65.32       44 / 270 (1,853 / 7,192 at strength 1)
sg13g2_mux2_2     1      19.96       strength 1: 248 / 16
sg13g2_xor2_1     1      14.52       722 / 2,366
sg13g2_nand2_2    2      21.78       27 / 131 (1,459 / 5,057 at strength 1)
sg13g2_nor2_2     2      21.78       5 / 94 (1,158 / 3,544 at strength 1)
sg13g2_inv_2      2      14.52       229 / 452
sg13g2_buf_2      1      9.07        359 / 919
sg13g2_tiehi      1      7.26        tie cell of the group
sg13g2_tielo      2      14.52       tie cells of the group
group             13     188.70
================  =====  ==========  ===============================================

Amount
~~~~~~

The spares take about 1% of each level's standard-cell area, and at most 1%
at the partition:

=========  ======================  ======  ============  ======
level      standard-cell area      groups  spare area    share
=========  ======================  ======  ============  ======
partition  302,983 um2             16      3,019.2 um2   0.996%
top        1,077,001 um2           57      10,755.8 um2  0.999%
=========  ======================  ======  ============  ======

Sixteen groups are the most that the partition's 1% allows. By this plan's
definition of utilization (in Floorplan above) the partition is at 62.16%
without its spares and at 62.78% with them.

Reach
~~~~~

A metal-only change joins a spare to cells that stand where they are, so the
spares must be close enough that the new wire costs little. The plan allows one
spare stage and its wire 0.4 ns at the slow corner, 5% of the period. The reach of
each driver, loaded by four NAND inputs over the kit's signal wire (2.07
ohm/um, 0.173 fF/um), from ``make spare-reach`` (``flow/spare/reach.py``, the
slow Liberty's tables at a 0.2 ns input slew and the wire's Elmore delay):

==============  ======  ======  ======  ======  ============
driver          0 um    100 um  250 um  320 um  within 0.4 ns
==============  ======  ======  ======  ======  ============
nand2, 1        0.184   0.332   0.523   0.614   150 um
nand2, 2        0.135   0.219   0.344   0.397   320 um
nor2, 2         0.168   0.264   0.397   0.462   250 um
inv, 2          0.098   0.164   0.260   0.297   500 um
buf, 2          0.196   0.240   0.315   0.350   410 um
==============  ======  ======  ======  ======  ============

The distances follow from it, measured as Manhattan distance from a cell's
centre to the centre of its nearest group:

* Every standard cell lies within 250 um of a group, the reach of the weakest
  strength-2 gate (NOR2).
* Every control register of the top lies within 100 um, where even a
  strength-1 NAND stays within 0.4 ns. The control registers are those of the
  register file (but its tables), the acquisition, the compute unit's own,
  its window counters and its accumulate and readout control. There are 512,
  496 of them outside the facing-SRAM channels.
  A late change is most likely there, so the groups stand denser.
* The channels between facing image SRAMs (80.8 um) are packed with the
  SRAMs' own registers and have room for two groups only.
  Their 5,214 cells, 16 control registers among them, are held to 320 um, the
  reach of a strength-2 NAND.
* No spare stands within a macro's halo, in the ADC's ring, over a macro or
  in the channels between the partitions.
* A group's cells lie within 60 um of its centre, so that a tie net stays
  short.

``flow/spare/plan.py`` places the groups by a greedy cover on the free sites
of the base's final DEF: first the control registers, then every cell, each
time at the place that brings most of those still out of reach within it. A
group's cells are sought within 40 um of its centre, and each place is chosen
for a reach 20 um shorter. A control register that the cover leaves out of
reach gets its group first in a second attempt. What the area allows beyond
the cover goes beside the cell farthest from a group. The partition has no
control registers by this plan, and its cover took 15 groups. The top's took
51. The plan's worst distances:

=========  ==========  ================  ===================
level      every cell  control register  facing-SRAM channel
=========  ==========  ================  ===================
partition  243.7 um    none              none
top        246.5 um    99.0 um           302.9 um
=========  ==========  ================  ===================

The tie nets must reach the spares' input pins. Where a base wire on Metal1
or Metal2 runs over such a pin, the router moves that wire, and the first
trial, which ignored the wiring, moved 75 base nets in the partition and 391
at the top. The planner therefore reads the base's routed wires and takes,
in this order, sites that no Metal1 or Metal2 wire crosses within 0.4 um,
sites where only the tied pins are clear by 0.4 um, then by 0.1 um, and any
free site last. Where no group fits within 40 um, its cells may spread to
60 um. The result:

=========  ==========  =================  ===========  =========================================
level      clear       tied pins clear    over wiring  base nets rerouted (DEF against the base)
=========  ==========  =================  ===========  =========================================
partition  6           8                  2            32
top        15          41                 1            169
=========  ==========  =================  ===========  =========================================

Connections
~~~~~~~~~~~

* Every spare input is tied through a tie cell of its own group, with seven
  loads at most on each tie net (the kit's fanout limit is eight). The tie-high
  cell holds the flip-flop's reset inactive and the NAND and inverter inputs,
  one tie-low cell the NOR, buffer and XOR inputs, and the other the
  multiplexer and the flip-flop's data, scan enable, scan input and clock.
* Outputs stay open. The flip-flop's clock is tied low, so it is on no clock
  tree, and it is on no scan chain.
* Every spare and tie cell is named ``spare_gNN_ROLE_K`` (``spare_g07_nand_1``,
  ``spare_g07_tie_lo1``) and each tie net ``spare_gNN_hi``, ``_lo0`` or
  ``_lo1``, so a later change and sign-off find them by the prefix ``spare_``.
* The stage writes a spare map of each level (name, cell, place,
  orientation, group), which the hand-off carries.

Known risks, closed
-------------------

Three risks of this plan could only be judged on the routed levels. Each is
now measured on the final run at commit f396d8d, and each table names the
run that measured it.

ADC interface timing
~~~~~~~~~~~~~~~~~~~~

``scripts/interface_figures.tcl`` splits the worst paths to and from the
macro on the top's final DEF of the flow at f396d8d, with the flow's
extracted parasitics of each corner. All figures are in ns, with 5% derate:

=========================  ===============  ===============  ===============  ===============
part                       ``DOUT[18]``     ``EN``           ``DOUT[23]``     ``SYNC``
                           setup, slow      setup, slow      hold, fast       hold, fast
=========================  ===============  ===============  ===============  ===============
launch clock               1.826 (``CLK``)  2.238 (flop)     0.771 (``CLK``)  0.875 (flop)
clock to output            3.583            0.587            0.000            0.149
wire and hold cells        0.830            1.003            0.243            0.269
capture clock              2.025 (flop)     1.652 (``CLK``)  1.015 (flop)     0.852 (``CLK``)
setup or hold time         0.347            1.800            -0.097           0.300
uncertainty less CRPR      0.155            0.155            -0.020           0.012
slack                      +3.283           +3.870           +0.115           +0.130
=========================  ===============  ===============  ===============  ===============

* Of the 4.0 ns that this plan left for wire and skew, the data path spends
  0.83 ns on its wire and on the hold cells that the flow put on it, and the
  capture flop's setup at its own slew takes 0.35 ns. The flop is clocked
  0.20 ns after the macro's pin, and 3.28 ns remain.
* The tree clocks the macro's ``CLK`` pin at 1.65 to 1.83 ns at the slow
  corner, so its internal point, 0.4 ns further in, lies at 2.05 to 2.23 ns,
  level with the 30 capture flops at 2.02 to 2.30 ns. At the fast corner the
  pin is at 0.77 to 0.85 ns and the flops at 0.88 to 1.07 ns.
* With the views' 0 ns minimum clock-to-output, hold at the fast corner is
  met by 0.115 ns on the data and 0.130 ns on ``SYNC`` against its 0.3 ns
  hold time.
* The project's flat timing check on the final run at f396d8d, with the
  partitions flattened, reads the data path at +3.282 ns (slow setup) and
  +0.117 ns (fast hold).

These figures rest on the ADC views that the project wrote, so they stay
estimates until the analog team's views replace them.

Return path
~~~~~~~~~~~

``scripts/return_stages.py`` counts the fewest sequential elements along the
return path in the final netlists of the flow at f396d8d (the top's written
from its final DEF, the partition's from its abstract). Inside the partition
every pixel term bus reaches every band sum bus through exactly five, and
``pix_valid`` reaches ``psum_valid`` through five. At the top, logic alone
lies between the term registers and the partition's inputs and between its
outputs and the capture registers:

============================================  ==============================================  ======
from                                          to                                              stages
============================================  ==============================================  ======
term registers (``u_compute.u_term_issue``)   partition inputs ``pix_*``                      0
``pix_*``                                     ``psum_*``                                      5
``psum_*``                                    capture registers (``u_accumulate.sum_*_q``)    0
term register                                 capture register                                6
============================================  ==============================================  ======

By the specification's timing, the five inside the partition are the input
register, the element SRAM, its read register, the lane product and the band
sum register. The return path
is therefore six register stages, within the limit of 10, with none added
between the levels.

Partition port traffic
~~~~~~~~~~~~~~~~~~~~~~

Each partition takes 132 bits from the top (samples 35, pixel terms 97) and
returns 148 (band sums 144, valid 4), so 1,120 bits cross between the spine
and the four partitions. With the clock, reset and scan ports the partition
has 287 signal pins, all on its pin edge between y = 716.42 and 997.18 um:
189 on Metal3 and 98 on Metal5.

The four SRAM strips take 784.48 um of the 859.20 um core width. Over them
Metal2 is closed and Metal4 has 37 free tracks of 1,635 in gaps of the
macro's obstruction, which no wire uses. Beside them, the pin column
(x = 788.74 to 866.88 um) holds 162 Metal2 and 162 Metal4 tracks.
``scripts/partition_tracks.py`` cuts the partition's final DEF of the flow
at f396d8d across the middle of each SRAM and counts the column's tracks that
a signal wire takes:

========  ===========  ===============  ===========  ===========  ==========
SRAM      cut, y um    nets in column   Metal2 used  Metal4 used  free of 324
========  ===========  ===============  ===========  ===========  ==========
u_mem0    63.17        0                0            0            324
u_mem1    465.45       250              117          114          93
u_mem2    604.23       258              107          125          92
u_mem3    1,006.51     23               24           2            298
========  ===========  ===============  ===========  ===========  ==========

Beside the middle SRAMs, where the samples go down to the filters and the
lower pair's words and addresses come up, the column is 71 to 72% taken and
92 to 93 tracks are left. In the flow at f396d8d the routed partition has 0
router markers, and its global route ended with every gcell edge holding free
tracks, as in the run record Partition layout at five lanes (section
Results). East-west tracks over the SRAMs (Metal5 between the grid's straps)
were not counted.

BOMET-TFM-2K
------------

BOMET-TFM-2K is release 1.4's design with an image of 2,048 pixels in four
1024x64 image SRAMs (specification, section BOMET-TFM-2K). ``make 2k-tree``
builds its copy of the RTL, bench, model and cases from release 1.4's with
the derivative's patches. The clock, modes, constraints, port budgets, grid
and IR shares, scan and release 1.4's power measures stay as they are, and
so do the targets, with an outline of at most 8.0 mm2 at 1.25 to 1.35:1 and
at most 149.0 mW over the workload run (BOMET-TFM-2K: derivative
requirements, section Targets).

Units and widths
~~~~~~~~~~~~~~~~

==================  ==================================================================
unit                change
==================  ==================================================================
u_regs              ID reads 0x7F4D8001
u_acq               the release counter is sized for ceil(32,768 / LANES) + 40 cycles
u_compute           window counters, geometry, term issue, accumulate and readout
                    count 2,048 pixels and 1,024 words. The geometry splits a pixel
                    number into 64 columns and 32 rows, and its column position and
                    ``dx`` are one bit wider. Readout streams 2,048 beats and takes
                    the gain row from word bits 9:5
u_img0..3           ``sram_1024x64`` on ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, with the
                    read register loaded in the cycle after a read as in
                    ``sram_512x64``
u_part0..3          ``tfm_part`` is synthesized and laid out anew, because its term
                    pipe's window count and the clipping of the last window in its
                    lanes and band sum follow the 32,768 terms (at five lanes lane 3
                    is clipped too, since the last window holds 3 terms, not 4).
                    Its ports, element SRAMs and filters are unchanged
u_reset, u_capture  unchanged
u_dist, u_adc       unchanged
==================  ==================================================================

The signals that widen, at five lanes where the width depends on LANES:

================================================================  ==============  ==============
signal                                                            release 1.4     BOMET-TFM-2K
================================================================  ==============  ==============
pixel number (window counters, geometry, term issue, accumulate)  10              11
column and depth row of a pixel number (geometry)                 bits 4:0, 9:5   bits 5:0, 10:6
column position ``x_pixel`` (geometry, CORDIC)                    21, signed      22, signed
``dx`` (CORDIC)                                                   22, signed      23, signed
image SRAM address, accumulate and readout word                   9               10
readout's word counters (next word, words written)                10              11
gain row (readout)                                                word bits 8:4   word bits 9:5
release counter (``u_acq``), clog2(WINDOWS + 41)                  12              13
window count (``tfm_term_pipe``), clog2(WINDOWS)                  12              13
terms in the last window (a constant)                             4               3
================================================================  ==============  ==============

Frame cycles
~~~~~~~~~~~~

LANES stays 5, so a firing's compute takes ceil(32768 / 5) = 6,554 windows,
and with every strobe at its earliest accepted cycle the windows are

.. code-block:: text

   8 * ceil((2048 + 16 + 40 + 6554) / 8) = 8,664 cycles apart.

As in release 1.4 the last firing adds its compute start, at most 30 cycles
to the first term, its windows, the 6-cycle return and the readout tail of at
most 40 cycles, and the first firing adds ``8 + 8G``:

.. code-block:: text

   8 + 8G + 15 * 8,664 + 2,064 + 30 + 6,554 + 6 + 40 = 138,662 + 8G cycles

against the limit of 16 x (2,150 + 32,768 / 5) = 139,257.6, which leaves a
gate of up to 74 samples for the first firing (the model's figure too). The
specification, section BOMET-TFM-2K, gives every LANES from 1 to 8. The
return path stays six register stages, since the read path's fix below adds
none.

Lane count
~~~~~~~~~~

A firing's compute and the limit's lane term both double, so every LANES from
1 to 8 meets the limit with a first gate of at least 73 samples, and LANES 5
stays. This plan counts no synthesis of the derivative. Its cells by LANES
are taken as release 1.4's (section LANES above), to which the wider counters
and coordinates add a few bits in each lane of the geometry engine.

Image SRAM macros
~~~~~~~~~~~~~~~~~

The image SRAMs become ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The element
SRAMs stay. From the kit's Liberty, slow at 1.08 V and 125 C, fast at 1.32 V,
over the tables' clock slews (0.008 to 0.595 ns) and loads (0.0008 to
0.064 pF):

===========================  ======================  ======================
figure                       512x64 (release 1.4)    1024x64
===========================  ======================  ======================
size                         784.48 x 191.34 um      784.48 x 336.46 um
clock to ``A_DOUT``, slow    6.31 to 6.73 ns         7.16 to 7.58 ns
clock to ``A_DOUT``, fast    2.32 to 2.48 ns         2.64 to 2.80 ns
``A_DOUT`` transition, slow  0.043 to 0.234 ns       0.043 to 0.234 ns
setup, slow, ``A_ADDR``      -1.27 to -0.07 ns       the same
``A_DIN``                    -1.10 to -0.31 ns       the same
``A_MEN``                    -0.21 to 0.97 ns        the same
``A_WEN``                    -0.22 to 0.97 ns        the same
``A_REN``                    -0.61 to 0.65 ns        the same
hold, fast, ``A_ADDR``       -0.01 to 0.64 ns        the same
``A_DIN``                    0.07 to 0.48 ns         the same
``A_MEN``, ``A_WEN``         -0.14 to 0.48 ns        the same
``A_REN``                    -0.12 to 0.49 ns        the same
===========================  ======================  ======================

Of the timing figures only the clock to output differs, by 0.86 ns at slow
and 0.32 ns at fast. Each 1024x64 is 145.12 um taller than a 512x64, so the
four add 0.455 mm2 of macro area.

Image SRAM read path
~~~~~~~~~~~~~~~~~~~~

The macro's read data goes straight into the wrapper's read register, a
``sg13g2_sdfrbpq_1``. At the slow corner, with a period of 8.0 ns, 0.24 ns of
setup uncertainty and sign-off's 5% derate (1.05 on the data and the launch
clock, 0.95 on the capture clock), the path leaves this much for wire and
skew when the SRAM and its read registers are clocked together (ns):

=============================  ===============  ===============  ===============
item                           512x64, slowest  1024x64,         1024x64,
                               point            fastest point    slowest point
=============================  ===============  ===============  ===============
period                         8.000            8.000            8.000
setup uncertainty              -0.240           -0.240           -0.240
clock to ``A_DOUT`` x 1.05     -7.061           -7.638           -7.959
read register setup            -0.392           -0.331           -0.392
left for wire and skew         +0.307           -0.209           -0.591
=============================  ===============  ===============  ===============

* The fastest point is the tables' least clock slew and load, the slowest
  their largest. The rising output is the later one at both (7.274 and
  7.580 ns before derate).
* The read register's setup comes from its ``D`` table at the output's
  transition (0.056 and 0.234 ns) and the table's least clock slew
  (0.019 ns), where the setup is largest. Release 1.4's budget (section
  Memories above) took 0.15 ns for it.
* The wire costs almost nothing. A read register 50 um from its pin on
  Metal2 (2.07 ohm/um, 0.173 fF/um) adds 0.7 ps of Elmore delay, and its
  load with the ``D`` pin, 0.011 pF, lies inside the table.

Without a change the 1024x64 misses by 0.21 to 0.59 ns. There are two ways to
close it.

(a) Clock the image SRAMs earlier than their read registers. With the
common part of the two clock paths credited back (CRPR), a skew ``S`` gains
``0.95 S - 0.10 a``, where ``a`` is the SRAM's own branch below the point at
which the two paths part. Covering 0.591 ns with 0.10 ns of margin needs
``S`` of at least 0.73 ns. We set 0.75 ns at slow, which covers it with
``a`` up to 0.2 ns. Release 1.4's tree put each SRAM's pin on the net that
feeds its leaf buffer, 0.15 to 0.25 ns ahead (run record Top with a north
band, 1.31:1, section Image SRAM clocks), so the pins must go further up the
tree. The skew costs the paths into the SRAMs:

* At slow, the address, write data and enables are captured 0.75 ns earlier.
  Their launching registers' clock takes the late derate, so they lose
  1.05 x 0.75 + 0.10 ``a`` = 0.79 ns of setup and more. At the Liberty's
  largest setup they keep 6.00 ns (``A_MEN``, ``A_WEN``), 6.33 ns
  (``A_REN``), 7.05 ns (``A_ADDR``) and 7.28 ns (``A_DIN``), less 0.10
  ``a``, for the launching register, the wire and its buffers. They come from the accumulate's registers, with no logic
  between but the wrapper's gate that forms ``A_REN``.
* At fast, the same paths gain the skew in hold. If the skew scales as the
  insertion delay does (2.392 ns slow and 1.126 ns fast in release 1.4,
  integration notes, section Release 1.4), it is about 0.35 ns there, or
  0.34 ns with the derate (0.95 on the SRAM's earlier capture clock). Hold into the image SRAMs' address pins needed
  delay cells in release 1.4 (run record Release 1.4 power recovery,
  section Runs).
* The read path's own hold at fast keeps about 2.0 ns, because the SRAM's
  clock to output is at least 2.64 ns there.
* The RTL needs no change for it. The SRAM read latency of one cycle, the
  accumulate's read-modify-write with the old word in ``E(2w) + 3`` and its
  forwarding of a word's high half are release 1.4's, and so are the bench
  and the equivalence proof.

(b) Give the read a second cycle. The read register loads two cycles after
the address is presented, and the path becomes a multicycle path of two
(setup 2, hold 1) from the SRAMs' clock pins to the read registers, which
gains a whole period. The exception must be proved, because it holds only if
the macro's output stays put through the second cycle:

* No read of an image SRAM may follow another in the next cycle, and the read
  register may load only two cycles after a read. Release 1.4's readout can
  read in the cycle after an accumulator read, since its issue rule excludes
  only an accumulator access in the same cycle, so the schedule changes and a
  bench assertion checks both rules.
* The old word reaches the accumulate in ``E(2w) + 4``. At LANES 6 to 8
  pixel ``2w + 1`` can complete two cycles after pixel ``2w``, so its merge
  in ``E(2w+1) + 1`` would come before the old word. The accumulate must
  hold the odd pixel's sums until the word lands and write one cycle later,
  and its forwarding of the high half must follow.
* This puts one more cycle between the capture register and the image
  write. Counted with the return path, that is seven register stages, within
  the limit of 10 (BOMET-TFM-2K: derivative requirements, section Known
  risks).

We take (a). It changes the clock tree alone and leaves the RTL, the bench,
the model and the proofs as they are, while (b) reworks the accumulate's
schedule. The choice is judged on placed timing, whose figures the
subsection Floorplan of the spine gives.

Floorplan of the spine
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 stacks its image SRAMs in one column under the 80 um north
strip, in two facing pairs with 80 um channels and 20 um between the pairs.
Stacked so, the four 1024x64 take 1,525.84 um of height (945.36 um in
release 1.4). With the north strip above and the ADC with its 30 um ring
(830 um) below, the die must then be at least 2,435.84 um high, with no room
left for the geometry engine below the stack. A die of release 1.4's width,
3,020.16 um, may be at most 2,416.13 um high at 1.25:1, so the spine cannot
keep release 1.4's column at that width.

We compared four arrangements from the floorplan to global routing on the
derivative's netlists (run record BOMET-TFM-2K spine arrangements): release
1.4's column in the middle of a wider spine, the same column against the
east partitions, all four turned a quarter side by side under the north
edge, and the lower pair turned a quarter on either side of the ADC with the
upper pair upright above the geometry band. Only the last finished global
routing. The columns split the geometry band into tall columns beside the
stack, whose table and lane nets then cross a cut of 1,600 tracks 2,500 to
2,700 times, and the row puts every SRAM pin on an upright edge whose
channel the die's 8.0 mm2 cannot make wide enough.

The top therefore takes the flanking arrangement:

* The partitions stay at release 1.4's corners, each three rows taller
  (1,077.30 um of core, section Partition below), with 40 um channels.
* The spine is 1,440.48 um wide and the north band 200 um high, which gives
  a die of 3,174.24 x 2,409.72 um, 7.649 mm2 at 1.317:1.
* ``u_img0`` (R90) and ``u_img1`` (R270) stand on the south edge beside the
  ADC, 10 um from the partitions, with their pins facing the ADC across
  99 um. Turned, their supply pins run east on Metal4, and the spine's
  TopMetal1 straps take them by stacked vias.
* ``u_img2`` (MX) and ``u_img3`` (R0) form an upright facing pair with an
  80 um channel under a 60 um north strip. A 60 x 15 um pocket in the middle
  of the channel stays free until the spares are laid in.
* The geometry band, weights, term issue, angle tables and the read mux
  that they feed, with the CORDIC pipelines that release 1.4 kept beside
  the ADC, grows up from the ADC's ring across the whole spine at a density
  of 0.62, next to the partitions' pins.
* The read registers stand at their SRAM's pins: in two rows along an
  upright SRAM's pin edge, in two columns along a turned one's.

Partition
~~~~~~~~~

The derivative's partition synthesizes 0.3% larger than release 1.4's. On
release 1.4's outline it stood at 62.4% by this plan's definition, and its
sixteenth spare group, which the spare rule asks for at that area, made
global routing overflow in the column east of its SRAMs. Three more rows
(1,077.30 um of core) bring it to 60.95% without and 61.56% with its 16
spare groups.

Read path, placed
~~~~~~~~~~~~~~~~~

The read path's choice was judged on the placed top (flanking arrangement,
``make study-2k``, slow corner):

=====================================  ================  ================
figure                                 (a) early SRAM    (b) second cycle
                                       clock
=====================================  ================  ================
image read, placed, ideal clock        -0.342 ns         +7.658 ns
image read after the tree              +0.183 ns
image inputs after the tree            +2.989 ns         +3.970 ns
SRAM clock ahead of its read           0.76 to 1.04 ns   0
registers, after the tree
RTL, bench and proofs                  release 1.4's     accumulate and
                                                         readout reworked
=====================================  ================  ================

The figure for (b) is the placed figure of (a)'s netlist with the read given
a second period, since (b) would add logic to the accumulate but leave the
path itself as it is. Both close the read. (a) keeps 2.99 ns on the paths
into the SRAMs and needs no change to the RTL, the bench or the proofs, so
it stays the choice. The tree moves each SRAM's clock pin up, one level of
the same polarity at a time, to the first net that arrives at least 0.75 ns
ahead of the earliest of its read registers and has room under the fanout
limit of eight.

Clock
~~~~~

The derivative keeps release 1.4's tree, with a clock gate and its small
tree behind every register enable. Its insertion delay, the mean clock
arrival at the top's registers that the chip's tree must balance, must be no
worse than release 1.4's: 2.392 ns at the slow corner and 1.126 ns at the fast
one (sign-off's clock arrival figure). Each image SRAM's clock pin leads the
earliest of its read registers by at least 0.75 ns at the slow corner, through
a buffer of its own at the pin (section Read path, placed, above).

Image SRAM power
~~~~~~~~~~~~~~~~

Only the image SRAMs change among the macros. The kit's typical Liberty
gives the energy of an access as the internal power of ``A_CLK``'s rising
edge by the state of the enables, and the cell's leakage:

=============  ============  ============
figure         512x64        1024x64
=============  ============  ============
read           68.90 pJ      91.83 pJ
write          80.02 pJ      110.92 pJ
leakage        0.396 uW      0.792 uW
=============  ============  ============

Each image SRAM's accesses in a frame double: 16 firings of one read and one
write a word, and one readout read a word, give 17,408 reads and 16,384
writes over 1,024 words (release 1.4: 8,704 and 8,192 over 512). With frames
back to back at five lanes, 138,624 cycles a frame (release 1.4: 86,144),
the four image SRAMs come to this estimate:

===================================================  ===========  ============
figure                                               release 1.4  BOMET-TFM-2K
===================================================  ===========  ============
energy a frame, each SRAM                            1,255 nJ     3,416 nJ
power by the Liberty's energies                      7.29 mW      12.32 mW
clock and enable pins, counted as sign-off does      1.41 mW      2.90 mW
leakage                                              1.6 uW       3.2 uW
===================================================  ===========  ============

Sign-off weighs each ``A_CLK`` table by the product of the enables' duties
(power notes, section Clock gates and SRAM reads of release 1.3). The same
count at the workload run's access rates gives 0.351 mW for one macro,
against the 0.3552 mW that sign-off's timer gave ``u_img0`` there. The image
SRAMs therefore add about 5.0 mW by their energies, or 1.5 mW as sign-off
counts them, while release 1.4 measured 35.5 mW under the goal of 149.0 mW.
This rests on the Liberty alone. No power of the derivative has been
measured, and the rest of the block, whose compute now takes a larger share
of the frame, is not estimated here.
