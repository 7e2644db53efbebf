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
       accepted strobe, and the plan the largest gate (80 samples at five
       lanes).
     - ``gate`` at 78 samples, the model's largest; ``early`` at all eight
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

Register port latency review
----------------------------

This review covers the register port's changed latency (RTL at commit
14aa69d): ``reg_ack`` in the third cycle after the start, a transfer every
fourth cycle, a write effective in the cycle of ``reg_ack``, and a read that
returns the value of the cycle after the start. Each case below was
worked cycle by cycle, first from the interface specification and the
specification alone, then against the RTL and the reference model:

* reads and writes back to back, and a write followed by a read of the same
  register;
* CTRL writes with ``adc_sync``, STATUS clears and DROP_COUNT writes
  acknowledged from two cycles before to three cycles after a strobe;
* STATUS read while its fields change;
* GATE and PROBE_OFFSET writes acknowledged around a strobe;
* a reset asserted in each cycle of a transfer, from the start to
  ``reg_ack``;
* a request in the first cycle after reset, presented there or held from
  inside reset.

The RTL meets the specification in every case. Relative to ``reg_ack``, the
write strobes to the acquisition control and the ADC capture keep their old
timing, so every row of the interface specification's section Where requests
meet stands unchanged. Bench runs covered the transfers back to back, the
STATUS read, the STATUS clears, the resets and the requests after reset. The
CTRL, DROP_COUNT, GATE and PROBE_OFFSET writes next to a strobe were worked
on paper only, because the model refuses the DROP_COUNT, GATE and
PROBE_OFFSET cases and does not follow a ``SYNC`` pulse.

Both findings are in the reference model, which sets what the top-level
bench expects. The first predates the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - LR1
     - A STATUS clear acknowledged in cycle ``s + 1`` of a dropped strobe,
       then a STATUS read. The interface specification lets the drop win, and
       the RTL reads 0x121, but the model expected 0x120, so the bench failed
       the design. A clear acknowledged in ``s + 2`` failed the same way.
     - medium
     - The model lets a drop win over a clear acknowledged in the same cycle
       or earlier, and refuses a case with a clear in ``s + 2``.
     - ``registers``; model self-test
       ``test_status_clear_next_to_drop``.
   * - LR2
     - A write requested in the cycle in which ``rst_n`` falls, with the
       first cycle after reset three cycles later. The RTL samples the request in reset and drops it,
       but the model kept its acknowledge, which now falls in the first cycle
       after reset. The bench then held the request and reported a missing
       ``reg_ack``, an extra one three cycles later and a wrong read-back.
       At the old latency that acknowledge fell inside reset, where the bench
       abandons the transfer, so the fault never showed.
     - low
     - The model drops every transfer whose start lies between the cycle in
       which reset asserts and its ``reg_ack``.
     - model self-test ``test_reset_cuts_transfer``; the register port's
       unit bench resets in every cycle of a transfer.

Release 1.1 review
------------------

