Release 1.4 power recovery
==========================

Release 1.3 drew 175.62 mW over the bench's ``workload`` run at the typical
corner (sign-off's power check, partitions and ADC included). Release 1.4
lays both levels out anew from release 1.3's RTL with ``eco/9-rtl.patch``,
clock gates inferred from register enables, and a goal of at most 149.0 mW.
The baseline is the release 1.3 run at d8aca24; the result is the whole
sign-off with ``--record`` of ``tfm_part_power`` (files of 9166bf3) and of
``bomet_tfm_power`` (its record at 4d31c21, on the checks whose figures the
record holds, bench, size, placement, routing, slack, exceptions and power), in the working build. Tables by
unit, kind and phase come from ``scripts/power_breakdown.py`` on each run's
power reports.

Result
------

============================  =============  =============  =======
figure                        release 1.3    release 1.4    change
============================  =============  =============  =======
whole block (``power_mw``)    175.62 mW      113.54 mW      -35.3%
each partition                22.84 mW       15.27 mW       -33.1%
top's own cells, with the     84.25 mW       52.46 mW       -37.7%
ADC and image SRAMs
workload run                  1,384,212 ns   1,384,212 ns
energy over the run           243,098 nJ     157,166 nJ     -35.3%
============================  =============  =============  =======

The partition's release 1.3 figure comes from release 1.0's workload case
(its sign-off configuration runs release 1.0's bench), and release 1.4's
from release 1.3's case, which the top's runs take in both releases.

Partition by kind
-----------------

======================  ===========  ===========
kind                    release 1.3  release 1.4
======================  ===========  ===========
registers               9.97 mW      4.87 mW
logic                   5.18 mW      4.65 mW
clock tree              5.08 mW      2.67 mW
SRAMs                   2.60 mW      1.77 mW
clock gates             0.00 mW      1.30 mW
total                   22.84 mW     15.27 mW
======================  ===========  ===========

Partition by unit
-----------------

========================  ===========  ===========
unit                      release 1.3  release 1.4
========================  ===========  ===========
``u_filter_bank``         6.58 mW      4.56 mW
clock tree                5.08 mW      2.67 mW
``u_mem0..3``             3.89 mW      2.43 mW
``g_lane[0..4]``          1.90 mW      1.87 mW
``u_band_sum``            1.54 mW      1.37 mW
repair buffers            1.39 mW      0.97 mW
``u_term_pipe``           1.28 mW      0.56 mW
boundary registers        0.70 mW      0.23 mW
other                     0.48 mW      0.61 mW
========================  ===========  ===========

Top by kind
-----------

The partitions count with the 15.27 mW of the partition's run, as sign-off
counts them.

======================  ===========  ===========
kind                    release 1.3  release 1.4
======================  ===========  ===========
partitions (4)          91.37 mW     61.08 mW
registers               40.90 mW     15.77 mW
logic                   13.56 mW     12.40 mW
ADC (estimate)          10.81 mW     10.81 mW
clock tree              17.28 mW     8.64 mW
clock gates             0.00 mW      3.14 mW
image SRAMs             1.69 mW      1.69 mW
total                   175.62 mW    113.54 mW
======================  ===========  ===========

Top by unit
-----------

==========================  ===========  ===========
unit                        release 1.3  release 1.4
==========================  ===========  ===========
``u_compute.u_geometry``    16.38 mW     16.35 mW
``u_regs``                  12.31 mW     1.05 mW
clock tree                  17.28 mW     8.64 mW
``u_compute.u_accumulate``  8.72 mW      4.36 mW
``u_compute.u_term_issue``  4.84 mW      2.77 mW
repair buffers              4.61 mW      4.14 mW
``u_compute.u_readout``     3.82 mW      0.43 mW
``u_img0..3``               2.90 mW      2.09 mW
other                       2.57 mW      2.05 mW
==========================  ===========  ===========

The geometry engine was already behind its own clock gate in release 1.3 and
keeps its power: it issues through the whole of each compute, 61% of the
run. The register file's tables load only on host writes, which the workload
makes before its frames, and their 2,269 gated registers now draw 1.05 mW.

Measures against the plan
-------------------------

The measures can't be told apart in one run. A trial made first, with release
1.3's RTL and inferred gates alone (sign-off's power check on the layouts of
6902ed5: partition 18.70 mW, the top's own cells 58.86 mW), splits the
gating from the RTL patch:

==========================================  ============  ==============
measures (power notes, section Measures)    plan          measured
==========================================  ============  ==============
1 and 2: inferred gating, tree after it     36.4 mW       41.96 mW
3 to 6: RTL patch (read registers, valid    18.0 mW       20.12 mW
and phase enables, held write data,
boundary registers)
7 and 8: downsizing, first-firing reads     not taken     not taken
9: operands held                            0             0
sum                                         54.3 mW       62.08 mW
==========================================  ============  ==============

The measured savings are differences between runs of different layouts, so
each includes its layout's own changes. Measure 2 did not end the tree at
the gates: the tree builder gives each gate a small tree, and the top's tree
grew from 1,247 to 3,066 cells. The clock trees with their gates still came
down from 37.6 mW (17.28 + 4 x 5.08) to 27.59 mW (8.64 + 3.14 + 4 x 3.97).

Timing, cells and area
----------------------

==============================  =================  =================
figure (sign-off)               release 1.3        release 1.4
==============================  =================  =================
partition setup / hold          +0.454 / +0.091    +0.346 / +0.073
top setup / hold                +0.076 / +0.063    +0.183 / +0.068
partition synthesized cells     17,739             16,221
partition placed cells          21,220             20,122
partition cell area             306,002 um2        303,827 um2
top synthesized cells           61,236             53,284
top placed cells                73,263             67,747
top cell area                   1,087,756 um2      1,058,470 um2
clock gates, partition / top    1 / 1              355 / 1,212
==============================  =================  =================

Slacks are in ns, at the slow corner for setup and the fast corner for hold.
Release 1.3's partition is release 1.2's, with its spares; release 1.4's
levels hold their own spares (15 groups in the partition, 60 at the top).
The partition's worst path moved from the element SRAM's read to the gated
``pix_tx_delay_q`` register's path to the SRAM's address; the top's is still
the register port's read.

Runs
----

* The first layout of release 1.4 (inferred gates only) routed the top in
  821 s, against 59 s for release 1.3: the tree gave the 1,000 gated clock
  nets double-spaced wires on half its levels, and global routing dropped
  the rule on many of them for congestion. Moving each gate to its registers
  before the tree and keeping the rule on the root nets alone brought the
  detailed route back to 53 s.
* Narrowing the partition by 13.44 um, to keep 62% for fewer cells, failed
  global routing: 297 nets must cross the lower region's edge in 159
  tracks. The outline stayed at release 1.0's, which the RTL patch's cells
  and the spares bring to 62.33% routed.
* Laying the partition's spares in after the tree took free sites that the
  pin column's routes needed, and global routing overflowed there; they are
  laid in after placement.
* The top's first finish missed hold by 0.022 ns at two image SRAMs'
  address pins, whose registers are now gated; the ECO stage's delay cells
  on the last misses closed it.
* The top's first sign-off failed the fanout limit on two clock leaf
  buffers with nine loads, after the image SRAMs' clock pins moved up the
  tree; a clock gate now moves off such a net (+0.036 ns setup at the flow's
  finish, then).
* The spare check then found one repair buffer 257.1 um from its group; the
  top's plan now covers the cells outside the channels 15 um within the
  reach (60 groups, worst cell 233.7 um), and the flow's finish read +0.111
  ns setup and +0.068 ns hold.

Not run: a glitch-aware power figure (sign-off's activity has no delays),
and the power at the slow and fast corners.

