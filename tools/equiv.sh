#!/bin/bash
# Equivalence with eqcheck
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$EQUIV_OUT/in"
out=$(readlink -f "$EQUIV_OUT")
root=$(pwd)
echo "equivalence: $EQUIV_NETLIST against the sources of $EQUIV_TOP in $out"

# Write the reference without the scan output, which the RTL ties low
libs=()
for lib in $EQUIV_LIBERTY; do
  libs+=(--lib "$lib")
done
$SYNTH ref --top "$EQUIV_TOP" "${libs[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/ref.findings" $EQUIV_SOURCES

# Copy the netlist with its scan output made an inner wire
python3 - "$EQUIV_NETLIST" "$out/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("(", text.index("module "))
end = text.index(");", start)
ports = [port.strip() for port in text[start + 1:end].split(",")]
ports = [port for port in ports if port != "scan_out"]
body = re.sub(r"\boutput\s+scan_out\s*;", "wire scan_out;", text[end + 2:], count=1)
open(sys.argv[2], "w").write(text[:start] + "(" + ",\n    ".join(ports) + ");" + body)
PY

# Copy the synthesis stages that guide the search
rm -rf "$out/in/stages"
cp -r "$root/$EQUIV_STAGES" "$out/in/stages"

# Write the job
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Turn the control rule off with several clocks, whose crossings it cannot judge
if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi

# Run the check
cd "$out"
$EQUIV --config job.yaml
echo "equivalence: $EQUIV_TOP netlist proved equal to its sources"
