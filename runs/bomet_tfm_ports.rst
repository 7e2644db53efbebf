Top layout with port buffers and ain wires
==========================================

The whole sign-off of the second top layout (``bomet_tfm_signoff.rst``)
failed on 92 ports without a port buffer, nine image SRAM pins over their
slew limit, the 16 ``ain`` nets without parasitics and seven registers in the
RTL check. This third layout mends the first three in the flow, from the
place stage on, and the sign-off configuration lists the registers of the
fourth. The RTL, the constraints, the partition and the floorplan are
unchanged. All figures below are from ``make finish-bomet_tfm`` at commit
0e2feb9, with the partition rebuilt from committed files at ceec392.

Changes
-------

* The place stage buffers every digital port after the scan chains are
  stitched, as the partition's does, and puts a buffer on ``scan_en``, which
  the port buffering passes over under case analysis. The ``ain`` nets are
  held out, so each still runs straight to its ADC pin. The tool added 61
  input and 111 output buffers.
* Each ECO round now mends slew after its hold repair, and the rounds end only
  when setup, slew and hold are met together, with hold at least 30 ps, up to
  four rounds. In the second layout the last round's hold repair had left a
  delay cell at the north strip driving the shared address net of ``u_img2``
  and ``u_img3``. This time the repair after hold added 22, 10 and 13 buffers
  in the three rounds, and the final layout has no slew violation.
* Each incremental route stops after 30 iterations, and the nets left in
  markers lose their wires and are routed again from new guides, up to
  twice (see the first try below). In this run every incremental route ended
  with 0 markers, so the tear-up did not act.
* The finish stage moves each ``ain`` port 1 um east along the south edge,
  still under the macro in the strip of Metal4 that the ADC's obstruction
  leaves free, and lays a Metal4 wire from the ADC pin to the port.

First try
---------

The first run of the new place stage kept the old ECO. Its detailed route
took 1,244 s (167 s before) and ended with 0 markers, but the ECO's second
round circled for over 20 minutes between 1 and 34 markers, all within a few
microns of ``u_img0``'s lower-left corner at (1,117.9, 1,156.7) um, where the
geometry band's traffic turns north past the SRAM stack:

.. code-block:: text

   violation type: Same Net
       srcs: net:u_regs._02010_ net:net3172
       bbox = (1117.3600, 1156.1800) - (1117.5200, 1156.3400) on Layer Metal1

This is the fault that stopped the trial of the last record. We stopped the
run and bounded the incremental routes, as above.

The first ``ain`` wire lay along the shared shape of port and ADC pin. The
flow took it, but sign-off's extraction stopped on it:

.. code-block:: text

   [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

A copy of that DEF with each port moved 1 um off its pin and the wire
between them passed sign-off's parasitics check, and the finish stage now
does the same.

Results
-------

Setup is at the slow corner and hold at the fast one, on the stage's own
parasitics.

==========  ======  ==============  =========  =========  =========  =========
stage       cells   cell area, um2  row util   setup WNS  setup TNS  hold WNS
==========  ======  ==============  =========  =========  =========  =========
3_place     66,905       1,014,614     62.19%     +0.535          0     -0.260
4_cts       68,323       1,041,509     63.84%     +0.485          0     +0.052
5_1_groute  72,105       1,073,671     65.81%     -0.363     -1.304     +0.068
5_2_route   72,105       1,073,671     65.81%     -1.417     -5.799     +0.063
5_3_eco     72,897       1,080,951     66.26%     +0.166          0     +0.040
6_final     72,897       1,080,951     66.26%     +0.166          0     +0.040
==========  ======  ==============  =========  =========  =========  =========

Global routing left 11,960 gcell edges over the adjusted capacity, all with
free tracks (11,503 before). At global route the register port's read path
(``u_regs.address`` to ``u_regs.reg_rdata``) missed by 0.363 ns, against
+0.459 ns in the second layout, and the ECO's first round took it back. The
layout has 0 router markers and 0 unrouted nets, and CI's gate and the
floorplan check pass on it. By the plan's definition the spine is 68.69%
full when routed (the floorplan check on ``6_final.def``).

==========  ======
stage       run, s
==========  ======
place       30
cts         23
groute      37
route       1,244
eco         531
finish      47
GDS         16
==========  ======

Sign-off's slack, electrical, parasitics, clocks, routing and antenna checks
passed on this layout ahead of the whole run. Slack there reads setup at
+0.007 ns, on the same read path, against +0.166 ns in the flow. The whole
run is in ``bomet_tfm_signoff.rst``.

Open
----

* The detailed route takes seven times as long as before. Its first
  iteration has 46,255 markers, and the last 70 lay at the band's top-left
  corner below ``u_img0``.

Trial: thinned SRAM corners (not kept)
--------------------------------------

One trial, on the files of commit 776fd15 in a separate build folder, put a
partial placement blockage of 40% density on each lower corner of
``u_img0`` (from 80 um outside to 40 um inside the macro's edge, and from
60 um below it to 40 um above) ahead of the first placement:

==========================  ============  ============
figure                      kept layout   trial
==========================  ============  ============
edges over adjusted, groute 11,960        9,734
setup WNS at groute, ns     -0.363        -0.915
detailed route, s           1,244         676
ECO, s                      531           187
final setup WNS, ns         +0.166        -0.202
final hold WNS, ns          +0.040        +0.071
==========================  ============  ============

It halved the routing time but spread the register port's read mux, and its
read path missed by 0.202 ns after the ECO's four rounds, so it was not kept.
A blockage that leaves the read mux's rows alone, or the move of the table
read muxes into the register file (``bomet_tfm_layout.rst``), is the next
thing to try.
* The register port's read path is the top's worst in sign-off at
  +0.007 ns.
