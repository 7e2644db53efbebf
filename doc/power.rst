BOMET-TFM power notes
=====================

Release 1.4 is a power recovery of release 1.3. Function, ports, clock and
targets stay as they are. Both levels are synthesized and laid out again with
clock gating and changes to the RTL that stop registers and SRAM pins from
toggling when their data is not used. The figure that counts is the power
that sign-off reports for the whole ``workload`` run of the bench at the
typical corner (``typ_1p20V_25C``, functional mode). Release 1.3 measured
175.6 mW, and release 1.4 must come down to at most 149.0 mW, 15% lower.

Every saving below is an estimate until release 1.4's sign-off measures it.

Release 1.3 baseline
--------------------

The baseline is the release 1.3 run at commit d8aca24 (run record Release
1.3, section Repeat beside the locked files): sign-off of ``tfm_part_spare``
(the partition) and ``bomet_tfm_metal`` (the top). Sign-off annotates the
activity of a simulation of the routed netlist in the workload run, without
cell delays, so glitch power is left out. Its figures:

==========================  ================  =================
figure                      ``bomet_tfm``     ``tfm_part``
==========================  ================  =================
power                       175.62 mW         22.84 mW
internal                    52.54 mW          16.28 mW
switching                   20.89 mW          6.56 mW
leakage                     10.82 mW          0.005 mW
clock (tree and gates)      17.29 mW          5.08 mW
sequential                  40.90 mW          9.97 mW
combinational               13.56 mW          5.18 mW
macros                      103.88 mW         2.61 mW
workload run                1,384,212 ns      1,378,836 ns
energy over the run         243,098 nJ        31,498 nJ
==========================  ================  =================

The top's internal, switching and leakage figures cover its own cells alone
(84.25 mW). Its total counts each of the four partitions with the 22.84 mW
of the partition's own run, the ADC macro ``rxadc16`` with the 10.8 mW that
its Liberty gives as leakage, and the four image SRAMs with the kit's typical
Liberty. The ADC figure rests on the ADC views that the project wrote, so it
is an estimate. The two runs ran different cases of the workload. The
partition's run took the release 1.0 case (registers written during the
first window, 172,354 cycles) and the top's took release 1.3's (registers
written before the first strobe, 173,026 cycles), which is the case that
release 1.4's sign-off runs.

The tables below are printed by ``scripts/power_breakdown.py`` from the two
sign-off folders of that run:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/tfm_part_spare
   python3 scripts/power_breakdown.py build/signoff/bomet_tfm_metal --partition build/signoff/tfm_part_spare

The script reads each level's instance power, checks that the rows add up to
sign-off's total within 0.5%, and finds the clock tree as the buffers and
inverters with input and output on the clock nets of the final DEF. At both
levels these are exactly the cells named ``clkbuf_*`` (1,247 at the top, 306
in the partition). A unit is the first part of an instance path, and the
compute unit of the top is split into its four engines. In the top's tables
each partition counts with its own run's figures.

Top, by kind of cell:

======================  =======  ========  =========  =======  ========  ======
kind                      count  internal  switching  leakage  total mW   share
======================  =======  ========  =========  =======  ========  ======
partitions                    4     65.12      26.23     0.02     91.37   52.0%
registers                 7,521     38.44       2.45     0.01     40.90   23.3%
clock tree                1,247      8.70       8.59     0.00     17.28    9.8%
logic                    63,350      3.72       9.84     0.01     13.56    7.7%
ADC                           1      0.00       0.01    10.80     10.81    6.2%
SRAMs                         4      1.68       0.00     0.00      1.69    1.0%
clock gates                   1      0.00       0.00     0.00      0.00    0.0%
fill, decap and diodes   77,991      0.00       0.00     0.00      0.00    0.0%
total                   150,119    117.67      47.12    10.83    175.62  100.0%
======================  =======  ========  =========  =======  ========  ======

Partition, by kind of cell:

