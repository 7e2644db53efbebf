BOMET-TFM integration notes
===========================

These notes are for the chip team that places ``bomet_tfm`` in the flaw
detector ASIC. Release 1.4 is the current release of BOMET-TFM (section Release 1.4), and release 1.5 is the 2,048-pixel derivative BOMET-TFM-2K (section BOMET-TFM-2K). The block is one hard macro with its own power grid and clock
tree. It holds the analog team's ADC macro ``rxadc16`` at its south edge and
four copies of the partition ``tfm_part``.

Unless a line names another run, the figures come from the final run at
commit f396d8d: the flow at f396d8d for the layout of both levels, and the
whole sign-off at f396d8d of each level. Figures read off the layout were
taken by ``scripts/interface_figures.tcl`` on the top's final DEF, with the
flow's extracted parasitics of each corner.

Release 1.1
-----------

Release 1.1 changes the register file alone, as an ECO on the release 1.0
top (ECO notes). For the chip's software, ID reads 0x7F4D0002, and writes
to the pixel grid, DIR and TRANS are refused while STATUS shows a frame in
progress, and writes to GAIN while it shows reading out. A refused write is
acknowledged as usual, changes nothing and sets STATUS bit 1 (interface
specification, section Writes refused during a frame). Software therefore
writes the tables between frames, and reads STATUS bit 1 after it.

The outline, pins, power grid, clock tree and the partition are release
1.0's, and so are the figures below unless a line names release 1.1. The
ECO adds 92 cells beside the register file and routes 185 nets again, so
release 1.1's GDS, netlist, timing views, SPEF and SDC replace release
1.0's; ``make handoff`` writes them. Scan chain 11 is one flop longer
(1,867). The top's worst setup slack in sign-off is +0.081 ns in release
1.1, against +0.117 ns, on a path to the same register through the
register file's read mux.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of both levels and changes
no function, pin, outline or clock tree, so a later fix can be made in metal
alone. Each spare group holds a scan flop with reset, a multiplexer, an XOR,
two NAND2, two NOR2, two inverters and a buffer, with every input tied
through one of the group's three tie cells and every output open. The top
holds 57 groups and each partition 16, so the block carries 121 groups (1,573
cells). Every cell and net of a spare is named ``spare_g*``. The hand-off's
spare maps list each spare with its place in its own level, and the
partition's map holds for each of the four instances in that instance's
orientation. A metal-only change cuts a spare's input from its tie net and
joins the new nets; the tie cells stay. The implementation plan (section
Spare cells) gives the distances that a change can rely on.

Release 1.2's GDS, netlists, timing views, SPEF and SDC replace release
1.1's, and ``make handoff`` writes them with both spare maps.

Release 1.3
-----------

Release 1.3 adds the strobe hold, ``CTRL.fire_hold`` (bit 2), as a
metal-only change on release 1.2's top: 16 spare cells of the top are wired
in on Metal1 to Metal3 and their vias, and every cell, the base layers and
the masks from Via3 up stay as release 1.2 drew them (ECO notes, section
Release 1.3). The partition is release 1.2's. ID reads 0x7F4D0003.
Release 1.3's top GDS, netlist, timing views, SPEF and SDC replace release
1.2's, and ``make handoff`` writes them with the partition's spare map and
the top's, in which a column marks the spares now used.

BOMET-TFM-2K
------------

BOMET-TFM-2K, release 1.5, is the derivative for the wide-aperture probe holder. It forms
a 2,048-pixel image, 64 columns by 32 depth rows per band, in four 1024x64
image SRAMs, and keeps release 1.4's ADC, partitions, element memories,
clock, modes, ports, port budgets and power measures (specification, section
BOMET-TFM-2K). For software, ID reads 0x7F4D8001, and the image stream
carries 2,048 beats a frame in pixel order (pixel P at column P mod 64 and
depth row P div 64). Every other register, address and write rule is
release 1.4's. A frame takes at most 16 x (2,150 + 32,768 / LANES) cycles,
139,257 at the five lanes built, and the bench's workload frame takes
138,615.

