#!/usr/bin/env python3
"""Write tests/cases/gap_corners, or with --check compare it with what would be written.

Usage: python3 tests/gap_corners.py [--check]
"""

import sys

from corner_folder import image_load, main

if __name__ == "__main__":
    sys.exit(main(sys.argv, "gap_corners", {"rx.hex": image_load("steps")}))