======================  ======  ========  =========  =======  ========  ======
kind                     count  internal  switching  leakage  total mW   share
======================  ======  ========  =========  =======  ========  ======
registers                1,913      9.36       0.61     0.00      9.97   43.7%
logic                   18,863      1.53       3.65     0.00      5.18   22.7%
clock tree                 306      2.79       2.29     0.00      5.08   22.2%
SRAMs                        4      2.60       0.00     0.00      2.60   11.4%
clock gates                  1      0.00       0.00     0.00      0.00    0.0%
fill, decap and diodes  20,467      0.00       0.00     0.00      0.00    0.0%
total                   41,554     16.28       6.56     0.00     22.84  100.0%
======================  ======  ========  =========  =======  ========  ======

Top, by unit (``u_compute`` is the compute unit's own control: the firing
latch, the start sequence, the window counters and the geometry engine's
clock gate):

========================  =======  ========  =========  =======  ========  ======
unit                        count  internal  switching  leakage  total mW   share
========================  =======  ========  =========  =======  ========  ======
u_part0..3                      4     65.12      26.23     0.02     91.37   52.0%
clock tree                  1,247      8.70       8.59     0.00     17.28    9.8%
u_compute.u_geometry       27,697     10.89       5.49     0.00     16.38    9.3%
u_regs                      8,532     12.30       0.00     0.00     12.31    7.0%
u_adc                           1      0.00       0.01    10.80     10.81    6.2%
u_compute.u_accumulate      7,195      7.35       1.37     0.00      8.72    5.0%
u_compute.u_term_issue      3,717      4.00       0.85     0.00      4.84    2.8%
repair buffers             11,511      0.48       4.13     0.00      4.61    2.6%
u_compute.u_readout         6,360      3.81       0.01     0.00      3.82    2.2%
u_img0..3                   1,088      2.84       0.06     0.00      2.90    1.7%
u_dist                        418      0.74       0.10     0.00      0.83    0.5%
u_acq                         391      0.57       0.01     0.00      0.58    0.3%
u_compute                     396      0.45       0.11     0.00      0.56    0.3%
u_capture                      33      0.22       0.02     0.00      0.24    0.1%
hold buffers                  940      0.12       0.05     0.00      0.17    0.1%
logic remapped in repair    1,483      0.05       0.09     0.00      0.14    0.1%
u_reset                         2      0.02       0.00     0.00      0.02    0.0%
own logic                     133      0.00       0.01     0.00      0.01    0.0%
spare cells                   741      0.01       0.00     0.00      0.01    0.0%
port buffers                  171      0.00       0.00     0.00      0.00    0.0%
ECO cells                      67      0.00       0.00     0.00      0.00    0.0%
scan enable buffers             1      0.00       0.00     0.00      0.00    0.0%
fill, decap and diodes     77,991      0.00       0.00     0.00      0.00    0.0%
total                     150,119    117.67      47.12    10.83    175.62  100.0%
========================  =======  ========  =========  =======  ========  ======

Partition, by unit:

========================  ======  ========  =========  =======  ========  ======
unit                       count  internal  switching  leakage  total mW   share
========================  ======  ========  =========  =======  ========  ======
u_filter_bank              7,520      5.33       1.24     0.00      6.58   28.8%
clock tree                   306      2.79       2.29     0.00      5.08   22.2%
u_mem0..3                  1,199      3.77       0.12     0.00      3.89   17.0%
g_lane[0..4]               4,688      1.09       0.81     0.00      1.90    8.3%
u_band_sum                 1,561      1.16       0.39     0.00      1.54    6.8%
repair buffers             2,223      0.20       1.19     0.00      1.39    6.1%
u_term_pipe                1,992      1.11       0.17     0.00      1.28    5.6%
boundary registers           132      0.66       0.04     0.00      0.70    3.1%
own logic                    615      0.05       0.17     0.00      0.22    1.0%
port buffers                 285      0.04       0.08     0.00      0.12    0.5%
hold buffers                 218      0.07       0.03     0.00      0.10    0.4%
logic remapped in repair     138      0.01       0.03     0.00      0.04    0.2%
u_lane_gate                    1      0.00       0.00     0.00      0.00    0.0%
spare cells                  208      0.00       0.00     0.00      0.00    0.0%
fill, decap and diodes    20,467      0.00       0.00     0.00      0.00    0.0%
scan enable buffers            1      0.00       0.00     0.00      0.00    0.0%
total                     41,554     16.28       6.56     0.00     22.84  100.0%
========================  ======  ========  =========  =======  ========  ======

