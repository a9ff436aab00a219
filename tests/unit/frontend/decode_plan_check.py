#!/usr/bin/env python3
import re
import sys


def word(row, column, part):
    return (row << 2) | (column << 1) | part


def needed_steps():
    steps = []
    for l in range(7, 1, -1):
        steps.append((word(1, 1, 0), word(l, 1, 0), 18 + l))
    for r in range(1, 7):
        steps.append((word(r, 1, 0), word(r, 1, 1), 13 + r))
    for l in range(7, 0, -1):
        steps.append((word(0, 0, 0), word(l, 0, 0), 6 + l))
        steps.append((word(0, 1, 0), word(l, 1, 0), 6 + l))
        if l <= 6:
            steps.append((word(0, 1, 1), word(l, 1, 1), 6 + l))
    for r in range(7):
        for c in range(2):
            steps.append((word(r, c, 0), word(r, c, 1), r))
    return steps


def main(path):
    text = open(path).read()
    plan = [tuple(int(v) for v in m[1:])
            for m in re.findall(r"6'd(\d+): plan = \{5'd(\d+), 5'd(\d+), 5'd(\d+)\};", text)]
    slots = [int(m) for m in re.findall(r"6'd(\d+): plan =", text)]
    last_cycle = int(re.search(r"LAST_CYCLE\s*=\s*7'd(\d+)", text).group(1))
    release = int(re.search(r"RELEASE_CYCLE\s*=\s*7'd(\d+)", text).group(1))
    errors = []

    if slots != list(range(len(plan))):
        errors.append("slots are not numbered 0 to %d in order" % (len(plan) - 1))
    if last_cycle != 2 * len(plan) - 1:
        errors.append("LAST_CYCLE %d, the plan has %d slots" % (last_cycle, len(plan)))

    # the same steps, and in program order on every word
    steps = needed_steps()
    if sorted(plan) != sorted(steps):
        errors.append("the plan does not hold exactly the needed steps")
    for w in range(32):
        want = [s for s in steps if w in s[:2]]
        have = [s for s in plan if w in s[:2]]
        if want != have:
            errors.append("word %d is stepped out of order" % w)

    # result a is readable two slots later, result b three
    writer = {}
    for slot, (a, b, field) in enumerate(plan):
        for w in (a, b):
            if w in writer:
                before, role = writer[w]
                need = 2 if role == "a" else 3
                if slot - before < need:
                    errors.append("slot %d reads word %d %d slots after slot %d wrote it" % (slot, w, slot - before, before))
        writer[a] = (slot, "a")
        writer[b] = (slot, "b")

    # the input fields are read only up to the release
    for slot, (a, b, field) in enumerate(plan):
        if 2 * slot + 1 > release:
            errors.append("slot %d reads field %d after the input is released" % (slot, field))

    for error in errors:
        print("ERROR: " + error)
    print("%d passed, %d failed" % (0 if errors else 1, 1 if errors else 0))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
