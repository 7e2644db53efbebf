Top layout at five lanes
========================

We took ``bomet_tfm`` from synthesis to a routed database and a GDS after
``LANES`` went from 4 to 5. The GDS holds the kit's cells and 512x64 SRAM and
the routed partition's GDS, and the ADC stays a black box with its LEF pins.
The stages are floorplan, pdn, place, cts, groute, route, eco and finish, each
with a database and a DEF. Sign-off reads ``build/bomet_tfm/6_final.def``.
This is the second layout; the third, with port buffers and the ``ain``
wires, is recorded in ``bomet_tfm_ports.rst``. It takes a narrower, taller partition, holds the
angle tables with the lanes, and runs from the committed files through
``make finish-bomet_tfm``. ``make handoff`` then writes the top's abstract
and collects the views of ``doc/integration.rst`` in ``build/handoff/``.

Outline
-------

The partition's routed outline is now 866.88 x 1,073.52 um (see the
partition's record). With the partitions at the four corners and 40 um
between each pair, the die follows from the spine width:

.. code-block:: text

   height = 2 x 1,073.52 + 40     = 2,187.04 um
   width  = 2 x 866.88 + spine    = 1,733.76 um + spine

Each micron of spine adds 2,179.5 um2 of free area (the die height less the
two row margins), since the ADC, its ring and the SRAM stack do not grow with
it. At a spine of 1,286.40 um the floorplan check finds 1,573,600 um2 of free
area by the plan's definition, and the routed cells take 1,077,924 um2. The
three bounds on the spine are then:

=====================================  ==============  ==================  ======
bound                                  spine, um       die, um             aspect
=====================================  ==============  ==================  ======
1.3:1                                  1,109.4         2,843.2 x 2,187.04  1.30
spine at most 70% routed               at least 1,271  3,004.7 x 2,187.04  1.374
die within 7 mm2                       at most 1,467   3,200.7 x 2,187.04  1.463
=====================================  ==============  ==================  ======

At 1.3:1 the spine would be 91% full, so the aspect ratio cannot come below
about 1.37 at this partition. We keep the spine at 1,286.40 um (2,680 sites),
15 um above the 70% bound:

==============  ===================  ========  ======  ==================
spine, um       die, um              mm2       aspect  spine, routed
==============  ===================  ========  ======  ==================
1,520.16        3,339.36 x 2,073.64  6.925     1.61    55.5% (first)
1,286.40        3,020.16 x 2,187.04  6.605     1.381   68.50% (second)
==============  ===================  ========  ======  ==================

The second figure is the floorplan check's, by the plan's definition (64.38%
placed), and the first is from the rows. A die of 1.3:1 needs a partition
of about 850 um or less across, which its pin column does not allow at the
present RTL.

Floorplan
---------

* The ADC abuts the centre of the south edge, R0, inside a 30 um ring of
  placement blockage. No grid or signal wire crosses it, and ``ain[15:0]``,
  ``AVDD`` and ``AVSS`` have their pins under it.
* The four image SRAMs stand in two facing pairs above the geometry engine,
  with 80 um channels between the pin edges, a 20 um gap between the pairs and
  an 80 um strip to the north edge.
* Each image SRAM's 64 read registers are set at their ``A_DOUT`` pins, two
  rows along the pin edge, and held there through global placement.
* The ADC capture registers, ``EN`` and ``SYNC`` are fenced into eight rows
  above the ring, under the macro's north pins.
* The lanes' weight stages, the term issue, both angle tables and the part of
  the register port's read mux that the tables feed are held to a band across
  the spine, from the image SRAMs' halo down, next to the partitions' pins.
  The band's height follows from the group's area (360,100 um2, 24,093 cells)
  at a density of 0.62, and it runs from 580 to 1,147 um. The lanes' CORDIC
  pipelines are held to the columns beside the ADC below the band. Both
  regions are dropped after the timing-driven placement.

``AVDD`` and ``AVSS`` run on TopMetal1 and TopMetal2, 20 um wide, from their
south-edge pins to the macro's pins. At 9 mA the technology LEF's 15 mA/um
(TopMetal1) needs 0.6 um, so the straps could carry 33 times the current.

Congestion
----------

In the first iteration every one of the five lanes read the whole direction
and transmission tables (1,024 bits each lane) from registers that the
placer had left in the register file's band on the east side, while the lanes
sat beside and below the ADC. The 5,120 mux inputs ran down the east band and
under the SRAM stack, and the spine was widened to 1,520 um to route them.