What the baseline shows:

* Registers and the clock tree take 118.4 mW of the 175.6 mW: 40.90 and
  17.29 mW at the top and 9.97 and 5.08 mW in each partition. Nearly all of
  it is clock power. A strength-1 register whose output never toggles still
  takes 5.39 uW (the median internal power of such registers, at both
  levels), and the main tree takes about 2.7 uW per sink (15.03 mW for 5,622
  sinks at the top, 4.80 mW for 1,742 in the partition, the gated clocks'
  own trees apart).
* The register file alone takes 12.31 mW. Its 2,274 registers hold tables,
  grid and gains that the host writes before the first strobe, and all but
  their clock is idle.
* Logic takes 13.56 mW at the top and 5.18 mW in each partition, mostly as
  switching of small cells. Of the logic cells outside the clock tree, 2,647
  at the top (2.75 mW) and 938 in each partition (0.86 mW) have a drive
  strength of 2 or more.
* The SRAMs take 1.69 mW at the top and 2.60 mW in each partition, 12.1 mW
  in all. The ADC's 10.8 mW (6.2%) is fixed for this release.

Clock gates and SRAM reads of release 1.3
-----------------------------------------

Release 1.3 has two clock gates, both instances of the ``clock_gate`` wrapper
on ``sg13g2_slgcp_1``:

* ``u_compute.u_geometry_gate`` stops the geometry engine's 1,853 registers
  outside compute. Its enable runs from the compute start until the last
  result group has left the engine, high 60.8% of the run.
* ``u_lane_gate`` stops the partition's 160 lane registers outside the lane
  windows, high 60.8% of the run.

No other gate exists. These two are the only ``clock_gate`` instances in the
RTL, and sign-off's instance lists hold exactly these two gate cells. The
kit bars both integrated clock gates: its typical Liberty marks
``sg13g2_lgcp_1`` ``dont_use`` and ``sg13g2_slgcp_1`` ``dont_use`` and
``dont_touch``, and the platform's ``DONT_USE_CELLS`` lists both. The
synthesis script (``tools/synth.tcl``) names ``sg13g2_lgcp_1`` in its
dont-use list and frees ``sg13g2_slgcp_1`` only for the wrapper, which it
keeps with ``set_dont_touch``. It asks for no clock gating, so none is
inferred.

The SRAM wrappers ``sram_256x64`` and ``sram_512x64`` register the macro's
read data with no enable, so their 64-bit read registers load every cycle:
256 registers in each partition and 256 at the top.

The kit's typical Liberty gives the energy of an access as the internal power
of ``A_CLK`` on its rising edge, by the state of ``A_MEN``, ``A_WEN`` and
``A_REN``. The tables are scalars with no slew or load index, so they hold at
any clock slew and load:

===============================  ========  ========  ============  ========
macro                            read      write     read + write  leakage
===============================  ========  ========  ============  ========
RM_IHPSG13_1P_256x64_c2_bm_bist  49.63 pJ  63.44 pJ  72.56 pJ      0.198 uW
RM_IHPSG13_1P_512x64_c2_bm_bist  68.90 pJ  80.02 pJ  91.42 pJ      0.396 uW
===============================  ========  ========  ============  ========

The enables' duty in sign-off's activity gives the access rates, and these
match the schedule (32 firings of 1,024 pixels and 256 samples):

==============  ===============  ================  =========================  ==============
SRAM            reads per cycle  writes per cycle  by the Liberty's energies  sign-off
==============  ===============  ================  =========================  ==============
element, each   0.190 (32,768)   0.0475 (8,192)    1.56 mW                    0.65 mW
image, each     0.101 (17,408)   0.0947 (16,384)   1.81 mW                    0.42 mW
==============  ===============  ================  =========================  ==============

