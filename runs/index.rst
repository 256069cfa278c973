Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with the
locked uncertainty and 5% derates, after the stage named. The record of each run
is the file of its name.

===== ======== ========================= ============ ============== ========== ========== ===== ============== ==============================
run   commit   stage reached             WNS (ns)     TNS (ns)       hold (ns)  overflow   DRC   area (um2)     decided
===== ======== ========================= ============ ============== ========== ========== ===== ============== ==============================
r01   f2536d6  synthesis, P = 8 and 4    n/a          n/a            n/a        n/a        n/a   3,018,862 /    P = 4
                                                                                                 2,803,172
===== ======== ========================= ============ ============== ========== ========== ===== ============== ==============================
