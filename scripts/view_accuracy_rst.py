import pathlib
import re
import sys


class TableError(Exception):
    pass


def sections(text):
    found = {}
    for block in re.split(r"\n\s*\n", text.strip("\n")):
        lines = block.splitlines()
        found[lines[0]] = lines[1:]
    return found


def section(found, title):
    if title not in found:
        raise TableError(f"section '{title}' missing")
    return found[title]


def rows(found, title, columns):
    result = []
    for line in section(found, title)[1:]:
        fields = line.split(None, columns - 1)
        if len(fields) != columns:
            raise TableError(f"line not understood in '{title}': {line}")
        result.append(fields)
    return result


def list_table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def corner_name(corner):
    return dict(slow="SS", typical="TT", fast="FF").get(corner, corner)


def spoken(words):
    words = list(words)
    return " and ".join(words) if len(words) < 3 else ", ".join(words[:-1]) + " and " + words[-1]


def mode_corner(mode, corner):
    return f"{mode} at {corner_name(corner)}"


def read_table(path):
    text = pathlib.Path(path).read_text()
    found = sections(text)
    result = section(found, "result")
    if result != ["  PASS"]:
        raise TableError(f"{path} did not pass: " + "; ".join(line.strip() for line in result))
    return text, found


def top_views(found):
    """The section on the top's own views, from the top's table."""
    definitions = rows(found, "groups", 3)
    groups = rows(found, "slack by group", 16)
    cases = rows(found, "pin differences by mode and corner", 8)
    modes = []
    for row in groups:
        if row[0] not in modes:
            modes.append(row[0])

    out = ["Views of the top", "================", "",
           "The hand-off has a timing view of ``ohp_top`` for each mode and corner",
           "(``ohp_top_<mode>_<corner>.lib``), written from the routed top with the view",
           "constraints of its mode. Each is compared here with flat timing at the top's own",
           "ports. The view is the one cell of a design with the top's ports and reads the",
           "mode's constraints as written out for flat timing, less the commands on the top's",
           "inner pins and cells. The view holds no register to count the port budgets from,",
           "so the flat session counts each budget from the flat arrival of its clock at the",
           "reference register, the middle of early and late, and both sessions read the",
           "budgets as those fixed times. The slacks are therefore within a few picoseconds",
           "of the top's own timing, and their difference is the view's own.", ""]
    out += list_table(["Group", "Top ports", "Modes"],
                      [[group, ", ".join(f"``{pattern}``" for pattern in patterns.split()), modes_text.replace(",", ", ")]
                       for group, modes_text, patterns in definitions],
                      [14, 56, 30])
    out += ["The reset pins, the mode pins and ``ring_node_id`` are bounds without a hold",
            "check and are not compared. In scan_shift the functional inputs are not",
            "compared, because flat timing leaves hold into the scan flops' data pins",
            "unjudged in shift.", ""]
    body = []
    for mode, corner, group, pins, setup, setup_flat, setup_difference, setup_verdict, _, _, \
            hold, hold_flat, hold_difference, hold_verdict, _, _ in groups:
        body.append([mode, corner_name(corner), group, pins, setup, setup_flat, setup_difference,
                     setup_verdict, hold, hold_flat, hold_difference, hold_verdict])
    out += ["Slack is in ps, the worst over the group's ports.", ""]
    out += list_table(["Mode", "Corner", "Group", "Ports", "Setup, view", "Setup, flat", "Difference", "View is",
                       "Hold, view", "Hold, flat", "Difference", "View is"], body,
                      [11, 6, 9, 5, 8, 8, 8, 9, 8, 8, 8, 9])

    # port by port, each mode and corner
    out += ["Each port's own difference is taken where it has a path at both levels. The",
            "table gives the most pessimistic and the most optimistic port of each mode and",
            "corner, over setup and hold.", ""]
    body = []
    for mode, corner, kind, pins, low, low_at, high, high_at in cases:
        low_pin, low_check = low_at.rsplit(",", 1)
        high_pin, high_check = high_at.rsplit(",", 1)
        body.append([mode, corner_name(corner), kind, pins, low, f"``{low_pin}``, {low_check}",
                     high, f"``{high_pin}``, {high_check}"])
    missing = [mode for mode in ("func_400g", "func_4x100g", "scan_shift") if mode not in {row[0] for row in cases}]
    if missing:
        raise TableError(f"the top's table compares no port in {', '.join(missing)}")
    out += list_table(["Mode", "Corner", "Path", "Compared", "Most pessimistic", "At", "Most optimistic", "At"], body,
                      [11, 6, 6, 8, 9, 24, 9, 24])
    clock_cases = [row for row in cases if row[2] == "clock"]
    low = min(clock_cases, key=lambda row: float(row[4]))
    high = max(clock_cases, key=lambda row: float(row[6]))
    out += [f"Over every mode and corner the ports timed against a clock agree within {low[4]} ps",
            f"({mode_corner(low[0], low[1])}) to {high[6]} ps ({mode_corner(high[0], high[1])}). "
            "The chains of ``scan_in`` bits 4 to 35",
            "run through the partitions, which the top's views hold as the partition's views,",
            "so the differences of the partition's scan row above carry into them.",
            "",
            "A single view for every mode, with the mode pins free, was compared in the same",
            "way and is not part of the hand-off (runs/016). Such a view carries the arcs of",
            "both slice clocks at each lane input and both inputs of each test clock mux, and",
            "a timing view cannot make an arc depend on a pin.", ""]
    return out + [""]


