#!/usr/bin/env python3
import hashlib
import os
import re
import sys
from pathlib import Path


def replace(path, data):
    # a new file in place of the old one, so that a hard-linked original stays whole
    fresh = path.with_name(path.name + ".damaged")
    fresh.write_bytes(data)
    os.replace(fresh, path)


def relist(folder, path):
    manifest = folder / "MANIFEST.sha256"
    name = str(path.relative_to(folder))
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines = [f"{digest}  {name}" if line.endswith(f"  {name}") else line for line in manifest.read_text().splitlines()]
    replace(manifest, ("\n".join(lines) + "\n").encode())


def flip_byte(data):
    middle = len(data) // 2
    return data[:middle] + bytes([data[middle] ^ 0x01]) + data[middle + 1:]


def drop_group(text, header):
    start = text.index(header)
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[:text.rindex("\n", 0, start) + 1] + text[text.index("\n", at) + 1:]
    raise ValueError(f"{header} never closes")


def obstruct_outline(text, macro, layers):
    """The macro's OBS with the given layers obstructed over the whole outline, or dropped where False."""
    start = text.index(f"MACRO {macro}\n")
    width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;", text[start:], re.M).groups()
    obs = re.compile(r"^  OBS\n.*?^  END\n", re.M | re.S).search(text, start)

    def rewrite(match):
        if match.group(1) not in layers:
            return match.group(0)
        outline = layers[match.group(1)]
        return f"    LAYER {match.group(1)} ;\n     RECT  0 0 {width} {height} ;\n" if outline else ""
    body = re.sub(r"^    LAYER (\S+) ;\n(?:     RECT .*\n)*", rewrite, obs.group(0), flags=re.M)
    return text[:obs.start()] + body + text[obs.end():]


def main():
    case, folder = sys.argv[1], Path(sys.argv[2])
    if case == "gds_byte":
        path = folder / "ohp_top/ohp_top.gds"
        replace(path, flip_byte(path.read_bytes()))
        relist(folder, path)
    elif case == "lib_pin":
        path = folder / "ohp_port/ohp_port_typical.lib"
        replace(path, drop_group(path.read_text(), 'pin("reg_rdata[5]")').encode())
        relist(folder, path)
    elif case == "lef_direction":
        path = folder / "ohp_port/ohp_port.lef"
        text, count = re.subn(r"(PIN core_rst_n\n\s+DIRECTION )INPUT", r"\1OUTPUT", path.read_text())
        assert count == 1, "core_rst_n has no input direction to turn"
        replace(path, text.encode())
        relist(folder, path)
    elif case == "netlist_port":
        path = folder / "ohp_port/ohp_port.v"
        text, count = re.subn(r"(?m)^\s*output txs_l0_locked;\n", "", path.read_text())
        assert count == 1, "txs_l0_locked is not declared"
        replace(path, text.encode())
        relist(folder, path)
    elif case == "missing_file":
        (folder / "ohp_top/ohp_top_scan_chains.txt").unlink()
    elif case == "manifest_byte":
        path = folder / "ohp_port/ohp_port_func_4x100g_fast.sdc"
        replace(path, path.read_bytes().replace(b"Created by write_sdc", b"Created by write_sdC", 1))
    elif case == "empty_spef":
        path = folder / "ohp_port/ohp_port_fast.spef"
        replace(path, b"")
        relist(folder, path)
    elif case == "physical_dropped":
        path = folder / "ohp_top/ohp_top_physical.v"
        replace(path, (folder / "ohp_top/ohp_top.v").read_bytes())
        relist(folder, path)
    elif case == "sdc_procedures":
        path = folder / "ohp_port/ohp_port_func_400g_slow.sdc"
        replace(path, path.read_bytes() + b"source /opt/signoff/sdc.tcl\n")
        relist(folder, path)
    elif case in ("keepout_closed", "keepout_upper", "keepout_dropped"):
        # closed as the release abstract was, closed on M5 to M7 alone, and open on M2 everywhere
        path = folder / "ohp_top/ohp_top.lef"
        text = path.read_text()
        if case == "keepout_closed":
            layers = {name: True for name in re.findall(r"^    LAYER (\S+) ;", text, re.M)}
        else:
            layers = {"M5": True, "M6": True, "M7": True} if case == "keepout_upper" else {"M2": False}
        replace(path, obstruct_outline(text, "ohp_top", layers).encode())
        relist(folder, path)
    elif case == "keepout_bare":
        # the layout's M6 shapes over the keep-out left bare: the M6 rectangles that reach no edge of the outline
        path = folder / "ohp_top/ohp_top.lef"
        text = path.read_text()
        width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M).groups()
        edges = {"0", width, height}
        block = re.search(r"^    LAYER M6 ;\n((?:     RECT .*\n)+)", text, re.M)
        kept = [line for line in block.group(1).splitlines(keepends=True) if edges & set(line.split()[1:5])]
        assert len(kept) < block.group(1).count("\n"), "no M6 rectangle inside the outline"
        replace(path, (text[:block.start(1)] + "".join(kept) + text[block.end(1):]).encode())
        relist(folder, path)
    elif case == "view_swapped":
        path = folder / "ohp_top/ohp_top_func_4x100g_fast.lib"
        replace(path, (folder / "ohp_top/ohp_top_func_400g_fast.lib").read_bytes())
        relist(folder, path)
    elif case == "view_missing":
        (folder / "ohp_top/ohp_top_scan_shift_typical.lib").unlink()
    elif case == "view_cut":
        path = folder / "ohp_top/ohp_top_scan_shift_slow.lib"
        data = path.read_bytes()
        replace(path, data[:data.rindex(b"\n", 0, len(data) // 2) + 1])
        relist(folder, path)
    elif case == "source_gds":
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "6_final.gds").write_bytes(flip_byte(Path(sys.argv[3]).read_bytes()))
    else:
        sys.exit(f"handoff_damage.py: unknown case {case}")


if __name__ == "__main__":
    main()
