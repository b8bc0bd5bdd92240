#!/bin/bash
# Sequential equivalence of one RTL module
#   tools/seq_equiv.sh MODULE FOLDER WALL_SECONDS LIB... -- RELEASE_RTL... -- WORKING_RTL...
# Exits 0 equivalent, 1 not equivalent, 2 no answer, 3 the check could not run.

set -uo pipefail
module=$1
folder=$2
wall=$3
shift 3
libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    libs+=("$1")
    shift
done
shift
reference=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    reference+=("$(realpath "$1")")
    shift
done
shift
working=()
for file in "$@"; do
    working+=("$(realpath "$file")")
done
if [ ${#libs[@]} -eq 0 ] || [ ${#reference[@]} -eq 0 ] || [ ${#working[@]} -eq 0 ]; then
    echo "seq_equiv: $module: libraries, reference or working RTL missing"
    exit 3
fi

# Lay out the job in the real folder with its inputs one level below, because the
# checker refuses paths through symbolic links and inputs in its working folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/inputs" "$folder/report.json" "$folder/job.yaml" "$folder/run.log" "$folder/eqcheck.log"
mkdir -p "$folder/inputs"
cd "$folder"
lib_options=$(printf -- '--lib %s ' "${libs[@]}")

# Write the release module as word-level cells
if ! gatesyn ref --top "$module" $lib_options --findings inputs/reference.findings \
    -o inputs/reference.v "${reference[@]}" > reference.log 2>&1; then
    tail -5 reference.log
    echo "seq_equiv: $module: no reference written"
    exit 3
fi

# Synthesize the working module into gates, with the synthesis tool's own proof of each step.
# Keep every register and choose no power-up value, because otherwise synthesis drops unreset
# registers (scale_rd_addr[6] of the scale unit) and the checker calls the same RTL different.
if ! gatesyn --top "$module" $lib_options --same-polarity --registers keep --keep-power-up --threads "${THREADS:-4}" \
    -o inputs/working.v "${working[@]}" > working.log 2>&1; then
    tail -5 working.log
    echo "seq_equiv: $module: working RTL did not synthesize"
    exit 3
fi
if ! grep -q 'PROOF-001.*proved' working.log; then
    grep -E 'PROOF-' working.log
    echo "seq_equiv: $module: synthesis did not prove its netlist against the working RTL"
    exit 3
fi

# Name the clock and reset ports that the module has
inputs=$(sed -n -E 's/^ *input +(\[[^]]*\] *)?([A-Za-z_][A-Za-z0-9_$]*) *;.*/\2/p' inputs/reference.v)
clocks=()
resets=()
constants=()
for port in $inputs; do
    case $port in
        clk|core_clk|cfg_clk) clocks+=("'$port'") ;;
        rst_n|core_rst_n|cfg_rst_n|rst_in_n) resets+=("$port: 0") ;;
        test_en) constants+=("$port: 0") ;;
    esac
done
quoted=$(printf "'%s', " "${libs[@]}")

# Compare at the ports after a common reset, with the registers free to move.
# A module without a reset is compared from power-up. Several clocks need crossings and the
# control rule let off, so crossings and pulses on clocks and resets go unchecked there.
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/working.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [${quoted%, }]"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "registers: free"
    # Hold the clock gates' test enable low, as in functional operation: it only opens the
    # gates for scan shift, where every flop of the layout takes its scan input instead
    if [ ${#constants[@]} -gt 0 ]; then
        echo "constants: {$(IFS=,; echo "${constants[*]}" | sed 's/,/, /g')}"
    fi
    if [ ${#clocks[@]} -gt 0 ]; then
        echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
    fi
    if [ ${#resets[@]} -gt 0 ]; then
        echo "mode: reset"
        echo "reset: {$(IFS=,; echo "${resets[*]}" | sed 's/,/, /g')}"
        echo "reset_cycles: ${SEQ_EQUIV_RESET_CYCLES:-4}"
    else
        echo "mode: strict"
    fi
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "crossings: best_effort"
        echo "control_rule: off"
    fi
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# Run the check and report its verdict
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' run.log | cut -c1-400)
echo "seq_equiv: $module: ${verdict:-no verdict in run.log}"
why=$(python3 -c 'import json; print(json.load(open("report.json")).get("why") or "")' 2>/dev/null)
[ -z "$why" ] || echo "seq_equiv: $module: $why"
case $status in
    0) echo "seq_equiv: $module: equivalent ($seconds s)"; exit 0 ;;
    1) echo "seq_equiv: $module: not equivalent ($seconds s)"; exit 1 ;;
    2) echo "seq_equiv: $module: no answer ($seconds s)"; exit 2 ;;
    *) echo "seq_equiv: $module: the check could not run, exit $status ($seconds s)"; exit 3 ;;
esac
