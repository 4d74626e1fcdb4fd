#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.MULTILINE)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.MULTILINE | re.DOTALL)
SUFFIX = re.compile(r"_ASAP7_75t_R\b")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's regular threshold models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies and the file list")
    parser.add_argument("netlists", nargs="*", help="netlists whose cells must all have a model")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"no regular threshold models in {kit}")

    files = list(sources)
    defined = set()
    for source in sources:
        text = source.read_text()
        defined.update(MODULE.findall(text))

        # The kit models the regular threshold only. The other flavours have the same function,
        # so they get renamed copies, and the shared primitives stay in the original files.
        body = PRIMITIVE.sub("", text)
        for flavour in FLAVOURS:
            copy = SUFFIX.sub(f"_ASAP7_75t_{flavour}", body)
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(copy)
            defined.update(MODULE.findall(copy))
            files.append(target)

    # every cell of the netlists needs a model
    missing = set()
    for netlist in args.netlists:
        missing.update(name for name in CELL.findall(Path(netlist).read_text()) if name not in defined)
    if missing:
        sys.exit("no model for " + " ".join(sorted(missing)))

    with open(out / "cells.f", "w") as listing:
        for path in files:
            listing.write(f"-v {path.resolve()}\n")


if __name__ == "__main__":
    main()
