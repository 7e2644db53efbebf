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

This note describes the bench of release 1.1, and its last sections the
changes of release 1.3. Release 1.1's changes to the RTL, model, cases and
bench are kept as patches in ``eco/``, which ``make eco-tree`` applies to a
copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under
``build/eco/tree``. The patched generator then writes the case files again in
that copy, and sign-off runs it through ``signoff/bomet_tfm_eco.toml`` and
``designs/bomet_tfm_eco.json``. The folders themselves stay at release 1.0,
which ``make`` still runs for ``signoff/bomet_tfm.toml`` and
``signoff/tfm_part.toml``. Where the two benches differ, the text names the
release.

Refused writes in the model
---------------------------

In release 1.1 the model works out STATUS cycle by cycle and decides each
write as the interface specification does (section Writes refused during a
frame), from STATUS in cycle ``t + 2`` of a write that starts in ``t``. A
refused write changes nothing and sets bit 1 in its acknowledge cycle. A
STATUS write with bit 1 of the data high clears the bit, and a refusal wins
over a clear in the same cycle. The other bits follow the interface
specification, section Register port:

======  ============  ====================================================
bits    name          value in the model
======  ============  ====================================================
7:4     firing index  advanced from ``s + 2`` of every strobe
8       acquiring     high from ``s + 2`` of an accepted strobe to ``cs - 1``
9       computing     high from ``cs`` to ``e``
10      reading out   high from ``r0`` to ``r1``
======  ============  ====================================================

The bench's comparison masks a bit only where the specification gives one of
its bounds as a range or not at all, and the generator stops with
``Ambiguous`` where a write's decision would rest on a masked bit. A
readout-only pass starts in ``max(s + 2, e + 1)``, for the strobe ``s`` of
firing 15 and the end ``e`` of the frame's last accepted compute. As in
release 1.0, each firing's image takes the registers and tables that stand at
its compute start. A self-check stops the generator if an accepted grid or
table write takes effect during a firing's acquisition or compute, or an
accepted GAIN write during a readout pass.

Release 1.0's model refuses no write and masks STATUS bits 8 to 10 around
every edge of an acquisition, compute or readout. Its generator stops on a
grid or table write from 64 cycles before a compute to its release, and on a
GAIN write from 64 cycles before a readout to its end, so its cases keep
writes away from those spans.

``tests/test_model.py`` of release 1.1 adds five tests to release 1.0's
twelve: the refusal around a first strobe, the edges of bits 8 and 9, the
GAIN edges of a readout-only pass, the clear of bit 1, and a write that the
model is given before the strobe that refuses it. ``make model-test`` runs
release 1.0's file only.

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

Release 1.1's bench has one more command, ``OP_HOLD`` (11). It holds
``img_ready`` low for a frame's last beat until the cycle that the case file
gives and fails the run if the beat transfers in any other cycle, so that the
refuse run can place GAIN writes against ``r1`` exactly. The last beat of a
readout-only pass is checked against the specification's bound, which puts
the first beat at most 8 cycles after the pass starts. Release 1.0's bench
allows that beat up to 2,112 cycles after the pass starts, an assumption of
the schedule that both releases still make for a readout after ``img_ready``
has been low.

==============  ==============================================================
run             contents
==============  ==============================================================
workload        two frames, ``img_ready`` high, every strobe at its earliest
                accepted cycle; prints ``FIGURE frame_cycles`` and
                ``FIGURE lanes``. The registers are written before the first
                strobe, which has the pair phase of the first cycle after
                reset. In release 1.0 the first strobe is in the first cycle
                after reset and the registers are written in its window.
backpressure    random ``img_ready`` during each readout (seed 11)
reset_acquire   reset in firing 2's window with a write in flight, then a
                strobe and a PIX_Z0 write held into the first cycle after
                reset. The write and the grid and table set-up after it are
                refused (134 writes), so the frame runs on the reset values,
                with two reflectors inside the reset grid. In release 1.0 the
                writes are accepted.
reset_compute   reset in firing 3's compute, shortest reset pulse. A PIX_Z0
                write in the first cycle after reset, with no strobe there, is
                accepted, and the frame starts after the set-up. In release
                1.0 a strobe comes in that cycle too.
reset_readout   reset while firing 15's readout waits on ``img_ready``, then
                a strobe and a PIX_Z0 write in the first cycle after reset,
                refused with the set-up as in reset_acquire. In release 1.0
                the writes are accepted.
registers       every register: reset value, write and read back, W1C,
                DROP_COUNT, unmapped addresses, transfers back to back
                (one every fourth cycle), a STATUS clear acknowledged in
                the cycle after a dropped strobe
early           strobes inside a window, one cycle before the earliest, at
                every pair phase, in the store gap and in a gate count; the
                strobe of firing 15 dropped, so a readout-only pass streams
                the other firings
gate            the model's largest gate at five lanes (78 samples, against
                its limit of 16 x floor(2,150 + 16,384 / 5) = 86,816), and
                a gate of 200 with probe offset 30, where 376 pixels have a
                transmit delay less gate and offset below -256. Frame B's
                grid is written after frame A's compute and readout, before
                B's first strobe. In release 1.0 it is written while B's
                first firing acquires.
saturate        a full-scale echo train in all 16 firings; 169 pixel values
                pass the 16-bit range before saturation
geometry        pixels at the elements' faces and past 256 samples, opposite
                reflectors in neighbouring columns in firings 0 and 1 only
stall           ``img_ready`` low for 4,000 cycles at a frame boundary, and
                the next frame's firing 1 dropped as a result
refuse          release 1.1 only: writes at every edge of the refusal window
                over seven frames and two resets (section Refuse run)
