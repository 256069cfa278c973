Run r17: placement settings and the two-mode repair
===================================================

Run r17 is the first run of the frozen RTL from a clean build folder, at
commits 24eba7c to 6430466. It tried the placement settings that the flow had
kept to save run time, and it is the first run whose repairs after the tree
and after global routing load the func and shift constraints together
(flow/repair_modes.tcl). It stopped in detailed routing, because run r21
took its findings.

Placement
---------

The flow had placed by wirelength alone (GPL_TIMING_DRIVEN = 0) at a density
of 0.40. Three placements of the same floorplan were run side by side with
4 to 8 threads, each with the setup repair of flow/post_detail_place.tcl.

===================== ============= =============== ============== ============
placement             global place  repair_design   setup at ss    failing
                                                    after repair   endpoints
===================== ============= =============== ============== ============
wirelength, 0.40      274 s         929 s           -0.366 ns      45 of 866
wirelength, 0.60      231 s         1,026 s         -0.413 ns      69 of 1,168
timing-driven, 0.40   1,304 s       71 s            +0.052 ns      0 of 133
===================== ============= =============== ============== ============

The timing-driven placer runs its own buffering inside global placement, so
the later repair_design has little left to do, and the three took about the
same time overall (1,480, 1,595 and 1,528 s with detailed placement). The
timing-driven placement met setup at placement, and the denser one was
worse, so the flow now places timing-driven at 0.40.

The timing-driven placer put a buffer between the first and second stage of
u_corr_array.u_stopped_sync, and the scan stitch, which pairs a register
with the register that its output alone feeds, then left the first stage
driving the next chain member. check-floorplan failed on it. The stitch now
follows single-load buffers and shifts the pair from the buffer's output.

Two-mode repair
---------------

After the tree, with placement parasitics (4_2_repair_modes, about 8
minutes):

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -2.584 / -5.074     -0.046 / +0.097
func_fast    +5.171 / -2.067     +5.173 / +0.050
shift_slow   +4.161 / -4.768     +4.161 / +0.097
shift_fast   +5.296 / -1.939     +5.296 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns. The hold repair inserted 452
buffers. On the global routes, func_slow setup read -2.340 ns before the
repair and +0.031 ns after it, with hold met in both modes.

These figures do not stand. The helpers of sdc.tcl measure the clock arrival
of the reference pin of each port delay, and with two modes loaded they
measured nothing, so every port was timed from the ideal clock edge. The
repair therefore put up to 8.7 ns of hold delay (six dlygate4sd3_1) on
scan_in paths, which signoff times from the mean scan_clk arrival and which
then missed func setup by 2.18 ns. Each mode's constraints are now written
out resolved in a session of their own (flow/resolve_sdc.tcl), and the
two-mode report of the same path equals the single-mode one (-2.176 ns).
Run r21 repeats the tree with that fix.

The worst path on the global routes, from ``u_corr_array.ctx_first[2]`` into
``ctx_pointer[22]``, launched at 6.09 ns of clock and captured at 5.16 ns,
so the tree's skew took 0.9 ns of it. The tree is judged in runs r18 to r20.

Also seen
---------

* Each SRAM output with loads got a buf_8 in the row facing its pin
  (288 buffers). check-floorplan failed once because global_connect skips
  dont_touch cells, so the buffers are released around it.
* The resizer stopped with RSZ-3006 on a net whose only load was a kept
  buffer (the scan_en port buffer, then the scan_out gate of chain 5), so
  only output port buffers are kept, together with the net into each kept
  buffer.
* Global routing ended with no overflow in 5 minutes 42 seconds (37% of the
  derated resources, met1 47%).

Not checked: detailed routing was stopped, and nothing was signed off.
