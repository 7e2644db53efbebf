BOMET-TFM-2K spine arrangements
===============================

The four 1024x64 image SRAMs add 0.455 mm2 of macro to the top's spine, and
stacked as release 1.4 stacks its 512x64 they need 1,526 um of height above
the ADC's ring and capture fence. We compared four arrangements of the spine
on the derivative's synthesized top and partition views, each from the
floorplan to global routing with the same stage scripts, settings and
constraints, without spares (``make study-2k``, files of commit c02ff81,
build ``build/study_2k``). The partitions stand at release 1.4's corners,
three rows taller, with 40 um channels, and the ADC at the centre of the south
edge. In every arrangement the image SRAMs' clock pins are moved up the tree
to lead their read registers by at least 0.75 ns (plan, section BOMET-TFM-2K,
Image SRAM read path).

The arrangements
----------------

``column-centre``
  Release 1.4's column: two upright facing pairs stacked in the middle of the
  spine, 72 um channels, under a 50 um strip. The geometry band grows up the
  two columns beside the stack from the ADC's ring, and the CORDIC pipelines
  stay beside the ADC. The spine is widened to 1,500 um and the north band
  over the partitions to 253.6 um.

``column-east``
  The same stack against the east partitions, so that the geometry band has
  one column 696 um wide to the west.

``row``
  All four turned a quarter (R90, R270) and side by side under the north
  strip in two facing pairs with upright 60 um channels, the geometry band
  below them across the whole spine.

``flank``
  The lower pair turned a quarter on either side of the ADC, each with its
  pins facing the ADC 99 um away, and the upper pair upright as a facing pair
  with an 80 um channel under a 60 um strip. The geometry band, with the
  CORDIC pipelines, fills the spine between the ADC's ring and the upper
  pair, as release 1.4's band does, next to the partitions' pins.

.. image:: bomet_tfm_2k_study_flank.png
   :width: 600

Pictures of the other three placements: ``bomet_tfm_2k_study_column-centre.png``,
``bomet_tfm_2k_study_column-east.png``, ``bomet_tfm_2k_study_row.png``.

Figures
-------

Slack at the slow corner, hold at the fast one, from ``scripts/spine_figures.tcl``
on the placed database (ideal clock) and after the clock tree (propagated, with
the tree stage's hold repair); wire is the half-perimeter of each net's pins
after the tree. Global routing is release 1.0's stage with the project's layer
adjustments.

===============================  ==============  ==============  ==============  ==============
figure                           column-centre   column-east     row             flank
===============================  ==============  ==============  ==============  ==============
die, um                          3,234 x 2,463   3,234 x 2,463   3,244 x 2,453   3,174 x 2,410
area, mm2 (at most 8.0)          7.967           7.967           7.958           7.649
aspect (1.25 to 1.35)            1.313           1.313           1.322           1.317
spine utilization, placed        41.26%          41.24%          40.88%          46.76%
image read, placed               -0.353 ns       -0.349 ns       -0.356 ns       -0.342 ns
worst setup after the tree       +0.411 ns       +0.049 ns       +0.009 ns       +0.183 ns
image inputs after the tree      +3.070 ns       +2.817 ns       +2.654 ns       +2.989 ns
pixel terms to the partitions    +3.653 ns       +4.234 ns       +3.703 ns       +3.102 ns
partial sums from them           +3.501 ns       +3.927 ns       +4.313 ns       +3.915 ns
north outputs                    +2.473 ns       +2.396 ns       +1.769 ns       +2.617 ns
worst hold after the tree        -0.020 ns       +0.050 ns       +0.009 ns       +0.005 ns
wire, image SRAM nets            74,733 um       76,008 um       109,963 um      35,191 um
wire, port nets                  16,704 um       19,991 um       74,144 um       24,951 um
wire, partition nets             625,419 um      676,161 um      522,238 um      622,991 um
wire, all nets                   4,607,947 um    4,871,983 um    4,002,332 um    3,889,687 um
global route                     stopped         stopped         stopped         finished
===============================  ==============  ==============  ==============  ==============

Global routing stopped (GRT-0116) on three of them. The router's own account:

.. code-block:: text

   column-centre  5% of the die asks for more than detailed routing can fill, up to 226% near (1713.6, 1324.8) um
                  2723 nets must cross the edge of the area from (0.0, 0.0) to (3234.2, 1382.4) um,
                  but at these settings the router counts 1609 tracks across it
   column-east    15% of the die ..., up to 505% near (2318.4, 1310.4) um
                  2528 nets must cross ... (3234.2, 1389.6) um, ... 1596 tracks across it
   row            3% of the die ..., up to 286% near (878.4, 2174.4) um
                  731 nets must cross ... (3243.8, 2167.2) um, ... 381 tracks across it
   flank          1452 gcell edges exceed the adjusted capacity by 1616 tracks; all have free tracks.
                  (after repair: 1406 by 1541; setup +0.245 ns, hold +0.086 ns at global route)

Release 1.4's top, which routes clean, reports 8,116 gcell edges over the
adjusted capacity by 15,587 tracks at the same point.

Diagnosis
---------

* In both columns the stack cuts the spine for 1,526 um of its height, and
  the geometry band, which release 1.4 lays across the whole spine, has to
  grow up beside it. Every lane reads both angle tables whole, so the tables'
  and lanes' nets then run the band's length, and a cut through the band's
  upper part meets 2,500 to 2,700 nets against 1,600 tracks on Metal2 and
  Metal4. Counted by driver on the trial placements, the register file's
  tables and read mux gave 700 to 880 of them and the geometry engine 300 to
  350. Turning the pins east in ``column-east`` adds horizontal congestion in
  the pairs' channels, which then feed from one side only.
* In the row, each turned SRAM's 345 pins lie along an upright edge, so their
  nets run along the 60 um channels, and with the north ports they must cross
  the row of SRAMs through 381 tracks. Channels wide enough would take the
  spine past 1,560 um and the die past 8.0 mm2 within 1.35:1.
* The flank keeps the full-width band of release 1.4 next to the partitions'
  pins. Only the upper pair cuts the spine, above the band, and the turned
  lower pair sits beside the ADC, where release 1.4 had its CORDIC columns,
  with its pins facing the ADC across 99 um (59 um of rows, its 10 um halo
  and the ring's 30 um), room for about 250 upright tracks against about 150
  nets an SRAM.

Choice
------

``flank``: it alone finishes global routing, has the smallest die
(7.649 mm2, 0.32 mm2 under the columns), the shortest wire to the image SRAMs
and the least wire over all, while its read path and round trip are within a
few tenths of a nanosecond of the others. Its higher spine utilization
(46.8%) is still well under the plan's 70%. The rows beside the ADC lose the
CORDIC pipelines, which join the band.

The routed top on this arrangement (``make finish-bomet_tfm_2k``, files of
c02ff81): setup +0.139 ns and hold +0.084 ns in the flow's last stage, 0
router markers, 56 spare groups (1.011%) by the spare plan.

Not done: the arrangements were not routed in detail, the study ran without
spares, and its figures come from one run each.
