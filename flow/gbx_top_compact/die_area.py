#!/usr/bin/env python3
"""gbx_top_compact die and core from the rx_port abstract"""

import os
import sys

# Keep the release folder free of byte code, since its content names its stages
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gbx_top"))
import die_area  # noqa: E402

# Partitions flush with the core on both sides, and a band of 233 rows
die_area.MARGIN = 1.2
die_area.BAND = 62.91

if __name__ == "__main__":
    die_area.main()
