#!/usr/bin/env bash
# usage: prove.sh TOP "RTL_FILES" NETLIST HINTS_DIR WORK_DIR "REMOVED_PORTS" "HELD_PORTS" "LIBS" THREADS
set -euo pipefail

top=$1
rtl=$2
netlist=$3
hints=$4
work=$5
removed=$6
held=$7
libs=$8
threads=$9

# the checker refuses links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(readlink -f "$hints")" "$work/in/hints"

lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
remove_words=()
for port in $removed; do
  remove_words+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${remove_words[@]}" --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

# the scan outputs leave the netlist's port list and stay as plain wires
python3 - "$netlist" "$work/in/net.v" "$top" $removed <<'EOF'
import re
import sys

source, target, top, *removed = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in removed:
    text = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
open(target, "w").write(text)
EOF

# an x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

constants=""
for port in $held; do
  constants+="${constants:+, }$port: 0"
done
libs_yaml=""
for lib in $libs; do
  libs_yaml+="${libs_yaml:+, }'$lib'"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs_yaml]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 6
constants: {$constants}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800
EOF

cd "$work"
eqcheck --config job.yaml
