#!/usr/bin/env python3
"""Writes the design list of the ECO's patched copy: the copy's own design.json with its RTL, bench,
bench data and model paths led by the copy's folder, since the sign-off command reads paths from the
project's root. The specification (doc/interface.rst) and the flow entries stay the project's own.
Generated file; run by 'make eco1-src' (eco/eco1/eco1.mk)."""

import json
import sys

source, folder, out = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def lead(paths):
    return [f"{folder}/{path}" for path in paths]


design["files"] = lead(design["files"])
design["inc"] = lead(design["inc"])
bench = design["bench"]
bench["files"] = lead(bench["files"])
bench["inc"] = lead(bench["inc"])
bench["data"] = lead(bench["data"])
design["model"] = f"{folder}/{design['model']}" if design.get("model") else design.get("model")
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