==============  ==============================================================

Every check of the bench was seen to fail on a bad input: a flipped beat, a
wrong expected read, case files of another LANES, and a stand-in DUT with a
missing acknowledge, read data outside the acknowledge, a beat in reset, a
valid dropped early, data changed while held, a wrong ``img_last`` and extra
beats.

Release 1.1's bench and cases, run on release 1.0's RTL, fail the refuse run
(4,138 errors, the first an ID of 0x7F4D0001), reset_acquire (1,025 errors)
and registers (5 errors). reset_compute, in which no write is refused, passes
there. The hold check failed on a copy of the refuse case with its first hold
moved 100 cycles early ("held last beat transferred in cycle 11450, expected
11413"). No make target repeats these two runs, and the edited case is not
kept under ``tests/cases/``.

The partition is tested where it stands by the top's bench. Unit benches of
the partition (``tests/part``), the compute datapath (``tests/compute``) and
the acquisition control and register port (``tests/top``) were run at every
LANES from 1 to 8.
The register port's bench also checks the acknowledge three cycles after the
start, that a read returns the value of the cycle after the start, and a
reset in every cycle of a transfer. In release 1.1 it also models refusals
and bit 1. It writes a refusal and a clear back to back in both orders, draws
the status inputs at random before each of its 3,000 random transfers, and
fails unless more than 300 writes have been refused by their end. The
acquisition control's bench of release 1.1 checks bit 8 from ``s + 2`` to the
compute start. Both benches of release 1.1 pass on the patched units at every
LANES from 1 to 8, and fail on release 1.0's units at five lanes.

Refuse run
----------

The refuse run places writes at the edges that the interface specification
gives for refused writes (section Writes refused during a frame), at five
lanes. Around the refusals the run clears STATUS bit 1 and then reads STATUS
and the written register, so that both effects of a refusal show at the
port. The generator checks every planned outcome against the model and stops
if one differs. The case file covers 66,233 cycles. Of its seven frames (A to
G), six are streamed and compared beat for beat with the model, frame C up to
the reset in its readout. Frame D is abandoned at index 3 and streams
nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 20 24

   * - edge
     - write starts in
     - outcome
     - frames
   * - first strobe ``s`` of a frame, grid or table write
     - ``s - 1``
     - accepted
     - A
   * - 
     - ``s``
     - refused
     - C, and B with the strobe dropped (the index alone refuses)
   * - window end to compute start ``cs``, decided in each cycle from ``cs - 16`` to ``cs - 1``
     - ``cs - 18`` to ``cs - 3``
     - refused
     - A, B, C, E and G between them
   * - end ``e`` of the last compute (``e = cs + 3300`` at five lanes)
     - ``e - 2``
     - refused
     - B
   * - 
     - ``e - 1``
     - accepted
     - A
   * - 
     - ``e - 1``, the next frame's first strobe before it
     - refused
     - E
   * - start ``r0`` of a readout pass, GAIN write
     - ``r0 - 3``
     - accepted
     - F (readout-only pass), G
   * - 
     - ``r0 - 2``
     - refused
     - B
   * - last beat ``r1``, held by ``OP_HOLD``, GAIN write
     - ``r1 - 2``
     - refused
     - B
   * - 
     - ``r1 - 1``
     - accepted
     - A
   * - first cycle after reset, grid or table write
     - with a strobe in that cycle
     - refused
     - D
   * - 
     - with no strobe
     - accepted
     - E

The run also covers these cases:

* one refused write each to ELEM_X0, DIR[5] and TRANS[60] during frame A's
  first firing, and GAIN writes refused in readout, each read back unchanged
  with STATUS bit 1 set
* writes during a frame to GATE, PROBE_OFFSET, CTRL, DROP_COUNT, ID, GAIN
  outside readout and the unused addresses 0x00C, 0x03F, 0x0E0, 0x0FF, 0x140
  and 0x1E0, all accepted
* a refusal and a clear back to back, in both orders
* STATUS written with 0xFFFFFFFC, which leaves bit 1 set and the read-only
  bits as they were, and with 0x3, which clears bits 0 and 1
* STATUS sampled in ``s + 1`` and ``s + 2`` of 14 dropped strobes, showing
  the old and the advanced index, then DROP_COUNT read as 14
* a GAIN write refused and a PIX_DZ write accepted in readout after ``e``
  (frame C), then a reset during that readout
* frame D abandoned at index 3, where a table write is refused and a GAIN
  write accepted
* a refused write in flight when reset asserts in its acknowledge cycle,
  which is never acknowledged, with bit 1 clear after the reset
* ID read as 0x7F4D0002

The run needs ``e`` to the cycle, and the model holds ``c0`` at five lanes
only. At any other LANES the generator writes the other eleven runs and then
stops at this one with a message.

Not covered
-----------

These parts of release 1.1 are not checked by any run:

* A zero readout pass. Its branch in ``tfm_readout`` (``zero_q``) stays
  uncovered, as in release 1.0.
* The cycle from which a drop shows in STATUS bit 0. The bench masks bit 0
  where a read samples ``s + 1`` or ``s + 2`` of a dropped strobe.
* Refusals at LANES other than 5. The model holds ``c0`` at five lanes only,
  and the refuse run is not generated at other values.
* A refusal and a clear of bit 1 in the same cycle. It cannot be made at the
  register port, where transfers start four cycles apart, nor inside the
  register file, where one write has one address. The back-to-back cases are
  the nearest, and the refusal's priority in the RTL is not exercised.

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

The sweep on release 1.1's copy at commit ce02943 passed at every value with
the same figures. In release 1.1 its one-frame run writes the registers
before the first strobe, as the workload run does.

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

Release 1.1's bench passed both bars at the top, with 27 of 30 and 16 of 20
caught as in release 1.0 (section Runs of release 1.1). Its seven survivors
are the seven above, at the same places. The partition's sign-off still runs release 1.0's bench, and
release 1.1 leaves the partition's RTL as it is.

Runs of release 1.1
-------------------

These runs were made on the patched copy at commit ce02943, in the build
folder's ``eco/tree``. Sign-off's lock and gate-level checks were not run on
it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``make eco-tree`` (patches and case generator)
     - case files of all 12 runs, the refuse run's covering 66,233 cycles
   * - ``signoff run signoff/bomet_tfm_eco.toml --only design,bench``
     - PASS, 12 of 12 runs, ``bench_frame_cycles`` 86,138 (86,138 in release 1.0's sign-off at f396d8d)
   * - ``signoff run signoff/bomet_tfm_eco.toml --only coverage,mutants``
     - PASS, lines 100% (874 of 874), branches 99.48% (380 of 382), mutants 90% of all (27 of 30) and 80% of control (16 of 20)
   * - ``python3 -m pytest -q tests/test_model.py`` in the copy
     - 17 passed
   * - every run of the top's bench in the simulator
     - 12 of 12 pass
   * - register port and acquisition control benches in the simulator, LANES 1 to 8
     - pass on the patched units, fail on release 1.0's
   * - ``tests/lanes_sweep.py`` in the copy
     - 8 passed, 0 failed

The uncovered branch is the zero pass's, as in release 1.0. The whole
sign-off of release 1.1 gives the figures of record.

Release 1.3: strobe hold
------------------------

Release 1.3 adds ``CTRL.fire_hold`` (interface specification, section Strobe
hold). Its RTL change is ``eco/5-rtl.patch``, and three more patches carry the
model, the cases and the unit benches:

=====================  ==========================================================
patch                  contents
=====================  ==========================================================
``6-model.patch``      CTRL bit 2 and the hold in the model, ID 0x7F4D0003
``7-cases.patch``      the new run ``hold``, five model self-tests, and the
                       refuse run's ID check
``8-bench.patch``      the unit benches of the register file and the
                       acquisition control
=====================  ==========================================================

``make metal-tree`` applies all eight patches to a copy in
``build/metal/tree`` and writes the cases there. Release 1.3's bench has
thirteen runs, and sign-off takes twelve at most, so
``designs/bomet_tfm_metal.json`` lists the hold run and eleven of release
1.1's, and ``signoff/bomet_tfm_metal.toml`` runs those. ``make bench-metal``
runs the hold run and the twelfth, ``stall``, in the simulator, and CI runs it
on every landing. The top-level bench is unchanged. It
already drives ``fire`` in any cycle that a case file names, and the hold
shows at the ports through STATUS, DROP_COUNT, CTRL and the image.

The model keeps CTRL bits 0 and 2, and bit 1 reads 0. A cycle with ``fire``
high is no strobe when CTRL bit 2 stands at 1 in that cycle, counting a write
acknowledged in the cycle itself, so the edges of the interface
specification's table follow from the acknowledge in ``t + 3``. The model
lists such cycles apart from the strobes. They advance no index, start no
frame and take no part in a refusal, and reset clears the bit with the other
registers. The case files give them address 0xFFFE in their ``OP_FIRE``
commands, which the bench drives like any other.

Release 1.1's twelve runs keep their stimulus. The hold run is the last of
the generator's builders, whose order gives the seeds, so every run keeps its
seed, and the case files differ from release 1.1's only in expected read data. These are the ID
reads of ``registers`` (five) and ``refuse`` (one), and the CTRL read after
the write of 0xFFFFFFFC in ``registers``, which now returns 0x4.

``tests/test_model.py`` adds five tests to release 1.1's seventeen, worked by
hand from the specification:

* the setting edge: a strobe in ``t + 2`` is taken and ``fire`` in ``t + 3``
  is held, and a STATUS read from ``t + 4`` shows the strobe
* the clearing edge: ``t + 2`` held, ``t + 3`` taken as firing 0 with its
  window in the next pair 0
* a held frame: firing 1 held at its earliest cycle (5,393 for a first strobe
  in 16 at five lanes), STATUS and DROP_COUNT unchanged, a table write
  refused, and firing 1 taken after the clear in the same frame
* read-back of CTRL and ID, and a reset that clears the hold
* a held ``fire`` in every cycle of a table write, which is accepted

Hold run
--------

The hold run places ``fire`` against each CTRL write that sets or clears the
hold, at five lanes. Around the writes it reads STATUS, DROP_COUNT or CTRL,
so that each strobe taken or held shows at the port, and the generator stops
if a planned outcome differs from the model's. The case file covers 91,604
cycles with 85 strobes (18 accepted, 67 dropped), 202 cycles of ``fire``
under the hold and two resets after the power-on reset. Frames A to D and F
are streamed and compared beat for beat. Frame E is cut by reset while it is
held.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - case
     - ``fire`` high in
     - outcome
   * - setting write, one case per offset, in firing 0's window (frame A)
     - one of ``t - 3`` to ``t + 6``
     - a dropped strobe up to ``t + 2``, held from ``t + 3``
   * - clearing write, one case per offset (frame A)
     - one of ``t - 3`` to ``t + 6``
     - held up to ``t + 2``, a dropped strobe from ``t + 3``
   * - setting write at the first strobe of frame A
     - ``t + 2`` and ``t + 3``
     - firing 0 accepted, ``t + 3`` held, a table write from ``t + 4``
       refused by the index
   * - clearing write at firing 11's earliest accepted cycle (frame A)
     - ``t + 2`` and ``t + 3``
     - ``t + 2`` held, firing 11 accepted in ``t + 3``
   * - setting and clearing writes with ``fire`` in every cycle (frame F)
     - ``t - 2`` to ``t + 6``
     - five and four dropped strobes
   * - a second write of the value already held, setting and clearing
     - ``t - 1`` to ``t + 4``, and ``t``, ``t + 2``, ``t + 3``
     - all held, and three strobes
   * - CTRL written 0xFFFFFFFD before the first frame
     - ``t + 3`` and 16 more cycles
     - nothing taken, STATUS and DROP_COUNT 0, CTRL 0x5, a DIR write from
       ``t + 4`` accepted
   * - hold over part of frame B at index 7, set and cleared by
       read-modify-write of CTRL in firing 6's window
     - 64 cycles in a row, firing 7's earliest cycle and the cycles on
       either side, and eight more
     - firing 6 computed, index 7 and DROP_COUNT 5 throughout, a DIR write
       refused, firing 7 accepted in ``t + 3`` of the clearing write
   * - hold at index 15 (frame B)
     - firing 15's earliest cycle
     - no readout-only pass, STATUS shows index 15 and no activity, firing 15
       accepted after the clear
   * - hold from the cycle after frame C's firing 15, tables reloaded after
       its compute
     - every 400 cycles, and every cycle of the first 48 cycles of table
       writes
     - compute and readout run on, grid, DIR, TRANS and GAIN accepted, and
       frame D, started in ``t + 3`` of the clearing write, uses the new
       values
   * - reset with the hold set (frame E, index 4)
     - before the reset, and in the first cycle after it
     - CTRL reads 0x1 after reset, and the strobe there is firing 0 of frame
       F
   * - setting write cut by reset in its ``t + 2``
     - the first cycle after reset
     - CTRL reads 0x1, and the strobe is accepted
   * - CTRL written 0x0, 0x4, 0x6, 0x7, 0xFFFFFFFF, 0xFFFFFFFB, 0x2, 0x3, 0x5
       and 0x1 after the last readout
     - the acknowledge of each write that sets the hold
     - read back with bits 0 and 2 as written and bit 1 0, nothing taken

Each offset case reads STATUS from ``t + 4``, which shows the index of a
strobe up to ``t + 3``, then DROP_COUNT from ``t + 10``, clears STATUS bit 0
and reads STATUS again, so that every offset's outcome shows on its own. A
setting case also sends ``fire`` under the hold between the cases. ID is read
as 0x7F4D0003 at the start and at the end of the run.

The run needs no exact compute end. It was also generated at every LANES from
1 to 8 (71,947 to 301,323 cycles) and passed on the RTL built at each value.
The generator writes it ahead of the refuse run, so that it is written at any
LANES.

The design review (section Release 1.3 review) asks the hold run for three
cases, which are in it. Pulses under the hold in mid-frame and between frames
are checked through the index after the clear (R13-1), a CTRL write of
0xFFFFFFFD before the first frame holds every pulse (R13-3), and the hold is
set and cleared by read-modify-write inside a window with the beats compared
(R13-4).

Unit benches of release 1.3
---------------------------

The register port's bench connects ``fire_hold`` and models CTRL bit 2. It
checks ``fire_hold`` in every cycle of eight CTRL writes (the old value up to
``t + 2`` and the new one in the acknowledge), writes of the value already
held among them, and after each of its transfers. An eighth of its 3,000
random transfers now go to CTRL while the status inputs are drawn at random,
so that CTRL writes are seen never to be refused. ID is compared with 0x7F4D0003
rather than the package's constant, and the hold is set before each of the
four resets and checked low in reset.

The acquisition control's bench drives ``fire_hold``, and its model masks
``fire`` in the same cycle. The directed part sends 32 strobes under the hold
in a window and one after the release, none of which changes the index, the
dropped bit or the count. It then lowers the hold in the cycle after a masked
strobe, so that the next cycle's strobe is accepted with the held index and
computed with that element in the same frame. Six strobes in a row with the
hold rising at the fourth give three drops. The random part runs for 12
firing periods, toggles the hold about every 64 cycles with ``fire`` high in
one cycle of 30, and compares every output in every cycle (996 strobes masked
and 5 accepted at five lanes).

Both benches pass at every LANES from 1 to 8 in the simulator and at five
lanes in Verilator. Their ``.f`` files are unchanged.

Bad inputs of release 1.3
-------------------------

Each new check was seen to fail on a bad input. No make target repeats these
runs, and none of the edited files is kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result
   * - release 1.1's RTL (patch 1 only) with release 1.3's bench and cases
     - hold 16,482 errors, the first the ID; registers 6 and refuse 1; the
       other ten runs pass
   * - release 1.3's RTL with the hold reaching the acquisition control one
       cycle late (a register added in the top's wiring)
     - hold 3,154 errors, the first a STATUS read showing a strobe in
       ``t + 3`` of the setting write
   * - model with the hold's edge one cycle early, and one cycle late
     - 2 and 3 of the five new model tests fail, and the generator stops at
       the run's first edge ("fire at 702 held, planned a strobe"); the
       offset cases alone, written with the plan's checks off, fail on
       release 1.3's RTL with 4 errors each
   * - acquisition control with ``fire_hold`` tied low
     - "firing 3, expected 2" at the first masked strobe, then the bench's
       time-out
   * - acquisition control with ``fire_hold`` one cycle late
     - "firing 2, expected 3" where the hold falls, then the time-out
   * - register file with ``fire_hold`` one cycle late
     - 103 of 43,911 checks fail
   * - register file whose ``fire_hold`` keeps its value in reset
     - 20 checks fail ("fire_hold cleared in reset")
   * - package with release 1.1's ID
     - 1 check fails
   * - release 1.1's units
     - neither unit bench builds, because the port ``fire_hold`` is missing

Runs of release 1.3
-------------------

These runs were made on a copy with patches 1 to 8 applied, and the sign-off
runs on ``build/metal/tree`` after ``make metal-tree``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``make metal-tree``
     - case files of all 13 runs, the hold run's covering 91,604 cycles
   * - ``signoff run signoff/bomet_tfm_metal.toml --only lock,design,bench``
     - FAIL on design, "bench/runs: 13 runs (at most 12)"; lock PASS; bench
       PASS, 13 of 13 runs in Verilator, ``bench_frame_cycles`` 86,138
   * - ``signoff run signoff/bomet_tfm_metal.toml --only mutants``
     - PASS, 90% of all (27 of 30) and 80% of control (16 of 20), in 691 s.
       The seven survivors are release 1.1's, at the same places, and no
       mutant was drawn in the hold's logic, for which the bad inputs above
       stand in
   * - ``python3 -m pytest -q tests/test_model.py`` in the copy
     - 22 passed
   * - every run of the top's bench in the simulator
     - 13 of 13 pass (hold 91,624 cycles, 5,120 beats)
   * - hold run at LANES 1 to 8 in the simulator
     - 8 of 8 pass
   * - register port and acquisition control benches, LANES 1 to 8
     - pass on release 1.3's units
   * - ``tests/lanes_sweep.py`` in the copy
     - 8 passed, 0 failed, with the figures of the LANES sweep above

Sign-off allows a bench twelve runs at most, and the design description
listed thirteen when the runs above were made, so their design check failed
although every run passed. The description now leaves out ``stall``, which
``make bench-metal`` runs instead. Coverage, gate-level runs and the checks of
the layout were not run in this table; the release run gives them.

These parts of release 1.3 are not checked by any run:

* ``adc_en`` or ``adc_sync`` changed by the write that sets or clears the hold
  during a window (R13-4). The model has no ADC enable or SYNC, so the run
  keeps CTRL bits 0 and 1 at 1 and 0 until the last readout has ended.
* The transmitter's sequence after held pulses (R13-1). A held pulse leaves
  nothing at the ports, and the run checks only that the index stays and
  goes on after the clear.
* ``fire_hold`` after shift mode, which the interface specification leaves
  undefined until reset (R13-5).
* A readout held by ``img_ready`` while the hold is set, and the frame limit
  of a frame with a hold in it (R13-7). No frame of the hold run is measured.

Gating intent bench
-------------------

Release 1.4 gives many registers an enable for the cycles in which their value
is used, and synthesis turns those enables into clock gates. A gate that is
held open costs power and nothing else, because the register then reloads the
value it already holds, so the locked bench cannot see it. A second bench for
that stands beside the locked one. It runs the same testbench and case
files on the power tree's RTL, with assertions of the enables bound into the
RTL's modules and a stand-in for the kit's SRAM macros.

The assertions are in ``tests/power/gating_intent.sv``, one checker module per
RTL module, bound by module name so that every instance is checked (56
checkers in the top). Each says that a register group holds its value in
every cycle in which its enable is low, written with the RTL's own signals.
Checks of registers with an asynchronous reset are disabled while ``rst_n``
is low. The SRAM wrappers have no reset.

==============  =====================================================  ==========================================
unit            registers                                              enable
==============  =====================================================  ==========================================
SRAM wrappers   ``rdata`` of ``sram_256x64`` and ``sram_512x64``       ``read_q``
tfm_part        ``smp_pair_q``, ``smp_data_q``, ``smp_store_q``,       ``smp_valid``
                ``smp_index_q``
tfm_part        ``pix_tx_delay_q``, ``pix_tx_weight_q``,               ``pix_valid``
                ``pix_rx_delay_q``, ``pix_rx_weight_q``
filter bank     ``queue_count``                                        ``smp_valid || issue_done``
filter bank     ``first_channel``, ``first_sample``, ``first_store``,  ``issue_valid``
                ``first_index``
filter bank     the same four of the second stage                      ``first_valid``
filter bank     ``store_addr``, ``store_word``                         ``second_valid && second_store``
filter band     ``scaled_i``, ``scaled_q``                             ``step``
term pipe       ``weight_read``                                        ``pix_valid``
term pipe       ``sum_phase``, ``sum_last``                            ``window_active``
band sum        ``sum_i[b]``, ``sum_q[b]``                             ``band_valid[b] || psum_valid[b]``
accumulate      ``sum_i_q[p][b]``, ``sum_q_q[p][b]``                   ``psum_valid[p][b]``
readout         ``issue_word_q[0]``, ``[1]``, ``[2]``                  ``issue``, ``issue_q[0]``, ``issue_q[1]``
register port   ``write``, ``address``, ``data``                       ``reg_req``
register port   ``reg_rdata``                                          ``pending || reg_ack``
acquisition     ``strobe_gate``, ``strobe_offset``                     ``fire && !fire_hold``
==============  =====================================================  ==========================================

The SRAM read registers have a second check that does not rest on
``read_q``. A read presented in cycle ``c`` shows in ``rdata`` from ``c + 2``,
and ``rdata`` may change at no other time.

Stand-in SRAM
~~~~~~~~~~~~~

The kit's behavioural model changes ``A_DOUT`` only at a read, or at a write
with ``A_REN`` high, and holds it through idle cycles and plain writes. A read
register that loads in every cycle therefore reloads the same word, and a
reader that takes the word late still gets it. ``tests/power/sram_stand_in.sv``
defines both macros by their kit names and ports. It keeps the read word on
``A_DOUT`` for the cycle after the read alone and drives a new 64-bit
pseudo-random word in every other cycle. A read register that loads at any
other time then changes, which the checks above catch, and a reader that uses
the word too late gets noise, which the bench's image comparison catches.

With the kit's models in place of the stand-in, both SRAM cases below pass
all six runs, assertions included. This was run once by hand and is not a
make target.

Runs
~~~~

``make bench-intent`` runs the locked bench's workload, backpressure (seed
11), registers, refuse, hold and reset_compute runs with the plusargs of
``designs/bomet_tfm_power.json``. ``scripts/check_intent.py`` builds the file
list from that design file, replaces the macros' model files with the
stand-in and judges each run. A run passes when the bench's last line is
``BENCH PASS``, the simulator exits with 0, no assertion failed and every
checker module reports that it is bound. The checkers' summary lines (``gating
intent:``) follow the bench's last line, and only the first 20 failures are
printed in full.

With ``eco/9-rtl.patch`` at sha256
``bd3b969dcb80c83b8aa5f72358128b0e52803aea64294d118049e3f94db899b4``, every
run passed:

=============  ========  ============
run            cycles    time (s)
=============  ========  ============
workload       173,026   1.0
backpressure   178,091   1.0
registers      12,866    0.4
refuse         66,250    0.9
hold           91,624    1.1
reset_compute  107,490   0.9
=============  ========  ============

The other six runs of the design file (reset_acquire, reset_readout, early,
gate, saturate, geometry) and the stall run also passed with the checkers and
the stand-in, run by hand with the same files.

Gates held open
~~~~~~~~~~~~~~~

``make test-intent`` applies each case of ``tests/cases/intent_bad`` to a copy
of the power tree's RTL. Each case forces one enable to 1 and must make the
bench fail with the text in its ``expected.txt``. All 11 cases failed as
expected (``self-test of 11 cases passed``, 87 s in all).

==================  ===========================================  ============  ==========================
case                gate held open                               runs failed   first failure in workload
==================  ===========================================  ============  ==========================
sram_256x64_read    ``rdata`` of the element SRAM wrapper        6 of 6        cycle 2, ``a_read_hold``
sram_512x64_read    ``rdata`` of the image SRAM wrapper          6 of 6        cycle 2, ``a_read_hold``
part_pix            partition's ``pix_*_q``                      6 of 6        cycle 2767, ``a_pix_hold``
accumulate_capture  accumulate's ``sum_i_q``, ``sum_q_q``        5 of 6        cycle 2776, ``a_capture_hold``
part_smp            partition's ``smp_*_q``                      6 of 6        cycle 694, ``a_smp_hold``
filter_first        filter bank's first stage                    6 of 6        cycle 26, ``a_first_hold``
filter_store        ``store_addr``, ``store_word``               6 of 6        cycle 89, ``a_store_hold``
filter_scaled       filter band's ``scaled_*``                   6 of 6        cycle 92, ``a_scaled_hold``
term_sum            ``sum_phase``, ``sum_last``                  6 of 6        cycle 6050, ``a_sum_hold``
readout_issue_word  ``issue_word_q[0]``                          5 of 6        cycle 83545, ``a_word0_hold``
acq_strobe          ``strobe_gate``, ``strobe_offset``           4 of 6        none (backpressure: 685)
==================  ===========================================  ============  ==========================

The registers run has no compute or readout, so the accumulate and readout
cases pass it. GATE and PROBE_OFFSET stay the same from strobe to strobe in
the workload and hold runs, so acq_strobe fails only in the other four. Only
the element SRAM case also fails the bench's own checks (2,048 image beats in
error in the workload run), because the lanes read the element words over a
whole window. Every other case is caught by the assertions alone.