For the chip's floorplan, the derivative is a block of its own, with its own
views (``make handoff``):

==========================  ===================================================
item                        derivative, flow at 812e2fa
==========================  ===================================================
die                         3,174.24 x 2,409.72 um, 7.649 mm2, 1.317:1
partitions                  release 1.4's corners, each 866.88 x 1,084.86 um
                            (three rows taller), 40 um channels
ADC macro ``u_adc``         (1,312.32, 0) to (1,862.32, 800.00) um, R0
image SRAMs                 ``u_img0`` R90 and ``u_img1`` R270 on the south
                            edge either side of the ADC, ``u_img2`` and
                            ``u_img3`` upright under the north edge
signal pins, north edge     x = 877.44 to 2,297.28 um, over the spine
analog inputs, south edge   x = 1,438.57 to 1,738.57 um, under the ADC
``AVDD``, ``AVSS``          south edge, 1,332.32 to 1,352.32 and 1,822.32 to
                            1,842.32 um, TopMetal1 and TopMetal2
VDD and VSS straps          60 of each on each of the west and east edges,
                            TopMetal2, 4.0 um wide, 40 um apart
==========================  ===================================================

The ports, their names, layers and budgets are release 1.4's; only their
places along the north edge follow the wider spine. The south edge must face
the analog pads, as before.

For the chip's budgets:

* Power over the bench's workload run at the typical corner is 128.94 mW in
  sign-off (release 1.4: 113.54 mW), within the block's budget of 149.0 mW:
  17.00 mW in each partition and 60.93 mW in the top's own cells with the
  image SRAMs and the ADC's 10.8 mW (an estimate from the team's ADC view).
  Glitch power is outside the figure.
* The insertion delay, the mean clock arrival at the top's registers, is
  2.254 ns at the slow corner and 1.048 ns at the fast one, within release
  1.4's 2.392 and 1.126 ns; the partition's own is 1.216 and 0.521 ns. The
  port budgets count from that mean, as before.
* Each image SRAM's clock pin is driven by a buffer of its own from a net
  higher in the tree, so that the SRAM is clocked ahead of its read
  registers: on the routed top ``u_img0`` at 1.600 ns against its read
  registers' 2.415 to 2.497 ns at the slow corner, ``u_img1`` at 1.330 ns
  (2.334 to 2.504), ``u_img2`` and ``u_img3`` at 1.530 ns (2.310 to
  2.497). This is inside the block and asks nothing of the chip.
* Static IR drop in the block is 0.228% of VDD at the worst (the top's share
  is 1.0%), and AVDD/AVSS drop 0.009 mV.
* Every flop but the reset synchronizer's is on a scan chain: 951 and 951 on
  each partition's chains and 1,870, 1,870, 1,870 and 1,871 on the top's
  chains 8 to 11.
* Spares follow release 1.2's rules: 56 groups at the top and 16 in each
  partition.

Figures come from the derivative's sign-off runs recorded at f54a4ed
(partition) and 953e80e (top), the floorplan check and the project's checks on
the same layouts (flow at 812e2fa).

Release 1.4
-----------

Release 1.4 recovers power with release 1.3's function, registers, ports,
pin places, outline and timing targets. Both levels are synthesized and laid
out anew from release 1.3's RTL with ``eco/9-rtl.patch``: synthesis turns
register enables into clock gates (the scan gate ``sg13g2_slgcp_1``, open in
shift mode), and more registers load only with valid data (power notes).
ID still reads 0x7F4D0003, and software sees no change. Release 1.4's GDS,
LEF, netlists, timing views, SPEF, SDC and both spare maps replace release
1.3's, and ``make handoff`` writes them with each level's power breakdown.

For the chip's budgets:

