# Hand-off GDS of a level

import shutil
import sys

import pya


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def own_content(cell):
    counts = {"instances": cell.child_instances()}
    layout = cell.layout()
    for index in layout.layer_indexes():
        shapes = cell.shapes(index).size()
        if shapes:
            counts[str(layout.get_info(index))] = shapes
    return counts


def main():
    level = pya.Layout()
    level.read(level_gds)
    say(f"read {level_gds}, top cell {level.top_cell().name}")

    # Check each partition's layout in the level's GDS
    # The flow streams the partition's GDS in with the level's own, so the
    # partition cell normally holds the same shapes and instances as the
    # partition's top cell. An empty cell is filled from the partition's GDS.
    merged = []
    for entry in globals().get("partitions", "").split():
        name, path = entry.split("=", 1)
        partition = pya.Layout()
        partition.read(path)
        if not partition.has_cell(name):
            say(f"FAIL {path} has no cell {name}")
            return 1
        if not level.has_cell(name):
            say(f"FAIL {level_gds} does not place {name}")
            return 1
        wanted = own_content(partition.cell(name))
        found = own_content(level.cell(name))
        if found == wanted:
            say(f"{name} is already in the level's GDS: {wanted['instances']} instances, {len(wanted) - 1} layers")
        elif level.cell(name).is_empty():
            say(f"{name} is empty in the level's GDS, merging {path}")
            level.read(path)
            if own_content(level.cell(name)) != wanted:
                say(f"FAIL {name} differs from {path} after the merge")
                return 1
            merged.append(name)
        else:
            say(f"FAIL {name} in {level_gds} differs from {path}: {found} against {wanted}")
            return 1

    # Write the level
    if merged:
        level.write(output)
        say(f"wrote {output} with {', '.join(merged)} merged")
    else:
        shutil.copyfile(level_gds, output)
        say(f"copied {level_gds} to {output}")
    return 0


sys.exit(main())
