#!/usr/bin/env python3
import json
import os
import sys

design_path, source_dir = sys.argv[1:3]
with open(design_path) as handle:
    design = json.load(handle)


def patched(path):
    copy = os.path.join(source_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"{copy} is missing from the patched sources")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
