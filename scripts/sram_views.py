#!/usr/bin/env python3
"""Copies of the kit's SRAM Liberty without power groups, for sign-off.

The specification counts SRAM power at fixed figures, which sign-off adds to
each instance, so the kit's own internal and leakage power is taken out.
Usage: sram_views.py OUT_DIR LIB...
"""
import os
import re
import sys


def strip(text):
    out = []
    position = 0
    group = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
    while True:
        found = group.search(text, position)
        if not found:
            out.append(text[position:])
            break
        start = text.rfind("\n", 0, found.start()) + 1
        out.append(text[position:start])
        depth = 0
        index = found.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1
    stripped = "".join(out)
    return re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", stripped, flags=re.M)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[2:]:
        text = open(path).read()
        result = strip(text)
        if "internal_power" in result or re.search(r"\bcell_leakage_power\b", result):
            sys.exit(f"sram_views: power groups left in {path}")
        if result.count("{") != result.count("}"):
            sys.exit(f"sram_views: unbalanced braces after stripping {path}")
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as stream:
            stream.write(result)
        print(f"sram_views: {target}, {len(text) - len(result)} characters of power groups left out")


if __name__ == "__main__":
    main()
