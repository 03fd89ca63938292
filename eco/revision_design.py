#!/usr/bin/env python3
"""Usage: revision_design.py SOURCE_DIR OUTPUT

The paths of SOURCE_DIR/design.json are rewritten into SOURCE_DIR. A path that is not
there fails, so that the revision never picks up a base file.
"""
import json
import os
import sys


def paths_of(design):
    bench = design.get("bench") or {}
    flow = design.get("flow") or {}
    for key in ("files", "inc", "verilog"):
        yield design, key
    for key in ("files", "inc", "data"):
        yield bench, key
    yield design, "spec"
    yield design, "model"
    yield flow, "config"
    yield flow, "sdc"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: revision_design.py SOURCE_DIR OUTPUT")
    source, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    missing = []

    def moved(path):
        target = os.path.join(source, path)
        if not os.path.exists(target):
            missing.append(target)
        return target

    for table, key in paths_of(design):
        value = table.get(key)
        if value is None:
            continue
        if isinstance(value, list):
            table[key] = [moved(path) for path in value]
        else:
            table[key] = moved(value)

    if missing:
        sys.exit("revision_design: missing in the patched copy: " + " ".join(missing))
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
