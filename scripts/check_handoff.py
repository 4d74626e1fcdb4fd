#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import keepout

LEVELS = ("ohp_port", "ohp_top")
MODES = ("func_400g", "func_4x100g", "scan_shift")
CORNERS = ("slow", "typical", "fast")
MANIFEST = "MANIFEST.sha256"
WORK = "work"
HEX = re.compile(r"^[0-9a-f]{64}$")


class Verdicts:
    def __init__(self, name):
        self.name = name
        self.failed = []

    def item(self, passed, item, detail):
        word = "PASS" if passed else "FAIL"
        print(f"{word:4}  {item:34} {detail}")
        if not passed:
            self.failed.append(item)
        return passed

    def note(self, item, detail):
        print(f"{'NOTE':4}  {item:34} {detail}")

    def finish(self):
        if self.failed:
            print(f"{self.name}: FAIL, {len(self.failed)} failed: {', '.join(self.failed)}")
            return 1
        print(f"{self.name}: PASS")
        return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_names(level):
    """Timing views: the partition's serve every mode, the top has views of its own for each mode."""
    if level == "ohp_top":
        return [f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    return [f"{level}_{corner}.lib" for corner in CORNERS]


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v", f"{level}_scan_chains.txt"]
    names += view_names(level)
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


# the sign-off's records

def load_reports(pairs):
    reports = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if not path:
            raise SystemExit(f"--report takes LEVEL=PATH, not {pair}")
        reports[level] = Path(path)
    return reports


# inputs that a sign-off compared the layout with and did not judge, such as the routed database
# that an ECO started from ([frozen] start)
STARTS = set()


def recorded(reports, level, name):
    """(report level, recorded path, hash or None) of every input named name that belongs to level."""
    found = []
    for owner, path in reports.items():
        inputs = json.loads(path.read_text()).get("inputs", {})
        for entry, value in inputs.items():
            if entry in STARTS:
                continue
            parts = Path(entry).parts
            if parts and parts[-1] == name and level in parts:
                found.append((owner, entry, value if isinstance(value, str) and HEX.match(value) else None))
    return found


def judge(verdicts, reports, level, name, path, item):
    """The file's hash against each record of the sign-off. A record without a hash is compared with the file it names."""
    try:
        records = recorded(reports, level, name)
    except (OSError, ValueError) as error:
        return verdicts.item(False, item, f"sign-off report not read: {error}")
    if not records:
        return verdicts.item(False, item, f"no sign-off report records {level}'s {name}")
    digest = sha256(path)
    passed = True
    for owner, entry, value in records:
        if value is None:
            if not Path(entry).is_file():
                passed = verdicts.item(False, item, f"{owner}'s report names {entry} without a hash, and the file is gone") and passed
                continue
            value = sha256(entry)
            verdicts.note(item, f"{owner}'s report names {entry} without a hash, compared with that file")
        same = value == digest
        passed = verdicts.item(same, item, f"{digest[:16]} {'is' if same else 'is not'} the {owner} sign-off's {value[:16]}") and passed
    return passed


def verdict_notes(verdicts, reports):
    for level, path in reports.items():
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            verdicts.item(False, f"report/{level}", f"not read: {error}")
            continue
        failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
        detail = f"verdict {report.get('verdict')}" + (f", failed checks: {', '.join(failed)}" if failed else "")
        verdicts.note(f"report/{level}", detail)


# readers of the views

def lef_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
        elif not inside:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = {"name": words[1], "direction": None, "use": "signal"}
        elif pin and words[0] == "DIRECTION" and len(words) > 1:
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE" and len(words) > 1:
            pin["use"] = words[1].lower()
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] not in ("power", "ground"):
                pins[pin["name"]] = pin["direction"]
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return pins


def physical_masters(paths):
    """Kit masters whose every pin is a supply: fill, tap and decap cells."""
    masters = set()
    for path in paths:
        macro, pin, use, signals = None, None, None, 0
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin, signals = words[1], None, 0
            elif macro and words[0] == "PIN":
                pin, use = words[1], "signal"
            elif pin and words[0] == "USE":
                use = words[1].lower()
            elif pin and words == ["END", pin]:
                signals += use not in ("power", "ground")
                pin = None
            elif macro and words == ["END", macro]:
                if not signals:
                    masters.add(macro)
                macro = None
    return masters


