#!/bin/bash
# Equivalence with eqcheck
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$EQUIV_OUT/in"
out=$(readlink -f "$EQUIV_OUT")
root=$(pwd)
echo "equivalence: $EQUIV_NETLIST against the sources of $EQUIV_TOP in $out"

libs=()
for lib in $EQUIV_LIBERTY; do
  libs+=(--lib "$lib")
done
liberty=$(printf "'%s', " $EQUIV_LIBERTY)

# Model the pad ring as plain cells
# eqcheck takes the kit's pads for boxes, which no clock or scan_en crosses, so both designs read
# these models instead. The analog pad is a buffer into the core, since det only feeds the front end.
if [ -n "${EQUIV_PAD_RING:-}" ]; then
  echo "equivalence: pads read as plain cells from in/pads.lib"
  python3 - "$out/in/pads.lib" <<'PY'
import sys
buffers = [("sg13g2_IOPadIn", "pad", "p2c"), ("sg13g2_IOPadOut16mA", "c2p", "pad"),
           ("sg13g2_IOPadAnalog", "pad", "padres")]
loads = [("bondpad_70x70", "pad")]
empty = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_Corner",
         "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000",
         "sg13g2_Filler4000", "sg13g2_Filler10000"]
lines = ["library (pad_ring) {", "  delay_model : table_lookup;", '  time_unit : "1ns";',
         '  voltage_unit : "1V";', '  current_unit : "1uA";', "  capacitive_load_unit (1, pf);"]
for cell, source, sink in buffers:
    lines += [f"  cell ({cell}) {{", "    area : 1;", f"    pin ({source}) {{", "      direction : input;",
              "    }", f"    pin ({sink}) {{", "      direction : output;", f'      function : "{source}";',
              "    }", "  }"]
for cell, pin in loads:
    lines += [f"  cell ({cell}) {{", "    area : 1;", f"    pin ({pin}) {{", "      direction : input;",
              "    }", "  }"]
for cell in empty:
    lines += [f"  cell ({cell}) {{", "    area : 1;", "  }"]
open(sys.argv[1], "w").write("\n".join(lines + ["}", ""]))
PY
  libs+=(--lib "$out/in/pads.lib")
  liberty="${liberty}'in/pads.lib', "
fi

# Write the reference without the scan output, which the RTL ties low
boxes=${EQUIV_BLACKBOXES:-}
blackboxes=()
for box in $boxes; do
  blackboxes+=(--blackbox "$box")
done
defines=()
for define in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$define")
done
$SYNTH ref --top "$EQUIV_TOP" "${libs[@]}" "${blackboxes[@]}" "${defines[@]}" --remove-port scan_out \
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
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[end + 2:], count=1)
open(sys.argv[2], "w").write(text[:start] + "(" + ",\n    ".join(ports) + ");" + body)
PY

# Take the pads' supply pins off the netlist copy
# gatesyn's netlist ties them to wires of their own, which the routed netlist leaves out and the pad
# models do not have.
if [ -n "${EQUIV_PAD_RING:-}" ]; then
  python3 - "$out/in/net.v" <<'PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
taken = 0

def connections(body):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(body):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(body[start:index])
            start = index + 1
    return parts + [body[start:]]

def strip(match):
    global taken
    parts = connections(match.group(2))
    kept = [part for part in parts if not re.match(r"\s*\.(iovdd|iovss|vdd|vss)\s*\(", part)]
    taken += len(parts) - len(kept)
    return match.group(1) + ",".join(kept) + (match.group(3) if kept else "\n  ") + ");"

text = re.sub(r"(\n\s*sg13g2_IOPad\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\s*)\);", strip, text, flags=re.S)
print(f"equivalence: supply pins of pads taken off in {path}: {taken}")
open(path, "w").write(text)
PY
fi

# Take the scan inputs off the black boxes
# The layout stitches the chains through the boxes, so their scan inputs come from other flops
# than in the RTL. Their scan outputs stay, because the netlist's scan muxes read them.
cut_scan_inputs() {
  python3 - "$@" <<'PY'
import re
import sys
path, boxes = sys.argv[1], sys.argv[2:]
text = open(path).read()
taken = 0

def skip_name(index):
    while index < len(text) and not text[index].isspace():
        index += 1
    return index

def closing(index):
    depth = 0
    while True:
        if text[index] == "\\":
            index = skip_name(index)
            continue
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
        index += 1

def connections(start, end):
    parts, depth, index = [], 0, start
    while index < end:
        if text[index] == "\\":
            index = skip_name(index)
            continue
        if text[index] in "({":
            depth += 1
        elif text[index] in ")}":
            depth -= 1
        elif text[index] == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    return parts + [text[start:end]]

for box in boxes:
    # the declaration in the boxes file
    blocks = text.split("endmodule")
    for number, block in enumerate(blocks):
        if re.search(r"\bmodule\s+" + box + r"\s*\(", block):
            block, found = re.subn(r",\s*scan_in\b", "", block, count=1)
            blocks[number] = re.sub(r"\n\s*input\s+scan_in\s*;", "", block)
            taken += found
    text = "endmodule".join(blocks)

    # the instances
    pieces, position = [], 0
    for match in re.finditer(r"(?m)^\s*" + box + r"\s+(\\\S+|\w+)\s*\(", text):
        opening = match.end() - 1
        end = closing(opening)
        parts = connections(opening + 1, end)
        kept = [part for part in parts if not re.match(r"\s*\.scan_in\s*\(", part)]
        taken += len(parts) - len(kept)
        pieces.append(text[position:opening + 1] + ",".join(kept))
        position = end
    text = "".join(pieces) + text[position:]
print(f"equivalence: scan inputs of boxes taken off in {path}: {taken}")
open(path, "w").write(text)
PY
}

if [ -n "$boxes" ]; then
  cut_scan_inputs "$out/in/ref.v.boxes" $boxes
  cut_scan_inputs "$out/in/ref.v" $boxes
  cut_scan_inputs "$out/in/net.v" $boxes
fi

# Copy the synthesis stages that guide the search
rm -rf "$out/in/stages"
if [ -n "$(ls -A "$root/$EQUIV_STAGES" 2>/dev/null)" ]; then
  cp -r "$root/$EQUIV_STAGES" "$out/in/stages"
else
  echo "equivalence: synthesis left no stages in $EQUIV_STAGES, so the search runs without hints"
fi

# Write the job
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
EOF
if [ -d "$out/in/stages" ]; then
  echo "hints: ['in/stages']" >> "$out/job.yaml"
fi
cat >> "$out/job.yaml" <<EOF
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
