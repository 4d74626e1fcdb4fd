#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

# name: RTL file, text taken out, text put in, output group that must then fail
MUTANTS = {
    "calendar": (
        "rtl/ohp_slice.sv",
        "      fab_unarmed <= 1'b0;\n      fab_calendar <= 1'b0;\n    end else begin\n",
        "      fab_unarmed <= 1'b0;\n    end else begin\n",
        "txs_calendar",
    ),
    "alarm": (
        "rtl/ohp_top_regs.sv",
        "    if (rst) begin\n      group_alarm <= '0;\n    end else if (write_alarm) begin\n",
        "    if (write_alarm) begin\n",
        "txs_group_alarm",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder for the changed copy")
    parser.add_argument("--root", default=".", help="repository root")
    args = parser.parse_args()

    source, before, after, group = MUTANTS[args.name]
    text = (Path(args.root) / source).read_text()
    if text.count(before) != 1:
        sys.exit(f"{source}: the text to change is not there exactly once")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target = out / Path(source).name
    target.write_text(text.replace(before, after))

    # the runner reads the replaced file, its copy and the group expected to fail
    print(source, target.resolve(), group)


if __name__ == "__main__":
    main()