GROUP = re.compile(r'^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
DIRECTION = re.compile(r"^direction\s*:\s*(\w+)\s*;")


def liberty_pins(path, cell):
    pins = {}
    stack = []
    for line in path.read_text().splitlines():
        text = line.strip()
        header = GROUP.match(text)
        if header:
            names = [name.strip().strip('"') for name in header.group(2).split(",")]
            stack.append({"kind": header.group(1), "names": names, "direction": None})
            closes = text.count("}")
        else:
            closes = text.count("}")
            direction = DIRECTION.match(text)
            if direction and stack:
                stack[-1]["direction"] = direction.group(1)
        for _ in range(closes):
            if not stack:
                break
            group = stack.pop()
            kinds = [outer["kind"] for outer in stack]
            in_cell = any(outer["kind"] == "cell" and outer["names"] == [cell] for outer in stack)
            if group["kind"] == "pin" and in_cell and set(kinds[kinds.index("cell") + 1:]) <= {"bus"}:
                inherited = next((outer["direction"] for outer in reversed(stack) if outer["kind"] == "bus"), None)
                for name in group["names"]:
                    pins[name] = group["direction"] or inherited
    return pins


LIBRARY = re.compile(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', re.M)
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
# the clock pins that capture the lane inputs in each mode of the top's views
LANE_CLOCKS = {"func_400g": re.compile(r"rx_p\d_clk$"), "func_4x100g": re.compile(r"rx_p\d_l\d_clk$"),
               "scan_shift": re.compile(r"scan_clk$")}


def check_view(verdicts, path, level, mode):
    """A view names itself as its file, holds the one cell, closes every group and, for a mode of
    the top, times the lane inputs against that mode's clocks only."""
    text = path.read_text()
    library = LIBRARY.search(text)
    cells = CELL.findall(text)
    problems = []
    if not library or library.group(1) != path.stem:
        problems.append(f"library {library.group(1) if library else 'missing'}, not {path.stem}")
    if cells != [level]:
        problems.append(f"cells {', '.join(cells) or 'none'}, not {level}")
    if text.count("{") != text.count("}"):
        problems.append(f"{text.count('{')} groups opened and {text.count('}')} closed")
    checks = len(re.findall(r"timing_type\s*:\s*(?:setup|hold)_rising", text))
    if not checks:
        problems.append("no setup or hold arc")
    lanes = 0
    if mode:
        pin = None
        others = set()
        for line in text.splitlines():
            header = PIN.match(line)
            if header:
                pin = header.group(1)
                continue
            related = RELATED.match(line)
            if related and pin and re.match(r"rx_p\d_l\d_data", pin):
                lanes += 1
                if not LANE_CLOCKS[mode].match(related.group(1)):
                    others.add(related.group(1))
        if not lanes:
            problems.append("no arc at the lane inputs")
        if others:
            problems.append(f"lane inputs timed against {', '.join(sorted(others)[:3])}, no clock of {mode}")
    return verdicts.item(not problems, f"{level}/views/{path.name}",
                         "; ".join(problems) or f"library {path.stem}, {checks} setup and hold arcs"
                         + (f", {lanes} lane arcs on the clocks of {mode}" if mode else ""))


DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path, module):
    """Ports {bit: direction}, bus widths, instances {name: master} and the connections of every instance."""
    ports, widths, instances, blocks = {}, {}, {}, {}
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            declared = DECLARATION.match(line)
            if declared:
                kind, high, low, names = declared.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        ports[name] = kind
                        continue
                    widths[name] = abs(int(high) - int(low)) + 1
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
                continue
            started = INSTANCE.match(line)
            if started and started.group(1) not in KEYWORDS:
                current = started.group(2).lstrip("\\")
                instances[current] = started.group(1)
                blocks[current] = [line]
            elif current:
                blocks[current].append(line)
            if current and line.rstrip().endswith(");"):
                blocks[current] = "".join(blocks[current])
                current = None
    return {"ports": ports, "widths": widths, "instances": instances, "blocks": blocks, "found": inside}


def compare_pins(verdicts, item, reference, other, what):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} pins missing in {what}, such as {', '.join(missing[:3])}")
    if extra:
        problems.append(f"{len(extra)} pins only in {what}, such as {', '.join(extra[:3])}")
    if turned:
        problems.append(f"{len(turned)} pins of another direction in {what}, such as "
                        + ", ".join(f"{name} {reference[name]}/{other[name]}" for name in turned[:3]))
    return verdicts.item(not problems, item, "; ".join(problems) or f"{len(reference)} pins agree with {what}")


