#!/usr/bin/env python3
"""Writes the design JSON of the patched copy: design.json with its rtl/ and tb/ paths moved into the copy."""

import json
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


def main():
    source, target, prefix = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    with open(target, "w") as handle:
        json.dump(moved(design, prefix.rstrip("/") + "/"), handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
