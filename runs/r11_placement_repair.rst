Run r11: arithmetic mapped alone, setup repaired at placement
==============================================================

Run r11 is commit 8e09b70 (its flow is commit bd8be45). It ran ``make place``
with 4 threads in 41 minutes. Run r10, the same flow on the RTL of run r09,
was stopped in placement once the RTL changes below were ready, and has no
figures.

Cause
-----

After run r09 the worst paths were spread over units, and most of them were
not long in logic. Three causes were found in the reports:

- ABC maps a module against the delay of its own worst path and trades every
  shorter path for area. Flat, the CORDIC stage was mapped to about 10 ns of
  logic. Synthesized alone, the same stage maps to 7.4 ns.
- Placement had no setup repair. The first repair came after the clock tree,
  so the placed figure (-9.22 ns) counted buffer trees and sizes that the
  repair fixes in minutes.
- Wide fanouts. The word in ID drove about a thousand register-file read-mux
  loads, and the hazard logic that sets the fetch address waited for that
  buffer tree. In the array, each channel index decode reached 240 or more
  accumulator flops, and one late D0 decision set the dump queue's busy flag.

Fix
---

- flow/synth.tcl keeps ``cordic_stage``, ``divide_stage`` and ``rv_mul`` as
  modules of their own through ABC and flattens them afterwards.
- flow/post_detail_place.tcl repairs setup after detailed placement, with ideal
  clocks, and legalizes again.
- RTL, core: hazards are found on both candidate words, with a select flop of
  their own, and the multiplier is split after its third carry-save level.
- RTL, array: wipe-off by table, dump queue busy from D1, rate multiples from
  the write bus, accumulator selects decided a cycle early with one register
  per tap, and channel flags that gate clocks changed in D1.

Results
-------

From the log of the placement repair (3_5_place_dp.log)::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS  | EnTNS
       0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -6.834 | -999.8 | -1686.8
    final|       2 |     258 |       79 |     14 |  26 | +0.1% | -1.274 | -115.0 |  -321.8
    [WARNING RSZ-0062] Unable to repair all setup violations.

The repair took 146 seconds. Read again on 3_place.odb with the project's
constraints and placement parasitics, core_clk reads WNS -1.33 ns and TNS
-344 ns. smp_clk and host_clk meet.

=================================== ============ ============
figure                              r09          r11
=================================== ============ ============
cells after synthesis               82,437       90,651
area after synthesis (um2)          2,847,514    2,875,956
WNS placed, before any repair (ns)  -9.22        -6.83
WNS placed, after repair (ns)       not run      -1.33
TNS placed, after repair (ns)       not run      -344
=================================== ============ ============

The cell count rose by 8,200 for 1% more area: the arithmetic blocks lose
sharing across their boundaries, and the wipe-off table maps to more, smaller
cells than the products did.

Remaining groups worse than -0.67 ns, in order: the CORDIC stages (-1.33 ns,
63 endpoints), the band word counts and readers (-1.25 ns), ``mem_result``
from the coherent-sum words (-1.25 ns), the context pointer into ``d2_state``
(-1.20 ns), the code phases into the code chips and ``d1_half`` (-1.17 ns),
the context pointer into the carrier phases (-0.87 ns). The next changes
address these. Clock trees and routing were not run on r11.
