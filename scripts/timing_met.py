#!/usr/bin/env python3
"""Whether a level's final timing meets setup at SS and hold at FF in both sign-off modes.

Reads the summary lines that flow/common/mode_report.tcl writes into 6_final_timing_func.rpt and
6_final_timing_shift.rpt ("func  slow setup worst slack ... ps", "func  fast hold  worst slack
... ps", and the same for shift). Exit status: 0 when all four are at least 0, 1 when any is below
0, 2 when a report is missing or any line is absent or unparsed (the make recipe then stops, so a
report that can't be read never passes).
"""
import re
import sys

LINES = {
    "func setup": re.compile(r"^func\s+slow setup worst slack\s+(-?[0-9.]+) ps"),
    "func hold": re.compile(r"^func\s+fast hold\s+worst slack\s+(-?[0-9.]+) ps"),
    "shift setup": re.compile(r"^shift\s+slow setup worst slack\s+(-?[0-9.]+) ps"),
    "shift hold": re.compile(r"^shift\s+fast hold\s+worst slack\s+(-?[0-9.]+) ps"),
}


def main():
    if len(sys.argv) < 2:
        print("usage: timing_met.py REPORT...", file=sys.stderr)
        return 2
    text = []
    for path in sys.argv[1:]:
        try:
            with open(path) as stream:
                text += stream.read().splitlines()
        except OSError as error:
            print(f"timing_met: {error}", file=sys.stderr)
            return 2
    found = {}
    for line in text:
        for name, pattern in LINES.items():
            match = pattern.match(line)
            if match and name not in found:
                found[name] = float(match.group(1))
    missing = [name for name in LINES if name not in found]
    if missing:
        print(f"timing_met: no {' or '.join(missing)} line in {' '.join(sys.argv[1:])}", file=sys.stderr)
        return 2
    met = all(value >= 0 for value in found.values())
    figures = ", ".join(f"{mode} setup {found[mode + ' setup']:+.1f} ps at SS and hold"
                        f" {found[mode + ' hold']:+.1f} ps at FF" for mode in ("func", "shift"))
    print(f"timing_met: {figures}: {'met' if met else 'not met'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