* Power over the bench's workload run at the typical corner is 113.54 mW in
  sign-off (release 1.3: 175.6 mW): 15.27 mW in each partition, 52.46 mW in
  the top's own cells with the image SRAMs and the ADC's 10.8 mW (an
  estimate from the team's ADC view). Glitch power is outside the figure.
* The clock tree ends in 1,212 clock gates at the top and 355 in each
  partition, each with a small tree of its own, so the block's insertion
  delay grows: the mean clock arrival at the top's registers is 2.392 ns
  at the slow corner and 1.126 ns at the fast one (release 1.3: 2.107 and
  0.942 ns), and the partition's own is 1.295 and 0.527 ns (1.171 and
  0.482 ns). The chip's tree must be balanced for release 1.4's figures.
  The port budgets count from that mean, as before.
* Every flop but the reset synchronizer's is on a scan chain, the strobe
  hold register among them: 950 and 951 flops on each partition's two
  chains and 1,866, 1,867, 1,867 and 1,867 on the top's chains 8 to 11. One
  load of the longest chain takes 1,867 shift cycles.
* Spares follow release 1.2's rules: 60 groups at the top and 15 in each
  partition, laid in before detailed routing, every cell within 250 um of a
  group (233.7 um at the worst at the top, 240.8 um in the partition).

Strobe hold
-----------

Software finds the hold by reading ID: 0x7F4D0003 or later has it, and
0x7F4D0002 (releases 1.1 and 1.2) has not. The hold lets the host reload the
tables between frames without racing the pulser, whose next strobe would
otherwise lock the tables for a whole frame:

#. Read CTRL and write it back with bit 2 set, bit 1 at 0 and bits 31:3 at
   0, so that ``adc_en`` keeps its value and no SYNC pulse is sent. From the
   write's acknowledge on, ``fire`` is ignored.
#. Read STATUS. A strobe that came before the acknowledge shows there: if
   bits 7:4 are not 0, a frame has started and its tables stay locked until
   it ends. Wait until bits 7:4 read 0 and bits 8 and 9 are low.
#. Write the grid, DIR, TRANS and GAIN, and read STATUS bit 1 to see that no
   write was refused.
#. Clear bit 2 the same way. A strobe in the clearing write's acknowledge
   cycle is the first that counts.

A pulse under the hold is lost to the block: it advances no firing index and
is neither accepted nor dropped. The pulser must therefore hold its element
sequence with the hold, and go on from the element that STATUS bits 7:4
show. A driver written for release 1.1 or 1.2 that writes ones into CTRL
bits 31:3 (0xFFFFFFFF, say) now sets the hold, and every strobe after it is
ignored until bit 2 is written with 0: such drivers must be checked before
they run on release 1.3.

Outline and pins
----------------

A band of 113.40 um along the north edge, above the upper partitions,
brings the die to 1.313:1 (implementation plan, section Floorplan). The
table below is read off the final layout.

==========================  ==============================================
item                        final run, flow at f396d8d
==========================  ==============================================
die                         3,020.16 x 2,300.44 um, 6.948 mm2, 1.313:1
signal pins, north edge     x = 877.44 to 2,143.20 um, over the spine
analog inputs, south edge   x = 1,361.29 to 1,661.29 um, under the ADC
ADC macro ``u_adc``         (1,235.04, 0) to (1,785.04, 800.00) um, R0
VDD straps, west and east   57 on each edge, y = 31.78 to 2,275.78 um
VSS straps, west and east   58 on each edge, y = 11.78 to 2,295.78 um
==========================  ==============================================

The abstract step obstructs every layer that the block uses over its whole
outline, so the chip routes nothing across it.

