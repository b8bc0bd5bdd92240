#!/bin/bash
# Equivalence check of a gate netlist against the RTL
#   tools/eqcheck.sh NETLIST HINTS FOLDER LIB... -- RTL...
# The scan outputs are taken off both sides and scan_en is held at 0.

set -euo pipefail
netlist=$1
hints=$2
folder=$3
shift 3
libs=()
while [ "$1" != "--" ]; do
    libs+=("$1")
    shift
done
shift
rtl=("$@")

# Lay out the job in the real folder, with its inputs one level below, because the
# checker refuses paths through symbolic links and inputs in its working folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/inputs" "$folder/report.json"
mkdir -p "$folder/inputs"

echo "eqcheck: reference from ${#rtl[@]} RTL files"
gatesyn ref --top bilby_m2l $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$folder/inputs/findings.txt" -o "$folder/inputs/reference.v" "${rtl[@]}" \
    > "$folder/reference.log" 2>&1
echo "eqcheck: netlist $netlist"
python3 tools/remove_port.py "$netlist" scan_out "$folder/inputs/netlist.v"
cp -r "$hints" "$folder/inputs/hints"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'bilby_m2l'
verilog_design2_top: 'bilby_m2l'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['inputs/hints']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log || tail -5 run.log
echo "eqcheck: exit $status (0 is equivalent)"
exit $status
