Top-level sign-off
==================

First run
---------

The first whole sign-off of the top ran on a copy of the first routed top
(3,339.36 x 2,073.64 um, ``runs/bomet_tfm_layout.rst``) and the partition of
that time, at commit 007b779:

.. code-block:: text

   signoff run signoff/bomet_tfm.toml -j 4 -D layout=build/snap/t1/bomet_tfm \
     -D partition=build/snap/t1/tfm_part --out build/signoff/top_t1

.. code-block:: text

   SIGNOFF FAIL bomet_tfm (not signed off): 24 passed; failed: rtl, drc, lvs,
   parasitics, electrical, levels, record; not applicable: frozen, rebuilt, faults

It took 52 minutes. Timing, clocks, routing, antennas, the grid, IR drop
(0.24%), gatesim, coverage and mutants passed. The failures, their causes and
what followed:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - report
     - cause and fix
   * - drc, lvs
     - ``gds/cells: 6 cells differ between the GDS and the database: u_part1
       (tfm_part) is not at (454.80, 1565.23) in the GDS``
     - The GDS merge could not find the partition's and the ADC's LEF views,
       which KLayout looks for relative to the DEF, so it placed empty cells
       with wrong offsets. The views are now passed by absolute path.
   * - electrical
     - ``port_buffers: 50 ports meet logic with no buffer or pad between:
       fire, img_data[11] ...``
     - The top's placement never buffered its ports. The place stage now
       buffers every port but ``ain``.
   * - parasitics
     - ``16 of 71176 loaded nets have no or partial parasitics: ain[0] ...``
     - Each ``ain`` pin lies on its ADC pin, so no wire was laid. The route
       stage now lays a wire along the shared pin shape.
   * - rtl
     - ``7 of 7430 registers' next states differ from the RTL:
       u_compute.u_geometry.g_lane[0].u_cordic.far1_q ...``
     - Most likely a version mismatch: that netlist was synthesized while
       the register file's reset-storage change was being made in the
       working tree, and the check read the RTL as later committed. The
       final run below, on a netlist synthesized from committed RTL, is the
       test of that.
   * - levels
     - ``tfm_part: no run of its own has judged this GDS``
     - The partition had no passing run on that GDS.
   * - record
     - ``runs/signoff.csv has no row for bomet_tfm``
     - No run of the top had been recorded.

Final run
---------

The final run is of the second layout iteration (3,020.16 x 2,187.04 um,
``runs/bomet_tfm_layout.rst``), with the signed-off partition, at commit
ca63011:

.. code-block:: text

   signoff run signoff/bomet_tfm.toml -j 4 --record -D layout=build/snap/t2 \
     -D partition=build/snap/p2 --out build/signoff/bomet_tfm

.. code-block:: text

   SIGNOFF FAIL bomet_tfm (not signed off): 27 passed; failed: rtl, parasitics,
   electrical; not applicable: frozen, rebuilt, faults, record

It took 52 minutes. DRC, LVS (the partitions now in place in the GDS),
levels, routing, antennas, timing in both modes at every corner, clocks, IR
drop, gatesim, coverage, mutants and the frame goal passed.

=============  ==============================================================
figure         value
=============  ==============================================================
setup slack    +0.226 ns (func, slow)
hold slack     +0.049 ns (fast)
port skew      0.079 ns
IR drop        0.26% of the top's 1.0% share
power          172.4 mW over the workload, partitions included
cells          60,536 synthesized at the top, 126,453 over all levels
frame margin   690.8 cycles
=============  ==============================================================

The three failures stand in ``signoff/pending``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_img3.u_macro/A_ADDR[7]
        1.759 ns (at most 0.5952)
   fail port_buffers: 92 ports meet logic with no buffer or pad between
   fail slow_1p08V_125C: 16 of 72513 loaded nets have no or partial parasitics:
        ain[0], ain[10] ...
   fail registers: 7 of 7430 registers' next states differ from the RTL:
        u_compute.u_geometry.g_lane[0].u_cordic.far1_q ...

The RTL failure is the same as in the first run, on a netlist synthesized
from committed RTL, so the version mismatch suspected above is ruled out.
The project's equivalence proofs of the same netlists pass, and the cause is
not found.

A trial fixed the port buffers (every port but ``ain``) at placement and laid
a wire along each ``ain`` pin after routing. It routed with 0 markers, but the
ECO's incremental route still held 7 to 14 spacing markers after 15 minutes,
and it was stopped and not kept.