=========================  =====  ===========  ================  ==============================
port                       count  edge         layers            place along the edge, um
=========================  =====  ===========  ================  ==============================
``clk``                    1      north        Metal2            1,480.80
``rst_n``                  1      north        Metal2            1,027.20
``reg_req``, ``reg_we``    1, 1   north        Metal2            1,860.96 and 1,945.92
``reg_addr``               12     north        Metal2, Metal4    1,702.56 to 1,947.36
``reg_wdata``              32     north        Metal2, Metal4    1,813.44 to 2,143.20
``reg_ack``                1      north        Metal2            1,901.28
``reg_rdata``              32     north        Metal2, Metal4    1,970.40 to 2,130.24
``fire``                   1      north        Metal2            1,765.92
``img_ready``              1      north        Metal4            953.76
``img_valid``              1      north        Metal2            953.76
``img_last``               1      north        Metal2            930.72
``img_data``               64     north        Metal2, Metal4    877.44 to 989.76
``scan_en``                1      north        Metal2            1,359.84
``scan_in``                12     north        Metal2, Metal4    901.92 to 2,141.76
``scan_out``               12     north        Metal2, Metal4    903.36 to 2,138.88
``ain``                    16     south        Metal4            1,361.29 to 1,661.29, 20 um apart
``AVDD``                   1      south        TopMetal1, 2      1,255.04 to 1,275.04
``AVSS``                   1      south        TopMetal1, 2      1,745.04 to 1,765.04
``VDD``                    57     west, east   TopMetal2         4.0 um wide, 40 um apart
``VSS``                    58     west, east   TopMetal2         4.0 um wide, 40 um apart
=========================  =====  ===========  ================  ==============================

The south edge must face the analog pads. Each ``ain`` pin lies 1 um east of
the ADC pin that it feeds and is joined to it by a Metal4 wire, so the chip
takes each analog input straight from its pad to the pin.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal2 straps, 4.0 um wide at a 40 um pitch, with
the two nets 20 um apart. Each strap crosses the die from the west edge to
the east edge, and its pins are its last few microns at both ends. The chip's
core ring or grid must join every strap end on both edges.

* Inside the block, TopMetal1 straps (3.2 um at 50.4 um) cover the spine,
  the channels between the partitions and the north band, and join the
  Metal1 rails. The partitions' TopMetal1 straps are their supply pins and
  join the TopMetal2 straps where these cross them. The SRAMs get Metal5
  straps over their Metal4 pins.
* Sign-off solved the static drop with every strap end held at the ideal
  supply (228 VDD and 232 VSS pin shapes). A chip grid that feeds only one
  edge has not been analysed.

The static drop limit on ``VDD`` and ``VSS`` is 2.5%, and the two levels'
drops add:

=========================  =======  =============  =============  ======================
share                      budget   VDD measured   VSS measured   run
=========================  =======  =============  =============  ======================
partition                  1.5%     0.039%         0.065%         sign-off, f396d8d
top                        1.0%     0.282%         0.255%         sign-off, f396d8d
both levels                2.5%     0.321%         0.320%
left to the chip's grid    0%       2.179%         2.180%
=========================  =======  =============  =============  ======================

The budget gives the whole 2.5% to the block, so it leaves the chip's grid
no share between its supply and the block's pins. The measured drops leave
2.18% on ``VDD`` and on ``VSS``, but a chip grid may count on that only once
the shares are restated in the specification.

``AVDD`` and ``AVSS`` enter at the south edge under the ADC, on TopMetal1 and
TopMetal2 at once, with pins 20 um wide. Each runs as a 20 um strap straight
up to the macro's pin at its south edge. They are nets of their own that join
only ``u_adc`` and their ports, and they touch no shape of the digital grid
(ADC keep-out check on the final DEF of the final run at f396d8d). The chip
must bring them from the analog supply and keep them apart from ``VDD`` and
``VSS``.

===================================  ===============================  ===============
figure                               value                            source
===================================  ===============================  ===============
ADC current, each net                9 mA                             ADC view
limit at the macro's 20 um pin       300 mA (15 mA per um)            ADC view
drop from the block's pin            0.009 mV, against 24 mV (2%)     analog supply
                                                                      check, f396d8d
===================================  ===============================  ===============

ADC macro and keep-out
----------------------

``u_adc`` abuts the centre of the south edge, R0, inside a 30 um ring of
placement blockage. No grid or signal wire crosses the macro except the nets
that end on its own pins. On the final layout the nearest cell lies 30.24 um
from the macro's outline, and the ADC keep-out check finds no digital wire,
via, port or grid shape over it (final run at f396d8d). The chip's own
wiring stays off the macro, since the block's abstract obstructs its whole
outline.

