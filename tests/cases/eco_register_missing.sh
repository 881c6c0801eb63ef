#!/bin/bash
# ECO edits naming a register that the database lacks

set -eu

# Rename the first register of the edits
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "register" && !done { $2 = $2 "_missing"; done = 1 } { print }' "$1" > "$2"
grep -m 1 "_missing" "$2" | sed 's/^/EDIT: /'
