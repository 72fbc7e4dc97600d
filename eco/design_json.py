#!/usr/bin/env python3
"""Writes the design JSON of the patched copy: design.json with its rtl/ and tb/ paths moved into the copy.

RTL files that the patches add join the file list in the order that the top Makefile reads rtl/: the
package first, the top last, the rest sorted by name.
"""

import json
import os
import sys


def moved(value, prefix):
    if isinstance(value, str):
        if value.startswith(("rtl/", "tb/")):
            return prefix + value
        return value
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, prefix) for key, item in value.items()}
    return value


def rtl_order(names):
    middle = sorted(name for name in names if name not in ("rtl/ctb_pkg.sv", "rtl/rushlight_ctb.sv"))
    return ["rtl/ctb_pkg.sv"] + middle + ["rtl/rushlight_ctb.sv"]


def main():
    source, target, prefix = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    copied = {f"rtl/{name}" for name in os.listdir(os.path.join(prefix, "rtl")) if name.endswith(".sv")}
    listed = set(design["files"])
    originals = {f"rtl/{name}" for name in os.listdir("rtl") if name.endswith(".sv")}
    added = copied - originals
    missing = sorted(name for name in listed if name.startswith("rtl/") and name not in copied)
    if missing:
        sys.exit(f"design_json: listed files not in the copy: {' '.join(missing)}")
    design["files"] = [name for name in rtl_order(listed | added) if name in listed | added]
    with open(target, "w") as handle:
        json.dump(moved(design, prefix.rstrip("/") + "/"), handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
