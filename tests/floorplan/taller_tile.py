import argparse
import math
import re
import sys

# ASAP7 rows and horizontal tracks
ROW = 0.27
HORIZONTAL_PITCH = 0.048
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def taller(lines, rows):
    """The abstract of a tile with more rows, laid out as the tile's scripts would lay it out.

    The spine edge is the top, so the signal pins move up with it: those on vertical layers by
    the whole height, those on horizontal layers by whole tracks only, so that they stay on the
    tile's own tracks. The supply straps stay where they are, and obstructions that reach the top
    edge grow with it."""
    added = rows * ROW
    track_shift = math.floor(added / HORIZONTAL_PITCH + 1e-6) * HORIZONTAL_PITCH
    height = None
    supply = False
    in_pin = False
    in_obstruction = False
    layer = None
    result = []
    for line in lines:
        size = re.match(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;.*)$", line)
        if size:
            height = float(size.group(4))
            line = f"{size.group(1)}{size.group(2)}{size.group(3)}{number(height + added)}{size.group(5)}"
        elif re.match(r"^\s*PIN\s", line):
            in_pin = True
            supply = False
        elif re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line):
            supply = True
        elif re.match(r"^\s*END\s+\S", line) and in_pin:
            in_pin = False
        elif re.match(r"^\s*OBS\s*$", line):
            in_obstruction = True
        elif re.match(r"^\s*LAYER\s", line):
            layer = line.split()[1]
        else:
            rect = RECT.match(line)
            if rect and height is not None:
                x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
                if in_pin and not supply:
                    shift = added if layer in VERTICAL_LAYERS else track_shift
                    y0 += shift
                    y1 += shift
                elif in_obstruction and abs(y1 - height) < 1e-6:
                    y1 += added
                line = f"{rect.group(1)}{number(x0)} {number(y0)} {number(x1)} {number(y1)}{rect.group(6)}"
        result.append(line)
    if height is None:
        raise SystemExit("the abstract has no SIZE")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write a tile abstract with more rows.")
    parser.add_argument("lef")
    parser.add_argument("rows", type=int)
    arguments = parser.parse_args()
    with open(arguments.lef) as stream:
        lines = stream.read().split("\n")
    sys.stdout.write("\n".join(taller(lines, arguments.rows)))


if __name__ == "__main__":
    main()