Clock
-----

``clk`` enters at the north edge, x = 1,480.80 um on Metal2, and one tree
runs from that pin. The ADC's ``CLK`` pin, the image SRAMs, the partitions'
``clk`` pins and every top flop are its sinks. The tree allows for the ADC's
0.4 ns internal insertion delay and for the partition's own tree, both taken
from their timing views. Each image SRAM is clocked one level up the tree,
ahead of its read registers (implementation plan, section Memories).

The insertion delay is the mean clock arrival at the top's registers, as
the whole sign-off at f396d8d measures it. The spread comes from the layout
session on the flow's extraction, which puts the slow mean 0.01 ns higher
(2.115 ns).

========  =============  ===========================  ===================
corner    mean arrival   spread over 7,468 registers  port registers' skew
========  =============  ===========================  ===================
slow      2.107 ns       1.652 to 2.399 ns            0.083 ns
typical   1.368 ns       not measured                 0.044 ns
fast      0.942 ns       0.771 to 1.114 ns            0.033 ns
========  =============  ===========================  ===================

No port register lies more than 0.5 ns from the mean (206 registers), and
the chip's tree builder takes the mean as the pin's insertion delay. The
partition's timing views carry its own tree as the clock pin's clock tree
path, and the top's views come from the same abstract step, but the top's
were not read for these notes.

Reset
-----

``rst_n`` enters at the north edge, x = 1,027.20 um on Metal2. It asserts
asynchronously and releases through the two-flop synchronizer ``u_reset``, so
the logic leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. The constraints bound the path from the pin to the two flops to
4.0 ns and check no hold on it, so its release needs no timing against
``clk``. The synchronized reset is the asynchronous reset of every top flop
and of the partitions. With ``scan_en`` high it is held inactive, and the two
synchronizer flops are on no chain.

Scan
----

There are twelve chains, all shifted at 20.0 ns (50 MHz) with ``scan_en``
high. The chains need no lockup latches, as there is one clock.

=========  ========================================  ============
chains     ports                                     flops each
=========  ========================================  ============
0, 1       ``scan_in[1:0]``, ``scan_out[1:0]``       948, 949
2 to 7     bits 2p and 2p+1 for partition p          948, 949
8 to 10    ``scan_in[10:8]``, ``scan_out[10:8]``     1,865
11         ``scan_in[11]``, ``scan_out[11]``         1,866 (1,867 in release 1.1)
=========  ========================================  ============

The lengths are those of the scan shift check on the final layouts of the
final run at f396d8d, which saw every chain repeat its stream after exactly
its length. Release 1.3's hold register is on no chain: it is a spare flop
with its scan enable tied low, which captures its own input in shift mode
too. After a scan load its value, and with it the strobe register's
capture while ``fire`` is high, is unknown, so a test program holds
``fire`` low in capture cycles and resets the block before functional use. One load of the longest chain takes 1,866 shift cycles, 37.3 us
at 50 MHz. ``scan_en`` is held by case analysis in each mode, so no mode
times its change. It must have settled before the first clock edge of the
new mode.

Port budgets
------------

Each budget is the chip's share of the period, counted from the mean clock
arrival at the block's port registers (see Clock). An input may reach its pin
as late as its budget after that arrival. An output reaches its pin early
enough to leave its budget before the next such arrival. Every minimum delay
is 0 ns, so the chip must hold its inputs until the block's mean clock
arrival, and the block's outputs may change from that arrival on.

============================  ==========  =========  =========
ports                         mode        input      output
============================  ==========  =========  =========
``reg_*``                     func        3.6 ns     3.6 ns
``fire``                      func        3.2 ns
``img_ready`` / ``img_*``     func        4.0 ns     4.0 ns
``scan_in`` / ``scan_out``    func        2.0 ns     2.0 ns
``scan_in`` / ``scan_out``    shift       8.0 ns     8.0 ns
``rst_n``                     both        4.0 ns
``ain``                       both        untimed
============================  ==========  =========  =========

