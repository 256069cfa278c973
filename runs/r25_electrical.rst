Run r25: the electrical causes of run r24, from a clean clone
=============================================================

Run r25 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit 0658d80 in a folder under /var/cache, with an empty build folder
and the pinned thread counts (6 for placement, 8 for the tree, 12 for
routing and the routed repair). It stopped once, in the routed repair, and
went on in the same clone from there at commit 3c5c68f (below), so it is
not one unbroken ``make signoff``.

Cause: what signoff electrical found on run r24
-----------------------------------------------

Signoff's slew report of run r24 (ss, func mode) lists 1,114 pins over
1.5 ns, 979 of them counted by the electrical check. Grouped by net with
the final database and signoff's slow SPEF:

* 593 clock gate test enables on 8 nets, each driven by a buf_16 with 170 to
  199 loads over up to 786 by 481 um (net19407: 199 loads, 164 over). The
  stitch builds its scan_en leaves for 32 loads, but the tree step later
  copies each channel gate for every six of its flops, and the copies share
  the gate's test enable net, so a leaf of 32 gates became about 200. The
  repairs then drove each such net from a chain of buf_16 that met 1.5 ns
  on estimated wires only.
* 135 pins on scan_out_gated_2 to _5: the stitch placed each test_mode AND
  gate at its chain's last register and the port buffer at the port, and
  the net between them is kept from every repair as an output port
  buffer's input, so it crossed the die with diodes and no buffer
  (scan_out_gate_5/X: 684 fF, 5.56 ns).
* 36 SRAM data and address pins (up to 2.48 ns) and about 45 other pins
  (up to 1.83 ns).

