BOMET-TFM design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below is fixed in the specification and the implementation plan as they now
stand. The last column names the testbench run (``+test=NAME``) or the flow
run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - Readout was budgeted at 560 cycles after the last firing but streams
       1,024 beats, so at four lanes the frame came to 100,224 cycles against
       99,936.
     - high
     - In the last firing, readout follows the accumulator through the image
       SRAMs, so only its tail follows the last pixel.
     - ``workload`` prints ``FIGURE frame_cycles``; the goal
       frame_cycles_margin is at least 0.
   * - DR2
     - Gate delay and pair-0 alignment in every firing were missing from the
       budget (100,000 cycles at a gate of 1).
     - high
     - The next strobe may come during the previous compute, so only the
       first firing's gate is serial. The specification gives the earliest
       accepted strobe, and the plan the largest gate (78 samples at five
       lanes).
     - ``gate`` at the largest gate; ``early`` at all eight
       pair phases.
   * - DR3
     - A per-pixel sum in the partition made the return path 21 cycles at one
       lane, and pixel-aligned windows missed the frame limit at three, five,
       six and seven lanes.
     - high
     - Terms are ordered by band, then element, and the lanes run across pixel
       boundaries, so the partition returns four band sums every cycle with a
       fixed 6-cycle delay.
     - The LANES sweep script, one build per value from 1 to 8, compared with
       the model, with the return delay and the frame cycles checked.
   * - DR4
     - Two pixels share an image word written with an all-ones mask, and at
       eight lanes one pixel's write undid the other's update.
     - medium
     - The accumulator reads each word once, adds both pixels and writes it
       once, in a fixed slot order.
     - ``geometry`` with different reflectors in even and odd pixels;
       an assertion that no image SRAM gets two accesses in one cycle.
   * - DR5
     - ``fire`` carries no element number, so a dropped strobe shifted every
       later firing onto the wrong transmit element.
     - high
     - The firing index advances on every strobe; a dropped firing
       contributes nothing and is counted and flagged.
     - ``early``; ``reset_*`` runs with a strobe in the first cycle
       after reset; ``stall``.
   * - DR6
     - A pair delay of up to 511 against 256 stored samples read an unrelated
       word, pixels above a non-zero gate gave negative addresses, and a pixel
       at an element's face had no defined weight.
     - medium
     - The address is the pair delay less the gate and offset, a term outside
       0 to 255 gets weight zero, and the path length is clamped to 2
       samples.
     - ``geometry``.
   * - DR7
     - The accumulate add wrapped, so a saturated reflector read as background.
     - medium
     - Saturating accumulate, with the per-firing scaling in the
       specification.
     - ``saturate``.
   * - DR8
     - The plan's 62% utilization is not sign-off's utilisation_pct; sized to
       the latter the die grows past 7 mm2.
     - medium
     - The plan's definition stands, and the floorplan check reports both
       figures.
     - The floorplan check on the placed partition, seen to fail once on a bad
       input.
   * - DR9
     - The top's flops left 69% to 75% utilization in the spine.
     - medium
     - The spine is held to at most 70%, sized from the top's synthesis with
       scan flops mapped.
     - Top placement: utilization and global-route overflow in the run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SR1
     - When the strobe of firing 15 was dropped, readout never started, so the
       frame of the other 15 firings was lost and the next frame overwrote it.
     - high
     - The strobe of firing 15 ends the frame even when dropped. A
       readout-only pass then follows the last accepted firing's compute, and
       the next frame's first compute waits for it.
     - ``early`` with the strobe of firing 15 dropped.
   * - SR2
     - The partition had to subtract the gate and offset, which no port
       carried, and a 9-bit transmit field wrapped at a gate of 200, adding a
       wrong sample at full weight.
     - high
     - The top subtracts twice the gate and offset latched for the firing, and
       ``pix_tx_delay`` is a 10-bit signed field, saturated. The partition
       range-checks the full sum.
     - ``gate`` at a gate of 200.
   * - SR3
     - The ADC view had no earliest output change, so the hold check at the
       ADC interface proved nothing.
     - medium
     - The views take 0 ns as the minimum clock-to-output at every corner and
       0.3 ns of hold on EN and SYNC, and hold is closed against that. The
       figures are estimates until the analog team gives its own.
     - Fast-corner hold on the capture registers in the top's timing runs.
   * - SR4
     - A strobe dropped during firing 4's acquisition moved the live index to
       5, and compute used element 5 as the transmitter.
     - high
     - Each accepted strobe saves its own index with the firing, and compute
       uses that copy.
     - ``early`` with a strobe dropped during firing 4's window.
