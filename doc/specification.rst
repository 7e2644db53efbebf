BOMET-TFM specification
=======================

BOMET-TFM is the imaging path of the casting-inspection flaw detector. It
takes the receive ADC macro's 16 channels, splits every channel into four
analytic sub-bands, stores one firing per element, and forms a
total-focusing-method image of 32 x 32 pixels over the 16 firings of a frame.
The image is accumulated coherently per band, converted to envelopes,
corrected for depth attenuation and streamed out. The block runs on one clock,
``clk``, at 125 MHz in IHP SG13G2.

This document fixes the function bit for bit, the cycle timing that is
visible at the ports, and the partition boundary. The reference model in
``model/`` implements every formula below; where the two differ, this
document is right and the model is a bug. Floorplan and clocking are in the
implementation plan, and port and register behaviour is in the interface
specification. Section BOMET-TFM-2K gives what the 2,048-pixel derivative
changes.

Structure
---------

The top level ``bomet_tfm`` holds the ADC macro ``u_adc`` (``rxadc16``), the
register file, acquisition control, the sample distribution, the geometry
engine, the accumulator with its four image SRAMs ``u_img0`` to ``u_img3``,
and readout. Four copies of the hardened partition ``tfm_part``
(``u_part0`` to ``u_part3``) each serve four elements: partition ``p`` serves
elements ``4p`` to ``4p+3`` and holds one element SRAM per element
(``u_mem0`` to ``u_mem3``).

The sizing parameter ``LANES`` (package ``tfm_pkg``) sets the weighting lanes
per partition. It may take any value from 1 to 8 and is 5 as built.

Numbers below are two's complement where signed. ``>>>`` is an arithmetic
shift (floor division by a power of two), ``sat_N(v)`` clamps ``v`` to the
signed N-bit range and ``usat_N(v)`` to ``0 .. 2^N - 1``.

Frame
-----

A frame is 16 firings. Firing ``f`` transmits on element ``f``. Each firing
has an acquisition phase (gate delay, alignment and a 256-sample window) and a
compute phase (1,024 pixels). The frame ends with readout of 1,024 beats.

ADC macro
---------