# the bundle

def check_manifest(verdicts, bundle):
    manifest = bundle / MANIFEST
    if not manifest.is_file():
        return verdicts.item(False, "manifest", f"{MANIFEST} is missing")
    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        match = re.match(r"^([0-9a-f]{64})  (\S.*)$", line)
        if not match:
            return verdicts.item(False, "manifest", f"line {number} is not 'HASH  PATH': {line[:60]}")
        listed[match.group(2)] = match.group(1)
    present = {str(path.relative_to(bundle)) for path in bundle.rglob("*")
               if path.is_file() and path.name != MANIFEST and path.relative_to(bundle).parts[0] != WORK}
    unlisted = sorted(present - set(listed))
    gone = sorted(set(listed) - present)
    changed = sorted(name for name in set(listed) & present if sha256(bundle / name) != listed[name])
    problems = []
    if unlisted:
        problems.append(f"not listed: {', '.join(unlisted[:3])}")
    if gone:
        problems.append(f"listed but missing: {', '.join(gone[:3])}")
    if changed:
        problems.append(f"hash differs: {', '.join(changed[:3])}")
    return verdicts.item(not problems, "manifest", "; ".join(problems) or f"{len(listed)} files match their hashes")


def scan_width(netlist):
    return netlist["widths"].get("scan_in", 1 if "scan_in" in netlist["ports"] else 0)


