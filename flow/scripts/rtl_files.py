#!/usr/bin/env python3
"""RTL file list of one level"""

import glob
import json
import os
import sys


def main():
    root = os.path.abspath(sys.argv[1])
    level = sys.argv[2]
    design = os.path.join(root, "designs", level + ".json")
    if level == "gbx_top":
        design = os.path.join(root, "design.json")

    # Take the level's own list, else the RTL folders
    if os.path.exists(design):
        with open(design) as handle:
            files = json.load(handle)["files"]
    else:
        files = sorted(glob.glob(os.path.join(root, "rtl", "common", "*.sv")))
        files += sorted(glob.glob(os.path.join(root, "rtl", level, "*.sv")))

    # Keep synthesizable sources only
    paths = []
    for name in files:
        path = os.path.join(root, name)
        relative = os.path.relpath(path, root)
        if relative.startswith("rtl" + os.sep):
            paths.append(path)

    missing = [path for path in paths if not os.path.exists(path)]
    if not paths or missing:
        sys.stderr.write("rtl_files: missing sources for %s: %s\n" % (level, " ".join(missing) or "none listed"))
        sys.exit(1)
    print(" ".join(paths))


if __name__ == "__main__":
    main()
