#!/usr/bin/env python3
# ==============================================================================
# eco_design.py     Design description of a patched source copy
# ==============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("output")
arguments = parser.parse_args()

with open(os.path.join(arguments.copy, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(arguments.copy, path)


# Paths of the copy count from the project root, where sign-off runs
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

# The bench reads tests/cases unless a run names another folder, so every run
# of the copy names the copy's vectors
vectors = moved("tests/cases")
if vectors not in design["bench"]["data"]:
    raise SystemExit(f"eco design: the bench data do not hold {vectors}")
design["bench"]["plusargs"] = [f"{plusargs} +vectors={vectors}" for plusargs in design["bench"]["plusargs"]]

for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]:
    if not os.path.exists(path):
        raise SystemExit(f"eco design: {path} is missing")

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {len(design['files'])} design files, {len(design['bench']['files'])} bench files, "
      f"{len(design['bench']['plusargs'])} runs on {vectors}")