Read back from sign-off's power, an element SRAM's 0.65 mW is 5.2 pJ a cycle,
or one read in about ten cycles, half the rate that its enables show. The
timer weighs each clock-pin table by the probability of its condition and
takes the enables as independent. A read (``A_MEN & !A_WEN & A_REN``) then
counts 0.238 x 0.953 x 0.190 = 0.043 times a cycle instead of 0.190, because
the wrapper's ``A_REN`` is ``A_MEN & !A_WEN``. ``scripts/sram_power.tcl``
repeats the timer on one macro with sign-off's activity of ``u_mem0`` and
``u_img0`` and gives sign-off's figures to the last digit (the command for
``u_mem0`` is shown, and ``u_img0`` takes the 512x64 Liberty and the top's
activity):

.. code-block:: text

   LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
     CELL=RM_IHPSG13_1P_256x64_c2_bm_bist INSTANCE=u_mem0.u_macro OUT=build/sram_power \
     ACTIVITY=build/signoff/tfm_part_spare/activity/activity.tcl \
     sta -no_init -no_splash -exit scripts/sram_power.tcl

   SRAM_POWER RM_IHPSG13_1P_256x64_c2_bm_bist u_mem0.u_macro clock_and_enables internal 0.3735 mW total 0.3737 mW
   SRAM_POWER RM_IHPSG13_1P_256x64_c2_bm_bist u_mem0.u_macro din_x1.0          internal 0.6499 mW total 0.6501 mW
   SRAM_POWER RM_IHPSG13_1P_256x64_c2_bm_bist u_mem0.u_macro din_x0.1          internal 0.4025 mW total 0.4027 mW
   SRAM_POWER RM_IHPSG13_1P_512x64_c2_bm_bist u_img0.u_macro clock_and_enables internal 0.3552 mW total 0.3556 mW
   SRAM_POWER RM_IHPSG13_1P_512x64_c2_bm_bist u_img0.u_macro din_x1.0          internal 0.4184 mW total 0.4188 mW

The clock and enable pins give 0.37 mW of the element SRAM's 0.65 mW and the
write data and address pins the rest, while the image SRAM's write data adds
only 0.06 mW to 0.36 mW. The goal is judged on sign-off's figure, so the plan
counts SRAM savings in sign-off's terms.

Workload and phases
-------------------

Release 1.3's workload case has two frames with ``img_ready`` high and every
strobe at its earliest accepted cycle. The registers are written before the
first strobe, in cycle 688. By the specification's timing at five lanes, a
firing's windows open 5,384 cycles apart, and a frame from its first strobe
to its last beat is 86,138 cycles:

====================================  ==========  ==============  ==================  =====
phase                                 per firing  per frame       whole run           share
====================================  ==========  ==============  ==================  =====
register writes, before the strobes                               688                 0.4%
acquisition window                    2,048       32,768          65,536              37.9%
window end to compute start           16          256             512                 0.3%
compute, start to release             3,317       53,072          106,144             61.3%
readout, during firing 15's compute               about 3,300     about 6,600         3.8%
====================================  ==========  ==============  ==================  =====

The run is 173,026 cycles. Compute holds ceil(16,384 / 5) = 3,277 lane
windows and 40 cycles up to the release. Readout follows the accumulator
through the compute of firing 15 and ends at most 40 cycles after its last
window, so it overlaps compute and adds nothing to the run. The activity of
sign-off agrees: the compute unit's busy flag is high 61.0% of the run, the
lane gate's enable 60.8% and readout 3.8%.

Sign-off's activity is one average over the run, so power can't be split by
time. The script splits it by the units that work in each phase: the sample
path, captures and filters in acquisition, geometry, term issue, term pipes,
lanes, band sums and accumulate in compute, and readout with its envelopes in
readout. The SRAMs serve two phases, and the clock trees, the register file
and the repair buffers serve all of them. For the whole block, with each
partition split as its own run:

=======================  =======  ========  =========  =======  ========  ======
phase                      count  internal  switching  leakage  total mW   share
=======================  =======  ========  =========  =======  ========  ======
acquisition               31,063     23.57       5.22    10.81     39.60   22.5%
compute                   72,361     38.06      13.31     0.01     51.38   29.3%
readout                    6,360      3.81       0.01     0.00      3.82    2.2%
acquisition and compute    4,796     15.08       0.46     0.00     15.54    8.9%
compute and readout        1,088      2.84       0.06     0.00      2.90    1.7%
every phase              200,663     34.31      28.06     0.01     62.38   35.5%
total                    316,331    117.67      47.12    10.83    175.62  100.0%
=======================  =======  ========  =========  =======  ========  ======

