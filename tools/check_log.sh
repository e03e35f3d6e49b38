#!/usr/bin/env bash
# usage: check_log.sh LOG
# fails where the constraints named an object that the layout tool did not find
set -euo pipefail
if grep -E '\[WARNING STA-03[5-9][0-9]\] .* not found' "$1"; then
  echo "$1: a constraint matches nothing"
  exit 1
fi
