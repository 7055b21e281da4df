#!/usr/bin/env bash
# tools/equiv.sh TOP NETLIST STAGES WORK_DIR BLACK_BOX CLOCKS LIBRARIES SOURCES..
# BLACK_BOX is a module hardened on its own (- for none), CLOCKS and LIBRARIES are joined by commas.
set -eo pipefail

if [ $# -lt 8 ]; then
  echo "usage: tools/equiv.sh TOP NETLIST STAGES WORK_DIR BLACK_BOX CLOCKS LIBRARIES SOURCES.." >&2
  exit 1
fi
top=$1
netlist=$2
stages=$3
work=$4
black_box=$5
IFS=, read -r -a clocks <<< "$6"
IFS=, read -r -a libraries <<< "$7"
shift 7
sources=("$@")
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-600}

for input in "$netlist" "${libraries[@]}" "${sources[@]}"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: $top: missing input $input" >&2
    exit 1
  fi
done
if [ ! -f "$stages/hints.lec" ]; then
  echo "equivalence: $top: no synthesis stages in $stages" >&2
  exit 1
fi

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder with every input copied one level below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the rtl, without the scan outputs that the layout stitches
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
box_options=()
if [ "$black_box" != "-" ]; then
  box_options=(--blackbox "$black_box")
fi
gatesyn ref --top "$top" "${library_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equivalence: $top: no reference" >&2; exit 1; }

# x findings of the reference, for the log
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$work/in/findings.txt" || true

# netlist copy without the scan outputs, and the synthesis stages as hints
python3 tools/remove_port.py "$netlist" "$top" scan_out "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# An x of the rtl never excuses a difference (golden_x free). With several clocks the control rule
# is off, so glitches and clock crossings are left to the sign-off checks. Only scan shift is held
# off, and test_mode stays free.
clock_list=$(printf "'%s', " "${clocks[@]}")
library_list=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${library_list%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" run.log || true

# only exit 0 with a written verdict of equivalence passes: no answer (2) is a failure too
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' report.json 2>/dev/null || echo none)
if [ "$status" -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
  grep -h "Found difference\|diagnosis\|why" run.log | head -20 || true
  echo "equivalence: $top: FAIL (exit $status, verdict $verdict, ${seconds} s, $netlist, log in $work)" >&2
  exit 1
fi
echo "equivalence: $top: PASS (${seconds} s, $netlist against the rtl, log in $work)"
