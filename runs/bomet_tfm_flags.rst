Out-of-range flags in the RTL check
===================================

The top's RTL check in sign-off failed on the next state of seven registers of
the geometry engine, the two depth flags ``u_compute.u_geometry.z_far_q[0]``
and ``[1]`` and the ``far1_q`` flag of each of the five CORDIC lanes. The
second whole run (``bomet_tfm_signoff.rst``, commit ca63011) reported:

.. code-block:: text

   fail registers: 7 of 7430 registers' next states differ from the RTL:
        u_compute.u_geometry.g_lane[0].u_cordic.far1_q ...

The third run passed only with the seven listed under ``[[retimed]]``. The
project's equivalence proofs passed on the same netlists throughout.

Cause
-----

Synthesis does not change these flags. We cut the next-state cone of each of
the seven out of the synthesized netlist of 113c627 and proved it equal, with
every register free, to the RTL's expression for the same slot (a SAT miter in
Yosys). No fact about reachable states is used.

The fault lies in how the two sides name the bits of ``z_far_q``, which was
declared as an unpacked array of single bits (``logic z_far_q [SLOTS]``).
Synthesis names element ``s`` as ``z_far_q[s]``. Sign-off reads the RTL with
Yosys's SystemVerilog frontend, which flattens that array into a two-bit
vector with element 0 at bit 1, and then names the bits by their position. A
two-cycle simulation of that reading with ``pixel`` = 31 and ``pix_dz`` = 4096,
where only slot 1 lies beyond depth 4096, shows ``z_far_q`` = ``2'b01``.
Because the names are equal, the check pairs the netlist's slot 0 with the
RTL's slot 1 and the reverse, so both depth flags and every ``far1_q`` that
selects between them appear to differ. The multi-bit arrays ``x_pixel_q`` and
``z_pixel_q`` are not affected, because their bits carry two indices in the
netlist and are paired by function. No other register of the RTL is an
unpacked array of single bits.

Fix
---

``z_far_q`` is now a packed vector (``logic [SLOTS-1:0] z_far_q``), so that
bit ``s`` is slot ``s`` in every reader. The same reading then shows
``2'b10``. Synthesis from the changed RTL writes the same netlist as at
113c627, byte for byte, so the layouts of 113c627 stand for the changed RTL
and the ``[[retimed]]`` entry can go.

Results
-------

Each check below ran as ``signoff run CONFIG --only rtl`` on a copy of
``signoff/bomet_tfm.toml`` without its ``[[retimed]]`` entry, with the
partition of ceec392.

=======================================  ===========  =========  ==================  =====================
netlist and RTL                          verdict      differ     next states proved  points on random runs
=======================================  ===========  =========  ==================  =====================
whole run of 113c627, entry in place     PASS         0          6,637 of 7,430      793 of 24,092
final layout of 113c627, RTL before      FAIL         5          not given           not run
final layout of 113c627, RTL after       PASS         0          6,637 of 7,430      793 of 24,092
synthesized from the RTL after           PASS         0          6,655 of 7,430      775 of 24,092
=======================================  ===========  =========  ==================  =====================

In the failing run the five ``far1_q`` flags differed and the two depth flags
were left undecided, which the earlier whole run had reported as different.
Every passing run found 0 differences in 64 random runs of 20,000 cycles. The
synthesized netlist was placed in an unplaced DEF for its run.

The equivalence proof of the synthesized netlist against the changed RTL
ended EQUIVALENT in 29 s. The geometry and compute benches in
``tests/compute`` passed on the changed RTL (9 passed, 0 failed: 9,734 lane
terms and 61,440 checks at each LANES from 1 to 8, all without mismatch). As a
trial, the slot selection of ``z_far`` was crossed in the RTL, and the compute
bench at LANES 5 then reported 265 mismatches, so the bench does see the slot
order.

Open and not checked
--------------------

* The check still leaves 775 to 793 compare points to its random runs, with
  or without the entry. They are the outputs of multipliers and sums
  (``x_pixel_q``, ``z_pixel_q``, ``x_element_q``, the lanes' ``path_q``,
  ``product_q`` and ``weight``, the accumulators and the readout queue), and
  the two depth flags are among them because their cone holds the depth
  product. Which points remain varies from run to run. A synthesis with its
  provable option wrote the same netlist, so that does not help.
* The check lists 50 registers of the RTL without a partner in every run, as
  before: bits 7 to 0 of each lane's ``angle`` and its ``path_q[3:2]``.
* No whole sign-off, gate-level simulation or equivalence proof of the final
  netlist was run on the changed RTL.
