LANES trial synthesis
=====================

We synthesized both levels at LANES 4 to 7 with the project's synthesis
script, the partition on its own and the top with the partition as a black
box, to choose LANES against the planned 25,000 cells per partition.

========  =========  ========  ===================================
LANES     partition  top       top worst slack (synthesis estimate)
========  =========  ========  ===================================
4         14,454     48,970    +0.02 ns
5         17,260     59,345    +0.007 ns
6         17,159     65,866    +0.14 ns
7         19,596     72,107    -0.54 ns
========  =========  ========  ===================================

The lanes themselves came out at about 800 to 1,050 cells each, far below
the plan's 2,700, so no value reaches 25,000 cells per partition. The top
grows by about 6,500 cells a lane, almost all of it in the geometry engine
(40,423 cells at seven lanes, of which each lane's two 64-entry table reads
take about 1,000).

LANES 7 is nearest the partition's plan, but it puts the top within 4% of
its size ceiling (75,000 cells, 1.5 times the planned 50,000), and the outline
that follows from it, with 62% in the partitions and 70% in the spine, is
about 7.1 mm2 against the 7 mm2 limit. LANES 8 has a larger top still. We
set LANES 5, the nearest value that keeps both targets, with an estimated
outline of 6.5 mm2. The LANES 1 to 8 comparison with the model still runs
at every value.

The partition's own counts by LANES (hierarchy flattened) were 11,294, 12,110,
14,296, 13,740, 17,260, 17,159, 19,253 and 16,973 for LANES 1 to 8, so LANES 1
is about 18% smaller than LANES 4, where the requirements expect about a
third.
