#!/usr/bin/env python3
import json
import re
import sys


def main():
    report, pattern = sys.argv[1], re.compile(sys.argv[2])
    with open(report) as handle:
        result = json.load(handle)
    comparison = result.get("comparison") or {}
    differences = comparison.get("differences") or []

    verdict, kind = result.get("verdict"), comparison.get("difference_kind")
    if verdict != "NOT-EQUIVALENT" or kind != "refuted":
        sys.exit(f"{report}: {verdict} ({kind}), no counterexample")
    if not differences or not all(difference.get("witness") for difference in differences):
        sys.exit(f"{report}: a difference without its witness")
    ports = [difference["golden"] for difference in differences]
    elsewhere = [port for port in ports if not pattern.fullmatch(port)]
    if elsewhere:
        sys.exit(f"{report}: differs at {', '.join(elsewhere)}, not only at {pattern.pattern}")

    print(f"refuted: {result.get('why')}")


if __name__ == "__main__":
    main()