The acquisition row holds the ADC's 10.8 mW and the filters, which run on
every sample in or out of a window. Readout takes 3.82 mW although it works
in 3.8% of the run, nearly all of it the clock of its idle registers.

Plan
----

Basis of the estimates
~~~~~~~~~~~~~~~~~~~~~~

A register behind a gate takes clock power only in the cycles in which it
loads. For a group of registers that loads in a share ``r`` of the cycles,
the plan counts:

* registers: (1 - r) x 4.4 uW a bit, below the 5.39 uW of an idle register,
  since a quarter of the partition's registers take 4.4 uW or less,
* clock tree: (1 - r) x 2.7 uW a bit, the main tree's power per sink,
* each new gate: 3.0 uW, the internal power of the two gates of release 1.3,
  and 2.7 uW for its own sink on the tree,
* the D pins of gated registers: a gated register loses the enable
  multiplexer in front of it, so its D pin follows the source bus even while
  its clock is stopped. The timer on one ``sg13g2_sdfrbpq_1`` with the
  typical Liberty and an ideal 8 ns clock gives 5.66 uW with D still and
  6.74 uW with 0.25 D transitions a cycle, about 4.3 uW for each transition
  a cycle. The plan counts 4.66 mW for this, 2.3 mW of it in the filter
  state (576 bits a partition at about 0.25 transitions a cycle).

The load rates come from the design and the schedule above. Where a signal
in sign-off's activity gives the rate, its duty is used.

Clock gating from register enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.4 turns register enables into clock gates. A trial
synthesis of release 1.3's RTL with this gating, at least three bits a gate,
gave 176 gates for 869 of the partition's 1,897 register bits and 1,005 gates
for 4,572 of the top's 7,465. It left the partition's boundary registers (132), read registers (4 x
64), band sums (148), filter pipeline and store registers (284) and part of
the term pipe (48) ungated, because they load every cycle. At the top the
geometry engine's 1,853 registers stay behind their own gate.

Top, from the trial:

========================  ==========  =====  ======  ==============================================  =========  ========
unit                      gated bits  gates  r       load rate from                                  registers  tree
========================  ==========  =====  ======  ==============================================  =========  ========
u_regs                    2,192       515    0       168 register writes, before the first strobe    9.64 mW    5.92 mW
u_compute.u_readout       706         143    0.04    readout active 3.8% of the run                  2.98 mW    1.83 mW
u_compute.u_accumulate    674         136    0.2     band totals and word merges in compute          2.37 mW    1.46 mW
u_compute.u_term_issue    708         148    0.25    one term per element and pixel in compute       2.34 mW    1.43 mW
u_dist                    132         28     0.25    one pair per partition in four cycles           0.44 mW    0.27 mW
u_acq                     80          19     0.15    window offset and release counters              0.30 mW    0.18 mW
u_compute                 80          16     0.5     window counters in compute                      0.18 mW    0.11 mW
new gates                             1,005                                                          -3.02 mW   -2.71 mW
top                       4,572       1,005                                                          15.23 mW   8.48 mW
========================  ==========  =====  ======  ==============================================  =========  ========

Partition, from the trial, for each of the four:

========================  ==========  =====  ======  ==============================================  =========  ========
group                     gated bits  gates  r       load rate from                                  registers  tree
========================  ==========  =====  ======  ==============================================  =========  ========
filter state              576         116    0.125   each channel once in eight cycles               2.22 mW    1.36 mW
arrival queue             136         28     0.0625  each entry once in four pairs                   0.56 mW    0.34 mW
term pipe, per pixel      144         29     0.19    one read per pixel (``pix_valid``, 19.0%)       0.51 mW    0.31 mW
term pipe, window count   13          3      0.61    lane windows (60.8%)                            0.02 mW    0.01 mW
new gates                             176                                                            -0.53 mW   -0.48 mW
partition                 869         176                                                            2.79 mW    1.56 mW
========================  ==========  =====  ======  ==============================================  =========  ========