Release 1.1 refuses grid, DIR and TRANS writes during a frame and GAIN
writes during readout (interface specification, section Writes refused
during a frame). Before the patch was written, the changed interface
specification was reviewed from the requirements and the specification
alone, without the RTL, model or bench, by working concrete cycles through
the window's edges at five lanes. Ten findings came back; the fixes are in
the interface specification and the specification, and one of them (RR1)
also in the RTL patch. The review's cycle numbers took the firing index as
advanced from ``s + 1``; the RTL advances it, as STATUS shows it, from
``s + 2``, which the specification now states (RR7), so the edges below are
one cycle later than the review's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RR1
     - After the window of a frame's last firing, the 16 cycles up to its
       compute start showed index 0 and bits 8 to 10 low, so a table write
       there was accepted and used by the last firing alone, with nothing
       showing the mix. The same gap followed the last accepted firing when
       the strobe of firing 15 was dropped.
     - high
     - STATUS bit 8 stays high to ``cs - 1`` (the acquisition record is held
       to the compute start), so bits 8 and 9 meet at ``cs``. RTL patch:
       ``tfm_acq_ctrl`` drives ``acquiring`` from the record alone.
     - ``refuse``: writes starting in every one of the 16 cycles, spread over
       frames A, B, C, E and G, all refused.
   * - RR2
     - The text said a table write starting in the first cycle after reset
       is accepted, but a strobe in that cycle refuses it.
     - medium
     - The Reset paragraph of the new section states the exception.
     - ``refuse`` frames D (strobe and grid write in that cycle, refused) and
       E (no strobe, accepted); ``reset_acquire``, ``reset_readout``
       (refused) and ``reset_compute`` (accepted).
   * - RR3
     - The last cycle ``e`` of bit 9 rested on ``c0``, which the
       specification left free within 30 cycles, so the end edge could not
       be tested to the cycle.
     - medium
     - The interface specification gives ``e = c0 + 9 + floor(16383 /
       LANES)`` with ``c0 = cs + 15`` at five lanes. The review's other
       option, ending bit 9 at the release, would have added logic, and was
       not taken.
     - ``refuse``: ``e - 2`` refused (frame B), ``e - 1`` accepted (frame
       A), and a next frame's strobe before ``e - 1`` refusing it (frame E).
   * - RR4
     - The readout pass's start ``r0`` and end ``r1``, and when readout reads
       GAIN, were not given, so the GAIN edges had no cycles.
     - medium
     - ``r0`` is the compute start of an accepted firing 15, else ``e + 1``
       of the last accepted firing or ``s + 2`` of the strobe of firing 15;
       ``r1`` is the cycle in which the last beat transfers; GAIN is read
       only while bit 10 is high.
     - ``refuse``: ``r0 - 3`` accepted (frames F and G), ``r0 - 2`` refused
       (B), ``r1 - 2`` refused (B), ``r1 - 1`` accepted (A), with the last
       beat held to a set cycle by the bench.
   * - RR5
     - The abandoned-frame text did not say that the reset also restores
       every table, or that the frame's remaining strobes stream the partial
       image.
     - low
     - Both are stated.
     - ``refuse`` frame D: abandoned at index 3, a table write refused and a
       GAIN write accepted, then reset.
   * - RR6
     - The edges overstated: a write starting before the first strobe can
       still be refused by an earlier frame's compute, and a dropped first
       strobe refuses by the index alone.
     - low
     - The edges hold for a block that nothing else holds busy, and the
       dropped strobe is named.
     - ``refuse``: ``s - 1`` accepted (frame A), ``s`` refused (C), ``s``
       refused after a dropped first strobe (B).
   * - RR7
     - The cycle from which STATUS shows the advanced index was given only
       in passing.
     - low
     - The specification, section Strobes and acquisition, gives it:
       ``s + 2``.
     - ``refuse``: STATUS read at ``s + 1`` and ``s + 2`` of 14 dropped
       strobes.
   * - RR8
     - A transfer in flight when reset asserts was not covered.
     - low
     - The Reset section: it is abandoned, changes nothing and is never
       acknowledged.
     - ``refuse`` frame D (a refused write cut in its acknowledge cycle, no
       acknowledge and bit 1 clear after reset); ``tb_regfile`` (LR2).
   * - RR9
     - A reset during readout contradicted "every frame streams 1,024
       beats", since beats already sent stay sent.
     - low
     - The Reset section: the cut readout ends without ``img_last``.
     - ``refuse`` frame C, ``reset_readout``.
   * - RR10
     - Writes to STATUS bits 4 to 10 were not described, and the
       specification's note that registers are read live did not mention the
       refusal.
     - low
     - Those bits are read only; the specification's Register port section
       names the refusal.
     - ``refuse``: STATUS written with 0xFFFFFFFC and 0x3.

A refusal and a clear of bit 1 in the same cycle cannot be made at the port,
because transfers start four cycles apart, nor inside the register file,
where one write has one address. The bench covers the nearest cases, a
refusal and a clear back to back in both orders; the priority of the
refusal stands in the RTL and is not exercised.

Release 1.3 review
------------------

