Partition port budgets
======================

Every port of ``tfm_part`` is registered at the boundary, inside the
partition, and the top drives and captures it with registers of its own. A
path between the levels is therefore one register-to-register path in one
cycle, and that cycle is split into an outside share, which the top spends,
and an inside share, which the partition spends. The partition's constraints
carry the outside share as its input and output delays. Both shares are
counted from the mean clock arrival at the partition's registers, as every
port budget of the project is.

The figures below are the func mode at 8.0 ns, the slow corner and 5% derate.
The inside share is what is left of the period after the outside share and
the 0.24 ns setup uncertainty.

Budgets
-------

=============  ===================================================  =========  =======  ======
group          ports                                                direction  outside  inside
=============  ===================================================  =========  =======  ======
samples        ``smp_valid smp_pair smp_data smp_store smp_index``  in         3.2 ns   4.56 ns
pixel terms    ``pix_valid pix_tx_* pix_rx_*``                      in         3.2 ns   4.56 ns
band sums      ``psum_valid psum_i psum_q``                         out        3.2 ns   4.56 ns
reset          ``rst_n``                                            in         4.0 ns   3.76 ns
scan           ``scan_in scan_out``                                 in, out    4.0 ns   3.76 ns
scan enable    ``scan_en``                                          in         held     held
=============  ===================================================  =========  =======  ======

The minimum delay of every input and output is 0 ns. The partition must
therefore hold its inputs for the hold time and uncertainty on its own, and
its outputs may not change before its own clock edge. Functional ports keep
these budgets in the shift mode.

The sign-off configuration of the partition states the same figures as its
port limits, so a constraint file that drifts from this sheet fails there.

Samples and pixel terms
-----------------------

The split starts from 3.2 ns outside, the figure of the implementation
plan, checked against what each side has to do. Outside, the top's sample and term
registers in the spine drive a wire across the 40 um channel and along the
partition's pin edge:

* clock-to-output of the top's register, about 0.45 ns
* a repeated wire of up to about 1.2 mm on Metal3 to Metal5, about 1.0 ns
* skew between the top's registers and the partition's mean arrival, up to
  0.3 ns, which is what the sign-off clock rule allows at port registers

That is about 1.75 ns, so 3.2 ns leaves the top 1.45 ns. Inside, the input
buffer, at most about 150 um of wire to the boundary register and its setup
come to about 0.45 ns against 4.56 ns. The larger margin stays outside,
because the top's routes are long and pass through the crowded band beside
the image SRAMs, while the boundary registers sit in the column next to the
pin edge.

The return delay of six cycles from the top's term register to its capture
register rests on these paths closing in one cycle each. No register stage may
be added between the levels to buy time.

Band sums
---------

Outside, the 148 sum bits cross the channel to the top's capture registers:
about 1.0 ns of repeated wire, 0.2 ns of setup and 0.3 ns of skew, so 3.2 ns
leaves 1.7 ns. Inside, the output register's clock-to-output, the output
buffer and the wire to the pin take about 0.75 ns of the 4.56 ns.

Reset
-----

``rst_n`` of the partition comes from the top's ``reset_sync`` and is the
asynchronous reset of every partition register that has one, so the timer
checks its recovery and removal against ``clk``. Both sides hold a large
tree:

* outside, the synchronizer's clock-to-output and its scan OR gate, about
  0.65 ns, then the top's reset tree over about 6,400 registers and the four
  partition pins, about 1.5 ns, and the long routes to the partitions, about
  1.0 ns
* inside, the tree over about 1,450 reset pins, about 1.0 ns, and the
  recovery time, about 0.2 ns

The outside comes to about 3.15 ns, so it gets 4.0 ns, and the inside keeps
3.76 ns for about 1.2 ns of work.

Scan
----

In the shift mode at 20.0 ns the top gives each chain 8.0 ns at its own
``scan_in`` and ``scan_out`` ports, which the tester is expected to meet. The
route from the north edge to a partition's pins is up to about 2 mm, budgeted
at 2.0 ns, so the partition sees 10.0 ns outside and keeps 9.76 ns for
the way to the first and from the last register of each chain.

In the func mode the chains carry no data, but the scan flops' scan inputs
are timed there too. The top gives its scan ports 2.0 ns, and the partition
sees 4.0 ns outside.

``scan_en`` is held by case analysis in both modes, 0 in func and 1 in shift,
so no mode times its change. The layout must still give it a buffer tree.

=========  ==========  ================  ================
mode       period      top scan ports    partition scan
=========  ==========  ================  ================
func       8.0 ns      2.0 ns in, out    4.0 ns in, out
shift      20.0 ns     8.0 ns in, out    10.0 ns in, out
=========  ==========  ================  ================

Top-level ports
---------------

For reference, the top's own budgets in the func mode are those of the
requirements: the register port 3.6 ns in and out, ``fire`` 3.2 ns in, and the
image stream 4.0 ns out with ``img_ready`` 4.0 ns in. Every top port is driven
by an ``sg13g2_buf_4`` and loaded with 20 fF. ``rst_n`` is asynchronous and
bounded to 4.0 ns from the port to the two synchronizer flops, and ``ain`` is
analog and untimed.

Caveats
-------

* The wire and tree delays above are estimates from the cell library and the
  floorplan, not from a routed layout. Flat timing across both levels, with
  extracted parasitics, is the check that counts.
* The partition's timing views, not this sheet, time the top. A partition
  that spends less than its inside share gives the rest to the top.
* The scan budgets assume a tester that meets 8.0 ns at the top's pins; no
  tester figure is given in the requirements.