The functional ports keep their func budgets in the shift mode. The figure of
``rst_n`` is the largest delay from its pin to the two synchronizer flops,
not a budget against the clock, and ``ain`` is analog. The budgets assume the
chip's side as the constraints state it:

* every input driven by an ``sg13g2_buf_4``
* every output loaded with 20 fF
* 0.24 ns of setup and 0.05 ns of hold uncertainty, and 5% derate on cells
  and wires

A weaker driver or a larger load comes out of the chip's share.

Hand-off views
--------------

``make handoff`` builds release 1.1's views from the final databases of the
ECO's top and the partition into ``build/handoff/``, and ``make handoff
RELEASE=1.0`` release 1.0's into ``build/handoff_1.0/``, once the port
timing, mode constraints and LEF pin checks have passed (Hand-off views,
section Checks):

===================================  =====================================================
file                                 contents
===================================  =====================================================
``bomet_tfm.gds``                    layout, with the partition's GDS merged and the ADC a
                                     black box (cell ``rxadc16`` without contents)
``bomet_tfm.lef``                    abstract of the block: pins, obstructions and antenna
                                     figures
``bomet_tfm_<corner>.lib``           timing view per corner, each written in a session of
                                     its own from the func constraints without
                                     ``set_driving_cell``
``bomet_tfm.v``, ``tfm_part.v``      routed netlists of both levels, with the partitions
                                     as instances and without fill and decap
``bomet_tfm_<corner>.spef``          extracted parasitics of the top, per corner
``tfm_part_<corner>.spef``           extracted parasitics of the partition, per corner
``bomet_tfm_func.sdc``,              constraints of the func and shift modes, as the timer
``bomet_tfm_shift.sdc``              holds them after the clock tree
``rxadc16_estimates/``               the ADC's LEF, its Liberty at the three corners and
                                     its behavioural model (``rxadc16.sv``), all written
                                     by the project and all estimates
``budgets.rst``                      the partition's port budget sheet
``handoff.rst``                      the note Hand-off views
``MANIFEST.txt``                     commit, date, check verdicts and checksums
===================================  =====================================================

The corners are ``slow_1p08V_125C`` (max RC), ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (min RC).

Figures that rest on the ADC's views
------------------------------------

The ADC's views were written by the project from the analog team's figures:
data valid 3.4 ns after ``CLK`` at the slow corner, 1.8 ns setup on ``EN``
and ``SYNC``, 0.4 ns internal clock insertion. With no earliest output change
given, the views take 0 ns. Every figure below rests on them and is an
estimate until the analog team's own views replace them:

* the ADC interface's slack, setup +3.283 ns at the slow corner and hold
  +0.115 ns at the fast corner (implementation plan, section Known risks,
  closed), and the hold cells on the capture bits
* the tree's balance at the ADC, which uses the 0.4 ns insertion
* the macro's outline, pin places and obstructions, and with them the
  ``ain``, ``AVDD`` and ``AVSS`` pins, the ring and the keep-out check
* the 9 mA on ``AVDD`` and ``AVSS``, and the current density and drop figures
  above
* the ADC's share of the 175.7 mW power figure (whole sign-off at
  f396d8d), which counts only what its timing view gives
* DRC and LVS, which treat the ADC as a black box

Other caveats
-------------

* The kit's SRAM views give the read data pins a maximum capacitance that no
  load meets. Sign-off lists those pins (``[[timing.macro_pin]]``), and the
  constraints hold them to the SDC's limits.
* The project's SDC files take the port budgets from the mean clock arrival
  through the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``).
  The hand-off's mode SDCs name the register nearest that mean as each
  delay's ``-reference_pin`` instead, so they need neither that file nor any
  file of the build machine (Hand-off views, section Timing views).
* ``CTRL.adc_sync`` and ``CTRL.adc_en`` must not change while a firing
  acquires, and the angle tables, grid and gains must be written between
  frames (interface specification, section Where requests meet).
