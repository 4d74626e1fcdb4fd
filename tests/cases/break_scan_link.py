#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain_file")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=500)
parser.add_argument("--mode", choices=("open", "skip"), default="open",
                    help="leave the scan input open, or take it from the flop before, which drops that flop")
options = parser.parse_args()

# the flop at the position and the one before it in the chain list
flops = {}
with open(options.chain_file) as handle:
    for line in handle:
        chain, position, name, root = line.split()
        if int(chain) == options.chain and root != "lockup":
            flops[int(position)] = name.replace("\\", "")
target, previous = flops[options.position], flops[options.position - 1]

text = open(options.netlist).read()


def scan_input(name):
    match = re.search(r"(\\" + re.escape(name) + r"|\b" + re.escape(name) + r")\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} not found in {options.netlist}")
    pin = re.search(r"\.SI\(([^)]*)\)", match.group(2))
    return match, match.start(2) + pin.start(1), match.start(2) + pin.end(1)


match, start, end = scan_input(target)
if options.mode == "open":
    net = "scan_link_open"
    line_start = text.rfind("\n", 0, match.start()) + 1
    text = text[:line_start] + f" wire {net};\n" + text[line_start:]
    start, end = start + len(f" wire {net};\n"), end + len(f" wire {net};\n")
else:
    _, before_start, before_end = scan_input(previous)
    net = text[before_start:before_end]
print(f"chain {options.chain} position {options.position}: {target} SI {text[start:end]} -> {net}")
text = text[:start] + net + text[end:]

with open(options.output, "w") as handle:
    handle.write(text)
