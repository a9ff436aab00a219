#!/usr/bin/env python3
"""usage: crosstalk_limits.py CROSSTALK.tsv MODES CORNERS

Setup at SS and hold at SS and FF, with switching neighbours timed, must not be negative in any mode, and
every clock pin must carry a clock. TT and setup at FF are reported only."""
import sys

HEADER = ["mode", "corner", "setup_plain_ps", "setup_crosstalk_ps", "hold_plain_ps", "hold_crosstalk_ps",
          "unclocked_clock_pins"]
LIMITS = {("setup", "SS"), ("hold", "SS"), ("hold", "FF")}


class Failure(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} has no header {', '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != len(HEADER) or len(values) != len(HEADER) - 2:
            raise Failure(f"unread line {number} in {path}: {line}")
        key = (fields[0], fields[1])
        if key in rows:
            raise Failure(f"{' at '.join(key)} stands twice in {path}")
        rows[key] = dict(zip(HEADER[2:], values))
    return rows


def main(arguments):
    if len(arguments) != 3:
        raise Failure("usage: crosstalk_limits.py CROSSTALK.tsv MODES CORNERS")
    rows = read_table(arguments[0])
    modes, corners = arguments[1].split(), arguments[2].split()
    expected = [(mode, corner) for mode in modes for corner in corners]
    missing = [key for key in expected if key not in rows]
    extra = [key for key in rows if key not in expected]
    if missing or extra:
        raise Failure(f"rows missing: {', '.join(' at '.join(key) for key in missing) or 'none'}; "
                      f"rows not asked for: {', '.join(' at '.join(key) for key in extra) or 'none'}")

    misses = 0
    for mode, corner in expected:
        row = rows[(mode, corner)]
        for check in ("setup", "hold"):
            slack = row[f"{check}_crosstalk_ps"]
            bound = (check, corner) in LIMITS
            verdict = ("met" if slack >= 0 else "MISS") if bound else "reported"
            print(f"crosstalk: {check:5} {slack:+8.1f} ps in {mode:5} at {corner} ({verdict})")
            if bound and slack < 0:
                misses += 1
        if row["unclocked_clock_pins"] != 0:
            print(f"crosstalk: {row['unclocked_clock_pins']:.0f} clock pins without a clock in {mode} at {corner}")
            misses += 1
    if misses:
        raise Failure(f"FAIL, {misses} limits missed")
    print(f"crosstalk: setup at SS and hold at SS and FF met in {' and '.join(modes)}, TT timed")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"crosstalk: {failure}")
        sys.exit(1)
