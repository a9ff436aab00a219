#!/usr/bin/env python3
"""usage: restart.py CONFIG RESULTS STAMPS FILE...

Finds the first layout stage whose inputs changed in content since the last run and removes that
stage's first result, so that the flow redoes it and every later stage. FILE lists the inputs that
feed every stage from the floorplan on (constraints, netlist); the hooks come from CONFIG."""
import hashlib
import pathlib
import re
import sys

# first result of each stage, and the flow variables whose scripts run in it
STAGES = [
    ("floorplan", "2_1_floorplan.odb", ["LAYER_PARASITICS_FILE", "PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL",
                                        "MACRO_PLACEMENT_TCL", "PDN_TCL"]),
    ("place", "3_1_place_gp_skip_io.odb", ["POST_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_IO_PLACEMENT_TCL",
                                           "PRE_GLOBAL_PLACE_TCL", "PRE_DETAIL_PLACE_TCL", "BFR_PINS_DEF"]),
    ("cts", "4_1_cts.odb", ["PRE_CTS_TCL", "POST_CTS_TCL"]),
    ("route", "5_1_grt.odb", ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "PRE_DETAIL_ROUTE_TCL"]),
    ("finish", "5_3_fillcell.odb", ["PRE_FILLCELL_TCL", "PRE_FINAL_REPORT_TCL"]),
]


def config_files(config):
    """The configuration and the files that it includes, included ones first."""
    files = []
    for line in config.read_text().splitlines():
        found = re.match(r"include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$", line)
        if found:
            files += config_files(config.parent / found.group(1))
    return files + [config]


def sourced(script):
    """A hook script and the scripts beside it that it sources."""
    files = [script]
    for name in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", script.read_text()):
        files += sourced(script.parent / name)
    return files


def hook_files(config):
    """Project files named by the flow variables of the configuration, by variable."""
    project = config.parent.parent
    files = {}
    for path in config_files(config):
        for line in path.read_text().splitlines():
            found = re.match(r"export (\w+)\s*[?:]?=\s*\$\(PROJECT_DIR\)/(\S+)$", line)
            if found:
                files[found.group(1)] = project / found.group(2)
    return files


def digest(paths):
    sha = hashlib.sha256()
    for path in paths:
        sha.update(str(path).encode())
        sha.update(pathlib.Path(path).read_bytes())
    return sha.hexdigest()


def main(config, results, stamps, *common):
    config = pathlib.Path(config)
    results = pathlib.Path(results)
    stamps = pathlib.Path(stamps)
    hooks = hook_files(config)
    known = {variable for _, _, variables in STAGES for variable in variables}
    unplaced = [variable for variable in hooks if variable.endswith("_TCL") and variable not in known]
    if unplaced:
        print(f"restart: no stage known for {', '.join(unplaced)}")
        return 1

    stamps.mkdir(parents=True, exist_ok=True)
    restart = None
    for index, (stage, first, variables) in enumerate(STAGES):
        inputs = [path for variable in variables if variable in hooks for path in sourced(hooks[variable])]
        if index == 0:
            inputs = [*config_files(config), *map(pathlib.Path, common), *inputs]
        stamp = stamps / f"{stage}.sha256"
        value = digest(inputs)
        changed = not stamp.exists() or stamp.read_text().strip() != value
        if restart is None and changed and (results / first).exists():
            restart = stage
            (results / first).unlink()
        stamp.write_text(value + "\n")
    print(f"restart: {'from ' + restart if restart else 'no stage input changed in content'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
