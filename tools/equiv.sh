#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL: gatesyn writes the reference,
# eqcheck proves the netlist against it with scan held off.
# usage: tools/equiv.sh LEVEL NETLIST WORKDIR LIBERTY_DIR RTL_FILES...
set -euo pipefail
level=$1
netlist=$2
work=$3
libdir=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
libdir=$(realpath "$libdir")
netlist=$(realpath "$netlist")
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
rm -f "$work"/in/* "$work/report.json" "$work/eq.log"

# Reference without the scan outputs, which only the netlist drives
gatesyn ref --top "$level" --lib "$libdir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
  > "$work/ref.log" 2>&1

# A copy of the netlist whose scan outputs are plain wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", text[header_end:], count=1)
if "scan_out" in header or header == text[:header_end]:
    sys.exit("scan_out not found in the port list of " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY

libs=$(ls "$libdir"/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 900
threads: 4
report_json: 'report.json'
log_file: 'eq.log'
JOB

# Only exit 0 is a pass: 2 is no answer
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || true
exit $status
