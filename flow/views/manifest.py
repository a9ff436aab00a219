import csv
import hashlib
import os
import subprocess
import sys

HEADER = ["file", "bytes", "sha256", "commit", "target"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(out, rows):
    with open(out, "w", newline="") as table:
        table.write("# written by flow/views/manifest.py\n")
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(HEADER)
        writer.writerows(rows)


def head(outside=None):
    """the checkout's commit, marked when tracked files have changed (outside the folder named)"""
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    paths = ["--", ".", f":(exclude){outside}"] if outside else []
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"] + paths,
                             capture_output=True, text=True, check=True).stdout
    if changed.strip():
        commit += " with uncommitted changes"
    return commit


# built views, with the commit of the checkout that built them
if sys.argv[1] == "build":
    target, out, files = sys.argv[2], sys.argv[3], sys.argv[4:]
    commit = head()
    write(out, [[path, os.path.getsize(path), digest(path), commit, target] for path in files])

# one committed file added to a committed manifest, or its row replaced, with the checkout's commit
elif sys.argv[1] == "add":
    manifest, path, target = sys.argv[2], sys.argv[3], sys.argv[4]
    lines = [line for line in open(manifest) if not line.startswith("#")]
    rows = [[row[key] for key in HEADER] for row in csv.DictReader(lines, delimiter="\t") if row["file"] != path]
    committed = [row for row in rows if not row[0].startswith("build/")]
    # the committed views themselves change here, so only the rest of the checkout is judged
    folder = os.path.normpath(path).split(os.sep)[0]
    rows = committed + [[path, os.path.getsize(path), digest(path), head(folder), target]] + rows[len(committed):]
    write(manifest, rows)

# committed copies, each equal to a built view of the same name
else:
    built_manifest, out, committed = sys.argv[2], sys.argv[3], sys.argv[4:]
    lines = [line for line in open(built_manifest) if not line.startswith("#")]
    built = {row["file"]: row for row in csv.DictReader(lines, delimiter="\t")}
    by_name = {os.path.basename(path): row for path, row in built.items()}
    rows = []
    for path in committed:
        source = by_name.get(os.path.basename(path))
        if not source or source["sha256"] != digest(path):
            sys.exit(f"{path} is no copy of a built view in {built_manifest}")
        rows.append([path, os.path.getsize(path), source["sha256"], source["commit"], source["target"]])
    rows += [[row[key] for key in HEADER] for row in built.values()]
    write(out, rows)
