#!/usr/bin/env python3
# ===========================================================================
# cell_models.py    one simulation file of the kit's cells, every Vt
# ===========================================================================
"""Join the kit's RVT cell models into one file for gate-level simulation.

Each module is written once for each threshold flavour (suffix _R, _L, _SL),
and each user-defined primitive once, because the kit repeats them across
its files. Fails on a folder with no models.
"""

import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")
    folder = pathlib.Path(sys.argv[1])
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no cell models in {folder}")

    seen = set()
    parts = []
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                if name not in seen:
                    seen.add(name)
                    parts.append(body)
                continue
            if not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"cell_models: unexpected module name {name}")
            for flavour in ("R", "L", "SL"):
                renamed = name[: -len("R")] + flavour
                if renamed in seen:
                    continue
                seen.add(renamed)
                parts.append(body.replace(name, renamed, 1))

    if not any(p.startswith("module") for p in parts):
        sys.exit("cell_models: no modules found")
    pathlib.Path(sys.argv[2]).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(parts) + "\n")
    print(f"cell_models: {len(seen)} modules and primitives from {len(sources)} files")


if __name__ == "__main__":
    main()