We judged each fix at global route, on the tree-built layout at a spine of
1,286.40 um with the partition of 284 rows (a die 15 um taller than the
final one), and counted the crossing nets by unit from the placed DEF. The
router names the edge that fails:

.. code-block:: text

   [WARNING GRT-1285] 2464 nets must cross the edge of the area from (0.0, 0.0) to (3020.2, 1317.6) um,
   but at these settings the router counts 1124 tracks across it, so the route can't finish.

=============================================  ========================  ======  ===============================
placement                                      tightest cut              tracks  global route
=============================================  ========================  ======  ===============================
lanes and tables in a band at the die's        2,958 nets at y = 792     1,652   failed, 16,525 edges short
centre
CORDIC pipelines beside the ADC                2,464 nets at y = 1,318   1,124   failed
and the read mux and term issue in the band    1,752 nets at y = 1,174   1,124   failed, 286 edges short
band from the SRAM halo down, CORDIC below     none                              12,046 edges over the adjusted
                                                                                 capacity, all with free tracks
=============================================  ========================  ======  ===============================

* With the band centred on the die, it reached down beside the ADC, and
  whatever the placer put in the columns beside the ADC crossed its top
  corners. The CORDIC pipelines take about 50 bits in and 32 out a lane, so
  they fill those columns with little traffic.
* At the band's top beside ``u_img0``, 1,011 of the nets ran from the table
  registers to the register port's read mux, which takes every table bit
  too, and which had followed the port north. The gates that the table
  registers feed, up to the next register, now join the band, so only the
  32-bit read word leaves it.
* The centred band still reached 250 um up beside the SRAM stack, and its own
  nets crossed there. It now ends at the SRAMs' halo and grows downward.

The first iteration's final layout had 9,937 gcell edges over the adjusted
capacity at a spine of 1,520 um, and the final layout has 11,503 at 1,286 um,
so the placement now routes about as well on 234 um less spine. Moving the table read muxes into the register file, so
that each lane takes one 8-bit entry from each table, would cut the 5,120
inputs to 80 wires and is the change to make if the spine must narrow
further. It is not made here.

Clock tree
----------

One tree runs from the north ``clk`` pin, with leaves of 8 and a skew bound of
200 ps. The tool's own settings (the skew bound, and no buffering against
crosstalk in any repair) come from its hook in ``tools/``. The ADC's and the
partitions' clock pins take the insertion delays of their views. The trunks
keep to Metal4 and Metal5, whose resistance is a quarter of Metal2's.

The tree has 1,141 buffers. Every image SRAM is clocked 71 to 110 ps ahead of
its first read register on the final layout (slow corner):

.. code-block:: text

   u_img0.u_macro           clock 2.050 ns, read registers 2.122 to 2.263 ns (64)
   u_img1.u_macro           clock 2.050 ns, read registers 2.122 to 2.264 ns (64)
   u_img2.u_macro           clock 2.030 ns, read registers 2.141 to 2.236 ns (64)
   u_img3.u_macro           clock 2.030 ns, read registers 2.140 to 2.238 ns (64)

The flow's gate now fails a routed top on which an image SRAM is clocked
after its first read register.

The constraints are read again after ``clock_tree_built`` is set, and setup is
repaired at the slow corner and hold at the fast one. For hold, ``scan_en`` is
freed, so shift paths get repair too, and the SRAMs' clock pins carry an extra
0.1 ns of hold uncertainty for the repair alone. The ADC's views give 0 ns as
the least clock-to-output, so the capture bits get delay cells.

Routing
-------

Signals route on Metal1 to Metal5 and the global router keeps back 0.65 of
Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5. Before global routing,
1,130 ``sg13g2_antennanp`` cells are put beside the partitions' inputs and
beside each top gate that a partition output drives, since the partition's
abstract states no antenna areas.

Global routing ends with every gcell edge holding free tracks, and
11,503 edges over the adjusted capacity. The detailed route ends with 0
markers and the antenna check finds nothing. The ECO stage repairs on
extracted wires, with capacitance scaled by 1.12 and 0.88 as sign-off scales
it, and routes the touched nets again. It runs up to three rounds and stops
once setup and hold are met, and its electrical repair keeps 60% of the
kit's 2.5 ns slew limit in hand (see Results). The final layout still has
nine image SRAM pins over their slew limit (see Sign-off).

Results
-------

Setup is at the slow corner, hold at the fast one, from the placement
estimate, the global routes and the scaled extraction in turn. The
utilization in the table is from the rows, and reads about 2.4 points below
the floorplan check, which takes the whole ADC ring off the free area.

