Top layout at five lanes
========================

We took ``bomet_tfm`` from synthesis to a routed database and a GDS after
``LANES`` went from 4 to 5. The GDS holds the kit's cells and 512x64 SRAM and
the routed partition's GDS, and the ADC stays a black box with its LEF pins.
The stages are floorplan, pdn, place, cts, groute, route, eco and finish, each
with a database and a DEF. Sign-off reads ``build/bomet_tfm/6_final.def``.

Outline
-------

Synthesis gives 60,769 cells and 7,430 registers (about 49,000 at four lanes).
The partition's routed outline is 909.60 x 1,016.82 um. With the partitions at
the four corners and 40 um between each pair, the die follows from the spine
width:

.. code-block:: text

   height = 2 x 1,016.82 + 40        = 2,073.64 um
   width  = 2 x 909.60 + spine

Each micron of spine adds 2,066 um2 of rows, since the ADC, its ring and the
SRAM stack do not grow with it. At placement the cells take 1,012,702 um2, and
the tree, hold cells and diodes add about 5% up to the final layout.

===========  ===================  ========  ======  =================  ======================
spine, um    die, um              mm2       aspect  spine utilization  global route overflow
===========  ===================  ========  ======  =================  ======================
1,260.00     3,079.20 x 2,073.64  6.385     1.48    73.4% placed       not run
1,370.40     3,189.60 x 2,073.64  6.614     1.54    62.9% placed       10,078 edges
1,520.16     3,339.36 x 2,073.64  6.925     1.61    53.0% placed       9,937 edges
===========  ===================  ========  ======  =================  ======================

The first two utilizations follow from the free area at 1,260 um
(1,375,600 um2) and 2,066 um2 a micron. Overflow counts gcell edges over the
adjusted capacity.

We first sized the spine at 1,370.40 um for 63% at placement, which leaves room
for the tree and hold cells under 70%. Global routing then overflowed badly
(see Congestion), and we widened the spine to 1,520.16 um, which keeps the die
under 7 mm2 with 0.075 mm2 to spare. The spine utilization is 52.95% placed and
55.52% routed, by the plan's definition. ``utilisation_pct`` is 84.37%.

The aspect ratio misses 1.3:1. The partitions set the height, and the
partition grew in width, not height, for its extra lanes. An aspect near 1.3
needs a partition of about 848 x 1,100 um, which gives a die of about
2,970 x 2,240 um at the same spine area.

Floorplan
---------

* The ADC abuts the centre of the south edge, R0, inside a 30 um ring of
  placement blockage. No grid or signal wire crosses it, and ``ain[15:0]``,
  ``AVDD`` and ``AVSS`` have their pins under it.
* The four image SRAMs stand in two facing pairs above the geometry engine,
  with 80 um channels between the pin edges, a 20 um gap between the pairs and
  an 80 um strip to the north edge.
* Each image SRAM's 64 read registers are set at their ``A_DOUT`` pins, two
  rows along the pin edge, and held there through global placement. Left to
  the placer they drifted toward the readout, and the read path missed by up
  to 1.16 ns.
* The ADC capture registers, ``EN`` and ``SYNC`` are fenced into eight rows
  above the ring, under the macro's north pins.

``AVDD`` and ``AVSS`` run on TopMetal1 and TopMetal2, 20 um wide, from their
south-edge pins to the macro's pins. At 9 mA the technology LEF's 15 mA/um
(TopMetal1) needs 0.6 um, so the straps could carry 33 times the current.

Clock tree
----------

One tree runs from the north ``clk`` pin, with leaves of 8 and a skew bound of
200 ps. The tool's own settings (the skew bound, and no buffering against
crosstalk in any repair) come from its hook in ``tools/``. The ADC's and the
partitions' clock pins take the insertion delays of their views.

The trunks keep to Metal4 and Metal5. On the default layers one trunk segment
on Metal2 took 1.06 ns, the registers arrived at 2.6 to 3.5 ns, and an
accumulate path lost 0.6 ns to skew.

====================  ============  ==============================
sink                  arrival, ns   note
====================  ============  ==============================
partition ``clk``     0.82 to 1.01  slow corner, before the views' insertion
ADC ``CLK``           1.59          0.4 ns inside the macro
image SRAMs           1.84 to 1.89
top registers         about 1.85 to 2.11
====================  ============  ==============================

The tree has 1,169 buffers. ``u_img0`` and ``u_img1`` are clocked 53 ps ahead
of their first read register and ``u_img2`` 5 ps ahead. ``u_img3`` is clocked
4 ps after one of its 64 read registers. The read paths keep at least 0.40 ns.