Gating inferred this way saves 15.23 + 4 x 2.79 - 4.66 = 21.7 mW in the
registers and 8.48 + 4 x 1.56 = 14.7 mW in the clock tree.

Further gates in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load every cycle get an enable in the RTL, so that synthesis
gates them too. The filters keep running on every sample, as the function
requires, since a filter must settle before a window opens. Lanes are already
gated, the geometry engine's gate already spans its issue, and the register
file's tables, the gains and readout's envelope registers are among the
enables above. The further gates, on the same basis with new gates at about
4.5 bits a gate as in the trial:

=========================================  =======  ====  =================================  =======  =======
registers                                  bits     r     load rate from                     gates    saving
=========================================  =======  ====  =================================  =======  =======
element read registers, after a read       4 x 256  0.19  reads (``A_REN``, 19.0%)           4 x 57   4.59 mW
accumulate capture sums, on band valid     576      0.30  ``psum_valid`` (30.4%)             128      2.12 mW
filter pipeline stages, on a valid sample  4 x 198  0.50  ``first_valid`` (50.0%)            4 x 44   1.81 mW
boundary pixel terms, on ``pix_valid``     4 x 96   0.19  ``pix_valid`` (19.0%)              4 x 21   1.73 mW
image read registers, after a read         256      0.10  reads (``A_REN``, 10.1%)           57       1.31 mW
store word and address, on a write         4 x 72   0.19  ``store_we`` (4 x 4.75%)           4 x 16   1.29 mW
band sum outputs, in compute               4 x 144  0.61  ``sum_active`` (60.8%)             4 x 32   0.87 mW
term pipe pair weights, on ``pix_valid``   4 x 40   0.19  ``pix_valid`` (19.0%)              4 x 9    0.71 mW
boundary samples, on ``smp_valid``         4 x 34   0.25  ``smp_valid`` (25.0%)              4 x 8    0.54 mW
=========================================  =======  ====  =================================  =======  =======

With the store word held between writes, each element SRAM's write data
toggles only on writes. ``scripts/sram_power.tcl`` with a tenth of the write
data's toggles (``din_x0.1`` above) gives 0.40 mW instead of 0.65 mW a macro,
3.96 mW for the 16 element SRAMs. The store word's own D pins keep toggling with the filters'
outputs (0.26 mW).

Measures
~~~~~~~~

In order of saving:

===  ==============================  ====================  =======  ======================  ====================  ======================
no.  measure                         units                 saving   timing                  area                  test
===  ==============================  ====================  =======  ======================  ====================  ======================
1    clock gating inferred from      all but the geometry  21.7 mW  enable setup at the     enable multiplexers   gates with their test
     register enables, registers     engine and lanes               gate, a tree level      go, 1,709 gates       enable on ``scan_en``
     (15.23 + 4 x 2.79 - 4.66)                                      ahead of its registers
2    clock tree built after          both levels           14.7 mW  new skew between gated  a tree behind each    none
     gating, each gate beside its                                   and ungated registers   gate, more tree
     registers (8.48 + 4 x 1.56)                                                            cells
3    read registers loaded the       ``u_mem0..3``,        5.9 mW   none                    4 x 57 + 57 gates     equivalence needs the
     cycle after a read              ``u_img0..3``                                                                read condition
     (4 x 1.15 + 1.31)
4    gates by valid and by phase     ``u_accumulate``,     5.5 mW   enables from            128 + 4 x 85 gates    bench runs of the
     (2.12 + 1.81 + 0.87 + 0.71)     ``u_filter_bank``,             registered valid bits                         RTL patch
                                     ``u_band_sum``,
                                     ``u_term_pipe``
