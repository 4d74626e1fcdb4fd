#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def main():
    case, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    lines = source.read_text().splitlines(keepends=True)
    if case == "input_delay":
        # one picosecond more on the first input's latest arrival
        at = next(number for number, line in enumerate(lines) if line.startswith("set_input_delay ") and " -max " in line)
        value = float(lines[at].split()[1])
        lines[at] = lines[at].replace(lines[at].split()[1], f"{value + 1:.4f}", 1)
    elif case == "dropped_output":
        # every output delay of the first output port
        port = next(re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line).group(1)
                    for line in lines if line.startswith("set_output_delay "))
        lines = [line for line in lines if not (line.startswith("set_output_delay ") and line.rstrip().endswith(f"{{{port}}}]"))]
    else:
        sys.exit(f"handoff_sdc_damage.py: unknown case {case}")
    target.write_text("".join(lines))


if __name__ == "__main__":
    main()
