#!/usr/bin/env python3
"""gbx_top die and core from the rx_port abstract"""

import math
import sys

SITE = 0.054
ROW = 0.27
TRACK = 0.048
CHANNEL = 12.0
MARGIN = 10.0
BAND = 90.0
SOUTH_STRIP = 5.4
CORE_OFFSET = 1.08


def main():
    lef_path, which = sys.argv[1], sys.argv[2]

    # Read the partition outline
    width = height = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                break
    if width is None:
        sys.stderr.write("die_area: no SIZE in %s\n" % lef_path)
        sys.exit(1)

    # Row of eight partitions on the track pitch, channels at most 12 um
    pitch = math.floor((width + CHANNEL) / TRACK + 1e-6) * TRACK
    row = 7 * pitch + width
    die_width = math.ceil((row + 2 * MARGIN) / SITE - 1e-6) * SITE
    core_height = math.ceil((SOUTH_STRIP + height + BAND) / ROW - 1e-6) * ROW
    die_height = core_height + 2 * CORE_OFFSET

    if which == "die":
        print("0 0 %.3f %.3f" % (die_width, die_height))
    else:
        print("%.3f %.3f %.3f %.3f" % (CORE_OFFSET, CORE_OFFSET, die_width - CORE_OFFSET, die_height - CORE_OFFSET))


if __name__ == "__main__":
    main()