5    store word and SRAM write       ``u_filter_bank``,    4.3 mW   none                    4 x 16 gates          bench runs
     data held between writes        ``u_mem0..3``
     (write data toggles counted:
     a quarter of release 1.3's)
6    boundary registers loaded on    partition boundary    2.3 mW   enable from the port,   4 x 29 gates          bench runs
     their valid (1.73 + 0.54)                                      inside share
7    downsizing after routing        logic of drive 2 or   not      0.1 ns kept on every    smaller cells         none
     where slack allows (1.5 mW)     more                  taken    touched path
8    SRAM accesses only where used   ``u_img0..3``         not      none                    a few cells           bench runs
     (0.1 mW)                                              taken
9    operands held where results     ``u_geometry``,       0        none                    a few cells           bench runs
     are not used                    filters, lanes
sum                                                        54.3 mW
===  ==============================  ====================  =======  ======================  ====================  ======================

The sum brings the estimate to 175.6 - 54.3 = 121.3 mW, 27.7 mW under the
goal of 149.0 mW. The goal needs 26.6 mW, so it holds if the estimates fall
short by as much as half. Measures 1 and 2 alone give 36.4 mW. The sum takes
the design review's corrections (section Release 1.4 review, R14-3 and
R14-4): measure 5 at the write data toggles that workload runs of both
releases' RTL counted, and measures 7 and 8 out of the sum, as they are not
built in release 1.4. The partition
comes to about 15.2 mW from 22.84 mW and the top's own cells to about 58.2 mW
from 84.25 mW. The ADC's 10.8 mW stays.

The measures in more detail:

* Measure 1. Each enable must arrive at its gate, which sits one tree level
  ahead of its registers. The trial's timing estimate keeps 0.78 ns (top) and
  0.86 ns (partition) to spare, as without gating. The enable multiplexers go,
  and the top's trial fell from 61,100 to 52,886 cells (release 1.3's
  synthesis had 61,236). The partition's trial came to 16,243 cells and
  608,205 um2 (17,739 cells in release 1.3). Synthesis maps register enables
  onto ``sg13g2_lgcp_1``, and the layout swaps each for ``sg13g2_slgcp_1``
  with its test enable on ``scan_en``, as it swaps the flops, so every gated
  register shifts in shift mode. ``scan_en`` then needs a buffer tree to 1,709
  more pins. Synthesis keeps ``sg13g2_slgcp_1`` for the ``clock_gate``
  wrapper alone, because it would take the test enable for a second enable
  term. The equivalence proof must map each gate back to its register enable.
* Measure 2. The tree ends at the gates, so sign-off's checks of gated
  clocks apply to every gate, and paths between gated and ungated registers
  see new skew. The clock tree section below gives the tree's power before
  and after.
* Measure 3. By the kit's model the macro's output changes only at a read,
  so the gated read register holds in every cycle the word that release
  1.3's reloaded. Only the equivalence proof needs the read condition, since
  it takes the macro's output as a free input. The bench of the gating
  intent runs with SRAM stand-ins whose output holds the read word for the
  cycle after the read alone (Verification notes, section Gating intent bench). The
  register is still unknown until the first read, as before.
* Measure 4. The band sums must still load zeros once when compute ends, so
  that ``psum_i`` and ``psum_q`` are zero while ``psum_valid`` is low.
* Measure 6. The enable starts at the partition's input port, so it must meet
  the gate's setup within the inside share of 4.56 ns (Partition port
  budgets, section Budgets), less the gate's lead over its registers. The
  top's share is untouched.
* Measure 7 would take a quarter of the power of the logic cells of drive 2
  or more (2.75 mW at the top and 4 x 0.86 mW), a rate not measured on this
  design. It is not taken in release 1.4: the top's worst path keeps less
  than the 0.1 ns that the rule below asks of every touched path, and the
  goal is met without it. No cell on a path with less than 0.2 ns of setup slack at the slow
  corner is touched, and every touched path keeps 0.1 ns. The top's worst
  path (+0.076 ns, the register port's read) and the partition's (+0.454
  ns) stay as they are.
* Measure 8 would save the image SRAM reads of each frame's first firing,
  whose old word is not used (1,024 of 17,408 reads per SRAM). It is not
  taken: the accumulator still reads every word in the first firing. The element SRAMs
  read nothing unused in the workload. By the reference model every term of
  its grid lies in the window and in range.
* Measure 9 counts nothing. The filters' multipliers change only with a
  valid sample, the lanes' operands only after a read and the CORDIC's only
  inside its gated span, and no term of the workload is out of range. The
  changes are still made where they cost nothing, for other workloads.

Clock tree
~~~~~~~~~~

The clock tree is built after the gates are placed, each gate beside its
registers. The estimate below took the tree to end at the gates, each gate
driving its registers directly. The tree builder instead gives each gate a
small tree of its own (an inverter at the gate and one or more beside its
registers), and balances the gated branches against the rest, so the top's
tree grows from 1,247 cells to about 3,000 and the mean clock arrival at the
top's registers moves from 2.116 to 2.497 ns at the slow corner (design
review, R14-1). Before and after, with every measure above, as estimated:

