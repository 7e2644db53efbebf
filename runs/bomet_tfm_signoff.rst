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

Second run
----------

The second run is of the second layout iteration (3,020.16 x 2,187.04 um,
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

Third run: SIGNOFF PASS
-----------------------

The third run is of the third layout (``runs/bomet_tfm_ports.rst``), with
port buffers, the ECO's slew repair after hold and the ``ain`` wires, and
with the partition rebuilt and signed off again at ceec392
(``runs/tfm_part_signoff.rst``). The configuration now lists the seven
out-of-range flags under ``[[retimed]]``, so that the RTL check leaves their
next state to its random runs. Both layouts were copied first:

.. code-block:: text

   signoff run signoff/bomet_tfm.toml -j 4 --record -D layout=build/snap/t5 \
     -D partition=build/snap/p3 --out build/signoff/bomet_tfm

.. code-block:: text

   SIGNOFF PASS bomet_tfm: 30 passed; not applicable: frozen, rebuilt, faults, record

It ran at commit 113c627 and took 61 minutes.

=============  ==============================================================
figure         value
=============  ==============================================================
setup slack    +0.007 ns (func, slow), u_regs.address[2] to u_regs.reg_rdata[6]
hold slack     +0.047 ns (fast), scan_in[11] to a register file scan input
shift mode     setup +9.156 ns (slow), hold +0.047 ns (fast)
port skew      0.115 ns (slow), 0 of 206 port registers over 0.5 ns
IR drop        0.271% (VDD) and 0.254% (VSS) of the top's 1.0% share
power          173.2 mW over the workload, partitions included
coverage       lines 100% (855 of 855), branches 99.46% (369 of 371)
mutants        90% of all (27 of 30), 80% of control (16 of 20)
cells          60,536 synthesized at the top
frame margin   690.8 cycles
=============  ==============================================================

The RTL check, with the flags listed, passed all 7 items; 793 of 24,092
compare points rest on its random runs rather than a proof:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2356 s
   PASS  electrical   19 of 19 items passed, 710 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  lvs          11 of 11 items passed, 1282 s

The slack check reads setup 0.16 ns below the flow's own figure
(+0.166 ns), all on the register port's read path, which crosses from the
geometry band to the north edge. Flat timing on the same layouts (the project's own
check) reads +0.467 ns on the func mode's worst setup path.

Not judged here:

* The ``[[retimed]]`` entry takes the seven flags' next state out of the
  RTL check's proof. The project's equivalence proofs (``make equiv-bomet_tfm``)
  prove the synthesized and final netlists against the RTL on them.
* The antennas of nets that cross the partition's edge, which sign-off reads
  without the partition's gate areas. As a probe, not a check of the
  project's, a stricter copy of the kit's antenna deck, in which only a
  diode protects a gate, ran once on this GDS (``build/snap/t5``, the
  partitions merged) in KLayout: 0 markers in all 31 antenna rules, in 37
  minutes. It is not run by ``make``.


Later findings on the third run: the seven flags were paired crosswise by
bit order, not changed by synthesis (``bomet_tfm_flags.rst``), and the
partition's abstract did carry antenna figures, written by the place and
route tool, which sign-off's antenna check read; it does not read their
partial metal areas.

Fourth run: one make signoff, SIGNOFF PASS
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone at commit
f396d8d with an empty build folder, from 16:52 to about 18:25 (flows about
12 minutes, the partition's whole sign-off 42 minutes beside a CI run, the
top's 45). The layout is the north band's (``bomet_tfm_north_band.rst``),
with the register port's read pipeline, the packed far flags, the abstracts'
own antenna figures and no ``[[retimed]]`` entry. The outline goals were in
force at both levels.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  slack        45 of 45 items passed, 628 s
   PASS  ir           4 of 4 items passed, 2710 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  lvs          11 of 11 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 3342 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bomet_tfm: 30 passed; not applicable: frozen, rebuilt, faults, record

=============  ==============================================================
figure         value
=============  ==============================================================
setup slack    +0.117 ns (func, slow), u_regs.address[1] to u_regs.read_data[7]
hold slack     +0.061 ns (fast), u_compute.u_accumulate.img_mem_wdata[140] to u_img2.u_macro/A_DIN[12]
shift mode     recovery +2.656 ns (slow, rst_n to reset_sync), hold +0.061 ns (fast)
port skew      0.083 ns (slow), 0 of 206 port registers over 0.5 ns
IR drop        0.282% (VDD) and 0.255% (VSS) of the top's 1.0% share
power          175.7 mW over the workload, partitions included
coverage       lines 100% (862 of 862), branches 99.47% (372 of 374)
mutants        90% of all (27 of 30), 80% of control (16 of 20)
cells          60,990 synthesized at the top, 126,643 logic cells over all levels
outline        3,020.16 x 2,300.44 um, 6.948 mm2, 1.313:1
frame margin   690.8 cycles
=============  ==============================================================

The three timers on the same layout:

========================================  ==============  ======================
timer                                     func setup, ns  worst path
========================================  ==============  ======================
flow, after the ECO                       +0.086          u_regs.address to read_data
sign-off's slack check                    +0.117          u_regs.address[1] to read_data[7]
flat check across both levels             +0.086          func slow setup WNS
========================================  ==============  ======================

Before, on the third layout, they read +0.166, +0.007 and +0.467 ns. The
flow's extraction had overwritten the via layers' resistance with the
platform's estimate, a tenth of the technology LEF's, which sign-off sets
back before it extracts. The flat check had copied one nominal SPEF to both
corners, where sign-off scales capacitance by 1.12 and 0.88, and took its
port reference from the mean clock arrival over every register of the flat
netlist, the partitions' included, where sign-off sees the partitions as
blocks. The flow and the flat check still read about 0.03 ns below sign-off:
on the same database, rules and via resistance the flow's extractor gives
about 3% more wire capacitance than sign-off's.

The register port's path has moved: its first stage (address to
``read_data``) is now the worst path at +0.117 ns, where the whole read path
was +0.007 ns, and its second stage (``read_data`` to ``reg_rdata``) is not
among the worst.

The run's project checks stopped on the four-state check, whose 6,000-cycle
window no longer reached the ``registers`` run's first strobe (cycle 6,394
at the new register latency):

.. code-block:: text

   FAIL  test=registers: 6000 cycles after reset, 0 unknown, 0 strobes, 1500 acknowledges; traffic missing (0 strobes, 1500 register acknowledges)

The window became 8,000 cycles (52e2385). The other project checks then ran
on this run's layouts: scan shift through all 12 chains, flat timing (above;
ADC capture +3.282 / +0.117 ns, shift +2.662 / +0.065 ns), the ADC keep-out,
AVDD/AVSS (9 mA against 300 mA a pin, 0.009 mV), the top's Liberty against
flat timing (largest difference 2.8 ps against 10 ps) and the strict antenna
deck, all passing. The release run at 52e2385 repeats them all in one make
call (``release.rst``).
