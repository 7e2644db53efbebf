Partition layout at five lanes
==============================

We took ``tfm_part`` from synthesis to a routed database, a GDS and its
abstract after ``LANES`` went from 4 to 5, first on a wide outline and then on
a narrower, taller one. The flow runs in ``make eco-tfm_part`` (routed
database), ``make finish-tfm_part`` (fill, final DEF, GDS) and
``make abstract-tfm_part`` (LEF, netlist, and one Liberty view and SPEF per
corner, from the routed layout). Sign-off of the first outline is in
``runs/tfm_part_signoff.rst``. The second outline has not been through
sign-off.

Outline
-------

Synthesis gives 16,896 cells and 1,897 flops. The first outline at five lanes
widened the pin column to 909.60 x 1,016.82 um, and since the partitions set
the die's height, the die came out at 1.61:1. The second outline is narrower
and taller, so that the top comes closer to 1.3:1. The SRAM stack, the single
pin edge and the two channels stay as the plan has them.

The free area is the core less the SRAMs and their 10 um halos, and it must
hold the routed cell area at 62%:

.. code-block:: text

   routed cell area   about 303,000 um2
   free area          303,000 / 0.62 = 488,700 um2 at most
   each row           core width x 3.78 um  (3,248 um2 at 859.20 um)

The rows that the flow cuts round the SRAMs lose a little more than the
halos, so the stage reports, which count rows, read about 1.4% higher than
the floorplan check, which follows the definition. The first try at 284 rows
read 62.93% by rows but 61.59% by the definition, and we took two rows off.

The narrowest outline is set by the pin column, the strip beside the SRAMs
that is the only way between the two channels. About 280 nets must cross it
beside the middle SRAMs (the shared write word, the lower pair's read words,
the read addresses and the samples), and global routing counts about 2.6
tracks a micron there on Metal2 and Metal4 after the layer adjustments.

===========  ==========  ==========  ================================================
core sites   core, um    column, um  global route, place to groute only
===========  ==========  ==========  ================================================
1,750        840.00      55.5        failed: 278 nets across, 143 tracks (GRT-1285)
1,770        849.60      65.1        failed: 289 nets across, 168 tracks
1,780        854.40      69.9        passed, 16 gcell edges over the physical tracks
1,790        859.20      74.7        passed, every edge with free tracks
1,813        870.24      85.8        passed, every edge with free tracks
===========  ==========  ==========  ================================================

We take 1,790 sites and 282 rows:

=================  ======================  ======================
                   first outline           second outline
=================  ======================  ======================
core sites, rows   1,879 x 267             1,790 x 282
core, um           901.92 x 1,009.26       859.20 x 1,065.96
die, um            909.60 x 1,016.82       866.88 x 1,073.52
routed cell area   302,764 um2             303,005 um2
routed util, rows  62.44%                  63.53%
routed util, plan  not measured            62.16%
=================  ======================  ======================

The die is wider than the 850 um that a die of 1.3:1 asked of it, because
the column carries the crossing nets. A narrower partition needs fewer nets
between the channels, which is an RTL matter (for example a band sum of the
lower pair's elements in the lower channel). The die stays on the site and
row grid (0.48 and 3.78 um), so the four copies at the top keep their rows
and pin tracks on the top's grid.

Stages
------

=========  ==========================================================  ========
stage      work                                                        run time
=========  ==========================================================  ========
place      channels held for the first placement, scan stitching,      6 s
           port buffers, timing-driven placement, repair
cts        tree with leaves of 8 and a skew bound of 150 ps, SDC read  10 s
           again behind the tree, setup then hold repair
groute     137 pin diodes, global route, antenna repair, repair on     7 s
           global routes
route      detailed route on Metal2 to Metal5, antenna check           26 s
eco        repair on extracted wires, incremental route                14 s
finish     plain fillers, final DEF, GDS merged with the kit's cells   15 s
           and SRAM
=========  ==========================================================  ========

Hold is repaired with scan_en free, so the shift paths along the chains get
it too, and with 0.1 ns in hand because the SRAMs ask up to 0.40 ns of hold at
the fast corner. Every input pin has its own ``sg13g2_antennanp``, since the
top's wires end on these pins. The place and route tool's own settings (the
skew bound, and no buffering against crosstalk) come from its hook in
``tools/``, for both levels.

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, with the
kit's nominal extraction scaled by 1.12 and 0.88 as sign-off scales it.

===========  ======  ==============  ===========  ==========  =========
stage        cells   cell area, um2  row util     setup WNS   hold WNS
===========  ======  ==============  ===========  ==========  =========
3_place      20,200  290,435         60.90%       +0.795      -0.259
4_cts        20,620  300,363         62.98%       +0.721      +0.100
5_1_groute   20,988  302,800         63.49%       +0.033      +0.100
5_2_route    20,988  302,800         63.49%       -0.035      +0.062
5_3_eco      21,015  303,005         63.53%       +0.452      +0.101
6_final      21,015  303,005         63.53%       +0.452      +0.101
===========  ======  ==============  ===========  ==========  =========

TNS is 0 for setup and hold on the final database. By the plan's definition
the routed utilization is 62.16%, and ``utilisation_pct``, which counts the
SRAMs, is 73.78%. The routed figures:

* global route: no overflow, 1,163 gcell edges over the adjusted capacity,
  all with free tracks
* detailed route: 0 markers and 0 unrouted nets, 1,175,577 um of wire,
  157,375 vias
* antennas: 0 left
* tree: 306 buffers

Each SRAM is clocked 0.07 to 0.16 ns before its read registers:

.. code-block:: text

   u_mem0.u_macro           clock 1.000 ns, read registers 1.154 to 1.165 ns (64)
   u_mem2.u_macro           clock 1.090 ns, read registers 1.158 to 1.252 ns (64)

The hold margin of 0.1 ns that the repair keeps is now met on the routed
layout (+0.101 ns, against +0.099 ns on the first outline). The ECO's hold
repair keeps 0.05 ns in hand, so this is not assured by the flow. The worst
setup paths on the routed layout before the ECO missed by 0.035 ns, and the
ECO repaired them.

Channels
--------

A change of the port buffers reshuffled the placement of the first outline,
and global routing then failed:

.. code-block:: text

   [WARNING GRT-1285] 489 nets must cross the edge of the area from (0.0, 0.0) to (909.6, 626.4) um,
   but at these settings the router counts 287 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The placer had put the lanes and band sum in the lower channel and the
filters in the upper one, so the band sums, the pixel terms and the upper
pair's words all crossed the column. We now hold the filters and the lower
pair's wrappers to the lower channel and every other cell to the upper one for
the first placement, each with its stretch of the pin column, then drop the
regions and let the timing-driven placement go on from there. This brought
the crossing down to about 200 to 290 nets, which sets the column width above.

Extraction
----------

The first routed run read hold at -0.233 ns and setup at +1.48 ns. The timer
had no extracted values at all, because extraction reaches it only through
SPEF, so every wire counted as its pins alone. The flow now writes and reads
the SPEF, scaled per corner. Later stages had also kept ideal clocks, because
the flag for the built tree was not taken from the environment.

Not checked here
----------------

* The second outline has not been through sign-off. Its flow gate, floorplan
  check and equivalence proofs of the synthesized and final netlists pass.

* The SRAMs' ``A_DOUT`` pins carry a capacitance limit of 6.4e-14 pF in the
  kit's Liberty, which no wire meets; the flow's electrical report lists all
  256 of them.
* Timing with the partition's views at the top, and flat timing across both
  levels, are the top's runs.
