#!/usr/bin/env python3
"""Write tests/cases/crossing_corners, or with --check compare it with what would be written.

Usage: python3 tests/crossing_corners.py [--check]
"""

import sys

from corner_folder import PARAMS, image_load, main

# Items 5 and 6 take longer than the watchdog of gap_corners allows.
WATCHDOG = ["timeout_ns 12000000.000" if line.startswith("timeout_ns") else line for line in PARAMS]

# rx.hex loads the steps program, and the other .hex files hold the loads of
# the programs that single items run.
if __name__ == "__main__":
    sys.exit(main(sys.argv, "crossing_corners",
                  {"rx.hex": image_load("steps"), "flush_burst.hex": image_load("flush_burst"),
                   "flush_rounds.hex": image_load("flush_rounds"), "stop_hold.hex": image_load("stop_hold")},
                  WATCHDOG))
