Run r26: run r25 with a third routed-repair round
=================================================

Run r26 is a copy of run r25's clone (runs/r25_electrical.rst) after its
routed repair, fast-forwarded to commit c29159e, with one more round of the
routed repair run by hand with the Makefile's commands (extraction,
flow/eco_timing.tcl, ``make eco-route ECO_ROUND=3``), then ``make finish``
and ``make signoff SIGNOFF_ARGS="--record -j 8"``. The round's routing ran
at 4 threads rather than the pinned 12, since run r25's signoff run had the
other cores. It is not a clean run: it shows what the repeater step of
commit c29159e does to the one electrical miss of run r25.

Cause
-----

Run r25's signoff found 3 pins over 1.5 ns of slew, all at ss in func
mode: the SCE pins of u_host_port.u_rx_fifo.entry[13][8],
u_host_port.u_rx_fifo.entry[15][8] and u_host_port.u_tx_fifo.rd_ptr[3]
(1.88 ns), loads of net20267. Its driver, wire20268, is a buf_16 that the
repair on the global routes inserted at (2136, 438) um; its four loads lie
up to 2 mm to the west, across the south macro row. That repair saw the net
under the 1.05 ns it aims for on global-route wires. Both rounds of the
routed repair found it (13 slew misses on extracted wires) and changed
nothing, since repair_design judges a buffer by a wire-load model for the
wires that it adds (EST-0027).

Fix (commit c29159e)
--------------------

After repair_design, the routed repair lists the pins that its extracted
wires leave over 1.35 ns (10% under the limit, for the via resistance that
signoff's extraction adds and the flow's leaves out) and gives each such
net a buf_8 halfway between its driver and those loads, driving them; the
SRAM pins, held to the flow view's 0.75 ns, are left to the resize.

Third round
-----------

The flow's extraction gave the same slew as signoff (1.88 ns at the three
SCE pins). The step found 3 nets and added 3 repeaters; 6 nets were routed
again. Timing on extracted wires before the round: setup +0.176 ns, hold
+0.051 ns at ff (both modes).

The routing of the round released 51 nets beside the 3 new cells and routed
them to no violation; check_antennas then found 2 nets, its first antenna
round put a diode on each, and none was left. The final stage followed.

Signoff run of the final database
---------------------------------

The whole signoff run of r26's final database did not end: the session
that ran it stopped while its checks ran, and the run's folder, with the
final database, was not kept. Run r26 has no signoff verdict, and its
figures above are the flow's own (extraction and check_antennas), not
signoff's. Run r27 (runs/r27_clean.rst) runs the same flow, with the
repeater step in its routed repair, from a clean clone of commit c537130.
