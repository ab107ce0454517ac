#!/usr/bin/env python3
"""Copy constraint files with the compute clock's period replaced."""
import argparse
import re
import sys
from pathlib import Path

# the functional period stands on a line of its own at the top level of the file; the shift
# mode's period is indented inside its condition and stays as it is
PERIOD_LINE = re.compile(r"^set core_period [0-9.]+$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("sdc", type=Path, nargs="+")
    args = parser.parse_args()

    if not 100 <= args.period <= 10000:
        sys.exit(f"period_copy: {args.period} ps is no compute clock period")
    args.out.mkdir(parents=True, exist_ok=True)
    for sdc in args.sdc:
        text = sdc.read_text()
        lines = PERIOD_LINE.findall(text)
        if len(lines) != 1:
            sys.exit(f"period_copy: {sdc} has {len(lines)} top-level lines that set core_period, not one")
        new_line = f"set core_period {args.period:g}"
        (args.out / sdc.name).write_text(PERIOD_LINE.sub(new_line, text))
        print(f"{sdc.name}: {lines[0]} becomes {new_line}")


if __name__ == "__main__":
    main()
