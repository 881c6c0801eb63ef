#!/usr/bin/env bash
# ECO source copy

set -euo pipefail

# The patches are eco/*.patch, or the files named after OUT.
if [ $# -lt 1 ]; then
  echo "usage: scripts/eco_source.sh OUT [PATCH ...] (OUT a folder under build/, for example build/eco/src)" >&2
  exit 2
fi
out=${1%/}
shift

# Keep the copy under build/, because the folder is emptied first
case "$out" in
  build/?*) ;;
  *) echo "eco source: give OUT as a folder under build/, relative to the repository root" >&2; exit 2 ;;
esac
case "$out" in
  *..*) echo "eco source: OUT must not climb out of build/" >&2; exit 2 ;;
esac
cd "$(dirname "$0")/.."

# Patch files count from the repository root
patch_args=("$@")

# Copy the sources
echo "eco source: copying rtl, tb, constraints, flow, scripts and design.json into $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb constraints flow scripts design.json "$out"/

# Apply every patch, with no fuzz
if [ ${#patch_args[@]} -gt 0 ]; then
  patches="${patch_args[*]}"
else
  patches=$(ls eco/*.patch 2>/dev/null || true)
fi
if [ -z "$patches" ]; then
  echo "eco source: no patch given and none in eco/" >&2
  exit 1
fi
for patch_file in $patches; do
  echo "eco source: applying $patch_file"
  if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d "$out" < "$patch_file"; then
    echo "eco source: $patch_file does not apply cleanly to the sources of this checkout" >&2
    exit 1
  fi
done

# Point design.json into the copy
# The specification stays where it is, because documents are not patched.
echo "eco source: pointing $out/design.json at the copy"
python3 - "$out" <<'END'
import json
import sys

out = sys.argv[1]
with open("design.json") as file:
    design = json.load(file)


def moved(path):
    return f"{out}/{path}" if isinstance(path, str) else path


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
if "verilog" in design:
    design["verilog"] = [moved(path) for path in design["verilog"]]
with open(f"{out}/design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
END

echo "eco source: done, patched sources in $out"