def check_level(verdicts, bundle, level, physical, reports, known):
    folder = bundle / level
    names = expected_files(level)
    absent = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    verdicts.item(not absent, f"{level}/complete",
                  f"missing or empty: {', '.join(absent)}" if absent else f"{len(names)} files present")
    present = set(names) - set(absent)

    # pins of the views and the netlists
    lef = lef_pins(folder / f"{level}.lef", level) if f"{level}.lef" in present else None
    if lef is not None:
        verdicts.item(bool(lef), f"{level}/lef", f"macro {level} has {len(lef)} signal pins")
    netlists = {}
    for name in (f"{level}.v", f"{level}_physical.v"):
        if name in present:
            netlists[name] = read_netlist(folder / name, level)
            verdicts.item(netlists[name]["found"] and bool(netlists[name]["ports"]), f"{level}/{name}",
                          f"module {level} with {len(netlists[name]['ports'])} port bits and "
                          f"{len(netlists[name]['instances'])} instances")
    for name in view_names(level):
        if name in present:
            mode = next((mode for mode in MODES if name.startswith(f"{level}_{mode}_")), None)
            check_view(verdicts, folder / name, level, mode)
    if lef:
        for name in view_names(level):
            if name in present:
                compare_pins(verdicts, f"{level}/{name}", lef, liberty_pins(folder / name, level), f"cell {level} of {name}")
        for name, netlist in netlists.items():
            compare_pins(verdicts, f"{level}/ports/{name}", lef, netlist["ports"], f"module {level} of {name}")

    # physical cells only in the physical netlist
    plain, full = netlists.get(f"{level}.v"), netlists.get(f"{level}_physical.v")
    if not physical:
        verdicts.item(False, f"{level}/physical", "no kit LEF given, so fill, tap and decap cells are unknown")
    elif plain and full:
        kept = [name for name, master in plain["instances"].items() if master in physical]
        extra = {name: master for name, master in full["instances"].items() if master in physical}
        logic = {name: master for name, master in full["instances"].items() if master not in physical}
        verdicts.item(not kept and logic == plain["instances"] and extra, f"{level}/physical",
                      f"{len(kept)} physical cells in {level}.v, {len(extra)} in {level}_physical.v, whose other "
                      f"{len(logic)} instances {'are' if logic == plain['instances'] else 'are not'} those of {level}.v")

    # scan chains against the netlist
    chains = folder / f"{level}_scan_chains.txt"
    if chains.name in present and plain:
        rows = [line.split() for line in chains.read_text().splitlines() if line.strip()]
        bad = [row for row in rows if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit()]
        unknown = [row[2] for row in rows if len(row) == 4 and row[2].replace("\\", "") not in plain["instances"]]
        count = len({row[0] for row in rows if len(row) == 4})
        width = scan_width(plain)
        # the scan inputs beyond a level's own chains feed the chains of the partitions inside it
        inner = sum(scan_width(known[master]) for master in plain["instances"].values() if master in known)
        verdicts.item(not bad and not unknown and count + inner == width, f"{level}/scan_chains",
                      f"{len(rows)} flops in {count} chains, {inner} chains inside partitions, {width} scan inputs, "
                      f"{len(bad)} unread lines, {len(unknown)} flops not in the netlist"
                      f"{', such as ' + unknown[0] if unknown else ''}")

    # parasitics of this design
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if name in present:
            with open(folder / name) as spef:
                head = [next(spef, "") for _ in range(20)]
            design = next((line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")), None)
            verdicts.item(design == level, f"{level}/{name}", f"*DESIGN {design}")

    # stand-alone constraints on the netlist's ports
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}_{mode}_{corner}.sdc"
            if name not in present or not plain:
                continue
            text = (folder / name).read_text()
            problems = []
            if not re.search(rf"^current_design {level}$", text, re.M):
                problems.append(f"no current_design {level}")
            if re.search(r"^\s*source\b", text, re.M) or "at_mean_arrival" in text:
                problems.append("sources the sign-off's procedures")
            if not re.search(r"^create_clock ", text, re.M):
                problems.append("no clock")
            named = {name for group in re.findall(r"get_ports \{([^}]*)\}", text) for name in group.split()}
            unknown = sorted(port for port in named if port not in plain["ports"] and port not in plain["widths"])
            if unknown:
                problems.append(f"{len(unknown)} ports not in {level}.v, such as {unknown[0]}")
            verdicts.item(not problems, f"{level}/{name}", "; ".join(problems) or f"stand-alone, {len(named)} ports named")

    # the layout is the one that sign-off judged
    if f"{level}.gds" in present:
        judge(verdicts, reports, level, "6_final.gds", folder / f"{level}.gds", f"{level}/judged_gds")
    return netlists


def check_partitions(verdicts, top, port):
    """Each instance of the partition in the top's netlist is connected by the partition's own pins."""
    if not top or not port:
        return verdicts.item(False, "ohp_top/partitions", "a netlist of either level is missing")
    instances = [name for name, master in top["instances"].items() if master == "ohp_port"]
    bases = {name.split("[")[0] for name in port["ports"]}
    problems = []
    for instance in instances:
        for pin, expression in CONNECTION.findall(top["blocks"][instance]):
            width = len(expression.strip("{}").split(",")) if expression.startswith("{") else 1
            if pin not in bases:
                problems.append(f"{instance}/{pin} is no pin of ohp_port")
            elif width != port["widths"].get(pin, 1):
                problems.append(f"{instance}/{pin} has {width} bits, ohp_port {port['widths'].get(pin, 1)}")
    return verdicts.item(bool(instances) and not problems, "ohp_top/partitions",
                         "; ".join(problems[:3]) or f"{len(instances)} instances of ohp_port, every connection a pin of its own width")


def bundle_command(arguments):
    verdicts = Verdicts("check_handoff")
    bundle = Path(arguments.bundle)
    reports = load_reports(arguments.report)
    for level in LEVELS:
        if level not in reports or not reports[level].is_file():
            verdicts.item(False, f"report/{level}", f"no sign-off report for {level}")
    reports = {level: path for level, path in reports.items() if path.is_file()}
    physical = physical_masters(arguments.kit_lef)
    if not bundle.is_dir():
        verdicts.item(False, "bundle", f"{bundle} is no folder")
        return verdicts.finish()
    check_manifest(verdicts, bundle)
    netlists, known = {}, {}
    for level in LEVELS:
        netlists[level] = check_level(verdicts, bundle, level, physical, reports, known)
        if f"{level}.v" in netlists[level]:
            known[level] = netlists[level][f"{level}.v"]
    check_partitions(verdicts, netlists["ohp_top"].get("ohp_top.v"), netlists["ohp_port"].get("ohp_port.v"))

    # the top's abstract against the keep-out of its floorplan and the merged layout
    floorplans = dict(pair.split("=", 1) for pair in arguments.floorplan if "=" in pair)
    if "ohp_top" in floorplans and arguments.layer_map:
        keepout.check_abstract(verdicts, "ohp_top", bundle / "ohp_top/ohp_top.lef", floorplans["ohp_top"],
                               bundle / "ohp_top/ohp_top.gds", arguments.layer_map)
    else:
        verdicts.item(False, "ohp_top/keepout", "no floorplan DEF or layer map given for the keep-out")

    # the top was laid out and judged on these views of the partition
    for name in ["ohp_port.lef"] + [f"ohp_port_{corner}.lib" for corner in CORNERS]:
        path = bundle / "ohp_port" / name
        if path.is_file():
            judge(verdicts, {"ohp_top": reports["ohp_top"]} if "ohp_top" in reports else {},
                  "ohp_port", name, path, f"ohp_port/judged_{name}")
    verdict_notes(verdicts, reports)
    return verdicts.finish()


def sources_command(arguments):
    verdicts = Verdicts("check_handoff sources")
    reports = load_reports(arguments.report)
    for pair in arguments.files:
        level, _, path = pair.partition(":")
        path = Path(path)
        if not path.is_file():
            verdicts.item(False, f"{level}/{path.name}", f"{path} is missing")
            continue
        judge(verdicts, reports, level, path.name, path, f"{level}/{path.name}")

    # A constraint file edited since the run is only noted, since the comparison with sign-off's own
    # timing shows whether the edit changed a constraint.
    for pair in arguments.constraint:
        level, _, path = pair.partition(":")
        try:
            recorded_hash = json.loads(reports[level].read_text()).get("inputs", {}).get(path)
        except (KeyError, OSError, ValueError) as error:
            verdicts.item(False, f"{level}/{Path(path).name}", f"sign-off report not read: {error}")
            continue
        if recorded_hash != sha256(path):
            verdicts.note(f"{level}/{Path(path).name}", "differs from the file that sign-off read" if recorded_hash
                          else "not among the sign-off's inputs")
    return verdicts.finish()


# timing of the committed and the stand-alone constraints

def read_slacks(path):
    ends, worst = defaultdict(list), {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 6:
            ends[tuple(fields[1:5])].append(float(fields[5]))
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        else:
            raise ValueError(f"{path}:{number}: unread line: {line[:80]}")
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack of both sides")
    return ends, worst


def read_signoff(path):
    """Endpoint slacks of sign-off's own session, in ps, keyed without the clock, which it does not record."""
    ends, worst = defaultdict(list), {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6:
            ends[(fields[1], fields[2], fields[5])].append(float(fields[4]) * 1000)
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack of both sides")
    return ends, worst


def differ(reference, other):
    """Endpoints in one table only, and the largest slack difference of the rest."""
    apart = set(reference) ^ set(other)
    largest = 0.0
    for key in set(reference) & set(other):
        first, second = sorted(reference[key]), sorted(other[key])
        if len(first) != len(second):
            apart.add(key)
            continue
        largest = max([largest] + [abs(a - b) for a, b in zip(first, second)])
    return apart, largest


def timing_command(arguments):
    label = arguments.label
    verdicts = Verdicts(f"handoff timing {label}")
    tolerance = arguments.tolerance
    try:
        committed, committed_worst = read_slacks(arguments.committed)
        alone, alone_worst = read_slacks(arguments.standalone)
    except (OSError, ValueError) as error:
        verdicts.item(False, f"{label} tables", str(error))
        return verdicts.finish()

    # worst setup and hold slack of each capture clock
    groups = defaultdict(lambda: {"committed": [], "alone": []})
    for table, column in ((committed, "committed"), (alone, "alone")):
        for (side, role, clock, pin), slacks in table.items():
            groups[("setup" if side == "max" else "hold", clock)][column].extend(slacks)
    for (check, clock), columns in sorted(groups.items()):
        first, second = columns["committed"], columns["alone"]
        if not first or not second:
            verdicts.item(False, f"{label} {check} {clock}",
                          f"timed by one SDC only ({len(first)} endpoints committed, {len(second)} stand-alone)")
            continue
        gap = abs(min(first) - min(second))
        verdicts.item(gap <= tolerance and len(first) == len(second), f"{label} {check} {clock}",
                      f"worst {min(first):10.4f} committed, {min(second):10.4f} stand-alone, "
                      f"{len(first)}/{len(second)} endpoints")

    # every endpoint
    apart, largest = differ(committed, alone)
    verdicts.item(not apart and largest <= tolerance, f"{label} endpoints",
                  f"{len(committed)} timed, {len(apart)} in one table only, largest difference {largest:.4f} ps "
                  f"(at most {tolerance})")

    # sign-off's own session on the same layout
    if arguments.signoff:
        try:
            signoff, signoff_worst = read_signoff(arguments.signoff)
        except (OSError, ValueError) as error:
            verdicts.item(False, f"{label} sign-off", f"sign-off's slacks not read: {error}")
            return verdicts.finish()
        unclocked = defaultdict(list)
        for (side, role, clock, pin), slacks in alone.items():
            unclocked[(side, role, pin)].extend(slacks)
        apart, largest = differ(signoff, unclocked)
        gaps = {side: abs(signoff_worst[side] - alone_worst[side]) for side in ("max", "min")}
        verdicts.item(not apart and largest <= tolerance and max(gaps.values()) <= tolerance, f"{label} sign-off",
                      f"worst setup {signoff_worst['max']:.4f} and hold {signoff_worst['min']:.4f} at sign-off, "
                      f"{len(apart)} endpoints in one only, largest difference {largest:.4f} ps")
    return verdicts.finish()


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off bundle against itself and the sign-off's records")
    commands = parser.add_subparsers(dest="command", required=True)
    bundle = commands.add_parser("bundle", help="completeness, consistency, manifest and judged layouts")
    bundle.add_argument("bundle")
    bundle.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH")
    bundle.add_argument("--kit-lef", action="append", default=[], metavar="LEF")
    bundle.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=DEF")
    bundle.add_argument("--layer-map", metavar="LYT")
    bundle.set_defaults(run=bundle_command)
    sources = commands.add_parser("sources", help="files to be copied against the sign-off's hashes")
    sources.add_argument("files", nargs="+", metavar="LEVEL:FILE")
    sources.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH")
    sources.add_argument("--constraint", action="append", default=[], metavar="LEVEL:SDC")
    sources.set_defaults(run=sources_command)
    timing = commands.add_parser("timing", help="slack tables of the committed and the stand-alone SDC")
    timing.add_argument("committed")
    timing.add_argument("standalone")
    timing.add_argument("--label", default="-")
    timing.add_argument("--signoff", metavar="STA_TSV")
    timing.add_argument("--tolerance", type=float, default=0.1, metavar="PS")
    timing.set_defaults(run=timing_command)
    for command in (bundle, sources):
        command.add_argument("--start", action="append", default=[], metavar="PATH",
                             help="an input of a report that is the layout an ECO started from")
    arguments = parser.parse_args()
    STARTS.update(getattr(arguments, "start", []))
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
