#!/usr/bin/env python3
"""usage: own_verdict.py STATUS PENDING [KEYS], with STATUS holding a line 'check<TAB>exit status' for each own check run

PENDING is sign-off's list of open items. Its rows whose key has no colon are the project's own checks, and of
those the rows whose key matches the regular expression KEYS belong to the design judged here."""
import pathlib
import re
import sys


def read_rows(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            raise ValueError(f"{path}:{number}: expected a key and a reason (or status)")
        rows.append((fields[0], fields[1].strip()))
    return rows


def main(status_path, open_path, keys=""):
    try:
        status = read_rows(status_path)
        listed = {key: reason for key, reason in read_rows(open_path) if ":" not in key and re.match(keys, key)}
    except (OSError, ValueError) as error:
        print(f"own checks: {error}")
        print("OWN CHECKS FAIL")
        return 1
    if not status:
        print(f"own checks: {status_path} names no check")
        print("OWN CHECKS FAIL")
        return 1

    failures = []
    open_items = []
    for check, code in status:
        if not code.isdigit():
            failures.append(f"{check}: status '{code}' is not an exit status")
        elif code == "0" and check in listed:
            failures.append(f"{check}: passes but stands in the open items, so its row must be removed")
        elif code == "0":
            print(f"  pass  {check}")
        elif check in listed:
            open_items.append(check)
            print(f"  open  {check}: {listed[check]}")
        else:
            failures.append(f"{check}: failed (exit {code}) and is not an open item")
    ran = {check for check, _ in status}
    for check in listed:
        if check not in ran:
            failures.append(f"{check}: listed as open but not run")
    for failure in failures:
        print(f"  FAIL  {failure}")
    verdict = "FAIL" if failures else "OPEN" if open_items else "PASS"
    print(f"OWN CHECKS {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
