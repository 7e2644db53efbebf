BOMET-TFM integration notes
===========================

These notes are for the chip team that places ``bomet_tfm`` in the flaw
detector ASIC. The block is a hard macro with its own power grid and its own
clock tree, and it holds the analog team's ADC macro ``rxadc16``.

Hand-off views
--------------

``make handoff`` builds every view from the committed files into
``build/handoff/``:

===================================  =====================================================
file                                 contents
===================================  =====================================================
``bomet_tfm.gds``                    layout, with the partition's GDS merged and the ADC a
                                     black box (cell ``rxadc16`` without contents)
``bomet_tfm.lef``                    abstract of the block, pins and obstructions
``bomet_tfm_<corner>.lib``           timing view per corner, each written in a session of
                                     its own
``bomet_tfm.v``                      routed netlist, with the partitions as instances
``tfm_part.v``                       the partition's routed netlist
``bomet_tfm_<corner>.spef``          extracted parasitics of the top, per corner
``tfm_part_<corner>.spef``           extracted parasitics of the partition, per corner
``bomet_tfm.sdc``, ``_shift.sdc``    constraints of the func and shift modes
``rxadc16.lef``, ``rxadc16_*.lib``   the ADC views that the project wrote (estimates)
``budgets.rst``                      the partition's port budget sheet
===================================  =====================================================

The corners are ``slow_1p08V_125C`` (max RC), ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (min RC).

Placement and supplies
----------------------

* The block's signal pins are on its north edge (clock, reset, register port,
  strobe, image stream, scan). The ADC's analog inputs ``ain[15:0]`` and its
  ``AVDD`` and ``AVSS`` pins are on the south edge, under the macro, which
  abuts that edge. Each ``ain`` pin lies 1 um east of the ADC pin that it
  feeds, joined to it by a Metal4 wire. The south edge must face the analog
  pads.
* Signals use Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2, and the
  ``VDD`` and ``VSS`` pins are the ends of the TopMetal2 straps on the west and
  east edges, where the chip's core ring meets the block.
* ``AVDD`` and ``AVSS`` are separate nets that run on TopMetal2 and TopMetal1
  from their pins to the macro. They must not join the digital supplies. The
  macro draws 9 mA from ``AVDD``.
* The static drop budget of 2.5% on ``VDD`` and ``VSS`` is shared: 1.5% in
  each partition and 1.0% in the top, measured from the block's pins. The
  chip's grid must hold its own drop to the block's pins outside that.

Clock, reset and modes
----------------------

* One clock, ``clk``, at 8.0 ns in the func mode and 20.0 ns in the shift
  mode. The tree inside the block starts at the ``clk`` pin. Its insertion
  delay is in the block's timing views.
* ``rst_n`` is asynchronous and is synchronized inside the block. The block
  leaves reset at the second rising clock edge after ``rst_n`` rises.
* ``scan_en`` selects the shift mode. There are twelve chains: ``scan_in`` and
  ``scan_out`` bits 2p and 2p+1 run through partition p, and bits 8 to 11
  through the top's own logic. The chains need no lockup latches, as there is
  one clock.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers:

============================  =========  ==========
ports                         input      output
============================  =========  ==========
``reg_*``                     3.6 ns     3.6 ns
``fire``                      3.2 ns
``img_ready`` / ``img_*``     4.0 ns     4.0 ns
``scan_*`` (shift mode)       8.0 ns     8.0 ns
============================  =========  ==========

Every port is driven or loaded as ``sg13g2_buf_4`` with 20 fF in the
constraints.

Caveats
-------

* The ADC's views were written by the project from the analog team's figures:
  data valid 3.4 ns after ``CLK`` at the slow corner, 1.8 ns setup on ``EN``
  and ``SYNC``, 0.4 ns internal clock insertion. With no earliest output
  change given, the views take 0 ns, and hold at the capture registers is
  closed against that. Every figure that rests on these views is an estimate
  until the analog team's own views replace them.
* The kit's SRAM views give the read data pins a maximum capacitance that no
  load meets. Sign-off lists those pins (``[[timing.macro_pin]]``), and the
  constraints hold them to the SDC's limits.
* The SDC files take the port budgets from the mean clock arrival through the
  sign-off command's helper (``/opt/signoff/sdc.tcl``), so they need that
  helper, or its ``at_mean_arrival`` procedure replaced, in another flow.
* ``CTRL.adc_sync`` and ``CTRL.adc_en`` must not change while a firing
  acquires, and the angle tables, grid and gains must be written between
  frames (interface specification, section Where requests meet).
