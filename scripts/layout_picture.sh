#!/usr/bin/env bash
# Layout picture of a placed or routed level
# usage: scripts/layout_picture.sh ODB PNG
set -euo pipefail
odb=$1
png=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the layout as DEF
echo "layout_picture: writing DEF from $odb"
cat > "$work/def.tcl" <<TCL
read_db $odb
write_def $work/layout.def
TCL
openroad -exit -no_init -no_splash "$work/def.tcl" > "$work/def.log" 2>&1 || { tail -5 "$work/def.log"; exit 1; }

# Draw cells and macros without the supply straps
echo "layout_picture: drawing $png"
LAYOUT_DEF="$work/layout.def" LAYOUT_PNG="$png" klayout -zz -r scripts/layout_picture.py
test -s "$png" || { echo "layout_picture: no picture written"; exit 1; }
echo "layout_picture: wrote $png"
