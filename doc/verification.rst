BOMET-TFM verification
======================

The block is verified against a bit-exact reference model (``model/``) that
was written from the specification alone, without the RTL. The model covers
the filter bank, the geometry, the partitions' terms and lanes, accumulation
and readout, and it is exact for the acquisition timing formulas (window
opening, compute start, release and acceptance at the strobe). It is
parameterised by LANES. ``tests/test_model.py`` checks it against values
worked by hand (a filter step, a CORDIC result, two weights, the earliest
strobe, the window spacing, the envelope).

Testbench
---------

``tb/bomet_tfm_tb.sv`` plays a command file and an ADC stimulus per run and
compares every image beat with the model's, together with the status and
drop counts where a run reads them. It also checks the port rules of the
interface specification in every cycle: ``reg_ack`` three cycles after the
start of a transfer, ``reg_rdata`` zero outside the acknowledge, ``img_valid``
held and data stable until the beat transfers, ``img_last`` on beat 1,024,
and no acknowledge or beat in reset. The ADC's behavioural model
(``tb/rxadc16.sv``) reads the stimulus file that the run names. The case
files under ``tests/cases/`` are written by ``tests/cases/generate.py`` from
the model, at the LANES of the package, and carry that value.

==============  ==============================================================
run             contents
==============  ==============================================================
workload        two frames, ``img_ready`` high, every strobe at its earliest
                accepted cycle, the first in the first cycle after reset;
                prints ``FIGURE frame_cycles`` and ``FIGURE lanes``
backpressure    random ``img_ready`` during each readout (seed 11)
reset_acquire   reset in firing 2's window with a write in flight, then a
                strobe and a write held into the first cycle after reset
reset_compute   reset in firing 3's compute, shortest reset pulse
reset_readout   reset while firing 15's readout waits on ``img_ready``
registers       every register: reset value, write and read back, W1C,
                DROP_COUNT, unmapped addresses, transfers back to back
                (one every fourth cycle), a STATUS clear acknowledged in
                the cycle after a dropped strobe
early           strobes inside a window, one cycle before the earliest, at
                every pair phase, in the store gap and in a gate count; the
                strobe of firing 15 dropped, so a readout-only pass streams
                the other firings
gate            the largest gate that keeps the frame limit (78 samples at
                five lanes), and a gate of 200 with probe offset 30, where
                376 pixels have a transmit delay less gate and offset below
                -256
saturate        a full-scale echo train in all 16 firings; 169 pixel values
                pass the 16-bit range before saturation
geometry        pixels at the elements' faces and past 256 samples, opposite
                reflectors in neighbouring columns in firings 0 and 1 only
stall           ``img_ready`` low for 4,000 cycles at a frame boundary, and
                the next frame's firing 1 dropped as a result
==============  ==============================================================

Every check of the bench was seen to fail on a bad input: a flipped beat, a
wrong expected read, case files of another LANES, and a stand-in DUT with a
missing acknowledge, read data outside the acknowledge, a beat in reset, a
valid dropped early, data changed while held, a wrong ``img_last`` and extra
beats.

The partition is tested where it stands by the top's bench. Unit benches of
the partition (``tests/part``), the compute datapath (``tests/compute``) and
the acquisition control and register port (``tests/top``) were written by the
units' authors and run at every LANES from 1 to 8.
The register port's bench also checks the acknowledge three cycles after the
start, that a read returns the value of the cycle after the start, and a
reset in every cycle of a transfer.

LANES sweep
-----------

``tests/lanes_sweep.py`` builds the RTL once for each LANES from 1 to 8 and
runs one frame against the model at that value. A probe around the bench
reads the partitions' and image SRAMs' ports and checks every pixel term and
band sum, the image SRAM slots, the 6-cycle return, ``c0 - cs`` and the
readout tail. The last sweep (at the commit that set LANES to 7) passed at
every value:

=====  =======  =======  ==========
LANES  frame    limit    ``c0-cs``
=====  =======  =======  ==========
1      295,810  296,544  27
2      164,730  165,472  19
3      121,078  121,776  17
4      99,190   99,936   15
5      86,131   86,816   15
6      77,425   78,080   15
7      71,155   71,840   15
8      66,420   67,168   13
=====  =======  =======  ==========

Mutants
-------

Sign-off draws mutants from the RTL and runs the bench on each. The run at
LANES 5 (``signoff run signoff/bomet_tfm.toml --only lock,design,bench,mutants``)
passed both bars. Seven mutants survived. We traced each and found that none
changes a port in any reachable state, so no test at the ports can catch
them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no port-level test reaches it
   * - ``sram_512x64``: read enable high during writes
     - the written word reaches the macro's output only in the cycle after the write, and the fixed slot order never reads the wrapper register then
   * - ``tfm_filter_band``: saturation sign inverted
     - with 12-bit inputs the state stays within about 21,600, so the 18-bit saturation never acts
   * - ``tfm_term_pipe``: previous-pixel copy, hold path bit stuck at 1
     - the copy is used only in the window in which it is loaded, so its hold path never reaches a lane
   * - ``tfm_term_pipe``: previous-pixel copy loaded every cycle
     - the read register changes only when a new pixel's words arrive, so loading the copy every cycle stores the same words
   * - ``tfm_term_issue``: hold register of slot 4 (two mutants)
     - at five lanes no term of element 4 or above arrives before its pixel is presented; the register serves other LANES values
   * - ``tfm_readout``: readout-only word count 513 for 512
     - the count is only compared with word numbers up to 511

The saturation and the generic hold registers are part of the formula and
of the LANES range respectively, so they stay.

The partition's own run (``signoff run signoff/tfm_part.toml --only
lock,design,bench,mutants``, the partition tested where it stands in the top's
bench) passed both bars too. Its four survivors are of the same kinds: the
element SRAM's read enable during writes, a weight register that is loaded
before its first use, the previous-pixel weight copy loaded in the other
cycles (pixels are at least two cycles apart, so it holds the same value), and
an inverted top bit of the window count, whose last value 3,276 is reached at
the same window either way.