With placement parasitics estimated on the same final database, the
extracted slew at these pins was on average 1.31 times the estimate (1.45
at most) at the clock gate test enables, 1.31 times at the other logic,
and up to 2.8 times at the SRAM pins: the port 0 pins of each macro face
the die edge, so their wires go round the macro (u_imem din0[22]: pin at
the macro's south edge, driver 480 um to the north). The routed repair
found 63 slew misses on its extracted wires and could not buffer them,
since it sees its new wires only as wire-load estimates (EST-0027).

Fixes in the flow (commit 0658d80)
----------------------------------

* flow/scan_stitch.tcl places each scan_out AND gate beside its port
  buffer, so the long wire is the last register's output, which the
  repairs may buffer.
* flow/clock_trunk.tcl cuts the test enables of the channel gates and their
  copies into leaves of at most 16 gates within 150 um, each a buf_4 on the
  stitch's net.
* flow/config.mk sets SLEW_MARGIN 30 and CAP_MARGIN 20, which every
  repair_design before routing takes (placement, after the tree, on the
  global routes).
* scripts/sram_views.py gives every SRAM data and control input a 0.75 ns
  limit in the flow's copy of the views; signoff reads the kit's views and
  the SDC's 1.5 ns.

Placement and tree
------------------

Synthesis took 5 minutes, global placement 20, repair_design 2.2 (365 slew
and 11 capacitance misses under the margins, 174 buffers, 286 cells
resized; r24: 57, 6, 47 and 44) and detailed placement with its setup
repair 2.4. Setup at ss after placement: +0.004 ns (r24: +0.022 ns). The
CI checks on 3_place.odb pass: ``make check-floorplan`` (all checks),
``make check-floorplan-faults`` (13 checks fail on the damaged copy, as
they must) and ``make early``.

The tree step made 172 test enable leaves for 1,271 channel gates (1,103
of them copies); 16 minutes for the tree and its repair:

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -0.446 / -2.463     +0.033 / +0.357
func_fast    +5.158 / -1.017     +5.158 / +0.051
shift_slow   +3.832 / -3.207     +3.832 / +0.311
shift_fast   +5.190 / -1.386     +5.190 / +0.051
============ =================== ===================

Figures are setup / hold worst slack in ns. The repair inserted 43
buffers, resized 34 cells and added 295 hold buffers. ``make clock-check``
on 4_cts.odb (placement parasitics), insertion / skew at ss in ns: core_clk
4.580 / 0.594, smp_clk 2.907 / 0.472, host_clk 1.707 / 0.059, scan_clk
3.709 / 0.594 in shift mode; core_clk and scan_clk miss their insertion
limits, as in r24 (4.546 and 3.670).

Global routes
-------------

Global routing took 12 minutes with no overflow (38% of the resources).
The repair on the global routes took 9 minutes:

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -1.228 / +0.306     +0.069 / +0.343
func_fast    +4.608 / -0.040     +4.608 / +0.051
shift_slow   +3.936 / +0.177     +3.936 / +0.311
shift_fast   +5.240 / -0.040     +5.240 / +0.051
============ =================== ===================

repair_design found 438 slew and 173 capacitance misses under the margins
and the SRAM input limit, and inserted 275 buffers; the setup repair
resized 82 cells and the hold repair added 75 buffers. The antenna repair
took the global routes from 2,150 nets over the limit to 5, with 11,333
diodes.

Detailed routing
----------------

Detailed routing took 69 minutes with its antenna rounds (12 threads, r24:
91 minutes at 10): no violation after each pass. check_antennas found 18
nets after the first round and 8 after the second: four into SRAM data
pins (u_dmem din0[9], u_csum_l5 din0[30] and din0[31], u_csum_l1 din0[4]),
place13240/A, dmem_rdata[2], u_corr_array.d2_half[1][3] and scan_feed_west.

Routed repair
-------------

The first try of the routed repair stopped after its repair::

  [WARNING DPL-0011] Padding check failed (3).
   u_csum_l1.u_macro_91
   u_csum_l1.u_macro_92
   u_imem.u_macro_100
  [ERROR DPL-0033] detailed placement checks failed.

The three are tie cells (conb_1) beside SRAM pins, which keep one site of
padding (flow/pre_place_padding.tcl). The repair locks every cell that kept
its master, and legalization put new cells against the locked tie cells,
whose padding it does not keep. Commit 3c5c68f leaves the tie cells free
during that legalization; the clone was fast-forwarded to it (the change
touches flow/eco_timing.tcl and documents only) and ``make signoff`` started
again from the routed repair.

With the routed wires extracted by the project's extraction (OpenRCX, the
kit's rules), before the repair:

============ =================== ===================
scene        extracted           repaired (estimate)
============ =================== ===================
func_slow    -0.237 / +0.246     +0.175 / +0.342
func_fast    +5.110 / +0.016     +5.110 / +0.050
shift_slow   +4.138 / +0.065     +4.138 / +0.288
shift_fast   +5.352 / -0.029     +5.352 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns (r24: -0.315 ns before its
repair). The first round buffered the 4 SRAM input pins over the antenna
limit, gave the 8 scan inputs another buf_4 (as in r24: the test counts
only buf and clkbuf cells as port buffers, and the hold cells of the tree
stage sit between port and stitch buffer), resized 6 cells for setup and
added 45 hold buffers: 57 cells and 130 nets to route again. repair_design
found 13 slew misses on the extracted wires (r24: 63) and changed nothing
for them. The routing step stopped once on a pin of an untouched net
without an access point::

  [ERROR DRT-1231] Pin u_pkt_engine.cycle_count\[23\]$_DFF_PN0_/RESET_B does not have access point

make eco-route listed it and started again, as it is meant to; the second
attempt released 620 nets beside 66 changed cells and the listed one and
routed them to no violation. Its antenna rounds took 4 nets to 1
(u_corr_array.d2_half[1][3], a met1 side ratio of 477.5 against 400 at the
SCD pin of u_corr_array.d2_half[0][1]).

The second round extracted the first round's wires:

============ =================== ===================
scene        extracted           repaired (estimate)
============ =================== ===================
func_slow    +0.176 / +0.341     +0.176 / +0.341
func_fast    +5.110 / +0.050     +5.110 / +0.051
shift_slow   +4.137 / +0.316     +4.137 / +0.316
shift_fast   +5.352 / +0.050     +5.352 / +0.051
============ =================== ===================

It added 1 hold buffer and routed 14 nets again; its antenna rounds put a
diode on the last net, and check_antennas found none. The routed repair
took 76 minutes from the second start to the routed database, with both
extractions and the restarted routing step. The final stage took
10 minutes.

Signoff run of the final database
---------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12"`` then ran ``signoff run``, the
project's own checks and ``make handoff`` side by side on 6_final.odb.

``signoff run`` took 75 minutes, DRC the last check::

  OPEN  electrical   17 of 19 items passed, 1133 s
          fail slew/func/ss_100C_1v60: 3 pins over; worst u_host_port.u_rx_fifo.entry[13][8]$_DFFE_PP_/SCE 1.883 ns (at most 1.5), u_host_port.u_rx_fifo.entry[15][8]$_DFFE_PP_/SCE 1.883 ns (at most 1.5)
          fail slew/shift/ss_100C_1v60: 3 pins over; (the same pins)
  PASS  slack        42 of 42 items passed, 1146 s
  PASS  antenna      1 of 1 items passed, 402 s
  PASS  lvs          11 of 11 items passed, 2439 s
  PASS  drc          3 of 3 items passed, 4459 s
  (every other check passes)
  SIGNOFF OPEN clarion_corr (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

runs/signoff.csv holds its figures (--record). Workload power is 154.9 mW
(67.4 mW in the SRAMs, an estimate, and 37.2 mW in the clock tree), IR drop
0.56% on VSS and 0.54% on VDD (10.1 and 9.75 mV), 117,663 placed cells, 1,099,313 um2 of cell area, clock
pin slew at most 141.6 ps at tt.

Worst slack per path group in ns, from signoff's reports (func mode; shift
mode has only scan_clk):

=================== ============ ============ ============ ============
group               setup ss     setup ff     hold ss      hold ff
=================== ============ ============ ============ ============
core_clk            +0.174       +5.105       +0.343       +0.050
smp_clk             +12.976      +16.146      +0.538       +0.102
host_clk            +1.825       +6.821       +0.718       +0.176
recovery, removal   +6.522       +10.466      +0.729       +0.206
scan_clk (shift)    +21.634      +23.447      +0.312       +0.050
=================== ============ ============ ============ ============

The worst setup path at ss ends at u_rv_core.fetch_pc[8]; the worst hold
at ff ends at u_corr_array.g_queue[1].u_queue.held_taps[89] in both modes.

Electrical, from signoff's slew and capacitance reports: at ss 3 pins over
1.5 ns, the same in both modes (r24: 979)::

  u_host_port.u_rx_fifo.entry[13][8]$_DFFE_PP_/SCE    1.500000    1.883015   -0.383015 (VIOLATED)
  u_host_port.u_rx_fifo.entry[15][8]$_DFFE_PP_/SCE    1.500000    1.882991   -0.382991 (VIOLATED)
  u_host_port.u_tx_fifo.rd_ptr[3]$_SDFFE_PP0P_/SCE    1.500000    1.842452   -0.342452 (VIOLATED)

and none at tt or ff, and no pin over its capacitance at any corner (r24:
12 to 16). The 142 SRAM address and mask pins that the report lists
against the kit view's 0.04 ns are all under the SDC's 1.5 ns, which
signoff applies to them. The three pins are loads of net20267, which a
buf_16 that the repair on the global routes added drives over 2 mm across
the south macro row; the routed repair found the net on its extracted
wires (one of its 13 slew misses in both rounds) and left it. Commit
c29159e adds a repeater step for such nets; run r26
(runs/r26_long_wire_repeaters.rst) runs it on this database.

The project's own scripts on 6_final.odb, from the same ``make signoff``:
``make check-floorplan`` passes; ``make clock-check`` core_clk 4.650 /
0.854 ns, smp_clk 2.633 / 0.481, host_clk 1.535 / 0.056, scan_clk 3.899 /
1.308 (insertion / skew at ss; core_clk insertion and skew and scan_clk
insertion and skew fail; r24: 4.452 / 0.706 and 3.739 / 1.009); ``make
scan-shift`` 8 of 8 chains in 2,353 scan_clk cycles; ``make reset-sim`` 0
of 12 control outputs unknown; ``make restart-check`` restart by raw edge 6
with no short gated pulse. ``make handoff`` wrote every view.
