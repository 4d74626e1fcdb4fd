import argparse
import collections
import pathlib
import re
import sys

CHECKS = ("setup", "hold")
REFERENCE_SHIFT = 5.0


def read_groups(path):
    groups = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        groups.append((words[0], words[1].split(","), words[2:]))
    return groups


def read_session(path):
    session = {"groups": {}, "references": {}, "failed": [], "seconds": None}
    if not path.is_file():
        session["failed"].append(f"{path.name} missing")
        return session
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 4:
            continue
        if kind == "reference" and len(fields) == 4:
            session["references"][fields[1]] = (float(fields[2]), fields[3])
        elif kind == "group" and len(fields) >= 3:
            session["groups"][fields[1]] = {"count": int(fields[2]), "pins": {}}
        elif kind == "pin" and len(fields) == 8 and fields[1] in session["groups"]:
            group, pin, check, slack, path_kind, start, end = fields[1:]
            session["groups"][group]["pins"].setdefault(pin, {})[check] = (float(slack), path_kind, start, end)
        elif kind == "failed" and len(fields) == 2:
            session["failed"].append(fields[1])
        elif kind == "complete" and len(fields) == 3:
            session["seconds"] = float(fields[2])
        else:
            session["failed"].append(f"{path.name} line {number} not understood: {line[:80]}")
    if session["seconds"] is None:
        session["failed"].append(f"{path.name} ends without its complete line")
    return session


def worst(pins, check):
    slacks = [(values[check][0], pin) for pin, values in pins.items() if check in values]
    return min(slacks) if slacks else None


def verdict(difference):
    return "pessimistic" if difference <= 0 else "optimistic"


