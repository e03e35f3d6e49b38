#!/usr/bin/env bash
# Prints the checksum of each final file of both levels: layout, netlist,
# parasitics and hand-off views. SPEF files are read without their *DATE
# line, which changes with every run.
# usage: scripts/final_checksums.sh PART_DIR TOP_DIR HANDOFF_DIR
set -euo pipefail
part=$1
top=$2
handoff=$3

sum() {
  if [ ! -f "$1" ]; then
    echo "missing $1" >&2
    exit 1
  fi
  case "$1" in
    *.spef) grep -v '^\*DATE' "$1" | sha256sum | cut -c1-16 ;;
    *) sha256sum "$1" | cut -c1-16 ;;
  esac
}

for level in pvc_part pvc_top; do
  if [ $level = pvc_part ]; then dir=$part; else dir=$top; fi
  for file in final.def final.gds final.v final.spef; do
    printf '%-8s %-26s %s\n' $level "$file" "$(sum "$dir/$file")"
  done
  for file in $level.lef $level.v $level.gds ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib \
      ${level}_SS.spef ${level}_TT.spef ${level}_FF.spef; do
    printf '%-8s %-26s %s\n' $level "views/$file" "$(sum "$handoff/$level/$file")"
  done
done
