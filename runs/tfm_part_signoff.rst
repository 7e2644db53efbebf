Partition sign-off at five lanes
================================

We ran the whole sign-off twice on the routed partition, each time on a copy
of the flow's outputs so that later flow runs could not change its inputs:

.. code-block:: text

   signoff run signoff/tfm_part.toml -j 4 -D layout=build/tfm_part/signoff_input/r1
   signoff run signoff/tfm_part.toml -j 4 --record -D layout=build/tfm_part/signoff_input/r2

The second run is of the layout described in ``runs/tfm_part_layout.rst``.
It took 22 minutes, as did the first.

Final run
---------

The reshaped partition (866.88 x 1,073.52 um, ``runs/tfm_part_layout.rst``)
was signed off on a copy of the flow's outputs at commit ca63011:

.. code-block:: text

   signoff run signoff/tfm_part.toml -j 4 --record -D layout=build/snap/p2

.. code-block:: text

   SIGNOFF PASS tfm_part: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record

=============  ==============================================================
figure         value
=============  ==============================================================
setup slack    +0.454 ns (slow)
hold slack     +0.091 ns (fast)
synth cells    17,739
cell area      303,000 um2
die            930,610 um2
power          22.84 mW over the workload
=============  ==============================================================

The run took 23 minutes. gatesim passed all 22 items after the bench's
power-on reset was mended, and rtl all 7 after the configuration named the
reset asynchronous. ``runs/signoff.csv`` holds this run's figures.

Rebuilt on a new machine
------------------------

The build folder did not survive a change of machine, so both levels were
rebuilt from committed files at ceec392, with the partition's inputs as at
ca63011. The partition's final database came out with the flow's same
figures (setup +0.452 ns, hold +0.101 ns), and its whole sign-off ran again
on a copy, since the top's ``levels`` check reads this run:

.. code-block:: text

   signoff run signoff/tfm_part.toml -j 4 --record -D layout=build/snap/p3 --out build/signoff/tfm_part

.. code-block:: text

   SIGNOFF PASS tfm_part: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record

It took 22 minutes, and every figure that it recorded in
``runs/signoff.csv`` equals the earlier run's (setup +0.45372 ns, hold
+0.090501 ns, 17,739 cells, 22.842 mW).

Earlier runs
------------

Verdict of the second run
-------------------------

.. code-block:: text

   SIGNOFF FAIL tfm_part (not signed off): 26 passed; failed: gatesim, rtl;
   not applicable: frozen, rebuilt, levels, goals, faults, record

Every layout, timing and deck check passes. The two failures come from the
RTL, the bench and the design's JSON, and the layout cannot mend them.

=============  ==============================================================
check          result
=============  ==============================================================
slack          setup +0.560 ns (slow), hold +0.099 ns (fast), recovery +1.28 ns
clocks         skew 0.099 ns, port skew 0.061 ns of 0.5, clock slew 56 ps of 150
electrical     0 pins over; worst capacitance 287 fF of 300, fanout 8 of 8
routing        0 markers, 0 opens, 0 shorts, nothing above Metal5
antenna        0 nets
drc            0 markers, 862 rules of the kit's deck
lvs            0 opens, 0 shorts, 0 faults at the SRAMs' edges
ir             0.069% on VDD, 0.038% on VSS, of 1.5%
power          21.45 mW over the workload, of which 3.62 mW in the clock
equiv          pass, with scan_en at 0 and the scan outputs left out
=============  ==============================================================

Failing items
-------------

**gatesim**, all 22 items. Every test fails on its first random start state,
for the synthesized and for the routed netlist alike:

.. code-block:: text

   fail final/test=workload: fails from seed1: %Error: tfm_accumulate.sv:228: Assertion failed in
   bomet_tfm_tb.dut.u_compute.u_accumulate.g_check[0].a_schedule: 'assert' failed.

The runs with all ones and with the second and third seeds pass. The RTL
bench, run with the same start state
(``+verilator+rand+reset+2 +verilator+seed+1``), fails in the same way at
4,000 ns, so the cause lies in the RTL or the bench, which the bench check
never runs from a random state. It needs its owners.

**rtl**, one item:

.. code-block:: text

   fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously

The partition's ``rst_n`` is the asynchronous reset of its registers, as the
budget sheet says, while ``designs/tfm_part.json`` declares it synchronous.

First run
---------

The first run, on an earlier layout, also failed on slack, electrical and
record:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.002125 ns (at least 0), u_mem0.rdata[31]$_DFF_P_/Q to
   g_lane[0].u_lane.product_q[15]$_DFF_PN0_/D; 1 of 4095 endpoints miss
   fail port_buffers: 6 ports meet logic with no buffer or pad between: psum_i[71], psum_q[35],
   psum_q[71], psum_valid[2], scan_in[0] and 1 more

The flow had timed nominal extraction, while sign-off scales capacitance by
1.12 at the slow corner, and it had no port buffers. It now scales the SPEF
per corner, mends the last misses on the routed layout, and buffers every
port, ``scan_en`` included.

===================  ==========  ==========
figure               first run   second run
===================  ==========  ==========
setup slack, ns      -0.002      +0.560
hold slack, ns       +0.048      +0.099
clock skew, ns       0.154       0.099
port skew, ns        0.108       0.061
cell area, um2       303,117     302,763
wire length, um      1,138,395   1,185,590
power, mW            23.67       21.45
===================  ==========  ==========

The flow's own figures for the second layout were +0.510 ns setup and
+0.098 ns hold, within 50 ps of sign-off's.

Not judged
----------

* The drop is fed over all the TopMetal1 pins, so it leaves out the top's
  share and the way the top actually feeds the straps.
* Timing of the partition inside the top, and the views against flat timing,
  are judged at the top.

Run in one make signoff with the top
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit f396d8d, from an empty
build folder in a clean clone, rebuilt the partition and ran its whole
sign-off ahead of the top's (``bomet_tfm_signoff.rst``, fourth run). The
partition's RTL and flow files were unchanged apart from the extraction's
via resistance; its abstract now carries the project's own antenna figures.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 129 s
   PASS  rtl          7 of 7 items passed, 555 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1447 s
   SIGNOFF PASS tfm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.454 ns (slow), hold +0.090 ns (fast), shift +8.261 / +0.090 ns,
IR drop 0.065% (worst of VDD and VSS), 17,739 synthesized cells, 62.16%
utilization by the plan's definition (floorplan check on the final DEF),
0.931 mm2 against the goal's 0.935 mm2, coverage 100% / 100%, mutants 93% /
90%, power 22.8 mW. The flow's own figures after the ECO were +0.367 ns
setup and +0.101 ns hold.
