#!/usr/bin/env bash
# the design tools cannot be installed from a package registry
for command in signoff gatesyn laypnr poppy eqcheck verilator; do
  command -v "$command" > /dev/null || { echo "$command is not installed on this machine"; exit 1; }
done
