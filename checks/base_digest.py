#!/usr/bin/env python3
"""usage: base_digest.py write|check LIST_DIR DIGEST [options]

Builds the base-layer digest of a final database from the instance list, rows and libraries that
flow/base_digest.tcl wrote into LIST_DIR. write replaces DIGEST with it, check compares it with DIGEST
and exits 1 on any difference of versions, kit, instances or rows."""
import argparse
import bisect
import hashlib
import os
import subprocess
import sys

ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
STATUSES = {"NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER"}
VERSION_NAMES = {
    "place_and_route": "place-and-route tool",
    "synthesis": "synthesis tool",
    "flow_scripts": "flow scripts",
}
SHOWN = 20


class DigestError(Exception):
    pass


def sha256_text(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode("utf-8") + b"\n")
    return digest.hexdigest()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            text = handle.read().decode("utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise DigestError(f"cannot read {path}: {error}")
    if not text.endswith("\n"):
        raise DigestError(f"{path} is cut short (no line end at its end)")
    return text[:-1].split("\n")


def read_instances(path):
    lines = read_lines(path)
    instances = []
    previous = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise DigestError(f"{path}:{number}: {len(fields)} fields, expected 6: {line!r}")
        name, master, x, y, orient, status = fields
        try:
            x, y = int(x), int(y)
        except ValueError:
            raise DigestError(f"{path}:{number}: coordinates are not integers: {line!r}")
        if orient not in ORIENTS or status not in STATUSES:
            raise DigestError(f"{path}:{number}: unknown orientation or status: {line!r}")
        if previous is not None and name <= previous:
            raise DigestError(f"{path}:{number}: {name} is out of order or repeated")
        previous = name
        instances.append((name, master, y, line))
    if not instances:
        raise DigestError(f"{path} holds no instance")
    return lines, instances


def read_rows(path):
    dbu = None
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "dbu" and len(fields) == 2:
            dbu = int(fields[1])
        elif fields[0] == "row" and len(fields) == 9:
            rows.append(fields[1:])
        else:
            raise DigestError(f"{path}:{number}: unparsed line {line!r}")
    if not dbu or not rows:
        raise DigestError(f"{path} gives no database unit or no row")
    return dbu, rows


def read_libraries(path):
    tech = None
    libraries = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "tech" and len(fields) == 2:
            tech = fields[1]
        elif fields[0] == "lib" and len(fields) == 3 and fields[2] in ("cell", "macro"):
            libraries.append((fields[1], fields[2]))
        else:
            raise DigestError(f"{path}:{number}: unparsed line {line!r}")
    if not tech or not libraries:
        raise DigestError(f"{path} names no technology or no library")
    return tech, libraries


def find_lef(platform_dir, name):
    direct = os.path.join(platform_dir, "lef", name + ".lef")
    if os.path.isfile(direct):
        return direct
    found = []
    for root, _, files in os.walk(platform_dir):
        if name + ".lef" in files:
            found.append(os.path.join(root, name + ".lef"))
    if len(found) != 1:
        raise DigestError(f"{len(found)} files {name}.lef under {platform_dir}, expected one")
    return found[0]


def tree_sha256(top, names):
    entries = []
    for name in names:
        path = os.path.join(top, name)
        if os.path.isfile(path):
            entries.append(f"{name}\t{sha256_file(path)}")
            continue
        if not os.path.isdir(path):
            raise DigestError(f"{path} is missing")
        for root, folders, files in os.walk(path):
            folders[:] = sorted(folder for folder in folders if folder != "__pycache__")
            for file in sorted(files):
                if file.endswith(".pyc"):
                    continue
                full = os.path.join(root, file)
                entries.append(f"{os.path.relpath(full, top)}\t{sha256_file(full)}")
    return sha256_text(sorted(entries))


def flow_scripts_version(flow_home):
    if not flow_home or not os.path.isdir(flow_home):
        raise DigestError(f"the flow scripts' folder {flow_home!r} is missing (FLOW_HOME)")
    result = subprocess.run(["git", "-C", flow_home, "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode == 0 and result.stdout.strip():
        return f"commit {result.stdout.strip()}"
    # the installed scripts carry no commit or version file, so their content stands for one
    return f"no commit, sha256 of scripts and Makefile {tree_sha256(flow_home, ['scripts', 'Makefile'])}"


def build(list_dir, options):
    lines, instances = read_instances(os.path.join(list_dir, "instances.tsv"))
    dbu, rows = read_rows(os.path.join(list_dir, "rows.tsv"))
    tech, libraries = read_libraries(os.path.join(list_dir, "libraries.tsv"))

    versions = {"place_and_route": options.pnr_version.strip(), "synthesis": options.synth_version.strip(),
                "flow_scripts": flow_scripts_version(options.flow_home)}
    for key, value in versions.items():
        if not value:
            raise DigestError(f"the {VERSION_NAMES[key]}'s version could not be read")

    platform_dir = options.platform_dir
    kit = {}
    files = [("technology", find_lef(platform_dir, tech))]
    files += [(kind, find_lef(platform_dir, name)) for name, kind in libraries]
    files.append(("config", os.path.join(platform_dir, "config.mk")))
    for kind, path in files:
        if not os.path.isfile(path):
            raise DigestError(f"{path} is missing")
        kit[os.path.relpath(path, platform_dir)] = (kind, sha256_file(path))

    masters = {}
    for _, master, _, _ in instances:
        masters[master] = masters.get(master, 0) + 1

    # placement row bands: rows that share their bottom and top, each instance by its placed corner
    bounds = sorted({(int(row[2]), int(row[4])) for row in rows})
    bottoms = [bottom for bottom, _ in bounds]
    band_lines = {band: [] for band in bounds}
    outside = []
    for _, _, y, line in instances:
        position = bisect.bisect_right(bottoms, y) - 1
        if position >= 0 and y < bounds[position][1]:
            band_lines[bounds[position]].append(line)
        else:
            outside.append(line)
    bands = {}
    # counted from 0 at the bottom, as the flow names its rows
    for index, band in enumerate(bounds):
        bands[band] = (index, len(band_lines[band]), sha256_text(band_lines[band]))
    if outside:
        bands[("outside", "outside")] = ("outside", len(outside), sha256_text(outside))

    return {
        "version": versions,
        "kit": kit,
        "dbu": dbu,
        "instances": len(instances),
        "rows": len(rows),
        "row_definitions": sha256_text(sorted("\t".join(row) for row in rows)),
        "master": masters,
        "band": bands,
        "list": sha256_text(lines),
    }


def render(digest, title, rule):
    text = [f"# base-layer digest of {title}",
            f"# generated by make {rule} (flow/base_digest.tcl, checks/base_digest.py), not edited by hand",
            f"# make {rule}-check compares a final database with it",
            "# row: band from the bottom, its bottom and top in database units, instances, SHA-256 of their lines"]
    for key, value in digest["version"].items():
        text.append(f"version\t{key}\t{value}")
    for path, (kind, sha) in sorted(digest["kit"].items()):
        text.append(f"kit\t{kind}\t{path}\t{sha}")
    for key in ("dbu", "instances", "rows", "row_definitions"):
        text.append(f"{key}\t{digest[key]}")
    text.append(f"bands\t{len(digest['band'])}")
    for master, count in sorted(digest["master"].items()):
        text.append(f"master\t{master}\t{count}")
    ordered = sorted(digest["band"].items(), key=lambda item: (item[0][0] == "outside", item[0]))
    for (bottom, top), (index, count, sha) in ordered:
        text.append(f"row\t{index}\t{bottom}\t{top}\t{count}\t{sha}")
    text.append(f"list\t{digest['list']}")
    return "\n".join(text) + "\n"


def parse(path):
    digest = {"version": {}, "kit": {}, "master": {}, "band": {}}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "version" and len(fields) == 3:
                digest["version"][fields[1]] = fields[2]
            elif fields[0] == "kit" and len(fields) == 4:
                digest["kit"][fields[2]] = (fields[1], fields[3])
            elif fields[0] in ("dbu", "instances", "rows", "bands") and len(fields) == 2:
                digest[fields[0]] = int(fields[1])
            elif fields[0] in ("row_definitions", "list") and len(fields) == 2:
                digest[fields[0]] = fields[1]
            elif fields[0] == "master" and len(fields) == 3:
                digest["master"][fields[1]] = int(fields[2])
            elif fields[0] == "row" and len(fields) == 6:
                if fields[1] == "outside":
                    digest["band"][("outside", "outside")] = ("outside", int(fields[4]), fields[5])
                else:
                    digest["band"][(int(fields[2]), int(fields[3]))] = (int(fields[1]), int(fields[4]), fields[5])
            else:
                raise ValueError
        except ValueError:
            raise DigestError(f"{path}:{number}: unparsed line {line!r}")
    for key in ("version", "kit", "master", "band"):
        if not digest[key]:
            raise DigestError(f"{path} has no {key} lines")
    for key in ("dbu", "instances", "rows", "row_definitions", "bands", "list"):
        if key not in digest:
            raise DigestError(f"{path} has no {key} line")
    if digest["bands"] != len(digest["band"]):
        raise DigestError(f"{path} announces {digest['bands']} bands and holds {len(digest['band'])}")
    return digest


def band_name(band, index, dbu):
    if band[0] == "outside":
        return "instances outside every row"
    return f"row {index} at y {band[0] / dbu:.3f} um"


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def shown(lines):
    if len(lines) > SHOWN:
        return lines[:SHOWN] + [f"  ... and {len(lines) - SHOWN} more"]
    return lines


def compare(release, now):
    report = []
    versions = []
    for key in sorted(set(release["version"]) | set(now["version"])):
        old, new = release["version"].get(key, "none"), now["version"].get(key, "none")
        if old != new:
            versions.append(VERSION_NAMES.get(key, key))
            report.append(f"version of the {VERSION_NAMES.get(key, key)} differs: digest {old}, now {new}")
    kit = []
    for path in sorted(set(release["kit"]) | set(now["kit"])):
        old, new = release["kit"].get(path, ("none", "none")), now["kit"].get(path, ("none", "none"))
        if old != new:
            kit.append(path)
            report.append(f"kit file {path} differs: digest sha256 {old[1]}, now {new[1]}")
    for key in ("dbu", "instances", "rows", "row_definitions"):
        if release[key] != now[key]:
            report.append(f"{key.replace('_', ' ')} differ: digest {release[key]}, now {now[key]}")

    masters = []
    for master in sorted(set(release["master"]) | set(now["master"])):
        old, new = release["master"].get(master, 0), now["master"].get(master, 0)
        if old != new:
            masters.append(f"master {master}: {old} instances in the digest, {new} now")
    report += shown(masters)

    rows = []
    dbu = release["dbu"]
    for band in sorted(set(release["band"]) | set(now["band"]), key=lambda band: (band[0] == "outside", band)):
        old, new = release["band"].get(band), now["band"].get(band)
        if old == new:
            continue
        if old is None:
            rows.append(f"{band_name(band, new[0], dbu)}: not in the digest, {new[1]} instances now")
        elif new is None:
            rows.append(f"{band_name(band, old[0], dbu)}: {old[1]} instances in the digest, no such row now")
        else:
            rows.append(f"{band_name(band, old[0], dbu)}: {old[1]} instances in the digest, {new[1]} now, contents differ")
    report += shown(rows)
    if release["list"] != now["list"]:
        report.append(f"whole list differs: digest sha256 {release['list']}, now {now['list']}")
    summary = (f"{counted(len(rows), 'row')}, {counted(len(masters), 'master')}, {counted(len(versions), 'version')} "
               f"and {counted(len(kit), 'kit file')} differ" + (f" ({', '.join(versions)})" if versions else ""))
    return report, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("list_dir")
    parser.add_argument("digest")
    parser.add_argument("--pnr-version", default="")
    parser.add_argument("--synth-version", default="")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--title", default="a final database")
    parser.add_argument("--rule", default="base-digest")
    options = parser.parse_args()

    try:
        now = build(options.list_dir, options)
        if options.mode == "write":
            with open(options.digest, "w") as handle:
                handle.write(render(now, options.title, options.rule))
            print(f"base digest: {now['instances']} instances in {len(now['band'])} row bands, "
                  f"{len(now['master'])} masters, written to {options.digest}")
            return 0
        release = parse(options.digest)
    except DigestError as error:
        print(f"base digest: FAIL, {error}")
        return 1

    report, summary = compare(release, now)
    for line in report:
        print(f"base digest: {line}")
    if report:
        print(f"base digest: FAIL against {options.digest}: {summary}")
        return 1
    print(f"base digest: pass against {options.digest}: {now['instances']} instances in {len(now['band'])} row bands, "
          f"versions and kit as in the digest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
