#!/bin/bash
# Proves a netlist of one level equal to its RTL with eqcheck.
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
set -euo pipefail

root=$(pwd)
mkdir -p "$EQ_DIR"
run=$(realpath "$EQ_DIR")
rm -rf "$run/in"
mkdir -p "$run/in"

lib_args=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQ_BLACKBOX; do
  box_args+=(--blackbox "$box")
done

# REFERENCE
# Scan outputs are tied low in the RTL and carry the chains in the netlist.
gatesyn ref --top "$EQ_TOP" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" $EQ_FILES > "$run/ref.log" 2>&1

# CANDIDATE
# scan_out becomes an inner wire of the netlist's top module.
python3 - "$EQ_NETLIST" "$run/in/net.v" "$EQ_TOP" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
open(target, 'w').write(text)
EOF
# EQ_STAGES may name several synthesis stage folders: an ECO'd netlist keeps
# the names of the release's synthesis around those of the changed RTL's.
hints=""
index=0
for stages in $EQ_STAGES; do
  case $stages in
    /*) ;;
    *) stages=$root/$stages ;;
  esac
  cp -r "$stages" "$run/in/stages$index"
  hints="$hints'in/stages$index', "
  index=$((index + 1))
done

# JOB
libs=$(printf "'%s', " $EQ_LIBS)
clocks=$(printf "'%s', " $EQ_CLOCKS)
control=on
if [ $(echo $EQ_CLOCKS | wc -w) -gt 1 ]; then
  control=off
fi
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: $control
hints: [${hints%, }]
threads: $THREADS
budget_wall_s: $EQ_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck of $EQ_TOP ended with $status (0 is a pass); see $EQ_DIR/run.log"
  exit 1
fi
echo "eqcheck of $EQ_TOP: equivalent"
