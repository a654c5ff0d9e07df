#!/usr/bin/env python3
"""Whether a level's final report meets setup at SS and hold at FF.

Reads the two summary lines that flow/common/final_report.tcl writes at the head of
6_final_timing.rpt ("slow setup worst slack ... ps" and "fast hold  worst slack ... ps").
Exit status: 0 when both are at least 0, 1 when either is below 0, 2 when the report is missing
or either line is absent or unparsed (the make recipe then stops, so a report that can't be read
never passes).
"""
import re
import sys

LINES = {
    "setup": re.compile(r"^slow setup worst slack\s+(-?[0-9.]+) ps"),
    "hold": re.compile(r"^fast hold\s+worst slack\s+(-?[0-9.]+) ps"),
}


def main():
    if len(sys.argv) != 2:
        print("usage: timing_met.py 6_final_timing.rpt", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as stream:
            text = stream.read().splitlines()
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
        print(f"timing_met: no {' or '.join(missing)} line in {sys.argv[1]}", file=sys.stderr)
        return 2
    met = found["setup"] >= 0 and found["hold"] >= 0
    print(f"timing_met: setup {found['setup']:+.1f} ps at SS, hold {found['hold']:+.1f} ps at FF:"
          f" {'met' if met else 'not met'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
