Partition layout at five lanes
==============================

We took ``tfm_part`` from synthesis to a routed database, a GDS and its
abstract after ``LANES`` went from 4 to 5. The flow runs in ``make eco-tfm_part``
(routed database), ``make finish-tfm_part`` (fill, final DEF, GDS) and
``make abstract-tfm_part`` (LEF and one Liberty view per corner, from the
routed layout). Sign-off of this layout is in ``runs/tfm_part_signoff.rst``.

Outline
-------

Synthesis gives 16,896 cells and 1,897 flops, against 13,572 and 1,683 at four
lanes. The growth lies in the lanes, the band sum and the term pipeline, which
sit next to the pin edge, so we widened the pin column and kept the height,
the SRAM stack and the single pin edge.

The free area is the core less the four SRAMs and their halos:

.. code-block:: text

   free = W x H - 794.9 x 535.12 um2      (SRAM width with halo, stack height with halos)

At the height of 1,009.26 um each micron of core width adds 1,009 um2. The
routed cell area of about 303,000 um2 at 62% needs about 488,000 um2 of free
area, which gives a core width near 902 um.

=================  ======================  ======================
                   four lanes              five lanes
=================  ======================  ======================
core sites, rows   1,750 x 267             1,879 x 267
core, um           840.00 x 1,009.26       901.92 x 1,009.26
die, um            847.68 x 1,016.82       909.60 x 1,016.82
free area, um2     422,421                 484,910
=================  ======================  ======================

The die stays on the site and row grid (0.48 and 3.78 um), so the four copies
at the top (R0, MX, R180, MY) keep their rows and pin tracks on the top's
grid. Routed area moved by about 1% between outlines a few sites apart
(1,870 sites gave 63.1%, 1,888 gave 61.1%), which is as fine as the flow
resolves 62%.

Stages
------

=========  ==========================================================  ========
stage      work                                                        run time
=========  ==========================================================  ========
place      channels held for the first placement, scan stitching,      5 s
           port buffers, timing-driven placement, repair
cts        tree with leaves of 8 and a skew bound of 150 ps, SDC read  11 s
           again behind the tree, setup then hold repair
groute     137 pin diodes, global route, antenna repair, repair on     10 s
           global routes
route      detailed route on Metal2 to Metal5, antenna check           14 s
eco        repair on extracted wires, incremental route                15 s
finish     plain fillers, final DEF, GDS merged with the kit's cells   16 s
           and SRAM
=========  ==========================================================  ========

Hold is repaired with scan_en free, so the shift paths along the chains get
it too, and with 0.1 ns in hand because the SRAMs ask up to 0.40 ns of hold at
the fast corner. Every input pin has its own ``sg13g2_antennanp``, since the
top's wires end on these pins.

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, with the
kit's nominal extraction scaled by 1.12 and 0.88 as sign-off scales it.

===========  ======  ==============  ===========  ==========  =========
stage        cells   cell area, um2  plan util    setup WNS   hold WNS
===========  ======  ==============  ===========  ==========  =========
3_place      20,232  292,020         60.23%       +1.171      -0.284
4_cts        20,704  299,772         61.83%       +0.966      +0.101
5_1_groute   21,089  302,602         62.40%       +0.754      +0.100
5_2_route    21,089  302,602         62.40%       +0.510      +0.038
5_3_eco      21,110  302,764         62.44%       +0.510      +0.098
6_final      21,110  302,764         62.44%       +0.510      +0.098
===========  ======  ==============  ===========  ==========  =========

TNS is 0 for setup and hold from the tree on. ``utilisation_pct``, which
counts the SRAMs, is 74.21%. The routed figures:

* global route: no overflow, 518 gcell edges over the adjusted capacity, all
  with free tracks
* detailed route: 0 markers, 1,186,834 um of wire, 156,897 vias
* antennas: 27 nets bridged by the router, 0 left
* tree: 306 buffers, latency 0.90 to 1.02 ns, skew 124.5 ps (slow)
* hold cells: 248 at the tree, 186 on global routes, 21 in the ECO

Each SRAM is clocked 0.04 to 0.11 ns before its read registers, so neither
its read path nor the hold into it loses by the tree.

.. code-block:: text

   u_mem0.u_macro           clock 0.940 ns, read registers 0.999 to 1.022 ns (64)
   u_mem2.u_macro           clock 0.960 ns, read registers 1.002 to 1.074 ns (64)

The worst setup path runs from the term pipeline's window count to a lane
product (+0.51 ns). The worst hold paths are inputs into the boundary
registers (+0.10 ns).

Channels
--------

A change of the port buffers reshuffled the placement, and global routing
then failed:

.. code-block:: text

   [WARNING GRT-1285] 489 nets must cross the edge of the area from (0.0, 0.0) to (909.6, 626.4) um,
   but at these settings the router counts 287 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The only way between the two channels runs up the pin column beside the
middle SRAMs. The placer had put the lanes and band sum in the lower channel
and the filters in the upper one, so the band sums, the pixel terms and the
upper pair's words all crossed the column. The earlier layout had the planned
arrangement by chance. We now hold the filters and the lower pair's wrappers
to the lower channel and every other cell to the upper one for the first
placement, each with its stretch of the pin column, then drop the regions and
let the timing-driven placement go on from there. Freeing the first placement
from ``-skip_io`` did not cure it, and regions that held only part of the
cells left the upper pair's wrappers with the filters.

==============================  ===========  ========
                                before       after
==============================  ===========  ========
nets across the column          489          198
gcell edges over adjusted cap.  failed       518
setup WNS after routing, ns     n/a          +0.510
==============================  ===========  ========

Extraction
----------

The first routed run read hold at -0.233 ns and setup at +1.48 ns. The timer
had no extracted values at all, because extraction reaches it only through
SPEF, so every wire counted as its pins alone. The flow now writes and reads
the SPEF, scaled per corner. Later stages had also kept ideal clocks, because
the flag for the built tree was not taken from the environment.

Not checked here
----------------

* The SRAMs' ``A_DOUT`` pins carry a capacitance limit of 6.4e-14 pF in the
  kit's Liberty, which no wire meets; the flow's electrical report lists all
  256 of them.
* Timing with the partition's views at the top, and flat timing across both
  levels, are the top's runs.
