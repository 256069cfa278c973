Integration notes
=================

``clarion_corr`` is delivered as one flat hard block in sky130hd. The die is
about 3,400 by 1,710 um with the long side east to west, and its final size
follows from the first synthesis, as doc/plan.rst derives it. Signals use met1
to met4 inside the block, and power uses met4 and met5. Coordinates below are
die coordinates in um, with the origin at the southwest corner.

Ports
-----

Every input is assumed to be driven like sky130_fd_sc_hd__buf_4, and every
output to load at most 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - group
     - ports
     - place
     - timing
   * - samples
     - ``smp_clk``, ``smp_data[7:0]``, ``smp_valid``
     - west edge, y from 1,200 to 1,650
     - launched on the smp_clk rising edge, input delay 0 to 12.2 ns from the
       clock pin
   * - host stream in
     - ``host_rx_data[31:0]``, ``host_rx_valid``, ``host_rx_ready``
     - south edge, x from 60 to 580
     - host_clk, input delay 0 to 10 ns and output delay 0 to 9 ns from the
       mean clock arrival
   * - host stream out
     - ``host_tx_data[31:0]``, ``host_tx_valid``, ``host_tx_ready``
     - south edge, x from 60 to 580
     - as the stream in
   * - host clock
     - ``host_clk``
     - south edge, about x = 310, among the host ports
     -
   * - clock, reset and stop control
     - ``core_clk``, ``core_rst_n``, ``smp_rst_n``, ``host_rst_n``,
       ``core_stop_req``, ``core_stop_ack``, ``smp_stop_req``,
       ``smp_stop_ack``
     - west edge at the southwest corner, y from 20 to 200
     - asynchronous, see below
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west edge above the control group, y from 200 to 400
     - shift mode, 0 to 20 ns from the scan_clk pin
   * - scan clock
     - ``scan_clk``
     - south edge, x = 1,383, in the channel between u_imem and u_dmem
     - shift mode only

A stream word moves on a rising host_clk edge where both valid and ready are
high. The packet format and the registers are in doc/interface.rst.

The stop acknowledges leave flops on the raw domain clocks, so the requester
reads them through its own synchronizer. The resets and stop requests may
change at any time.

Clocks
------

=========== ========================== ========== ================================
clock       entry point                frequency  behaviour
=========== ========================== ========== ================================
core_clk    southwest corner           75 MHz     from the chip PLL, gated at the
                                                  block root, stops during
                                                  duty-cycled tracking
smp_clk     west edge, about y = 1,410 32.736 MHz from the ADC, asynchronous,
                                                  stops when the front end
                                                  powers down
host_clk    south edge, about x = 310  50 MHz     fabric clock, asynchronous,
                                                  always runs while the block is
                                                  powered
scan_clk    south edge, x = 1,383      20 MHz     from a test pin, scan shift
                                                  only
=========== ========================== ========== ================================

The trees inside the block are built for at most 4.0 ns of insertion delay on
core_clk and 3.0 ns on the other clocks at ss, so a chip tree can balance
against those figures. They are targets until the first clock tree is built.
In shift mode (``test_mode`` 1, ``scan_en`` 1) scan_clk drives every flop, and
the functional clock pins are ignored.

Stop and reset protocol
-----------------------

core_clk and smp_clk may each be stopped. The requester of a stop follows
these steps:

1. Raise ``core_stop_req`` (or ``smp_stop_req``) with the clock running.
2. Keep the clock running until the acknowledge rises, at most four clock
   cycles later. The domain then holds every flop as it was.
3. Stop the clock. It may stop with a short or a long last pulse.
4. To restart, start the clock and wait until it is stable.
5. Withdraw the request. The first edge behind the block's gate is a full
   pulse, and the acknowledge falls at the fourth edge.

The two domains may be stopped in either order. A core stop longer than about
125 us, less the lag of the slowest channel, lets the sample buffers overrun
and leaves a declared gap.

Each reset asserts asynchronously and is released inside the block through a
synchronizer on its own domain's clock. The requester follows three rules:

* Hold every reset asserted for at least 125 ns.
* To restart a stopped domain with reset, assert its reset while the domain is
  stopped, release it, then withdraw the stop request. The domain runs within
  8 of its own cycles (6, or 7 when the request just misses an edge).
* Hold all three resets inactive during scan shift.

A reset of one domain alone clears that domain only. The effect on the ports
of each reset is given in doc/interface.rst. No port accepts a transfer while
the logic behind it, or its peer across a crossing, is in reset or stopped.

Power
-----

The block has one supply, VDD and VSS, at 1.80 V nominal. The SRAM macros are
tied to it inside the block.

* met1 rails run under the cell rows.
* met4 straps run north to south, 1.6 um wide at a 54.28 um pitch for each
  net, over the cell areas.
* met5 straps run east to west across the whole block, 3.2 um wide at a
  54.4 um pitch for each net, VDD and VSS interleaved. They cross the macros
  and join their rings.

The block pins are the ends of the met5 straps at the east and west edges,
where the chip grid joins the block. The static drop inside the block is at
most 3% per rail at 5 mW per macro, and the drop of the chip grid adds to it.

Hand-off views
--------------

The Makefile is to build the hand-off views from the final database of the
flow. None of them exists yet, because the flow has not yet completed a run to
GDS and the Makefile has no target that collects them.

=========== ================================================= ================
view        source                                            status
=========== ================================================= ================
GDS         final stage of the flow, with the SRAM layouts    not yet produced
LEF         abstract of the final database                    not yet produced
Liberty     timing model of the final database, at ss and ff  not yet produced
netlist     final Verilog netlist with power pins             not yet produced
SPEF        extraction of the routed database                 not yet produced
SDC         constraints/func.sdc and constraints/shift.sdc    sources written,
                                                              no hand-off copy
=========== ================================================= ================

The SRAM macros have typical timing views only. Every Liberty figure of a path
through a macro is therefore an estimate.
