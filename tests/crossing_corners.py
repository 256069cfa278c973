#!/usr/bin/env python3
"""Write tests/cases/crossing_corners, or with --check compare it with what would be written.

Usage: python3 tests/crossing_corners.py [--check]
"""

import sys

from corner_folder import image_load, main

# rx.hex loads the steps program, and flush_burst.hex holds the load of the
# program that the flush sweep runs.
if __name__ == "__main__":
    sys.exit(main(sys.argv, "crossing_corners",
                  {"rx.hex": image_load("steps"), "flush_burst.hex": image_load("flush_burst")}))