==========  ======  ==============  =========  =========  =========  =========
stage       cells   cell area, um2  row util   setup WNS  setup TNS  hold WNS
==========  ======  ==============  =========  =========  =========  =========
3_place     66,743       1,013,038     62.10%     +0.548          0     -0.261
4_cts       68,258       1,039,827     63.74%     +0.539          0     +0.052
5_1_groute  72,067       1,071,831     65.70%     +0.459          0     +0.059
5_2_route   72,067       1,071,831     65.70%     -0.878     -3.212     +0.065
5_3_eco     72,710       1,077,924     66.07%     +0.169          0     +0.072
6_final     72,710       1,077,924     66.07%     +0.169          0     +0.072
==========  ======  ==============  =========  =========  =========  =========

The routed layout has 0 router markers and 0 unrouted nets. By the plan's
definition the spine is 64.38% full placed and 68.50% routed, and
``utilisation_pct`` is 89.05%. Synthesis against the new partition view
gives 60,545 cells and 7,430 registers.

After detailed routing the register port's read path missed by up to
0.878 ns: the address registers sit at the north edge, the table part of
the read mux in the band, and ``reg_rdata`` back at the north edge. The ECO's
first two rounds left it at -0.023 ns, through a ``nand4_1`` driving 0.10 pF
at a slew of 1.88 ns, within the kit's limit, which the timing repair did not
take up. A third round alone left -0.016 ns. With 60% of the slew limit kept
in hand by the ECO's electrical repair, the final layout meets setup by
0.169 ns, and the worst paths are

.. code-block:: text

   +0.169  u_compute.u_readout.issue_q[2] -> u_compute.u_readout.envelope_q[39]
   +0.243  u_img0.rdata[22] -> u_compute.u_readout.envelope_q[14]

Hold into the image SRAMs and the ADC keeps 0.12 ns at the fast corner, and
the flow added 1,406 hold cells.

===========  =======
stage        run, s
===========  =======
place        31
cts          22
groute       38
route        167
eco          96
finish       40
GDS          11
===========  =======

The whole flow from a clean build folder, both levels through GDS with the
checks of CI, took 8.4 minutes.

Sign-off
--------

We ran sign-off's slack, electrical and clocks checks on the layout of the
three ECO rounds. Slack passed (45 of 45 items) and electrical failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_img3.u_macro/A_ADDR[7] 1.759 ns (at most 0.5952)
   fail port_buffers: 92 ports meet logic with no buffer or pad between: fire, img_data[0], ...

The nine pins are address and data pins of ``u_img2`` and ``u_img3``, whose
shared nets the last hold repair had given to a ``dlygate4sd3_1`` at the north
strip. The flow's own electrical report lists the same nine. An electrical
repair after the rounds cleared them but left hold into the two SRAMs at
-0.002 ns, and a hold repair behind it stopped when the timer could not read
the scaled SPEF:

.. code-block:: text

   [ERROR STA-1670] build/bomet_tfm/extracted_slow.spef line 792411, syntax error at *76487:B.

We withdrew both, so the final layout is the one that sign-off read. The
malformed line holds three nodes on one coupling capacitor, and whether the
extractor or the flow's scaling wrote it is not yet known.

The top's place stage puts no buffers at its ports, unlike the partition's,
and sign-off wants one at each of the 92 ports that meet logic. This needs
the port buffering of the partition's place stage in the top's, and a new run
from placement, which we have not made.

Open
----

* The aspect ratio is 1.381, against about 1.3. At this partition the 70%
  bound on the spine allows no less than about 1.37 (see Outline). The rest
  would need a partition of 850 um or less across, which needs fewer nets
  between its channels.
* Global routing keeps about 11,000 gcell edges over the adjusted capacity,
  all with free tracks, about as many as the first iteration on a wider spine.
* The image SRAMs' ``A_DOUT`` pins have a capacitance limit of 6.4e-14 pF in
  the kit's Liberty, which all 256 break. They are listed under
  ``[[timing.macro_pin]]`` in the sign-off configuration.
* The ADC stays a black box in the GDS, with the pins and obstructions of its
  LEF view.
* Sign-off's electrical check fails on this layout: nine pins of ``u_img2`` and ``u_img3`` at up to 1.76 ns against 0.595 ns, and 92 ports without port buffers. Its slack check passed. The clocks check that we asked for printed no result.
* The top's ports have no port buffers (sign-off's ``port_buffers``, 92 ports).
* The port registers' spread against the mean clock arrival, which sign-off
  holds to 300 ps, is unmeasured, and so are DRC, LVS and flat timing across
  the levels on this layout.
