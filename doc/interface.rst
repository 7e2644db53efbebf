BOMET-TFM interface specification
=================================

This document gives what is seen at the ports of both levels and at the
registers. The function behind them (filters, geometry, lanes, accumulation
and envelopes) is in the specification. Section BOMET-TFM-2K gives what the
2,048-pixel derivative changes.

Top-level ports
---------------

All ports are synchronous to the rising edge of ``clk`` except ``rst_n`` and
``ain``. Budgets are the outside part of the 8 ns period in the func mode,
counted from the mean clock arrival at the port registers.

==============  ===  =====  ==========  =================================================
port            dir  width  budget      function
==============  ===  =====  ==========  =================================================
clk             in   1                  clock, 125 MHz (func) or 50 MHz (shift)
rst_n           in   1      async       reset, active low
reg_req         in   1      3.6 ns      register request
reg_we          in   1      3.6 ns      1 for a write
reg_addr        in   12     3.6 ns      word address
reg_wdata       in   32     3.6 ns      write data
reg_ack         out  1      3.6 ns      register acknowledge, one cycle
reg_rdata       out  32     3.6 ns      read data, valid with reg_ack, else zero
fire            in   1      3.2 ns      firing strobe, one strobe per cycle high
img_valid       out  1      4.0 ns      image beat valid
img_last        out  1      4.0 ns      last beat of a frame (pixel 1,023)
img_data        out  64     4.0 ns      four 16-bit band amplitudes, band 0 in bits 15:0
img_ready       in   1      4.0 ns      image sink ready
ain             in   16     analog      ADC inputs, to the macro only
scan_en         in   1      shift mode  scan enable
scan_in         in   12     shift mode  chain inputs: partition p on bits 2p+1:2p, top on 11:8
scan_out        out  12     shift mode  chain outputs, numbered as scan_in
==============  ===  =====  ==========  =================================================

Register port
-------------

A transfer starts in a cycle in which ``reg_req`` is high and the port is
ready. The port is ready in every cycle except the three that follow the
start of a transfer. ``reg_ack`` is high for one cycle, the third cycle after
the start, and ``reg_rdata`` carries the read data in that cycle and zero in
every other, and in the acknowledge of a write. The master holds ``reg_we``,
``reg_addr`` and ``reg_wdata`` with ``reg_req`` until it sees ``reg_ack``. It
may then drop ``reg_req`` or present the next request at once, so
back-to-back transfers start every fourth cycle. A read returns the value
that the register held in the cycle after the start.

.. code-block:: text

   cycle       0     1     2     3     4     5     6     7
   reg_req     1     1     1     1     1     1     1     1   (held, then next request from 4)
   reg_ack     0     0     0     1     0     0     0     1
   transfer    A starts              B starts

A write takes effect in the cycle in which ``reg_ack`` is high, so the next
transfer reads the new value. Other addresses than those
below read zero, ignore writes and are acknowledged as usual.

=======  ============  ======  ==========  ========================================================
address  name          access  reset       contents
=======  ============  ======  ==========  ========================================================
0x000    ID            R       0x7F4D0003  block identification (release 1.0 read 0x7F4D0001, releases 1.1 and 1.2 0x7F4D0002)
0x001    CTRL          RW      0x1         bit 0 adc_en (ADC EN pin); bit 1 adc_sync (write 1 to pulse SYNC for one cycle, reads 0); bit 2 fire_hold (section Strobe hold)
0x002    STATUS        R/W1C   0           bit 0 dropped (sticky, write 1 to clear); bit 1 refused (sticky, write 1 to clear); bits 7:4 firing index; bit 8 acquiring; bit 9 computing; bit 10 reading out
0x003    DROP_COUNT    R/W     0           dropped strobes, bits 15:0, saturating; any write clears it
0x004    GATE          RW      0           bits 7:0, gate delay in samples
0x005    PROBE_OFFSET  RW      0           bits 7:0, probe offset in samples
0x006    ELEM_X0       RW      0           bits 15:0, signed Q11.4, position of element 0
0x007    ELEM_PITCH    RW      0x0010      bits 15:0, signed Q11.4, element pitch
0x008    PIX_X0        RW      0           bits 15:0, signed Q11.4, first pixel column
0x009    PIX_DX        RW      0x0010      bits 15:0, signed Q11.4, column pitch
0x00A    PIX_Z0        RW      0           bits 15:0, unsigned Q12.4, first pixel row
0x00B    PIX_DZ        RW      0x0010      bits 15:0, unsigned Q12.4, row pitch
0x040+i  DIR[i]        RW      0xFF        bits 7:0, directivity at angle index i (0 to 63)
0x080+i  TRANS[i]      RW      0xFF        bits 7:0, transmission at angle index i (0 to 63)
0x0C0+r  GAIN[r]       RW      0x10101010  byte b: gain of band b at depth row r (0 to 31), unsigned Q4.4
=======  ============  ======  ==========  ========================================================