===========  =================  ========================  ===========================
level        release 1.3        release 1.4, estimated    sinks on the main tree
===========  =================  ========================  ===========================
top          17.29 mW           about 7.6 mW              5,622 to about 1,400
partition    5.08 mW            about 2.5 mW              1,742 to about 400
all levels   37.6 mW            about 17.7 mW
===========  =================  ========================  ===========================

Sign-off's clock figure counts the gates as well, about 3.6 mW at the top
and 1.1 mW in each partition after the change.

Open points
~~~~~~~~~~~

* The load rates of the gated groups are estimates from the design. Each
  gate's real enable rate comes with release 1.4's activity.
* The D-pin allowance rests on one register in the timer and estimated
  toggle rates of the source buses.
* The tree's power after gating is estimated by its sinks, with the wire of
  gated clock nets counted at the rate of their gates.
* The trial synthesis is not release 1.4's synthesis. Its gate count and
  register split change with the RTL changes above.
* The partition's baseline ran the release 1.0 workload case. Release 1.4's
  sign-off runs release 1.3's case at both levels.
* Sign-off undercounts SRAM access energy (section Clock gates and SRAM
  reads of release 1.3), and glitch power is outside every figure here.

Result
------

Release 1.4's sign-off (the record runs of ``tfm_part_power`` and
``bomet_tfm_power``, run record Release 1.4 power recovery) gives 113.54 mW
over the workload run at the typical corner, 35.3% below release 1.3's
175.62 mW and 35.5 mW under the goal of 149.0 mW. Each partition draws
15.27 mW (goal of its own: at most 16.0 mW) and the top's own cells with the
ADC and the image SRAMs 52.46 mW.

==================  ===========  ===========
kind                release 1.3  release 1.4
==================  ===========  ===========
partitions (4)      91.37 mW     61.08 mW
top's registers     40.90 mW     15.77 mW
top's clock tree    17.28 mW     8.64 mW
top's clock gates   0            3.14 mW
top's logic         13.56 mW     12.40 mW
ADC (estimate)      10.81 mW     10.81 mW
image SRAMs         1.69 mW      1.69 mW
total               175.62 mW    113.54 mW
==================  ===========  ===========

Inferred gating alone (measures 1 and 2, a trial on release 1.3's RTL) saved
41.96 mW against the plan's 36.4 mW, and the RTL patch (measures 3 to 6)
20.12 mW more against the plan's 18.0 mW. The clock tree did not end at the
gates as estimated: the top's tree grew from 1,247 to 3,066 cells, and the
clock trees with their gates came to 27.59 mW, not the estimated 17.7 mW.
The registers gave more than estimated, since almost every register of both
levels is now behind a gate (98.7% in the partition, 98.8% at the top; gating
check, Project checks, section Clock gating). The run record gives the
tables by unit and the timing before and after.

The patched units ``tfm_band_sum``, ``tfm_term_pipe``, ``tfm_accumulate``,
``tfm_acq_ctrl``, ``tfm_readout`` and ``tfm_regfile`` were also proved equal
at their outputs to their release 1.3 forms, by model checking a miter of
the two (SymbiYosys), once by hand outside the repository, at LANES 1 to 8
where the unit has it, and the register file under the port's rule that a
request holds until its acknowledge. ``tfm_filter_bank`` did not finish in
30 minutes, and it, the SRAM wrappers and the partition's boundary registers
rest on the bench runs and the gating-intent bench.
