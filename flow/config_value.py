#!/usr/bin/env python3
"""usage: config_value.py CONFIG NAME, the value that a flow configuration exports for NAME"""
import pathlib
import re
import sys


def settings(config):
    values = {}
    for line in config.read_text().splitlines():
        included = re.match(r"include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$", line)
        exported = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if included:
            values.update(settings(config.parent / included.group(1)))
        elif exported:
            values[exported.group(1)] = exported.group(2)
    return values


values = settings(pathlib.Path(sys.argv[1]))
if sys.argv[2] not in values:
    sys.exit(f"config_value: {sys.argv[1]} exports no {sys.argv[2]}")
print(values[sys.argv[2]])
