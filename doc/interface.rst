BOMET-TFM interface specification
=================================

This document gives what is seen at the ports of both levels and at the
registers. The function behind them (filters, geometry, lanes, accumulation
and envelopes) is in the specification.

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
0x000    ID            R       0x7F4D0001  block identification
0x001    CTRL          RW      0x1         bit 0 adc_en (ADC EN pin); bit 1 adc_sync (write 1 to pulse SYNC for one cycle, reads 0)
0x002    STATUS        R/W1C   0           bit 0 dropped (sticky, write 1 to clear); bits 7:4 firing index; bit 8 acquiring; bit 9 computing; bit 10 reading out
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

Unused bits read zero. STATUS bit 8 is high from the cycle after an
accepted strobe to the last cycle of its window. Bit 9 is high from the
compute start to the cycle after its last image write, and bit 10 from the
start of a readout pass to its last beat.

Firing strobe
-------------

Every cycle in which ``fire`` is high is a strobe. A strobe is accepted or
dropped by the rule in the specification, section Strobes and acquisition,
which also gives the window and release cycles from which the earliest
accepted strobe follows. Every strobe advances the firing index. A dropped
strobe sets ``STATUS.dropped`` and increments ``DROP_COUNT``.

Image stream
------------

A beat transfers in a cycle in which ``img_valid`` and ``img_ready`` are both
high. Once high, ``img_valid`` stays high, with ``img_data`` and ``img_last``
unchanged, until its beat transfers. Every frame streams exactly 1,024 beats
in pixel order, the last with ``img_last`` high. ``img_ready`` may be low for
any time; readout then waits, and the next frame's first compute waits for
the readout to finish.

Reset
-----

While ``rst_n`` is low, ``reg_ack``, ``reg_rdata``, ``img_valid``,
``img_last`` and ``img_data`` are low, requests and strobes are ignored, and
every register returns to its reset value. The logic leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises. A request or a strobe in
the cycle that starts at that edge is served like any other. A reset in
mid-traffic abandons the acquisition, compute and readout in progress, and the
partial frame is never streamed. The first frame after reset starts with
firing index 0.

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
   * - GATE or PROBE_OFFSET written after a strobe
     - the firing keeps the values that stood in its strobe cycle
   * - DIR, TRANS, grid or GAIN written during compute or readout
     - order free: some of the later pixels use the new value, so write them between frames
   * - DROP_COUNT write acknowledged in cycle ``s + 1`` of a dropped strobe
     - the write clears the count and the drop is counted after it (DROP_COUNT reads 1)
   * - STATUS bit 0 cleared in that cycle
     - the drop wins (the bit stays 1)
   * - Accumulator and readout on one image SRAM
     - fixed slot order, specification section Accumulate
   * - CTRL.adc_sync or adc_en written during a window
     - the window follows the capture register, so its samples are misaligned; write them between frames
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