The constraints are read again after ``clock_tree_built`` is set, and setup is
repaired at the slow corner and hold at the fast one. For hold, ``scan_en`` is
freed, so shift paths get repair too, and the SRAMs' clock pins carry an extra
0.1 ns of hold uncertainty for the repair alone. The ADC's views give 0 ns as
the least clock-to-output, so the capture bits got delay cells. These paths
keep 0.15 ns of hold at the fast corner and 2.74 ns of setup at the slow one.

Routing
-------

Signals route on Metal1 to Metal5 and the global router keeps back 0.65 of
Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5. Before global routing,
1,130 ``sg13g2_antennanp`` cells are put beside the partitions' inputs and
beside each top gate that a partition output drives, since the partition's
abstract states no antenna areas.

The detailed route ended with 0 markers in about two minutes, and the antenna
check finds nothing. The ECO stage repairs on extracted wires, with capacitance
scaled by 1.12 and 0.88 as sign-off scales it, and routes the touched nets
again, in two rounds.

Congestion
----------

The first routed attempts overflowed on the east side of the spine and in the
SRAM channels. The placement shows why: every one of the five lanes reads the
whole directivity and transmission tables (1,024 bits each lane), the tables
sit in the register file along the east band, and the lanes sit beside and
below the ADC. So 5,120 mux inputs run down the east band and under the SRAM
stack, where the partitions' pins also meet the spine. The SRAM channels carry
east-west traffic besides the SRAMs' own pins.

Measured by global routing on the placed layout, against the adjusted
capacity, with the partition's earlier views:

===========================================  ============  =================
layout                                       edges over    tracks over
===========================================  ============  =================
spine 1,370.40, Metal2 to Metal5             10,078        30,958
same, Metal1 to Metal5                       8,634         21,281
spine 1,520.16, Metal1 to Metal5             5,114         12,468
and 80 um SRAM channels, 80 um north strip   5,481         12,005
===========================================  ============  =================

These did not help and were dropped: a placement density of 0.65, which
spread the lanes across the narrow passages beside the stack and made the
route fail; routability-driven placement (10,051 edges); a fence that drew the
tables in under the stack (20,000 edges, as the lanes' muxes were pushed out of
it); and a 40% density limit over the SRAM channels, which pushed the read
registers off their pins.

In the flow's global route stage, after the tree and repair, 9,937 gcell edges
remain over the adjusted capacity by 19,940 tracks, all with free tracks. We
started detailed routing with that, and it closed with no marker. The same
flow on the partition's views of half an hour earlier left 6,446 edges, 24 of
them with more wires than tracks, so the figure moves with the views.

Results
-------

Setup is at the slow corner, hold at the fast one, from the placement
estimate, the global routes and the scaled extraction in turn.

==========  ======  ==============  =========  =========  =========
stage       cells   cell area, um2  setup WNS  setup TNS  hold WNS
==========  ======  ==============  =========  =========  =========
3_place     66,714  1,012,702       +0.538     0          -0.196
4_cts       68,206  1,039,673       +0.488     0          +0.052
5_1_groute  71,289  1,060,981       -0.243     -0.243     +0.056
5_2_route   71,289  1,060,981       -0.990     -11.919    +0.062
5_3_eco     71,372  1,061,752       +0.052     0          +0.083
6_final     71,372  1,061,752       +0.052     0          +0.083
==========  ======  ==============  =========  =========  =========

After routing, the lanes' table muxes missed, their last gates driving long
wires with slews near 2 ns. The ECO's two rounds repaired them. The worst
paths now run through those muxes (+0.05 ns), the readout's envelope
(+0.06 ns) and the register read mux (+0.06 ns). Hold into the SRAMs keeps
0.14 ns. The flow added 861 hold cells, 405 of them on global routes.

===========  =======
stage        run, s
===========  =======
synthesis    11
floorplan    2
pdn          0
place        25
cts          25
groute       26
route        121
eco          70
finish       35
GDS          14
===========  =======

Open
----

* The aspect ratio is 1.61, against about 1.3 (see Outline).
* Global routing left overflow against the adjusted capacity. The detailed
  route closed, but the margin that the adjustments keep for it is used up on
  the east side of the spine.
* ``u_img3`` is clocked 4 ps after one of its read registers, against the
  rule that no image SRAM is clocked later than its read registers.
* The image SRAMs' ``A_DOUT`` pins have a capacitance limit of 6.4e-14 pF in
  the kit's Liberty, which all 256 break. They are listed under
  ``[[timing.macro_pin]]`` in the sign-off configuration.
* The 16 ``ain`` nets have no wire: each port pin lies on its ADC pin, so they
  join by overlap, and the flow's report counts them as unrouted. It also
  counts the partitions and the ADC as outside the core, which they are by
  design, since they reach the die's edges.
* The sign-off slack, clocks and electrical checks have not run on this
  layout, and neither have DRC, LVS or flat timing across the levels. The
  early sign-off on the placed DEF passed its four checks.
* The port registers' spread against the mean clock arrival, which sign-off
  holds to 300 ps, is unmeasured.