Unused bits read zero. STATUS bits 4 to 10 are read only, and a write to
STATUS changes only bits 0 and 1. For a strobe in cycle ``s`` (``fire``
high), STATUS shows the advanced firing index from cycle ``s + 2``. For an
accepted strobe, bit 8 is high from cycle ``s + 2`` to the cycle before its
compute start ``cs``, so it covers the window, the element SRAM writes that
follow it and any wait for an earlier frame's readout (in release 1.0 it
ended with the window). Bit 9 is high from ``cs`` to the cycle after the
firing's last image write, ``e = c0 + 9 + floor(16383 / LANES)``, where
``c0 = cs + 15`` at five lanes (specification, section Terms and lanes).
Bit 10 is high from the start ``r0`` of a readout pass to the cycle ``r1`` in
which its last beat transfers. A pass that follows an accepted firing 15
starts in that firing's ``cs``. A readout-only pass starts in cycle ``e + 1``
of the frame's last accepted firing, or in cycle ``s + 2`` of the strobe of
firing 15 when no firing of the frame is still acquiring or computing.
Passes run in frame order: a pass that would start while an earlier frame's
pass runs or is due starts in the cycle after that pass's last beat transfers.
Readout reads GAIN only while bit 10 is high.

Writes refused during a frame
-----------------------------

Cycle numbers in this section count from the start ``t`` of a write
transfer, so that ``reg_ack`` is high in cycle ``t + 3`` and an accepted
write takes effect in that cycle. Whether a write is refused is decided by
STATUS as it stands in cycle ``t + 2``, the cycle before the acknowledge:

* A write to ELEM_X0, ELEM_PITCH, PIX_X0, PIX_DX, PIX_Z0, PIX_DZ, DIR[i] or
  TRANS[i] is refused when, in cycle ``t + 2``, STATUS bits 7:4 (firing
  index) are other than 0, or bit 8 (acquiring) or bit 9 (computing) is high.
* A write to GAIN[r] is refused when STATUS bit 10 (reading out) is high in
  cycle ``t + 2``.

A refused write is acknowledged in cycle ``t + 3`` like any other, with
``reg_rdata`` zero, and changes no register or table. It sets STATUS bit 1
(``refused``) in cycle ``t + 3``. The bit stays 1 until a write to STATUS
with bit 1 of the data 1 clears it in that write's acknowledge cycle. A
refusal and a clear in the same cycle leave the bit 1. Both take effect in
the acknowledge cycle of their own transfer, and transfers start at least
four cycles apart, so at the register port a refusal and a clear never fall
in one cycle. The rule fixes the logic, and the port cannot show it.

Reads are never refused, nor are writes to any other address (CTRL, STATUS,
DROP_COUNT, GATE, PROBE_OFFSET, ID, unused addresses, and GAIN outside
readout). A write that is not refused behaves as in release 1.0. Only STATUS
in cycle ``t + 2`` counts, so a strobe in cycle ``t + 1`` or later does not
refuse a write that starts in ``t``.

Because bits 8 and 9 of each accepted firing meet at ``cs``, table and grid
writes are refused without a gap from cycle ``s + 2`` of a frame's first
strobe to cycle ``e`` of its last compute. The edges, each for a block that
nothing else holds busy:

* Around the first strobe of a frame in cycle ``s``, a table or grid write
  that starts in cycle ``s - 1`` is accepted (decided in ``s + 1``), and one
  that starts in ``s`` is refused (decided in ``s + 2``, when the index
  reads 1). This holds for a dropped strobe too, which refuses by the index
  alone.
* After the frame's last compute, which ends in cycle ``e``, a table or grid
  write that starts in ``e - 2`` is refused and one that starts in ``e - 1``
  is accepted, unless a strobe falls in cycle ``e - 1`` or earlier. At the
  full strobe rate the next frame's first strobe can come before ``e``, so a
  host that changes tables between frames holds that strobe until the write
  has been acknowledged.
* A GAIN write that starts in cycle ``r0 - 3`` is accepted and one that
  starts in ``r0 - 2`` is refused. After the last beat, a GAIN write that
  starts in ``r1 - 2`` is refused and one that starts in ``r1 - 1`` is
  accepted.

The firing index returns to 0 only at the strobe of firing 15 or at reset.
When the strobes of a frame stop with the index other than 0 (an abandoned
frame), table and grid writes stay refused. A reset makes them writable
again. It also returns every register and table to its reset value, so the
host loads the grid, DIR, TRANS, GAIN, GATE, PROBE_OFFSET and CTRL again
before the next frame. The remaining strobes of the frame also end it: their
firings are added to the partial image, which is then streamed. The first
cycle after reset shows index 0 and no acquisition, compute or readout, so a
table write that starts in that cycle is accepted unless a strobe falls in
that cycle (the index then reads 1 in the write's deciding cycle).

Firing strobe
-------------

Every cycle in which ``fire`` is high and ``CTRL.fire_hold`` is 0 is a
strobe. A strobe is accepted or dropped by the rule in the specification,
section Strobes and acquisition, which also gives the window and release
cycles from which the earliest accepted strobe follows. Every strobe advances
the firing index. A dropped strobe sets ``STATUS.dropped`` and increments
``DROP_COUNT``.

Strobe hold
-----------

``CTRL.fire_hold`` (bit 2) lets the host keep strobes out while it reloads
the tables between frames. It is 0 after reset, reads back as written, and
CTRL writes are never refused. While it is 1, a cycle in which ``fire`` is
high is not a strobe. The firing index does not advance, no firing is
accepted or dropped, and ``STATUS.dropped`` and ``DROP_COUNT`` do not change.
An acquisition, compute or readout already under way runs on as if no hold
were set. A frame held part-way keeps its firing index and goes on with the
next strobe after the hold is cleared.

The hold is in force in exactly the cycles in which the register holds 1. A
CTRL write that starts in cycle ``t`` is acknowledged in ``t + 3`` and takes
effect in that cycle, as every write does:

====================  ===================================  ===================================
write                 ``fire`` high in ``t + 2`` or        ``fire`` high in ``t + 3`` or
                      earlier                              later
====================  ===================================  ===================================
sets ``fire_hold``    a strobe                             ignored until the clearing write
clears ``fire_hold``  ignored (back to the setting         a strobe
                      write's acknowledge)
====================  ===================================  ===================================

So once the setting write has been acknowledged no further strobe is taken,
and a strobe in the acknowledge cycle of the clearing write is the first that
counts. A write of the same value changes nothing. A strobe in the cycle
before the setting write's acknowledge, or earlier, shows in STATUS from two
cycles after it, so a STATUS read that starts after the acknowledge sees it
(integration notes, section Strobe hold).

A CTRL write also writes ``adc_en`` and ``adc_sync``, so the host reads CTRL,
changes bit 2 and writes the result back with bit 1 at 0. Bits 31:3 are
written as 0. A pulse on ``fire`` under the hold is lost to the block: it
counts nowhere and the firing index stays, so the pulser's own sequence must
stop while the hold stands, and go on from the element that STATUS bits 7:4
show once it is cleared.

Because a held cycle is no strobe, it starts no frame and refuses no table
write. Table and grid writes are still refused while STATUS shows a frame in
progress (section Writes refused during a frame): a hold set after a frame's
first strobe keeps that frame open, with the tables locked, until the hold
is cleared and the frame's remaining strobes arrive, or until reset.

Reset clears the hold. In release 1.3 ``fire_hold`` is on no scan chain,
and after shift mode its value is undefined until the next reset. From
release 1.4 it is on a chain and shifts like every other register.

Image stream
------------

A beat transfers in a cycle in which ``img_valid`` and ``img_ready`` are both
high. Once high, ``img_valid`` stays high, with ``img_data`` and ``img_last``
unchanged, until its beat transfers. Every frame that gets a pass streams
exactly 1,024 beats in pixel order, the last with ``img_last`` high.
``img_ready`` may be low for any time; readout then waits, and the next
frame's first compute waits for the readout to finish.

Reset
-----

From the fall of ``rst_n`` until the logic leaves reset, ``reg_ack``,
``reg_rdata``, ``img_valid``, ``img_last`` and ``img_data`` are low, requests
and strobes are ignored, and every register returns to its reset value. The logic leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises. A request or a strobe in
the cycle that starts at that edge is served like any other. A reset in
mid-traffic abandons the acquisition, compute and readout in progress, and the
rest of the partial frame is never streamed: a readout cut by reset ends
without a beat with ``img_last``, and the next beat is pixel 0 of the first
frame after reset. A transfer that has not been acknowledged when ``rst_n``
falls is abandoned, changes nothing and is never acknowledged. The first
frame after reset starts with firing index 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A strobe while a firing is in its gate, alignment or window
     - dropped
   * - A strobe while a compute waits to start
     - dropped
   * - A strobe whose window would open before the running compute's release
     - dropped; the strobe one cycle after it is the earliest accepted one
   * - ``fire`` high in consecutive cycles
     - the first may be accepted, the second is dropped
   * - ``fire`` high while ``CTRL.fire_hold`` is 1
     - no strobe: nothing is accepted, dropped or counted, and the firing index stays
   * - ``fire`` high in the acknowledge cycle of a CTRL write that sets or clears the hold
     - the written value applies: ignored after a set, a strobe after a clear (section Strobe hold)
   * - GATE or PROBE_OFFSET written after a strobe
     - the firing keeps the values that stood in its strobe cycle
   * - DIR, TRANS or grid written while STATUS shows, in cycle ``t + 2`` of the write, a firing index other than 0, acquiring or computing
     - refused (section Writes refused during a frame): the table keeps its value and STATUS bit 1 is set
   * - DIR, TRANS or grid written after the window of the frame's last accepted firing and before its compute start
     - refused, because bit 8 stays high to ``cs - 1``
   * - GAIN written while STATUS shows reading out in cycle ``t + 2`` of the write
     - refused, as above
   * - Write refused in the acknowledge cycle of a STATUS write that clears bit 1
     - cannot occur at the port (transfers are four cycles apart); the logic keeps the bit 1
   * - DROP_COUNT write acknowledged in cycle ``s + 1`` or ``s + 2`` of a dropped strobe
     - the write clears the count and the drop is counted after it (DROP_COUNT reads 1)
   * - STATUS bit 0 cleared in either of those cycles
     - the drop wins (the bit stays 1)
   * - Accumulator and readout on one image SRAM
     - fixed slot order, specification section Accumulate
   * - CTRL written during a window with adc_en changed or adc_sync 1
     - the window follows the capture register, so its samples are misaligned; write them between frames. A write that keeps adc_en and leaves adc_sync 0, such as one that sets or clears the hold, changes nothing there
   * - Readout stalled at a frame boundary
     - the next frame's first compute waits, and strobes are dropped until that compute has started

Partition ports
---------------

Every partition port is registered at the boundary, inside the partition.
The budgets are in the budget sheet.

==============  ===  ======  ======================================================
port            dir  width   function
==============  ===  ======  ======================================================
clk             in   1       clock
rst_n           in   1       synchronized reset from the top, active low
smp_valid       in   1       a channel pair of this partition
smp_pair        in   1       0 for channels 4p and 4p+1, 1 for 4p+2 and 4p+3
smp_data        in   24      even channel in bits 11:0, odd channel in 23:12
smp_store       in   1       the sample lies in an open window
smp_index       in   8       window sample number n
pix_valid       in   1       a pixel's terms
pix_tx_delay    in   10      signed, transmit delay less twice the gate and offset
pix_tx_weight   in   10      transmit weight
pix_rx_delay    in   4 x 9   receive delays of elements 4p to 4p+3
pix_rx_weight   in   4 x 10  receive weights of elements 4p to 4p+3
psum_valid      out  4       band b holds terms in this window
psum_i          out  4 x 18  I band sums, zero when not valid
psum_q          out  4 x 18  Q band sums, zero when not valid
scan_en         in   1       scan enable
scan_in         in   2       chain inputs
scan_out        out  2       chain outputs
==============  ===  ======  ======================================================

The timing of the pixel terms and band sums is in the specification,
section Terms and lanes.

BOMET-TFM-2K
------------

The derivative BOMET-TFM-2K keeps every port of both levels with its width
and budget, the register port's protocol, every register but ID with its
address, reset value and write rules, the refused writes and the strobe
hold. The host sees these changes:

=========================  =====================================  =====================================
item                       release 1.4                            BOMET-TFM-2K
=========================  =====================================  =====================================
ID (0x000)                 0x7F4D0003                             0x7F4D8001
beats a frame              1,024                                  2,048
``img_last``               pixel 1,023                            pixel 2,047
beat ``n``                 column ``n mod 32``, row ``n div 32``  column ``n mod 64``, row ``n div 64``
PIX_X0, PIX_DX             columns 0 to 31                        columns 0 to 63
PIX_Z0, PIX_DZ             depth rows 0 to 31                     depth rows 0 to 31
GAIN[r]                    depth row ``r``, 32 pixels             depth row ``r``, 64 pixels
end ``e`` of STATUS bit 9  ``c0 + 9 + floor(16383 / LANES)``      ``c0 + 9 + floor(32767 / LANES)``
``e`` at five lanes        ``cs + 3,300``                         ``cs + 6,577``
=========================  =====================================  =====================================

The last column lies at ``PIX_X0 + 63 * PIX_DX``, so a grid of release 1.4's
pitch spans twice the width. A term is still out of range where ``|dx|`` or
``z_pix`` reaches 256 samples (specification, section Geometry). Software
tells the derivative by ID. 0x7F4D8001 has the strobe hold, and its frames
are 2,048 beats long, so a host that sizes its image buffer must read ID
first.

Where requests meet in BOMET-TFM-2K
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's rules apply to the longer frame unchanged (section Where
requests meet). Where the outcome has a number, it becomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Readout stalled past the cycle in which the next frame's first
       compute would start
     - That compute starts in the cycle after the frame's 2,048th beat
       transfers. Its firing's STATUS bit 8 stays high until then, so table
       and grid writes stay refused, and every strobe is dropped until the
       compute has started.
   * - Reset in mid-readout
     - The pass ends after fewer than 2,048 beats, none with ``img_last``.
       The next beat is pixel 0 of the first frame after reset, which
       streams all 2,048.
   * - DIR, TRANS or grid written during a frame
     - Refused from cycle ``s + 2`` of the frame's first strobe to cycle
       ``e`` of its last compute. With every strobe at its earliest accepted
       cycle at five lanes, that is to ``s + 138,602 + 8G + a``, where ``a``
       (0 to 7) aligns the first window to pair 0 (release 1.4:
       ``s + 86,125 + 8G + a``).
   * - GAIN written during readout
     - Refused while STATUS bit 10 is high. A pass that follows an accepted
       firing 15 runs from that firing's ``cs`` to at most 40 cycles after
       the compute's last window, window ``ceil(32768 / LANES) - 1`` (6,553
       at five lanes, 3,276 in release 1.4). A readout-only pass with
       ``img_ready`` high ends at most 2,055 cycles after it starts (release
       1.4: 1,031).
