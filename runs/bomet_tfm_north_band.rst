Top with a north band, 1.31:1
=============================

The outline's goal asks for a die width over height of 1.25 to 1.35 within
7 mm2. The third layout was 3,020.16 x 2,187.04 um (1.381:1). Its height was
set by two partitions and their channel, its width by two partitions and the
spine, and the spine could not narrow, because it was already 68.69% full by
the plan's definition against a bound of 70%. The die therefore grows in
height instead: a band of 113.40 um (30 rows) runs along the whole north
edge, above the upper partitions, and the die becomes 3,020.16 x 2,300.44 um
(1.313:1, 6.948 mm2). The partitions keep their size and orientations, and
the channels stay at 40 um.

Changes
-------

* ``north_band`` in the top's settings, added to the die height. The image
  SRAM stack keeps its 80 um strip to the die's north edge, so it moves up
  with the band, and the geometry band below it gains the same height.
* The TopMetal1 straps keep the spine's pitch and phase across the whole
  core. The partitions' and the ADC's obstructions cut them, so they remain
  in the spine, in the pair channels and in the north band, whose rows would
  otherwise have no grid.
* Partial placement blockages of 40% at the two lower corners of ``u_img0``
  (80 um outside to 40 um inside the macro's edge, 60 um below to 40 um
  above it), where the third layout's detailed route spent most of its time.
  The same blockages had halved the route time in a trial on the third
  layout but cost the register port's read path 0.2 ns, a path that now has
  a pipeline register (interface specification, section Register port).
* Extraction in the flow takes the technology LEF's via resistance (see
  below), so the flow's slack now reads a little below sign-off's rather
  than above it.

The floorplan check now expects the upper partitions under the band rather
than at the die's corners.

Congestion
----------

Global route's congestion report, drawn by ``scripts/congestion_map.py`` in
20 um bins (grey macros, yellow to red for tracks over capacity; north up):

.. image:: bomet_tfm_congestion_third.png

.. image:: bomet_tfm_congestion_band.png

The first picture is the third layout, the second this one. The red spot
beside the lowest image SRAM's lower-left corner is gone. What remains lies
in the channel between ``u_img0`` and ``u_img1``, where the read registers
and the accumulator meet, and east of ``u_img0`` where the partitions'
band sums come in.

Runs
----

All four runs are the top's flow from an empty build folder, with the
partition rebuilt at the same commit. Setup is at the slow corner and hold
at the fast one, on each stage's own parasitics.

==============================  ==========  ==========  ==========  ==========
figure                          third       first try   estimates   kept
==============================  ==========  ==========  ==========  ==========
commit (flow files)             0e2feb9     b764bd9     6a2c565     2e9c54e
via resistance in extraction    platform's  platform's  LEF's       LEF's
gcells over capacity, groute    9,087       3,705       4,527       3,527
setup WNS, groute, ns           -0.363      +0.547      -0.507      +0.131
setup WNS, detailed route, ns   -1.417      -0.508      -0.530      -0.465
setup TNS, detailed route, ns   -5.799      -1.046      -0.957      -8.571
detailed route, s               1,244       70          286         71
ECO, s                          531         107         164         115
setup WNS after ECO, ns         +0.166      +0.237      -2.305      +0.045
hold WNS after ECO, ns          +0.040      +0.037      +0.085      +0.038
cells                           72,897      72,187      72,398      72,163
row utilization                 66.26%      55.44%      55.40%      55.06%
==============================  ==========  ==========  ==========  ==========

The first try used the flow's old extraction, which read the platform's via
resistance of a tenth of the LEF's, so its +0.237 ns was optimistic. With
the LEF's values the kept run ends at +0.045 ns in the flow, with every
stage after global route now 6 minutes in all. The floorplan check on the
final DEF reads the spine at 57.17% by the plan's definition (68.69% in the
third layout), and every other item of it passes.

Estimates trial (not kept)
--------------------------

Global route read the kept run 0.6 ns better than detailed route
(+0.131 against -0.465 ns). The platform's wire figures give Metal1 almost
no capacitance, and our flow routes signals on Metal1. A run with Metal1 at
Metal2's capacitance and the LEF's via resistance in the estimates brought
global route within 0.03 ns of detailed route (-0.507 against -0.530 ns).
Its repairs at global route, though, crowded the ECO's incremental routes
(11,074 tracks of overflow in its first round against 6,628), a wire of the
readout's gain table read detoured, and the ECO ended at -2.305 ns on
``u_compute.u_readout.gain_q[2]``:

.. code-block:: text

   1    0.19    2.46    2.18    7.68 ^ u_compute.u_readout._10418_/Y (sg13g2_a22oi_1)
   1    0.00    0.11    0.62    8.30 ^ wire23376/X (sg13g2_buf_2)
   ...  (ten slew buffers along the detour)
                                  -2.31   slack (VIOLATED)

We took the estimates back. The gap between global and detailed route
therefore stays at 0.6 ns in this run and 1.0 ns in the signed-off one
(+0.534 against -0.435 ns, below), on the readout's envelope and the
register port's first read stage, which the ECO mends.

Image SRAM clocks
-----------------

The first build of the kept files from an empty folder (commit 0439ae2,
with the final abstract script) ended at setup +0.035 ns and hold
+0.066 ns, but CI's gate refused it:

.. code-block:: text

   FAIL  image SRAMs clocked no later than their read registers (4 read, u_img1.u_macro by 26 ps late)

The tree had put each pair of image SRAMs on one leaf buffer with some of
their read registers, and ``u_img1``'s clock came 26 ps after its earliest
read register's. The clock tree stage now moves each SRAM's clock pin to the
net that feeds its leaf buffer, one buffer delay earlier. On the same build
from the clock tree on (commit f396d8d), the SRAMs are clocked 0.15 to
0.25 ns ahead of their read registers:

.. code-block:: text

   u_img0.u_macro           clock 2.010 ns, read registers 2.185 to 2.366 ns (64)
   u_img1.u_macro           clock 2.010 ns, read registers 2.158 to 2.315 ns (64)
   u_img2.u_macro           clock 1.900 ns, read registers 2.149 to 2.305 ns (64)
   u_img3.u_macro           clock 1.900 ns, read registers 2.149 to 2.305 ns (64)

and the stages read:

==========  ==========  ==========
stage       setup, ns   hold, ns
==========  ==========  ==========
5_1_groute  +0.534      +0.033
5_2_route   -0.435      +0.042
5_3_eco     +0.086      +0.065
==========  ==========  ==========

The gate passes at both levels. This is the layout of the sign-off run in
``bomet_tfm_signoff.rst``.

Worst paths of the kept run
---------------------------

After detailed route the worst paths are the readout's envelope
(``u_compute.u_readout.issue_q[2]`` to ``envelope_q[63]``, -0.465 ns) and the
register port's first read stage (``u_regs.address`` to ``u_regs.read_data``).
After the ECO the worst five endpoints are the readout's envelope and the
accumulator's write data, at +0.045 to +0.09 ns.