The macro converts all 16 channels every 8 cycles (15.625 MS/s) and outputs
one channel pair per cycle. At every rising edge of ``CLK`` it advances its
pair counter ``k`` (modulo 8), or sets it to 0 when ``SYNC`` is high, and
drives ``DPAIR = k`` and ``DOUT = {ch[2k+1], ch[2k]}`` (12 bits each,
two's complement). With ``EN`` low the pair counter runs on and ``DOUT`` is
zero. The top holds ``EN`` at ``CTRL.adc_en`` and pulses ``SYNC`` in the
acknowledge cycle of a CTRL write with ``adc_sync`` 1, so the capture register
holds pair 0 two cycles after that acknowledge. The host changes neither
while a firing acquires.

The top registers ``DOUT`` and ``DPAIR`` in the capture register with no logic
ahead of it. ``cap_pair(c)`` below is the pair number held in the capture
register during cycle ``c``. In the first cycle after reset the capture
register still holds its reset value, and every pair that it captures from
then on is a sample.

Strobes and acquisition
-----------------------

A strobe is a cycle in which ``fire`` is high and ``CTRL.fire_hold`` is 0.
While the hold is 1, ``fire`` is ignored, and nothing below happens for that
cycle (interface specification, section Strobe hold, gives the cycles around
the writes that set and clear it). Cycle numbers in this section count from
the strobe cycle ``s``.

Every strobe advances the firing index (``STATUS.firing``, 0 after reset,
modulo 16), whether accepted or dropped, and STATUS shows the advanced
index from cycle ``s + 2``. The strobe belongs to firing ``f``, the index
before the advance, and firing ``f`` transmits on element ``f``.

A strobe is accepted when, in cycle ``s + 1``, all of these hold:

* the acquisition unit is idle (no gate count, alignment or window of an
  earlier firing is in progress);
* no compute is waiting to start;
* either no compute is running, or the running compute releases the element
  SRAMs no later than the cycle in which the new window would open;
* fewer than 255 ended frames wait for readout.

Otherwise it is dropped: ``STATUS.dropped`` is set and ``DROP_COUNT``
increments (saturating at 65,535). A drop is decided in cycle ``s + 1``, and
``STATUS.dropped`` and ``DROP_COUNT`` show it from cycle ``s + 2``. A dropped
firing contributes nothing to the image.

An accepted strobe latches ``f``, ``GATE`` (``G``) and ``PROBE_OFFSET``
(``O``) for its firing, as they stand in cycle ``s`` (a write acknowledged in
cycle ``s`` counts). Its window opens in cycle ``w``, the first cycle at or
after ``s + 1 + 8G`` with ``cap_pair(w) = 0``, and covers cycles ``w`` to
``w + 2047``. Window sample ``n`` (0 to 255) of channel ``2k + j`` is the
sample held in the capture register in cycle ``w + 8n + k``.

Compute of the firing starts in cycle ``cs = w + 2064``, or later when a
readout of an earlier frame has not yet finished, in which case it starts in
the cycle after that readout's last beat is accepted. Compute releases the
element SRAMs in cycle ``R = cs + ceil(16384 / LANES) + 40``. From ``R`` on,
a new window may open. The release is fixed by a counter, whatever the
actual last read.

With every strobe at its earliest accepted cycle and ``img_ready`` high, the
windows of consecutive firings open ``8 * ceil((2104 + ceil(16384/LANES)) / 8)``
cycles apart (6,200 at four lanes). The earliest accepted strobe of firing
``f + 1`` is ``8G + 8`` cycles before the first cycle ``c >= R_f`` with
``cap_pair(c) = 0``; the strobe one cycle earlier is dropped.

The first cycle in which a strobe is accepted after reset is the first cycle
after reset (see Reset). Only the first firing's gate delay adds to the frame,
and at five lanes the frame limit holds for gates up to 80 samples (the
implementation plan derives it). The limit is for a frame with no hold
between its first and last strobe: a hold inside a frame adds its length,
and the strobe after it pays its gate and alignment again.

Frame bookkeeping is done at the strobe, in strobe order:

* An accepted firing is the first of its frame when no earlier firing since
  the last strobe of firing 15 was accepted. The first firing writes the image
  SRAMs, later ones add to them.
* The strobe of firing 15 ends the frame, accepted or not. If it is accepted,
  readout follows the accumulator through that firing's compute. If it is
  dropped, a readout-only pass runs after the compute of the frame's last
  accepted firing ends (at once when none is pending). If no firing of the
  frame was accepted, the readout-only pass streams 1,024 beats of zero
  amplitude. A frame that ends while 255 ended frames wait for readout gets
  no pass.
* The next frame's first compute starts only after readout has finished.

Sample distribution
-------------------

The top sends every captured pair to the partition that serves it, with
``smp_valid`` high. Pair ``2p`` (channels ``4p``, ``4p+1``) goes to partition
``p`` with ``smp_pair = 0``, pair ``2p+1`` (channels ``4p+2``, ``4p+3``) with
``smp_pair = 1``. ``smp_data[11:0]`` is the even channel and
``smp_data[23:12]`` the odd one. ``smp_store`` is high when the sample lies in
an open window, and ``smp_index`` is then its sample number ``n``. The
partition registers these ports; no other timing relation between the top's
capture register and the partition is visible.

Filter bank
-----------

Each channel feeds four complex one-pole filters, one per band ``b``. The
filter runs on every sample of its channel, in or out of a window.
With ``x`` the 12-bit sample and the state ``(sI, sQ)`` 18-bit signed, reset to
zero:

.. code-block:: text

   tI  = PR[b]*sI - PI[b]*sQ
   tQ  = PI[b]*sI + PR[b]*sQ
   sI' = sat_18((tI >>> 10) + x)
   sQ' = sat_18(tQ >>> 10)
   oI  = sat_8(sI' >>> 8)
   oQ  = sat_8(sQ' >>> 8)

The pole is ``(15/16) exp(j 2 pi f_b / 15.625 MHz)`` for the band centres
0.625, 0.875, 1.125 and 1.375 MHz, rounded to 10 fractional bits:

====  ========  ========  ===========
band  PR[b]     PI[b]     centre, MHz
====  ========  ========  ===========
0     930       239       0.625
1     901       331       0.875
2     863       420       1.125
3     817       504       1.375
====  ========  ========  ===========

For every sample with ``smp_store`` high, the partition writes the outputs of
the new state to address ``n`` of the element's SRAM, band ``b`` in bits
``16b+7 .. 16b`` (I) and ``16b+15 .. 16b+8`` (Q). The last write of a window
lands no later than 16 cycles after the window's last sample is in the top's
capture register.

Geometry
--------

Coordinates are in units of one sample period of one-way travel, with 4
fractional bits (Q.4). Pixel ``P`` (0 to 1,023) lies in column
``ix = P mod 32`` and depth row ``iz = P div 32``:

.. code-block:: text

   x_pix = PIX_X0 + ix * PIX_DX            (signed)
   z_pix = PIX_Z0 + iz * PIX_DZ            (unsigned)
   x_e   = ELEM_X0 + e * ELEM_PITCH        (signed, e = 0 .. 15)
   dx    = x_pix - x_e

These are computed without overflow. If ``|dx| >= 4096`` or ``z_pix >= 4096`` (256 samples), the term is out of
range: delay 511, weight 0. Otherwise CORDIC vectoring runs on
``X0 = z_pix << 2``, ``Y0 = dx << 2``, ``A0 = 0`` for i = 0 to 11:

.. code-block:: text

   if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + ATAN[i]
   else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - ATAN[i]

   ATAN = 4096 2418 1278 649 326 163 81 41 20 10 5 3   (units of pi/16384)

All updates of one step use the values before the step. Then:

.. code-block:: text

   r6  = (X12 * 2487) >> 12          path length, 6 fractional bits
   d   = (r6 + 16) >> 5              one-way delay in half samples
   idx = clamp((A12 + 8192) >> 8, 0, 63)

If ``d > 510`` the term is out of range: ``d = 511`` and weight 0. If
``d < 4`` (path shorter than the minimum of 2 samples), the weight uses
``idx = 32`` and ``rr = 2``; otherwise ``rr = d >> 1``. The inverse root
comes from a 32-entry table: with ``e = floor(log2 rr)`` and ``j`` the four
bits below the leading one of ``rr`` (padded with zeros on the right),

.. code-block:: text

   ISQ0[j] = round(4096 / sqrt(1 + j/16))
   ISQ1[j] = round(4096 / sqrt(2 * (1 + j/16)))
   isq     = ISQ{e & 1}[j] >> (e >> 1)
   w       = (D[idx] * T[idx] * isq) >> 18          10-bit one-way weight

``D`` and ``T`` are the programmable 64-entry directivity and transmission
tables (8 bits, unsigned).

Pixel terms
-----------

For every pixel, the top sends each partition its pixel terms in one cycle
with ``pix_valid`` high:

* ``pix_tx_delay`` (10 bits, signed): ``sat_10(d_f - 2 (G + O))``, the
  transmit element's delay less the latched gate and probe offset of the
  firing, in half samples.
* ``pix_tx_weight``: ``w_f``.
* ``pix_rx_delay[i]``, ``pix_rx_weight[i]``: ``d`` and ``w`` of element
  ``4p + i``.

Saturation of the transmit field cannot bring an out-of-window term into
range, because any sum with a receive delay of at most 511 stays negative.

In the partition, the term of element ``i`` has address
``a = (pix_tx_delay + pix_rx_delay[i] + 1) >>> 1`` and pair weight
``wp = (pix_tx_weight * pix_rx_weight[i]) >> 10``. If ``a`` lies outside 0 to
255, ``wp = 0``. Each element SRAM is read once per pixel at address ``a``
(0 when out of range).

Terms and lanes
---------------

A pixel has 16 terms per partition, ordered by band and then element: term
``t = 16P + 4b + i``. In the lane stage of every compute cycle the lanes take
the next ``LANES`` terms of this stream, across pixel boundaries, so that
window ``k`` holds terms ``k*LANES`` to ``k*LANES + LANES - 1`` (the last
window holds what is left). Lane ``l`` forms, for the complex sample
``(sI, sQ)`` of its term's band and element,

.. code-block:: text

   pI = (sI * wp) >>> 2
   pQ = (sQ * wp) >>> 2

and the partition sums the products of each band in the window into
``psum_i[b]`` and ``psum_q[b]``, with ``psum_valid[b]`` high when the window
holds a term of band ``b``. When it is low, both sums are zero. A window
never holds one band of two pixels.

The timing is fixed. The top presents pixel ``P`` in its term register in
cycle ``I(P) = c0 + floor(16P / LANES)``, where ``c0`` is set by the top for
each firing, at most 30 cycles after the compute start ``cs``. ``c0 - cs`` is
27, 19, 17, 15, 15, 15, 15 and 13 cycles at LANES 1 to 8. The partition
registers the pixel in cycle ``I(P) + 1``, reads the element SRAMs (address
presented in that cycle), holds the words in the read registers in
``I(P) + 3``, and runs window ``k`` through the lane stage in cycle
``c0 + 3 + k``. Windows run back to back, one per cycle, from window
0 to the last, and the pixel whose term 0 first appears in window ``k`` is the
one presented in ``c0 + k``. The newest pixel that window ``k`` needs is
``min(floor((k LANES + LANES - 1) / 16), 1023)``. A window may need the pixel before that one as
well, so the partition keeps the words and weights of the previous pixel. The
band sums of window ``k`` are in the partition output register in cycle
``c0 + k + 5`` and in the top's capture register in cycle ``c0 + k + 6``:
six cycles from term register to accumulate input, for every ``LANES``.

Accumulate
----------

The top adds the four partitions' sums per band, and credits each band sum to
the pixel whose terms it holds. Once band ``b`` of pixel ``P`` is complete
(all 16 elements), its firing contribution is

.. code-block:: text

   cI = (sum of the 16 element products pI) >>> 5
   cQ = (sum of the 16 element products pQ) >>> 5

which lies within the 16-bit range. The image word of band ``b`` at address
``P >> 1`` holds pixel ``2w`` in bits 15..0 (I) and 31..16 (Q) and pixel
``2w+1`` in bits 47..32 (I) and 63..48 (Q). The first accepted firing of a
frame writes ``cI, cQ``; every later one writes ``sat_16(old + c)`` for I
and Q separately. A full-scale reflector in all 16 firings therefore
saturates at 32,767 instead of wrapping.

Pixel ``P`` is complete in cycle ``E(P) = c0 + 6 + floor((16P + 15) / LANES)``,
when the capture register holds the window with its last term. Each image
SRAM sees a fixed order of accesses per word ``w``: the accumulator presents
its read in cycle ``E(2w) + 1`` and its write in cycle ``E(2w+1) + 2``, and
readout presents its read of the word in a later cycle in which the
accumulator presents nothing. No SRAM sees two accesses in one cycle.

Readout
-------

For every pixel in order 0 to 1,023, readout takes the envelope of each band
and applies that band's gain for the pixel's depth row ``iz``:

.. code-block:: text

   mx, mn = max(|I|, |Q|), min(|I|, |Q|)
   env    = mx + (mn >> 2) + (mn >> 3)
   amp    = usat_16((env * GAIN[iz][b]) >> 4)

and streams one beat per pixel: ``img_data = {amp3, amp2, amp1, amp0}``, with
``img_last`` high on pixel 1,023. A beat transfers in a cycle with
``img_valid`` and ``img_ready`` high. ``img_valid`` stays high until its beat
transfers, and ``img_data`` and ``img_last`` do not change meanwhile.

During the last accepted firing's compute, readout reads each word after its
last write. With ``img_ready`` high, the last beat follows the compute's last
window by at most 40 cycles. Under back-pressure, readout continues after
compute. A readout-only pass streams one beat per cycle while ``img_ready``
is high, and its first beat is valid at most 8 cycles after the pass starts.
A zero pass reads no SRAM.

Reset
-----

``rst_n`` asserts asynchronously and releases through a two-flop synchronizer,
so the logic leaves reset on the second rising edge of ``clk`` after ``rst_n``
rises. The cycle that starts at that edge is the first cycle after reset.

Reset returns every register and table to its reset value, clears the firing
index, the drop count, the filter state and all frame state, and abandons
any acquisition, compute and readout in progress. A request or strobe during
reset is ignored, and a request or strobe in the first cycle after reset is
served as in any other cycle. The SRAM contents are not cleared, and the
first frame after reset overwrites the image.

Register port
-------------

The register port's protocol and the register map are in the interface
specification. Registers other than GATE and PROBE_OFFSET are read live by
the geometry engine and readout. Writes to the grid registers, DIR and TRANS
are refused from a frame's first strobe to the end of its last compute, and
writes to GAIN during readout (interface specification, section Writes
refused during a frame), so every firing of a frame uses one set of tables
and every beat of a readout pass one set of gains.

Scan
----

Every flop except the reset synchronizer's is on a scan chain when
``scan_en`` is high, and every clock gate is open, so that the registers
behind it shift. In release 1.3 alone ``CTRL.fire_hold`` is on no chain: its
register is a spare flop wired in metal, with its scan enable tied low, so
it captures its functional input in shift mode too, and its value after a
scan test is undefined until reset. From release 1.4 it is an ordinary
register on the top's chain 10. Partition ``p`` has chains ``2p`` and ``2p+1`` on top ports
``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]``; the top's own four chains use
``scan_in[11:8]`` and ``scan_out[11:8]``. In the RTL, scan outputs are tied
low. While ``scan_en`` is high the reset synchronizer holds its output
inactive.

BOMET-TFM-2K
------------

BOMET-TFM-2K is a derivative of release 1.4 for a wide-aperture probe holder.
It forms an image of 2,048 pixels per band, 64 columns by 32 depth rows,
over the 16 firings of a frame. The sections above hold for it except where
this section replaces them. Its requirements are BOMET-TFM-2K: derivative
requirements, read with BOMET-TFM requirements where that page is silent.

Image grid
~~~~~~~~~~

Pixel ``P`` (0 to 2,047) lies in column ``ix = P mod 64`` and depth row
``iz = P div 64``, so the pixel order runs along a row of 64 columns and then
down. ``x_pix``, ``z_pix``, ``x_e`` and ``dx`` follow section Geometry with
these ``ix`` and ``iz``. For every value that the grid registers can hold
they lie in these ranges (units of Q.4) and are computed in these widths
without overflow:

=========  =========================  =================  ===========
quantity   range                      width              release 1.4
=========  =========================  =================  ===========
x_pix      -2,097,152 to 2,097,088    22 bits, signed    21 bits
z_pix      0 to 2,097,120             21 bits, unsigned  21 bits
x_e        -524,288 to 524,272        20 bits, signed    20 bits
dx         -2,621,424 to 2,621,376    23 bits, signed    22 bits
=========  =========================  =================  ===========

The bounds follow from the 16-bit registers. ``PIX_X0`` and ``PIX_DX`` lie
in -32,768 to 32,767 and ``ix`` reaches 63, so ``x_pix`` lies between
-64 x 32,768 and 64 x 32,767. ``PIX_Z0`` and ``PIX_DZ`` reach 65,535 and
``iz`` reaches 31, so ``z_pix`` reaches 32 x 65,535. With ``e`` up to 15,
``x_e`` lies between -16 x 32,768 and 16 x 32,767. The out-of-range rule
(``|dx| >= 4096`` or ``z_pix >= 4096``) is unchanged.

Terms and windows
~~~~~~~~~~~~~~~~~

A partition has TERMS = 16 x 2,048 = 32,768 terms per firing, numbered
``t = 16P + 4b + i`` as before, and its compute runs
WINDOWS = ceil(32,768 / LANES) windows. The last window holds the
32,768 - (WINDOWS - 1) x LANES terms that are left, and its other lanes
carry no term. At five lanes it holds three, band 3 of elements 1 to 3 of
pixel 2,047 (release 1.4's last window held four). The newest pixel that
window ``k`` needs is ``min(floor((k LANES + LANES - 1) / 16), 2047)``, and
each element SRAM is read once per pixel, 2,048 times per firing.

Compute releases the element SRAMs in cycle
``R = cs + ceil(32768 / LANES) + 40``. With every strobe at its earliest
accepted cycle and ``img_ready`` high, the windows of consecutive firings
open ``8 * ceil((2104 + ceil(32768/LANES)) / 8)`` cycles apart (8,664 at five
lanes). The timing of sections Terms and lanes and Accumulate holds for
``P`` up to 2,047.

Image SRAMs and readout
~~~~~~~~~~~~~~~~~~~~~~~

Each band's image is held in one SRAM of 1,024 words of 64 bits. Pixel ``P``
is in word ``P div 2``, two pixels a word, packed as in section Accumulate,
and each word sees the order of accesses given there.

Readout streams 2,048 beats a frame, one per pixel in the order 0 to 2,047,
with ``img_last`` high on pixel 2,047. Beat ``n`` carries pixel ``n``, at
column ``n mod 64`` and depth row ``n div 64``. Its amplitudes take
``GAIN[iz][b]`` with ``iz = P div 64``, so the gains stay 32 depth rows by
four bands and one row of gains covers 64 pixels. A readout-only pass
streams 2,048 beats, of zero amplitude when no firing of the frame was
accepted. The bounds of section Readout hold: with ``img_ready`` high the
last beat follows the compute's last window by at most 40 cycles, and the
first beat of a readout-only pass is valid at most 8 cycles after the pass
starts.

Identification
~~~~~~~~~~~~~~

ID reads 0x7F4D8001, a value that no BOMET-TFM release reads (release 1.0
reads 0x7F4D0001, releases 1.1 and 1.2 0x7F4D0002, releases 1.3 and 1.4
0x7F4D0003).

Frame timing
~~~~~~~~~~~~

A frame takes at most 16 x (2,150 + 32,768 / LANES) cycles, readout
included, at every LANES from 1 to 8 (BOMET-TFM-2K: derivative requirements,
section Size). We count the frame as the implementation plan counts release
1.4's (section Cycle budget), with every strobe at its earliest accepted
cycle, ``img_ready`` high and W = ceil(32,768 / LANES) windows a firing.
The windows open S = 8 ceil((2,104 + W) / 8) cycles apart. The first firing
adds ``1 + 8G`` cycles from its strobe to its window and at most 7 of
alignment. The last adds its compute start (2,064 cycles after its window
opens), at most 30 cycles to its first term, W windows, the six-cycle return
and a readout tail of at most 40 cycles:

.. code-block:: text

   frame = 8 + 8G + 15 S + 2,064 + 30 + W + 6 + 40 cycles

=====  ======  ===========  ======  ============  =======  =========
LANES  W       terms in     S       frame at      limit    largest G
               last window          G = 0
=====  ======  ===========  ======  ============  =======  =========
1      32,768  1            34,872  557,996       558,688  86
2      16,384  2            18,488  295,852       296,544  86
3      10,923  2            13,032  208,551       209,162  76
4      8,192   4            10,296  164,780       165,472  86
5      6,554   3            8,664   138,662       139,257  74
6      5,462   2            7,568   121,130       121,781  81
7      4,682   1            6,792   108,710       109,298  73
8      4,096   8            6,200   99,244        99,936   86
=====  ======  ===========  ======  ============  =======  =========

The limit is 16 x (2,150 + 32,768 / LANES) rounded down to a whole cycle,
and the largest ``G`` is the largest gate of the first firing for which the
frame stays within it. At five lanes the frame is at most 138,662 + 8G
cycles against 139,257, so the limit holds for gates up to 74 samples. As
in release 1.4, only the first firing's gate adds to the frame, and a hold
inside a frame adds its length.

The table is the sum above. The model's frame functions for 2,048 pixels
(``Block.frame_limit`` and ``Block.largest_gate`` in ``model/block.py``)
give the same windows, limits and largest gates at every LANES.

Unchanged
~~~~~~~~~

Everything else is exactly as in release 1.4:

* the ADC macro and its capture, strobes and acquisition, the filter bank
  and the element SRAMs,
* the geometry's formulas, the pixel terms, the lanes and the accumulate's
  arithmetic with its saturation,
* every register but ID, with its address, reset value and access, the
  write rules, the refused writes and the strobe hold,
* reset of the block's one clock domain (section Reset),
* the ports of both levels, their widths and their timing,
* the scan chains and their ports, with every flop but the reset
  synchronizer's on a chain and every clock gate open in shift mode,
* release 1.4's power measures: clock gates inferred from register enables,
  and SRAM read registers loaded only in the cycle after a read.
