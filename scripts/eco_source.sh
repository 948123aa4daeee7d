#!/bin/sh
# usage: scripts/eco_source.sh ECO_FOLDER OUT_FOLDER
set -e
eco=$1
out=$2

# RELEASED SOURCES
rm -rf "$out"
mkdir -p "$out"
cp -R rtl macros model tb tests doc eco design.json "$out"/

# PATCHES IN NAME ORDER
found=0
for patch in "$eco"/*.patch; do
    [ -f "$patch" ] || continue
    found=1
    patch -p1 --forward --no-backup-if-mismatch -s -d "$out" < "$patch"
done
if [ "$found" -eq 0 ]; then
    echo "eco source: no patch in $eco" >&2
    exit 1
fi

# PATHS FROM THE PROJECT'S ROOT
python3 - "$out" <<'PYTHON'
import json, os, sys
out = sys.argv[1]
path = os.path.join(out, "design.json")
design = json.load(open(path))
inside = lambda name: os.path.join(out, name)
design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design["inc"]]
design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [inside(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [inside(name) for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={inside('tests/cases')}/" for run in design["bench"]["plusargs"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
json.dump(design, open(path, "w"), indent=2)
PYTHON
echo "eco source: $(ls "$eco"/*.patch | wc -l) patches applied in $out"
