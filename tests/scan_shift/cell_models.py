#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The kit's behavioural models are RVT only. The LVT and SLVT cells have the
# same functions, so each model is written again under their suffixes.
FLAVOURS = ("L", "SL")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # The folder's dff.v replaces the kit's flops for another simulator, so
    # only the library files and the empty physical cells are taken.
    kit = Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if not sources[:-1]:
        sys.exit(f"cell models: no kit models in {kit}")
    text = "".join(source.read_text() for source in sources)

    models = "".join(KIT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", text) for flavour in FLAVOURS)
    defined = set(MODULE.findall(models))

    used = set()
    for netlist in arguments.netlists:
        if not Path(netlist).is_file():
            sys.exit(f"cell models: no netlist {netlist}")
        used.update(CELL.findall(Path(netlist).read_text()))
    missing = sorted(used - defined)
    if missing:
        sys.exit(f"cell models: no model of {' '.join(missing)}")

    Path(arguments.out).write_text(models)
    print(f"cell models: {len(defined)} cells in {arguments.out}, {len(used)} of them used")


if __name__ == "__main__":
    main()
