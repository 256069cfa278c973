Run r04: first clean-clone run of make ci
=========================================

Commit 78e429a, cloned afresh with an empty HOME and run with ``.ci/run``, which
then stopped the flow at global placement. Function checks, firmware and case
checks passed, and the flow reached global placement in 17 minutes, but the
floorplan check failed once::

    FAIL  no cell lies within 5.0 um of a macro ({_069615_ at u_sbuf_l1.u_macro} {_069617_ at u_imem.u_macro} ...)
    check_floorplan: 1 checks failed

Global placement does not legalize cells out of the macro halos, so the
keep-out is only meaningful after detailed placement, where run r02 passed it.
We moved the CI checks to the legalized placement (``3_place.odb``), which adds
the resizer and detailed placement to every CI run. Every other floorplan and
scan check passed on the global placement, including all eight chains
(2,017 to 2,022 registers in each core chain, 377 in the sample chain and 633
in the host chain).