def main(table_path, top_table_path, document_path):
    text, found = read_table(table_path)
    _, top_found = read_table(top_table_path)
    source = re.match(r"inputs: (.*)", text.splitlines()[1]).group(1)

    definitions = rows(found, "groups", 3)
    groups = rows(found, "slack by group", 16)
    spreads = rows(found, "pin differences by group", 10)
    largest = section(found, "largest differences")
    single = rows(found, "pins timed at one level only", 9)
    worst_pins = rows(found, "worst pins on the views", 8)
    references = rows(found, "port budget references that differ by 5 ps or more", 7)
    sessions = [line.split() for line in section(found, "sessions")]
    totals = [float(words[1]) for words in sessions if words[0] == "total"]
    if not totals:
        raise TableError("session total missing")
    level_times = {level: sum(float(words[3]) for words in sessions if words[0] == level) for level in ("views", "flat")}
    corners = list(dict.fromkeys(corner_name(row[1]) for row in groups))

    out = [".. generated by make view-accuracy-doc from build/viewacc/table.txt and table_top.txt, do not edit", "",
           "=================================", "Tofana-OHP timing view accuracy", "=================================", "",
           "The top is placed, routed and signed off with each of the four ``ohp_port``",
           "instances as a timing view: one Liberty model a corner, written from the routed",
           "partition with its view constraints, and an abstract LEF. Flat timing reads the",
           "netlists and parasitics of both levels together. This page compares the slack of",
           "every path through a partition pin on the views with its flat slack, for",
           f"{source}. The section \"Views of the top\" compares the top's own hand-off",
           "views with flat timing at the top's ports.", "", ""]

    out += ["Comparison", "==========", "",
            "Each level is timed by the router's timer in a session of its own for every mode",
            f"at {spoken(corners)}, with the top's constraints of the mode as a session on the top with",
            "the partition's views writes them out, so that both levels count the port budgets",
            "from the same registers. The flat sessions add the bounds through partition pins",
            "and the exceptions that the flat timing script sets; in scan_shift that leaves",
            "the functional groups' paths without hold checks, so they are compared in the",
            "functional modes only. For each partition",
            "pin the worst setup and the worst hold path through it are found at both levels.",
            "The difference is the slack on the views minus the flat slack, and the views are",
            "pessimistic where it is not positive. A group fails the comparison when none of",
            "its pins matches, or when no setup or no hold path runs through its pins at",
            "either level.", ""]
    out += list_table(["Group", "Partition pins", "Modes"],
                      [[group, ", ".join(f"``{pattern}``" for pattern in patterns.split()), modes.replace(",", ", ")]
                       for group, modes, patterns in definitions],
                      [14, 40, 46])
    if any("scan_en" in patterns.split() for *_, patterns in definitions):
        out += ["``scan_en`` is held by case analysis in every mode, so no path runs through it.", ""]
    out.append("")

    # results
    out += ["Results", "=======", "",
            "Slack is in ps, the worst over the group's pins in all four partitions. The views'",
            "worst pin and the flat worst pin need not be the same.", ""]
    body = []
    for mode, corner, group, pins, setup, setup_flat, setup_difference, setup_verdict, _, _, \
            hold, hold_flat, hold_difference, hold_verdict, _, _ in groups:
        body.append([mode, corner_name(corner), group, pins, setup, setup_flat, setup_difference,
                     setup_verdict, hold, hold_flat, hold_difference, hold_verdict])
    out += list_table(["Mode", "Corner", "Group", "Pins", "Setup, views", "Setup, flat", "Difference", "Views are",
                       "Hold, views", "Hold, flat", "Difference", "Views are"], body,
                      [11, 6, 8, 5, 8, 8, 8, 9, 8, 8, 8, 9])

    summary = {}
    for line in largest:
        match = re.match(r"\s+(\w+) (\w+)\s+([+-][\d.]+)\s+(\S+) (\S+) (\S+) (\S+)\s+(.*)", line)
        if not match:
            raise TableError(f"line not understood in 'largest differences': {line}")
        kind, title, difference, mode, corner, group, check, detail = match.groups()
        summary[(kind, title)] = (difference, mode, corner, group, check, detail)
    for key in (("group", "largest"), ("group", "most_optimistic")):
        if key not in summary:
            raise TableError(f"largest difference '{' '.join(key)}' missing")
    difference, mode, corner, group, check, _ = summary[("group", "largest")]
    verdict = "pessimistic" if float(difference) <= 0 else "optimistic"
    out += [f"The largest difference of a row is {difference} ps ({group}, {check}, "
            f"{mode_corner(mode, corner)}), where the views are {verdict}."]
    difference, mode, corner, group, check, _ = summary[("group", "most_optimistic")]
    out += [f"The most optimistic row is {difference} ps ({group}, {check}, {mode_corner(mode, corner)}).", "", ""]

    # pin by pin
    out += ["Pin by pin", "----------", "",
            "Each pin's own difference is taken where the pin has a path at both levels.",
            "A path ends at a clock, or at a bound of the constraints (``set_max_delay",
            "-ignore_clock_latency``). Each row covers every mode and corner, and",
            "counts a pin once for each.", ""]
    folded = {}
    for mode, group, check, kind, pins, low, low_corner, high, high_corner, _ in spreads:
        entry = folded.setdefault((group, check, kind), [0, None, None])
        entry[0] += int(pins)
        if entry[1] is None or float(low) < float(entry[1][0]):
            entry[1] = (low, mode_corner(mode, low_corner))
        if entry[2] is None or float(high) > float(entry[2][0]):
            entry[2] = (high, mode_corner(mode, high_corner))
    out += list_table(["Group", "Check", "Path", "Compared", "Smallest", "In", "Largest", "In"],
                      [[group, check, kind, pins, low[0], low[1], high[0], high[1]]
                       for (group, check, kind), (pins, low, high) in folded.items()],
                      [10, 7, 7, 7, 9, 22, 9, 22])
    for kind, words in (("clock", "timed against a clock"), ("bound", "under a bound")):
        if (kind, "largest") in summary:
            difference, mode, corner, group, check, detail = summary[(kind, "largest")]
            pin = detail.rsplit(" at ", 1)[1]
            out.append(f"The largest difference on a path {words} is {difference} ps, {check} through ``{pin}`` "
                       f"in {mode_corner(mode, corner)}.")
    out += ["", ""]

    # causes
    out += ["Sources of difference", "=====================", ""]
    close = [row for row in spreads if row[3] == "clock" and row[1] != "scan"
             and not (row[0] == "func_4x100g" and row[1] == "lane")]
    if close:
        low = min(float(row[5]) for row in close)
        high = max(float(row[7]) for row in close)
        out += ["Paths timed against a clock agree within "
                f"{low:+.1f} to {high:+.1f} ps, apart from the lane inputs in",
                "func_4x100g and the scan ports. The sign follows the direction of the pin.",
                "Through an output pin the views give less setup slack and more hold slack, and",
                "through an input pin the reverse. Much of it comes from the top's last clock",
                "buffer before the partition's clock pin, which is a little slower against the",
                "view's pin load than against the partition's own clock net, so the launch and",
                "the capture inside the partition are both seen slightly late on the views.", ""]
    bounds = [row for row in spreads if row[3] == "bound"]
    if bounds:
        low = min(bounds, key=lambda row: float(row[5]))
        high = max(bounds, key=lambda row: float(row[7]))
        out += ["The bounds on the partition's ``grp_l{L}_arm`` and ``reg_rounds`` inputs are",
                f"{low[5]} ps ({mode_corner(low[0], low[6])}) to {high[7]} ps "
                f"({mode_corner(high[0], high[8])}) optimistic on the views.",
                "The view's setup arc on such a pin holds the inner data path and the setup time",
                "less the partition's clock insertion delay. A bound set with",
                "``-ignore_clock_latency`` adds no clock latency at the capture and never adds that",
                "insertion delay back. Flat timing times these bounds through",
                "to the synchronizers inside the partition and must be run beside the views for",
                "them.", ""]
    lanes = [row for row in spreads if row[0] == "func_4x100g" and row[1] == "lane"]
    if lanes:
        setup = min(float(row[5]) for row in lanes if row[2] == "setup")
        hold = min(float(row[5]) for row in lanes if row[2] == "hold")
        out += [f"In func_4x100g the lane inputs are up to {-setup:.1f} ps pessimistic for setup and",
                f"{-hold:.1f} ps for hold on the views. The views leave ``rx_mode_400g`` free, so the",
                "arcs from each lane input to its own slice clock also carry the PHY lock paths.",
                "Flat timing holds the mode pin at 0, which gates the PHY lock, and times the",
                "rotator register alone.", ""]
    scan = {row[1]: row for row in references if row[2] == "scan"}
    if scan:
        shifts = spoken(f"{float(row[5]):+.1f} ps at {corner_name(row[1])}" for row in scan.values())
        out += ["The scan rows time the paths from the top's ``scan_in`` ports into the",
                "partitions and from the partitions to ``scan_out``. The top's constraints count",
                "these port budgets from the register nearest the scan clock's mean arrival. Flat",
                "timing counts the partitions' registers into that mean and the views cannot, so",
                f"the reference register moves ({shifts}, views against flat), and",
                "most of the scan rows' difference comes from that move rather than from the",
                "views."]
        for mode, corner, group, check, views, flat, difference, pin in worst_pins:
            if group == "scan" and check == "hold" and float(views) < 0 and flat != "-":
                out += [f"The views' hold miss of {views} ps at ``{pin}`` ({mode_corner(mode, corner)}) is "
                        f"{flat} ps flat."]
        others = [row for row in references if row[2] != "scan"]
        if others:
            largest_other = max(others, key=lambda row: abs(float(row[5])))
            out += [f"The other clocks' references move by up to {abs(float(largest_other[5])):.1f} ps "
                    f"({largest_other[2]}, {mode_corner(largest_other[0], largest_other[1])}),",
                    "which shifts only the budgets of the top's own ports."]
        out.append("")
    if single:
        names = " and ".join(sorted({f"``{row[5]}``" for row in single}))
        modes = " and ".join(sorted({row[0] for row in single}))
        out += [f"The views carry no hold check on {names}, because the partition's view",
                "constraints leave them without a hold relation. The top's constraints time their",
                f"hold in {modes}, where only flat timing checks it.", ""]
        out += list_table(["Mode", "Corner", "Pins", "Check", "Timed", "Count", "Worst slack", "At"],
                          [[mode, corner_name(corner), f"``{pattern}``", check, level, count, worst,
                            f"``{pin}``"]
                           for mode, corner, group, check, level, pattern, count, worst, pin in single],
                          [11, 6, 12, 6, 6, 6, 9, 24])
    out.append("")

    out += top_views(top_found)

    top_sessions = [line.split() for line in section(top_found, "sessions")]
    top_times = {level: sum(float(words[3]) for words in top_sessions if words[0] == level) for level in ("views", "flat")}
    out += ["Run time", "========", "",
            f"The {len(sessions) - 1} sessions of ``make view-accuracy`` on the partition's views took "
            f"{totals[0]:.0f} s together,",
            f"{level_times['views']:.0f} s on the views and {level_times['flat']:.0f} s flat. "
            f"The top's ports took {top_times['views']:.0f} s more on the top's",
            f"views and {top_times['flat']:.0f} s more in the flat sessions."]

    pathlib.Path(document_path).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: view_accuracy_rst.py TABLE TOP_TABLE DOCUMENT")
    try:
        main(*sys.argv[1:])
    except (OSError, TableError) as error:
        sys.exit(f"view_accuracy_rst: {error}")
