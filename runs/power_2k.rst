BOMET-TFM-2K power
==================

Sign-off's power check over the derivative's bench ``workload`` run at the
typical corner gives 128.94 mW for the block, partitions and ADC included,
against the host's budget of at most 149.0 mW. The figures come from the
sign-off runs with ``--record`` of ``tfm_part_2k`` (files of f54a4ed) and
``bomet_tfm_2k`` (files of 812e2fa, recorded at 953e80e), in the working
build; the tables by kind and unit are from ``scripts/power_breakdown.py``
on those runs' power reports (``make power-breakdown``, which the hand-off
carries).

==============================  =============  =============  =======
figure                          release 1.4    BOMET-TFM-2K   change
==============================  =============  =============  =======
whole block (``power_mw``)      113.54 mW      128.94 mW      +13.6%
each partition                  15.27 mW       17.00 mW       +11.3%
top's own cells, with the ADC   52.46 mW       60.93 mW       +16.1%
and image SRAMs
frame at five lanes             86,138         138,615        +60.9%
==============================  =============  =============  =======

The frame takes 61% longer, and a larger share of it is compute, in which the
partitions' lanes, the geometry engine and the accumulate work: the
workload's power rises by 14% where its energy a frame rises by 83%. The four
1024x64 take 3.24 mW as sign-off counts them (the plan's estimate: 2.90 mW
for their clock and enable pins, about 1.5 mW more than the 512x64).

Top by kind
-----------

======================  =======  ========  =========  =======  ========  ======
kind                      count  internal  switching  leakage  total mW   share
======================  =======  ========  =========  =======  ========  ======
partitions                    4     44.81      23.19     0.02     68.01   52.7%
registers                 7,539     16.63       2.54     0.01     19.18   14.9%
logic                    54,686      4.18      10.20     0.01     14.39   11.2%
ADC                           1      0.00       0.01    10.80     10.81    8.4%
clock tree                3,064      3.65       6.28     0.00      9.92    7.7%
clock gates               1,218      3.29       0.09     0.00      3.37    2.6%
SRAMs                         4      3.24       0.00     0.00      3.24    2.5%
total                   162,045     75.79      42.31    10.84    128.94  100.0%
======================  =======  ========  =========  =======  ========  ======

Top by unit, the largest
------------------------

========================  =======  ========
unit                        count  total mW
========================  =======  ========
u_part0..3                      4     68.01
u_compute.u_geometry       27,903     19.97
u_adc                           1     10.81
clock tree                  3,064      9.92
u_compute.u_accumulate      6,634      5.60
repair buffers             10,137      4.21
u_img0..3                   1,148      3.71
u_compute.u_term_issue      2,710      3.34
========================  =======  ========

Partition by kind
-----------------

======================  ======  ========
kind                     count  total mW
======================  ======  ========
registers                1,918      5.47
logic                   17,856      5.20
clock tree                 503      2.94
SRAMs                        4      2.02
clock gates                355      1.38
total                   41,376     17.00
======================  ======  ========

Not measured: glitch power (the activity comes from a run without cell
delays), and the ADC's 10.81 mW is the estimate of the team's ADC view.