Release 1.3 adds ``CTRL.fire_hold`` (interface specification, section Strobe
hold), built in metal on release 1.2's spare cells. This review covers the
changed interface specification and specification, and the RTL of release 1.1
with the release 1.3 patch. Each case was worked cycle by cycle and run on
the top: strobes in every cycle around the writes that set and clear the
hold, a hold over part of a frame, refused writes next to the setting write,
resets across the hold, and read-back of CTRL and ID. Release 1.1's bench was
also run on the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R13-1
     - A pulse on ``fire`` under the hold advances nothing and leaves no
       count or flag, though the pulser transmitted on it. In a frame with
       firing 0 accepted at 30 and firing 1 dropped at 100, a hold from 203
       to 8003 swallowed pulses at 300, 301, 1,500 and 2,500. The pulse at
       8,003, the pulser's seventh, became firing 2 and computed with
       element 2, and the frame's other strobes followed four behind. A
       hold between frames that swallows the next frame's first pulse shifts
       every firing of that frame. The image is wrong and nothing shows it
       (DR5 again).
     - high
     - The interface specification (section Strobe hold) and the
       integration notes (section Strobe hold) state that a pulse under the
       hold is lost and that the pulser's sequence stops with the hold and
       goes on from ``STATUS.firing``. No STATUS bit was added: release 1.3
       changes nothing else that software sees.
     - ``hold``: pulses under the hold in mid-frame and between frames, with
       the index read after the clear.
   * - R13-2
     - Release 1.1's bench on release 1.3: ``registers`` failed 6 reads
       (ID 0x7F4D0003 against 0x7F4D0002, and CTRL 0x4 after a write of
       0xFFFFFFFC), ``refuse`` its ID read, and the register port's unit
       bench 2 CTRL reads. The acquisition control's unit bench leaves
       ``fire_hold`` open, so every strobe was unknown in four-state
       simulation. It passes with the port tied to 0. The other ten top runs
       pass.
     - medium
     - Release 1.3's model, case and bench patches (``6-model.patch`` to
       ``8-bench.patch``) give the new ID and CTRL bit 2; release 1.1's runs
       keep their stimulus, and the unit benches drive the new port.
     - The twelve release 1.1 runs and both unit benches on the release
       1.3 sources.
   * - R13-3
     - Release 1.1 ignored CTRL bits 31:2, so a driver could write ones
       there. After a CTRL write of 0xFFFFFFFD, 16 pulses left STATUS and
       DROP_COUNT at 0 and streamed nothing. Only a CTRL read shows the
       hold.
     - medium
     - The interface specification and integration notes require CTRL bits
       31:3 written as 0, and the notes ask for release 1.1 and 1.2 drivers
       to be checked.
     - ``hold``: a CTRL write of 0xFFFFFFFD before the first frame holds
       every pulse.
   * - R13-4
     - The write that sets the hold also writes ``adc_en`` and ``adc_sync``.
       A write of 0x4 during firing 0's window (cycles 49 to 2,096) turned
       EN off from cycle 203, and 1,023 of the frame's 1,024 beats differed
       from a run without the hold. This breaks the rule that acquisition
       runs on. A write of 0x5 at the same point changed nothing in any
       cycle, so the row of Where requests meet on CTRL writes during a
       window says too much.
     - medium
     - The Strobe hold section asks for read, change bit 2, write back with
       bit 1 at 0, and the row of Where requests meet names a CTRL write with
       ``adc_en`` changed or ``adc_sync`` 1.
     - ``hold``: the hold set and cleared by read-modify-write inside a
       window, beats compared with the model. A write of 0x4 in a window is
       not run (the model has no ADC enable).
   * - R13-5
     - The specification's section Scan puts every flop except the reset
       synchronizer's on a chain, but ``fire_hold`` is on none. After a
       load its value is arbitrary and a capture cannot set it, so the
       strobe register captures an unknown whenever ``fire`` is 1. Stuck-at-0
       faults on the ``fire`` input path can then be possible detects at
       best.
     - medium
     - The exception is stated in the specification (section Scan), the
       integration notes (section Scan) and the ECO notes (section Release
       1.3), with ``fire`` held low in capture. The register stays off the
       chains, as the metal-only plan requires; a test gap.
     - Scan shift check: every chain at release 1.2's length.
   * - R13-6
     - The Strobe hold section cites the integration notes' section Strobe
       hold, which does not exist. The notes give nothing of release 1.3
       (ID, CTRL bit 2, the host's procedure).
     - low
     - The integration notes have sections Release 1.3 and Strobe hold,
       with the host's procedure.
     - None (document).
   * - R13-7
     - The plan's frame limit and "only the first firing's gate delay adds
       to the frame" assume no hold. A hold of H cycles inside a frame adds
       up to H, and the strobe after the clear pays its gate and alignment
       again.
     - low
     - The specification (section Strobes and acquisition) states that the
       frame limit holds for a frame with no hold between its first and last
       strobe.
     - ``workload`` (FIGURE frame_cycles, no hold).

The hold's edges close as specified. A strobe in ``t + 2`` of the setting
write is taken and one in ``t + 3`` is not. For the clearing write it is the
other way round. A STATUS read that starts after the setting write's
acknowledge sees a strobe of ``t + 2``, and a table write there is refused
after it and accepted after a held pulse. A frame held part-way ran equal to
a run without the hold in every cycle (index, STATUS bits 0, 1 and 8 to 10,
DROP_COUNT and beats), with its table writes refused. Reset clears the hold,
and a strobe in the first cycle after reset is accepted. CTRL bits 0 to 2 and
ID read exactly the value of the cycle after the start, because the hold
changes only in a CTRL write's acknowledge or in reset. On release 1.1's
final top at the slow corner the ``fire`` input keeps 3.39 ns of setup slack
and the read data register's bits 0 and 2 over 4.3 ns, enough for the new
gates at the plan's spare reach.

Release 1.4 review
------------------

Release 1.4 recovers power with clock gates that synthesis infers from
register enables and with the RTL patch ``9-rtl.patch`` (SHA-256
bd3b969dcb80c83b8aa5f72358128b0e52803aea64294d118049e3f94db899b4), which
gives more registers an enable. This review covers the power notes, the patch
against release 1.3's patched RTL, the scripts that infer, swap, stitch and
place the gates, both levels' settings and constraints, the reset
synchronizer, the clock gate wrapper, the kit's Liberty of both gate cells and
its SRAM model. Each case was worked cycle by cycle on the patched RTL: every
gate in shift mode and through reset, a readout stalled for thousands of
cycles and in firing 15, refused table writes and the strobe hold in
mid-frame, the first strobe after reset and after a long gap, the ADC capture
path, and the SRAM read registers after a write, an idle cycle and a reset.
On release 1.4's RTL the bench's thirteen runs, the LANES sweep from 1 to 8
and the unknown control output check all pass. Workload runs of both
releases' RTL counted the toggles at the element SRAMs' pins. The layouts of
both levels from the flow at 8db567e (partition DEF SHA-256 5d23e9c2…, top
ae31e44c…) were timed at the slow and fast corners on the flow's extraction,
beside release 1.3's final layouts, and the scan shift check ran on them. The
plan's arithmetic was redone from the baseline figures that it cites.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R14-1
     - The tree builder gives each of the top's 1,212 clock gates a tree of
       its own, a root inverter and one or more leaf inverters for about
       five registers, so the top's clock tree grows from 1,247 cells to
       3,066. The mean clock arrival at the top's registers, which the
       integration notes give the chip as the block's insertion delay
       (2.107 and 0.942 ns), moves from 2.116 to 2.497 ns at the slow corner
       and from 0.945 to 1.178 ns at the fast one (release 1.3's final top
       against the top at 8db567e, same extraction). The partition's own mean
       moves from 1.180 to 1.302 ns. On a chip tree balanced for release
       1.3, the outputs come up to 0.39 ns late and the inputs must be held
       0.39 ns longer. The power notes keep the interface unchanged, give
       measure 2 no test and list fewer tree buffers.
     - medium
     - Made: the integration notes (section Release 1.4) give release 1.4's
       insertion delay at each corner and say that the chip's tree must be
       balanced for it. The power notes drop "fewer tree buffers" and
       describe the tree behind each gate.
     - Sign-off's clock_latency_ns of both levels in the release record,
       beside release 1.3's. The hand-off's port timing check on release
       1.4's views.
   * - R14-2
     - The partition's sign-off configuration sets power_mw to at most
       16.0 mW, the notes' 15.2 mW estimate with 5% in hand. The top counts
       each partition at its own run's power, and its levels check needs
       that run to pass. Sign-off's power check of a partition laid out from
       release 1.3's RTL with inferred gates (DEF 3e524682…) gave 18.70 mW,
       which fails the goal, while the top's own cells on the same RTL
       (58.86 mW) bring the whole to about 133.7 mW, 15.3 mW under the
       requirement. The RTL measures in the partition are estimated at
       4.0 mW (measures 3 to 7), so the goal needs at least two thirds of
       them. The notes say the release goal holds at half.
     - medium
     - None: the goal is the power plan's partition figure, as the
       partition's configuration must carry it, and the measures it counts
       are built. The partition laid out from release 1.4's RTL gave
       15.27 mW in sign-off's power check, under the goal. If the RTL
       measures fell short, the release goal would still hold, and the
       partition's miss would stand in the pending list with its figure.
     - Sign-off of the partition, then the top, on release 1.4's layouts.
   * - R14-3
     - Measure 5 takes the element SRAMs' write data at a tenth of release
       1.3's toggles. Workload runs of both releases' RTL count 0.208 and
       0.053 changes a bit and cycle at each element SRAM's write data in
       partition 0, whose activity sign-off uses, a quarter of the old rate.
       With the SRAM power script's write data share on release 1.3's
       sign-off activity (0.275 mW at release 1.3's rate, 0.375 mW without),
       a macro comes to about 0.445 mW, not 0.40 mW, and measure 5 saves
       4.3 mW, not 5.0 mW. The D-pin allowance also undercounts its filter
       share, since 576 bits x 4 x 0.25 x 4.32 uW is 2.49 mW, not 2.3 mW.
       The sum falls from 56.7 to about 55.9 mW.
     - low
     - Made: the power notes take the counted rate for measure 5 (4.3 mW).
     - Sign-off's instance power of ``u_mem0`` to ``u_mem3`` (partition) in
       the power notes' section Result.
   * - R14-4
     - Measures 7 (downsizing after routing, 1.5 mW) and 8 (no image SRAM
       read in a frame's first firing, 0.1 mW) count in the sum, but no
       layout script resizes a cell after routing, and the patched
       accumulator still reads every word in the first firing (the read does
       not look at ``first``, which only zeroes the old word).
     - low
     - Made: both come out of the sum (54.3 mW with R14-3), and the power
       notes say why neither is built.
     - The power notes' section Result, measure by measure.
   * - R14-5
     - The power notes (measure 3) say that the gated read register is no
       longer equal cycle by cycle to release 1.3's. By the kit's model,
       A_DOUT changes only at a read, because the wrappers drive A_REN with
       ``en & ~we``. After a write, an idle cycle or a reset, the gated
       register therefore holds the word that release 1.3's register
       reloads. Only the proof needs the read condition, since it takes
       A_DOUT as a free input. The macro's Liberty gives the A_DOUT arc with
       no condition, and no bench checks that a reader takes the word only
       in the cycle after its read.
     - low
     - Made: the power notes say that the register's state is unchanged and
       name the proof's need. The bench of the gating intent runs with SRAM
       stand-ins (Verification notes, section Gating intent bench).
     - Bench runs with an SRAM stand-in whose A_DOUT holds the read word
       for the cycle after the read alone.
   * - R14-6
     - Release 1.4's layouts swap every flop for its scan twin, including
       ``CTRL.fire_hold``, and add the wrappers' ``read_q`` flops. The scan
       shift check on the layouts at 8db567e passes on all twelve chains,
       which hold 950 and 951 flops in each partition and 1,866, 1,867,
       1,867 and 1,867 at the top, with ``fire_hold`` at position 582 of
       chain 10. The specification (section Scan), the interface
       specification (section Strobe hold) and the integration notes
       (section Scan) still put the hold register on no chain and give
       release 1.3's lengths (948, 949, 1,865, 1,866).
     - low
     - Made: the specification, the interface specification and the
       integration notes give release 1.4's chains and keep the hold
       register's exception for release 1.3 alone. The scan shift check
       holds release 1.4's lengths.
     - Scan shift check with release 1.4's lengths.
   * - R14-7
     - For release 1.4 the project checks export the top with the macro
       views of release 1.0's top, among them release 1.0's partition
       abstract, whose pin shapes release 1.4's partition no longer has. On
       the top's final DEF at 8db567e the export's extraction finds 1,756
       layout faults, opens at the partition's pins, and keeps no
       parasitics, so the scan shift check, flat timing and every other
       check on the exported top stop. With release 1.4's abstract in its
       place, the export runs.
     - medium
     - Made: the export reads the partition view of the release's own top.
     - ``make check-scan`` and ``make check-flat-timing`` for release 1.4 in
       a build folder of their own.
   * - R14-8
     - ``make bench-power`` in a build folder other than ``build`` writes a
       source list that names ``build/power/tree`` for every RTL and bench
       file, because it takes the paths from the design file as they stand.
       Only the cases and the gate cell's model come from the folder's own
       tree. A patch newer than ``build/power/tree`` is then simulated in its
       old form and passes.
     - low
     - Made: ``make bench-power`` moves the design file's tree to the build
       folder's own.
     - ``make bench-power`` in a fresh build folder, with its source list
       checked.

Every other edge closes on the patched RTL and the layouts at 8db567e:

* Shift. Both levels' gates are scan gates with their test enable on
  ``scan_en`` (1,212 at the top, 355 in the partition), and the scan shift
  check shifts every gated register.
* Reset. Every gated register has an asynchronous clear, which acts without
  a clock, except the SRAM read registers, which had none in release 1.3
  either. The new ``read_q`` has none. In reset the SRAM enables are low, so
  ``read_q`` is 0 from the first edge and the read register holds. The
  synchronizer is unchanged and on no chain, and ``scan_en`` holds its
  output inactive in shift.
* Next state. The patch changes no register where a reader takes it. The
  strobe's gate and offset are read only with ``strobe``, the band sums are
  zero whenever their flag is low, the accumulator's capture sums are read
  only in windows that hold their band, the boundary registers only after
  their valid, and ``reg_rdata`` is zero outside ``reg_ack`` from reset on.
  The term pipe takes the previous pixel's word in ``I(P) + 2``, the
  accumulator its old word in ``E(2w) + 3`` and readout its word in the third
  cycle after the issue, each right after its own read.
* Enables at the slow corner. The latest is the register file's table write
  decode from the address register, at +0.406 ns. The port-fed enables
  leave +2.171 ns (``reg_req``), +2.727 ns (``fire``) and +2.600 ns
  (``pix_valid`` in the partition). Hold at the enables is at least
  +0.114 ns.
* ADC capture. Its 30 registers stay plain and in their fence. The ``CLK``
  pin's internal point (2.125 + 0.4 ns) is level with the capture flops
  (2.508 to 2.569 ns), as in release 1.3. DOUT keeps +3.218 ns of setup
  and +0.089 ns of hold (+3.283 and +0.117 ns in release 1.3).
* Port registers lie within -0.11 to +0.07 ns of the mean at the slow
  corner. The partition's registers run 0.18 to 0.25 ns ahead of the top's
  mean, against 0.06 to 0.08 ns in release 1.3 and the budget sheet's
  0.3 ns.
* Setup and hold at the flow's finish are +0.076 and +0.068 ns at the top
  and +0.277 and +0.074 ns in the partition. The top's worst setup is still
  the register port's read. The partition's is now the gated
  ``pix_tx_delay_q`` to the element SRAM's address (+0.454 ns in release
  1.3). The finish before 8db567e missed hold by 0.022 ns at two
  image SRAMs' ``A_ADDR[1]``, because the gated ``memory_addr`` lost its
  enable multiplexer. The ECO stage's delay cells close it.

IR drop, sign-off's power, slack and clock checks, the typical corner and
the mutant check were not run for release 1.4. The new enables leave a
stuck-at-1 mutant with no visible effect, so those mutants rest on
sign-off's proof.

Release 1.5 review
------------------

Release 1.5 is the derivative BOMET-TFM-2K. This review read the
derivative's sections of the specification, the interface specification and
the plan at their edges, with release 1.4's design taken as right where the
derivative leaves it. Each case was worked on the derivative's RTL
(``eco/10-rtl.patch``) and model: a readout of 2,048 beats stalled into the
next frame's first compute, the two pixels of a word completing close
together at every LANES from 1 to 8, the first firing's writes, the last
window's clipping at 32,768 terms, refused writes and the strobe hold across
the longer compute, reset in mid-readout, and the gates in shift mode. The
derivative's thirteen bench runs and 31 model tests passed, and the LANES
sweep at 2,048 pixels passed at every LANES, once as written and once with
its assertions on. The read budget was recomputed from the kit's Liberty, the
spine study's databases and the routed top of 05:42 were timed at the slow
and fast corners, and the frame table, widths, outline, IR shares and SRAM
power estimate were redone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R15-1
     - The tree stage moved each image SRAM's clock pin itself up the tree,
       bounding neither its slew nor its lead. ``u_img1``'s pin ended on
       ``clknet_3_0__f_clk`` at the end of a 0.48 ns wire with a slew of
       1.22 ns, over the pin's 0.595 ns limit and beyond the Liberty's
       clock slew index, so the timer extrapolated the clock to output to
       8.02 ns. Its lead was 1.49 ns against the plan's 0.75 ns, and the
       paths into it kept 2.00 ns, not the plan's 2.99 ns.
     - medium
     - Made (812e2fa): each image SRAM's clock pin gets a buffer of its own
       at the pin, which climbs the tree in the SRAM's place. The leads are
       0.754 to 0.840 ns at the tree stage and 0.78 to 1.00 ns on the
       routed top, and no clock pin of an image SRAM breaks its slew limit.
     - The tree stage's electrical report and the derivative's sign-off
       (electrical and slack checks) on the routed top.
   * - R15-2
     - The plan's cost of the lead on the paths into the SRAMs used the
       early derate on the launching registers' clock. They take the late
       one, so a 0.75 ns lead costs 1.05 x 0.75 + 0.10 a = 0.79 ns, and the
       margins are 6.00, 6.33, 7.05 and 7.28 ns, not 6.07 to 7.36. The hold
       gain at fast is 0.34 ns, not 0.37.
     - low
     - Made: the plan's figures are corrected.
     - The flat timing check's paths into the image SRAMs.
   * - R15-3
     - The plan said the partition's lanes are unchanged. At five lanes the
       last window holds 3 terms, not 4, so lane 3 is clipped too.
     - low
     - Made: the plan's units table names the lanes' clipping.
     - The partition's equivalence proofs against the derivative's RTL and
       the LANES sweep at 2,048 pixels.
   * - R15-4
     - The floorplan check pairs the image SRAMs two at a time, so an odd
       SRAM left in a group, or a fifth SRAM, passes unchecked.
     - low
     - Not made: the derivative's top has four SRAMs in two groups of two,
       and sign-off's macro check counts the macros.
     - Listed under the floorplan check's known gaps.
   * - R15-5
     - The register file's unit bench (``tests/top/tb_regfile.sv``) expects
       ID 0x7F4D_0003 and fails on the derivative's RTL, which reads
       0x7F4D_8001. The compute bench and the gating intent bench are
       written for the 512x64 and do not build on the derivative.
     - low
     - Not made: the derivative keeps release 1.4's unit benches as they
       are. Its top-level bench reads the new ID (``registers``), and its
       gating check and equivalence proofs stand in for the gating intent
       bench.
     - ``make bench-2k``, ``check-gating-*_2k``, ``equiv-*_2k``.
   * - R15-6
     - The simulator exits 0 when the bench's header check stops a run with
       BENCH FAIL.
     - low
     - None needed: ``make bench-2k`` and sign-off judge a run by its last
       line, BENCH PASS.
     - The bad inputs run by hand (verification notes, section
       BOMET-TFM-2K).

The review found the function sound at every edge it worked. A stalled
readout holds the next frame's compute until its last beat, and no word is
overwritten before it is read. The two pixels of a word complete at least
two cycles apart at every LANES, so the one-cycle read and the forwarding of
the high half stay as release 1.4's. The clipped lanes always fall past pixel
2,047. The frame table, the largest gates, the widths, the outline and the
IR shares were recomputed without a fault. The derivative's static IR and
its power were not estimated by the review; sign-off measures them.
