#!/usr/bin/env python3
"""Toggle counts and high times of every bit under one scope of a SAIF file, as a flat table."""
import re
import sys

saif_path, scope, table_path = sys.argv[1], sys.argv[2].split("/"), sys.argv[3]

token = re.compile(r'\(|\)|[^\s()]+')
duration = None
timescale_ps = None
stack = []
rows = []
names = []

with open(saif_path) as saif:
    text = saif.read()

# a net entry reads (NAME (T0 a) (T1 b) ... (TC c)); instances nest
words = token.findall(text)
index = 0
depth_names = []
while index < len(words):
    word = words[index]
    if word == "(":
        keyword = words[index + 1]
        if keyword == "DURATION":
            duration = int(words[index + 2])
            index += 4
            continue
        if keyword == "TIMESCALE":
            scale = re.fullmatch(r"([0-9]+)\s*(fs|ps|ns|us)", " ".join(words[index + 2:index + 4]).replace(" )", ""))
            if scale is None:
                scale = re.fullmatch(r"([0-9]+)(fs|ps|ns|us)", words[index + 2])
            timescale_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[scale.group(2)]
            index += 4 if words[index + 3] == ")" else 5
            continue
        if keyword == "INSTANCE":
            depth_names.append(("INSTANCE", words[index + 2]))
            index += 3
            continue
        if keyword in ("T0", "T1", "TZ", "TX", "TB", "TC", "IG"):
            depth_names.append((keyword, None))
            if keyword in ("T1", "TC"):
                stack[-1][keyword] = int(words[index + 2])
            index += 3
            continue
        if keyword in ("NET", "PORT"):
            depth_names.append((keyword, None))
            index += 2
            continue
        if depth_names and depth_names[-1][0] in ("NET", "PORT"):
            depth_names.append(("SIGNAL", keyword))
            stack.append({"name": keyword})
            index += 2
            continue
        depth_names.append(("OTHER", keyword))
        index += 2
        continue
    if word == ")":
        kind, name = depth_names.pop()
        if kind == "SIGNAL":
            entry = stack.pop()
            path = [n for k, n in depth_names if k == "INSTANCE"]
            if path[:len(scope)] == scope:
                local = ".".join(path[len(scope):] + [name.replace("\\", "")])
                rows.append((local, entry.get("TC", 0), entry.get("T1", 0)))
        index += 1
        continue
    index += 1

if duration is None or timescale_ps is None or not rows:
    sys.exit(f"saif_bits: no duration or no signal under {'/'.join(scope)} in {saif_path}")

with open(table_path, "w") as table:
    table.write(f"# duration_ps {duration * timescale_ps:.0f}\n")
    for name, toggles, high in rows:
        table.write(f"{name}\t{toggles}\t{high}\n")
print(f"saif_bits: {len(rows)} bits under {'/'.join(scope)}, {duration * timescale_ps / 1e6:.3f} us")
