#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files."""

import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())

# Prefix the sources, the bench and the model
prefix = copy.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
for name in design["files"] + design["bench"]["files"]:
    if not pathlib.Path(name).is_file():
        sys.exit(f"eco-design: {name} is missing")

path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco-design: {path} names {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {copy}")
