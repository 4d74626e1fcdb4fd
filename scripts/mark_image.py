"""Circle the named instances on a layout picture drawn over the whole die."""
import argparse
import re
import subprocess
import sys


def placements(def_path, names):
    found = {}
    units = 1000.0
    die = None
    pattern = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            else:
                match = pattern.match(line)
                if match and match.group(1) in names:
                    found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("END COMPONENTS"):
                break
    return units, die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--names", required=True, help="file with one instance a line")
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=int, default=14)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.names) if line.strip()]
    units, die, found = placements(arguments.def_path, set(names))
    missing = sorted(set(names) - set(found))
    if die is None or missing or not names:
        print(f"mark_image: no die area or no placement for {missing or 'any name'}", file=sys.stderr)
        return 1
    size = subprocess.run(["identify", "-format", "%w %h", arguments.image], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    # the instance's origin plus half a cell row, scaled from the die to the picture
    draws = []
    for name in names:
        x, y = found[name]
        column = (x + 0.135 * units - die[0]) / (die[2] - die[0]) * width
        row = height - (y + 0.135 * units - die[1]) / (die[3] - die[1]) * height
        draws += ["-draw", f"circle {column:.0f},{row:.0f} {column + arguments.radius:.0f},{row:.0f}"]
    subprocess.run(["convert", arguments.image, "-fill", "none", "-stroke", "red", "-strokewidth", str(max(3, arguments.radius // 5)),
                    *draws, arguments.out], check=True)
    print(f"mark_image: {len(names)} instances circled on {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