Some gates cannot be caught in RTL simulation, because the register would
load exactly the value that it holds in every cycle in which its enable is
low. Each of them was held open by hand in a copy of the RTL and passed all
six runs:

* ``queue_count``, whose enable is the condition for the count to change.
* The filter bank's second stage, ``issue_word_q[1]`` and ``[2]``, and
  ``weight_read``, whose inputs change only with the enable of the stage
  before, one cycle ahead of their own.
* ``sum_i`` and ``sum_q`` of the band sums, which are zero whenever the band
  has no products and its flag is low.
* ``reg_rdata``, which is zero whenever neither ``pending`` nor ``reg_ack`` is
  set.

The register port's ``write``, ``address`` and ``data`` could be caught, but
the locked bench changes ``reg_we``, ``reg_addr`` and ``reg_wdata`` only when a
transfer starts, so a gate held open there passes every run. The
corresponding checks are kept, and cases for these gates are not.

The checkers and the stand-in give no warning in Verilator's lint, with its
default warnings or with ``-Wall``. The default lint of the whole bench gives
two warnings, both outside them (a constant comparison in the geometry and the
clock's delay in the locked testbench). The bench was also built with
Verilator. Its workload and registers runs passed with no failure, and it
stopped at the first failure on the part_pix case, ``a_pix_hold`` at the same
clock edge as in the simulator (22,140 ns). Verilator runs the action block
before the checkers' cycle count is updated, so its message gives cycle 2766
for that edge. These were run by hand and are not make targets.

BOMET-TFM-2K (release 1.5)
--------------------------

The derivative BOMET-TFM-2K forms 2,048 pixels a band, 64 columns by 32
depth rows, and streams 2,048 beats a frame (specification, section
BOMET-TFM-2K). It is release 1.4 with four more patches:

=====================  ==========================================================
patch                  contents
=====================  ==========================================================
``10-rtl.patch``       the RTL, with four 1024x64 image SRAMs and ID 0x7F4D8001
``11-model.patch``     the image size as a parameter of the model
``12-cases.patch``     the derivative's cases, nine model tests, and the LANES
                       sweep at 2,048 pixels
``13-bench.patch``     2,048 beats a frame and the header checks
=====================  ==========================================================

``make 2k-tree`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/2k/tree``, applies patches 1 to 13 in order and runs the patched
generator there. The generator writes release 1.4's cases in ``tests/cases``
of the copy as before, and the derivative's in ``tests/cases/2k``. Every run
in this section was made with the patches and make files of commit 7d51467,
in a build folder of its own, unless the text names another run.

Model and cases
~~~~~~~~~~~~~~~

The model takes the pixel count, 1,024 or 2,048, and refuses any other
value. The columns, terms, windows, ID, readout and image words follow from
it. The module's constants keep release 1.4's values, so every call that
does not give the count behaves as before. Two figures of the schedule
depend on the size:

* The drain that the bench assumes after a stall is two cycles a pixel plus
  64, which is 4,160 cycles at 2,048 pixels.
* The frame limit. Release 1.4 rounds each firing's compute down, giving
  16 x (2,150 + floor(16,384 / LANES)). The derivative's requirement rounds
  the whole frame once, 34,400 + floor(524,288 / LANES). At five lanes this
  is 139,257 cycles, where rounding per firing would give 139,248.

The generator takes ``--pixels`` once or twice and writes both sizes by
default, with the same builders and seeds. The derivative's header carries
the frame size (2,048) in its address field, and its tag line and summary
name the size. Release 1.4's header leaves that field zero, so its files
stay as they were. The test ``test_release_cases_unchanged`` writes release
1.4's cases again at LANES 5 into a temporary folder and compares the
sha256 of each of the 52 files with release 1.4's. It then flips one beat
and deletes one file, and expects exactly those two to be reported. In our
run the copy's 52 release 1.4 files were also identical, byte for byte, to
those that ``make power-tree`` writes.

Each derivative case keeps the builder, seed and plan of its release 1.4
counterpart, and its grids keep all 64 columns in range unless the case
says otherwise:

==============  ==============================================================
run             in the derivative
==============  ==============================================================
workload        two frames as in release 1.4, with a fifth reflector at x 45
                and z 88 samples, which lies in columns 32 to 63
backpressure    as in release 1.4 (seed 11)
reset_acquire   as in release 1.4, with the fifth reflector
reset_compute   as in release 1.4, with the fifth reflector
reset_readout   as in release 1.4, with the fifth reflector
registers       as in release 1.4, with ID read as 0x7F4D8001
early           as in release 1.4, with the fifth reflector, and a
                readout-only pass of 2,048 beats
gate            frame A at gate 74, the largest that keeps the derivative's
                limit (78 in release 1.4), and frame B at gate 200 and probe
                offset 30, where 710 pixels fall below -256 (376)
saturate        173 pixel values pass the 16-bit range before saturation (169)
geometry        frame A as in release 1.4, then frames B and C with the grid
                at the ends of its range (below)
stall           ``img_ready`` low for 4,000 cycles from cycle 139,207, before
                the first frame's last beat
refuse          the edges of release 1.4 at the derivative's compute end
                ``e = cs + 6,577``, and ID read as 0x7F4D8001
hold            as in release 1.3, with ID read as 0x7F4D8001
==============  ==============================================================

Frames B and C of the geometry run are set up after frame A's compute and
readout. Frame B has PIX_X0 and PIX_DX both at 0x8000 and frame C both at
0x7FFF, which puts column 63 at -2,097,152 and 2,097,088 (Q.4), the ends of
the 22-bit range of ``x_pix``. The generator checks that every term is out
of range and every beat is zero. It also checks that a column coordinate of
21 bits, release 1.4's width, would wrap 464 terms of column 63 back into
range in each frame, so such an RTL shows in the beats. We made that RTL by
hand from the copy, with ``PIXEL_X_W`` one bit narrower. It failed the
geometry run with 32 errors, the first at pixel 63 of frame B, and passed
the workload run.

``tests/test_model.py`` adds nine tests to release 1.4's 22:

* the 64 by 32 grid at pixels 63, 64 and 2,047, and release 1.4's grid
  unchanged
* delays near the ends of the coordinate range, with the corner pixel of a
  wide grid just inside 256 samples, and every term out of range where
  column 63 lies at 2,097,088 or -2,097,152 or row 31 at 2,097,120
* readout with one row of gains for 64 pixels, and the 1,024 image words
  of a band
* a readout-only pass of 2,048 beats and the next frame's first beat
* the frame limit at every LANES from 1 to 8, and the largest gate at five
  lanes (74)
* the window spacing at one, five and eight lanes (34,872, 8,664 and 6,200
  cycles)
* the terms of the last window at every LANES, and the lane sums against
  the direct sum
* both sizes in one process, with 6,554 and 3,277 windows and both IDs
* release 1.4's cases written again and compared, as above

``python3 -m pytest -q`` in the copy's ``tests`` folder gave 31 passed in
24 s. ``make model-test-2k`` runs the same file.

LANES sweep at 2,048 pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/lanes_sweep.py --pixels 2048`` builds the derivative's RTL at each
LANES from 1 to 8 and runs one frame of 2,048 pixels against the model, with
the probe of section LANES sweep. At this size the probe follows 1,024 image
words a band with 10-bit addresses. Our run in the copy took 2.5 minutes in
Verilator with four jobs and passed at every value, with the 6-cycle return
and a readout tail of 8 cycles throughout:

=====  ========  ========  ======  ==========
LANES  frame     limit     margin  ``c0-cs``
=====  ========  ========  ======  ==========
1      557,954   558,688   734     27
2      295,802   296,544   742     19
3      208,499   209,162   663     17
4      164,726   165,472   746     15
5      138,608   139,257   649     15
6      121,076   121,781   705     15
7      108,656   109,298   642     15
8      99,188    99,936    748     13
=====  ========  ========  ======  ==========

Testbench of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``13-bench.patch`` sets the frame to 2,048 beats, so ``img_last`` is
checked on beat 2,048, and makes room for 32,768 expected beats. Before the
first cycle the bench now checks the case file's header. It prints a line
naming the file and ends with ``BENCH FAIL`` in these cases:

* the frame size is not 2,048, or the expected beats are not a whole number
  of frames, or they exceed 32,768
* LANES lies outside 1 to 8, or the frame limit is not
  34,400 + floor(524,288 / LANES)

The rest of the bench is release 1.4's.

``make bench-2k`` runs all 13 runs in the simulator on the copy's RTL with
the cases of ``tests/cases/2k``. Each passes when its last line is
``BENCH PASS``. Our run (``make 2k-tree bench-2k``, about a minute and a
half together) passed all 13:

=============  ========  ======  ======
run            cycles    beats   errors
=============  ========  ======  ======
workload       277,983   4,096   0
backpressure   287,144   4,096   0
reset_acquire  157,751   2,048   0
reset_compute  171,447   2,048   0
reset_readout  278,111   4,096   0
registers      16,143    0       0
early          236,699   4,096   0
gate           280,447   4,096   0
saturate       138,855   2,048   0
geometry       417,335   6,144   0
refuse         105,591   12,288  0
hold           144,101   10,240  0
stall          275,311   4,096   0
=============  ========  ======  ======

The workload's frames took 138,608 and 138,615 cycles at LANES 5, against
the limit of 139,257, so 642 cycles are left. Frame A of the gate run, at
the largest gate, took 139,205.

Sign-off takes twelve runs at most, so ``designs/bomet_tfm_2k.json`` lists
every run but ``stall``, as release 1.4's design file does. ``make
bench-2k`` runs ``stall`` in the simulator, and CI runs ``registers`` and
``stall`` through ``make bench-2k-ci``. Sign-off was not run for this
section.

Bad inputs of the derivative's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each header check was seen to fail on a bad input. These runs were made by
hand in the simulator, with the file list of ``make bench-2k`` and edited
copies of the workload case. No make target repeats them, and the edited
files are not kept. An unedited copy passed, as in the table above.

==========================================  ==============================================
header                                      bench's message before ``BENCH FAIL``
==========================================  ==============================================
release 1.4's workload case (size 0)        frames of 0 pixels and 2048 beats
size 1,024                                  frames of 1024 pixels and 4096 beats
4,095 expected beats                        frames of 2048 pixels and 4095 beats
34,816 expected beats (17 frames)           frames of 2048 pixels and 34816 beats
limit 139,248, rounded per firing           a frame limit of 139248 at LANES 5
LANES 4 with the limit of LANES 5           a frame limit of 139257 at LANES 4
LANES 9                                     a frame limit of 139257 at LANES 9
LANES 0                                     a frame limit of 139257 at LANES 0
==========================================  ==============================================

The simulator exits with 0 in each of these runs. They fail by their last
line, which is what ``make bench-2k`` judges.

Benches not adapted
~~~~~~~~~~~~~~~~~~~

Two benches of release 1.4 are not carried over to the derivative:

* The compute bench, ``tests/compute/tb_compute.sv``. It is written for
  1,024 pixels and instantiates ``sram_512x64``, which ``10-rtl.patch``
  deletes from the copy, so its part of ``tests/compute/run_lanes.sh``
  cannot build there. The geometry lane bench in the same folder does not
  depend on the image size. Run by hand on the copy, it passed (9,734 terms
  checked). The LANES sweep above stands in for the compute bench, with the
  terms, band sums and image SRAM slots at every LANES.
* The gating intent bench, ``tests/power``. Its stand-in defines only the
  256x64 and 512x64 macros, and a checker is bound to ``sram_512x64``, so
  it does not build against the derivative's 1024x64 wrapper. ``make
  bench-intent`` runs on release 1.4's copy only.

For the gating, the checks of both levels run the derivative's workload on
the synthesized netlists (``make check-gating-tfm_part_2k`` and ``make
check-gating-bomet_tfm_2k``), with a floor of 95% of registers behind a
gate. In the run recorded with commit 3305672 the workload passed on both
netlists (277,983 cycles, 4,096 beats), with 1,878 of 1,902 registers
behind a gate in the partition (98.7%) and 7,391 of 7,483 at the top
(98.8%). The equivalence proofs of the synthesized and final netlists of
both levels against the derivative's RTL were all equivalent in that run.
We did not repeat these runs. The gating check fails a gate that never
closes, but not an enable that is wider than its intent, which only the
intent bench looks for. The derivative has no check of that kind.

The register file's unit bench, ``tests/top/tb_regfile.sv``, compares ID
with 0x7F4D0003 and no patch changes it. Run by hand on the copy, it failed
1 of its 43,911 checks, the ID (read as 0x7F4D8001), and passed all
others. The acquisition control's unit bench and the partition's bench
(``tests/part/run.sh 5``) passed on the copy at five lanes, also by hand.
None of the unit benches is a make target, and none was run at other
LANES for the derivative.
