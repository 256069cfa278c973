Run r16: routed repair with extracted wires
===========================================

Run r16 repairs the routed database of run r12 with ``make eco`` (commit
7bd08f0), from 5_3_fillcell.odb of r12, with 8 threads. The RTL of r12 is that
of commit 9466999, which differs from the frozen RTL of commit 741b1d7 only
in the D1 in-count register of sample 0, which synthesis had already tied to
1; the rtl check proves the final netlist against the frozen RTL.

Cause
-----

Run r12 met -0.41 ns after the tree and missed setup by 3.53 ns after
routing. Global routing runs without its incremental repair, so drivers that
placement had sized for short wires met long detours. On the worst path an
o21ai_0 drove 30 fF with 1.65 ns of slew and an o21ai_2 drove 175 fF with
3.06 ns::

     1   30.0298    1.6494    1.3963   13.4900 ^ _123492_/Y (sky130_fd_sc_hd__o21ai_0)
     1   25.4112    0.6194    1.0398   14.5298 v _123513_/Y (sky130_fd_sc_hd__a21oi_1)
     5  174.6759    3.0644    2.6754   17.2052 ^ _123515_/Y (sky130_fd_sc_hd__o21ai_2)

The same long nets gave the 2,448 slew and 374 capacitance misses, and the
SRAM outputs drove their capture flops across the channels (dout1 with
222 fF against 27.6 fF).

Fix
---

The wires are extracted with the kit's OpenRCX rules (maximum for ss,
minimum for ff) and read as SPEF. Extraction read setup at -3.57 ns, against
-3.53 ns by signoff. Then:

================ ============================================== ===============================
session          repair                                         result at the session's wires
================ ============================================== ===============================
shift            slew and capacitance with test_mode and        409 slew, 76 capacitance
                 scan_en lifted, hold to a 0.1 ns margin        repairs, 360 cells resized, 65
                                                                buffers; 235 hold buffers, hold
                                                                +0.10 ns
func             slew and capacitance, setup to a 0.1 ns        setup -1.92 to +0.04 ns (248
                 margin, hold to 0.05 ns                        resized, 46 cloned, 51 pin
                                                                swaps, 5 buffers); 2 hold
                                                                buffers
route            the changed nets and every net with a pin      13,957 cells next to unrouted
                 within six sites or a row of a changed cell    nets, 55,018 nets released
================ ============================================== ===============================

Four attempts failed before this one, each on a tool trap that the scripts
now avoid:

- Detailed routing stopped on non-orthogonal wires (DRT-1010) of nets that
  the repair had not touched. The extractor had rewritten the wires it read,
  and the database was written after it. Extraction now has a session of
  its own.
- The repair after a full ``global_route`` found one setup endpoint instead
  of 716, because the global router drops the parasitics that STA holds.
  SPEF is now read after it.
- Detailed routing stopped with DRT-1231 on an untouched reset pin next to a
  new hold buffer. The nets around every changed cell are now routed again.
- Removing the diodes of a net before an antenna round made repair_antennas
  crash (signal 11). The flow's loop is kept.

Because of these restarts, run r16 ran its routing session with
MAX_REPAIR_ANTENNAS_ITER_DRT=0, leaving the two antenna rounds of the
committed flow out, so that the sign-off run fitted the session.

Results
-------

The database was finished and streamed to GDS, and ``make eco-supplies``
joined the 1,058 tree cells that r12's routing had left dont_touch and so off
their supplies (a first sign-off attempt failed the grid check on them).
The whole ``signoff run --record`` of commit 5162233 on it, with 10 threads,
gave:

=================================== ================== ==================
figure                              run r12            run r16
=================================== ================== ==================
setup at ss, func (ns)              -3.53              -2.26
setup endpoints missed, TNS (ns)    1,110, -640        546, -219
hold, func, every corner            met                met
hold, shift (ns)                    -0.22 (45 ends)    -0.25 (2 ends)
pins over 1.5 ns slew at ss         2,448              187
pins over their capacitance at ss   374                48
antenna nets                        1                  60 (no rounds)
clock pin slew at tt (ps)           597 (1,979 pins)   634 (2,030 pins)
core_clk insertion, skew (ns)       5.09, 0.85         5.10, 0.87
scan_clk insertion, skew (ns)       4.60, 1.45         4.64, 1.51
=================================== ================== ==================

Power, grid, gatesim, equivalence, crossings, placement, macros, corners,
sdc, routing and LVS passed, IR drop read 0.55% on VSS and 0.54% on VDD, and
the rtl check proved the final netlist against the frozen RTL (7 of 7
items). DRC passed in 81 minutes. The verdict was SIGNOFF OPEN, with
antenna, slack, clocks, electrical and the cell-count goal open, and the run
wrote runs/signoff.csv (power 145.3 mW, 5,960 mm of wire).

The repair fell short of its own figure (+0.04 ns) for three reasons, read
from the worst path::

     6   62.5861    0.2468    1.1785    5.7236 v u_rv_core.use_held_word$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
     4   57.4268    0.5287    0.7633    6.4869 v split6494/X (sky130_fd_sc_hd__dlymetal6s2s_1)
     ...
     6  110.7332    2.2504    2.0792   14.8859 v clone6480/Y (sky130_fd_sc_hd__clkinvlp_2)

- The shift session's hold repair split the load of use_held_word onto a
  delay cell that also drives functional logic (0.76 ns). The func session
  saw that net without wires, since the shift session leaves its nets
  unrouted, and so without its load.
- The routing session released 55,018 nets around the changed cells, and
  their new wires are not the ones that the repair sized for (the clone
  above drives 111 fF at 2.25 ns of slew).
- The antenna rounds were left out.

A second round on r16's own wires, with the shift session's nets routed
before the func session reads them and a narrower release around the changed
cells, is the next step. Four ports (scan_out[0], [1], [6] and [7]) lost the
buffer between their chain's last flop and the pin, which signoff's
electrical check reports and run r12 did not have; its cause is not found
yet.

The project's own scripts on the final netlist pass the scan shift (8 of 8
chains, 14,531 flops), the four-state reset (0 of 12 control outputs
unknown) and the restart check (6 cycles, no short pulse). The clock check
fails on insertion and skew as listed above.

