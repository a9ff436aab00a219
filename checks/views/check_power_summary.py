#!/usr/bin/env python3
"""usage: check_power_summary.py COMMITTED BUILT MANIFEST LISTED_AS

The committed power summary of a level against the one that this checkout's sign-off run built, line
by line, and against its row in the committed manifest (listed under LISTED_AS), whose SHA-256 it
must have. It passes only when every line is equal and the row's SHA-256 is the committed file's."""
import csv
import hashlib
import sys


def main(committed, built, manifest, listed_as):
    failures = []
    try:
        ours, theirs = open(committed, "rb").read(), open(built, "rb").read()
    except OSError as error:
        print(f"power summary: cannot read {error.filename}: {error.strerror}")
        return 1
    old, new = ours.decode().splitlines(), theirs.decode().splitlines()
    if len(old) != len(new):
        failures.append(f"{len(old)} lines committed, {len(new)} built")
    differing = 0
    for number, (line, fresh) in enumerate(zip(old, new), 1):
        if line != fresh:
            differing += 1
            print(f"line {number} committed: {line}")
            print(f"line {number} built:     {fresh}")
    try:
        lines = [line for line in open(manifest) if not line.startswith("#")]
        rows = [row for row in csv.DictReader(lines, delimiter="\t") if row.get("file") == listed_as]
    except OSError as error:
        print(f"power summary: cannot read {manifest}: {error.strerror}")
        return 1
    sha = hashlib.sha256(ours).hexdigest()
    if len(rows) != 1:
        failures.append(f"{len(rows)} rows for {listed_as} in {manifest}")
    elif rows[0].get("sha256") != sha:
        failures.append(f"{manifest} gives {listed_as} the SHA-256 {rows[0].get('sha256', '')[:8]}..., the file has {sha[:8]}...")
    else:
        print(f"power summary: {listed_as} stands in {manifest} ({rows[0].get('target')}, commit {rows[0].get('commit')})")
    for failure in failures:
        print(f"power summary: {failure}")
    if differing or failures:
        print(f"power summary: FAIL, {differing} lines differ")
        return 1
    print(f"power summary: PASS, {len(new)} lines equal, SHA-256 {sha}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: check_power_summary.py COMMITTED BUILT MANIFEST LISTED_AS")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