def pin_pattern(pin):
    return re.sub(r"\[\d+\]", "", re.sub(r"^u_port\d/", "", pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, type=pathlib.Path)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", required=True, type=pathlib.Path)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs=2, default=["views", "flat"], help="session names of the views and of flat timing")
    parser.add_argument("--extension", default="pins")
    parser.add_argument("--title", default="timing views against flat timing, partition boundary paths")
    parser.add_argument("--require-modes", nargs="*", default=[], help="modes that must each have a compared row")
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups)
    failures = []
    rows = []
    pin_rows = []
    one_level = {}
    references = []
    times = []

    for mode in arguments.modes:
        for corner in arguments.corners:
            sessions = {}
            for level, name in zip(("views", "flat"), arguments.levels):
                session = read_session(arguments.sessions / f"{name}_{mode}_{corner}.{arguments.extension}")
                sessions[level] = session
                failures += [f"{level} {mode} {corner}: {text}" for text in session["failed"]]
                times.append((level, mode, corner, session["seconds"]))

            for clock, (flat_mean, flat_pin) in sessions["flat"]["references"].items():
                if clock in sessions["views"]["references"]:
                    view_mean, view_pin = sessions["views"]["references"][clock]
                    if abs(view_mean - flat_mean) >= REFERENCE_SHIFT:
                        references.append((mode, corner, clock, view_mean, flat_mean, view_pin, flat_pin))

            for group, modes, patterns in groups:
                if mode not in modes:
                    continue
                row = {"mode": mode, "corner": corner, "group": group}
                rows.append(row)
                found = {level: sessions[level]["groups"].get(group) for level in sessions}
                for level, entry in found.items():
                    if entry is None:
                        failures.append(f"{level} {mode} {corner}: group {group} not in the session's results")
                    elif not entry["count"]:
                        failures.append(f"{level} {mode} {corner}: group {group} has no pin")
                if None in found.values():
                    continue
                views, flat = found["views"]["pins"], found["flat"]["pins"]
                row["pins"] = found["views"]["count"]
                if found["views"]["count"] != found["flat"]["count"]:
                    failures.append(f"{mode} {corner}: group {group} has {found['views']['count']} pins on the views "
                                    f"and {found['flat']['count']} flat")

                for check in CHECKS:
                    view_worst, flat_worst = worst(views, check), worst(flat, check)
                    if view_worst is None or flat_worst is None:
                        failures.append(f"{mode} {corner}: group {group} has no {check} path "
                                        f"{'on the views' if view_worst is None else 'flat'}")
                        continue
                    difference = view_worst[0] - flat_worst[0]
                    row[check] = (view_worst[0], flat_worst[0], difference, view_worst[1], flat_worst[1])
                    same_pin = flat.get(view_worst[1], {}).get(check)
                    row[check + "_same_pin"] = None if same_pin is None else same_pin[0]

                    # pin by pin
                    optimistic = 0
                    single = 0
                    for pin in sorted(set(views) | set(flat)):
                        view_entry, flat_entry = views.get(pin, {}).get(check), flat.get(pin, {}).get(check)
                        if view_entry is None and flat_entry is None:
                            continue
                        if view_entry is None or flat_entry is None:
                            single += 1
                            level, entry = ("views", view_entry) if flat_entry is None else ("flat", flat_entry)
                            key = (mode, corner, group, check, level, pin_pattern(pin))
                            count, slack, worst_pin = one_level.get(key, (0, entry[0], pin))
                            if entry[0] < slack:
                                slack, worst_pin = entry[0], pin
                            one_level[key] = (count + 1, slack, worst_pin)
                            continue
                        pin_difference = view_entry[0] - flat_entry[0]
                        optimistic += pin_difference > 0
                        pin_rows.append((mode, corner, group, check, pin, view_entry, flat_entry, pin_difference))
                    row[check + "_optimistic"] = optimistic
                    row[check + "_single"] = single

    # every required mode compared
    for mode in arguments.require_modes:
        if not any(row["mode"] == mode and any(check in row for check in CHECKS) for row in rows):
            failures.append(f"mode {mode}: no compared row")

    lines = [arguments.title,
             f"inputs: {arguments.source}",
             "slack in ps, difference = views - flat, pessimistic where the views' slack is not above the flat slack",
             ""]

    lines.append("groups")
    lines.append(f"{'group':<9} {'modes':<34} partition pins")
    for group, modes, patterns in groups:
        lines.append(f"{group:<9} {','.join(modes):<34} {' '.join(patterns)}")
    lines.append("")

    # slack by group
    lines.append("slack by group")
    head = "{:<12} {:<7} {:<9} {:>5}  {:>8} {:>8} {:>7} {:<11} {:>5} {:>4}  {:>8} {:>8} {:>7} {:<11} {:>5} {:>4}"
    lines.append(head.format("mode", "corner", "group", "pins", "setup", "flat", "diff", "verdict", "opt", "one",
                             "hold", "flat", "diff", "verdict", "opt", "one"))
    for row in rows:
        fields = [row["mode"], row["corner"], row["group"], row.get("pins", "-")]
        for check in CHECKS:
            if check in row:
                view_slack, flat_slack, difference = row[check][:3]
                fields += [f"{view_slack:.1f}", f"{flat_slack:.1f}", f"{difference:+.1f}", verdict(difference),
                           row[check + "_optimistic"], row[check + "_single"]]
            else:
                fields += ["-", "-", "-", "FAIL", "-", "-"]
        lines.append(head.format(*fields))
    lines += ["", "setup and hold: worst slack on the views, flat: worst flat slack, opt: pins whose own view slack",
              "is above their flat slack, one: pins timed at one level only", ""]

    # largest differences
    lines.append("largest differences")
    compared = [(row[check][2], row, check) for row in rows for check in CHECKS if check in row]
    if compared:
        for title, pick in (("largest", lambda item: abs(item[0])), ("most_optimistic", lambda item: item[0])):
            difference, row, check = max(compared, key=pick)
            lines.append(f"  group {title:<16} {difference:+8.1f}  {row['mode']} {row['corner']} {row['group']} {check}"
                         f"  views {row[check][0]:.1f} at {row[check][3]}, flat {row[check][1]:.1f} at {row[check][4]}")
    for kind in ("clock", "bound"):
        chosen = [item for item in pin_rows if item[6][1] == kind]
        if not chosen:
            continue
        for title, pick in (("largest", lambda item: abs(item[7])), ("most_optimistic", lambda item: item[7])):
            mode, corner, group, check, pin, view_entry, flat_entry, difference = max(chosen, key=pick)
            lines.append(f"  {kind} {title:<16} {difference:+8.1f}  {mode} {corner} {group} {check}"
                         f"  views {view_entry[0]:.1f}, flat {flat_entry[0]:.1f} at {pin}")
    lines.append("")

    # the views' worst pin of each row, flat
    lines.append("worst pins on the views")
    worst_head = "{:<12} {:<7} {:<9} {:<5} {:>8} {:>8} {:>7}  {}"
    lines.append(worst_head.format("mode", "corner", "group", "check", "views", "flat", "diff", "pin"))
    for row in rows:
        for check in CHECKS:
            if check in row:
                view_slack, pin = row[check][0], row[check][3]
                same_pin = row[check + "_same_pin"]
                flat_text, difference = ("-", "-") if same_pin is None else \
                    (f"{same_pin:.1f}", f"{view_slack - same_pin:+.1f}")
                lines.append(worst_head.format(row["mode"], row["corner"], row["group"], check, f"{view_slack:.1f}",
                                               flat_text, difference, pin))
    lines.append("")

    # pin differences by group, all corners together
    lines.append("pin differences by group")
    spread_head = "{:<12} {:<9} {:<5} {:<5} {:>6}  {:>7} {:<7} {:>7} {:<7} {:>7}"
    lines.append(spread_head.format("mode", "group", "check", "kind", "pins", "min", "at", "max", "at", "median"))
    spreads = collections.defaultdict(list)
    for mode, corner, group, check, pin, view_entry, flat_entry, difference in pin_rows:
        spreads[(mode, group, check, flat_entry[1])].append((difference, corner))
    order = [group for group, *_ in groups]
    for (mode, group, check, kind), values in sorted(spreads.items(), key=lambda item: (
            arguments.modes.index(item[0][0]), order.index(item[0][1]), CHECKS.index(item[0][2]), item[0][3])):
        values.sort()
        low, high = values[0], values[-1]
        median = values[len(values) // 2][0]
        lines.append(spread_head.format(mode, group, check, kind, len(values), f"{low[0]:+.1f}", low[1],
                                        f"{high[0]:+.1f}", high[1], f"{median:+.1f}"))
    lines.append("")

    # pin differences by mode and corner
    lines.append("pin differences by mode and corner")
    case_head = "{:<12} {:<7} {:<5} {:>6}  {:>7} {:<36} {:>7} {}"
    lines.append(case_head.format("mode", "corner", "kind", "pins", "min", "at", "max", "at"))
    cases = collections.defaultdict(list)
    for mode, corner, group, check, pin, view_entry, flat_entry, difference in pin_rows:
        cases[(mode, corner, flat_entry[1])].append((difference, f"{pin},{check}"))
    for mode in arguments.modes:
        for corner in arguments.corners:
            for kind in ("clock", "bound"):
                values = sorted(cases.get((mode, corner, kind), []))
                if values:
                    lines.append(case_head.format(mode, corner, kind, len(values), f"{values[0][0]:+.1f}", values[0][1],
                                                  f"{values[-1][0]:+.1f}", values[-1][1]))
    lines.append("")

    # largest pin differences
    pin_head = "{:<12} {:<7} {:<9} {:<5} {:>7} {:>8} {:>8}  {}"
    for kind, count in (("clock", 12), ("bound", 6)):
        lines.append(f"largest pin differences, {kind} paths")
        lines.append(pin_head.format("mode", "corner", "group", "check", "diff", "views", "flat", "pin, flat path"))
        chosen = sorted((item for item in pin_rows if item[6][1] == kind), key=lambda item: -abs(item[7]))
        for mode, corner, group, check, pin, view_entry, flat_entry, difference in chosen[:count]:
            lines.append(pin_head.format(mode, corner, group, check, f"{difference:+.1f}", f"{view_entry[0]:.1f}",
                                         f"{flat_entry[0]:.1f}", f"{pin}, {flat_entry[2]} to {flat_entry[3]}"))
        lines.append("")

    # pins with a check at one level only
    lines.append("pins timed at one level only")
    lines.append("{:<12} {:<7} {:<9} {:<5} {:<6} {:<12} {:>5} {:>8}  {}".format(
        "mode", "corner", "group", "check", "level", "pins", "count", "worst", "at"))
    for (mode, corner, group, check, level, pattern), (count, slack, pin) in sorted(one_level.items()):
        lines.append(f"{mode:<12} {corner:<7} {group:<9} {check:<5} {level:<6} {pattern:<12} {count:>5} {slack:>8.1f}  {pin}")
    lines.append("")

    # port budget references
    lines.append(f"port budget references that differ by {REFERENCE_SHIFT:.0f} ps or more")
    lines.append("{:<12} {:<7} {:<10} {:>8} {:>8} {:>7}  {}".format("mode", "corner", "clock", "views", "flat", "diff",
                                                                   "reference on the views, flat"))
    for mode, corner, clock, view_mean, flat_mean, view_pin, flat_pin in references:
        lines.append(f"{mode:<12} {corner:<7} {clock:<10} {view_mean:>8.1f} {flat_mean:>8.1f} "
                     f"{view_mean - flat_mean:>+7.1f}  {view_pin}, {flat_pin}")
    lines.append("")

    lines.append("sessions")
    for level, mode, corner, seconds in times:
        lines.append(f"  {level:<6} {mode:<12} {corner:<7} {'-' if seconds is None else f'{seconds:.1f} s'}")
    total = sum(seconds for *_, seconds in times if seconds is not None)
    lines.append(f"  total {total:.1f} s")
    lines.append("")

    lines.append("inputs")
    if arguments.inputs.is_file():
        lines += ["  " + line for line in arguments.inputs.read_text().splitlines()]
    else:
        failures.append(f"{arguments.inputs} missing")
    lines.append("")

    lines.append("result")
    lines += [f"  FAIL {text}" for text in failures] or ["  PASS"]

    arguments.out.write_text("\n".join(lines) + "\n")
    start = lines.index("slack by group")
    print("\n".join(lines[start:start + len(rows) + 2]))
    start = lines.index("largest differences")
    print("\n".join(lines[start:lines.index("", start)]))
    print("\n".join(lines[lines.index("result"):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
