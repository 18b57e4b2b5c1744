#!/bin/sh
# Equivalence of a flow netlist with the RTL
set -e
out=$1
netlist=$(realpath "$2")
root=$(pwd)
budget=${EQUIV_BUDGET_S:-1500}

# Work in the real folder, with the inputs one folder below it
mkdir -p "$out"
cd "$(realpath "$out")"
rm -rf in && mkdir in

# Take the scan outputs off the netlist, since the RTL ties them low
echo "equivalence: preparing $netlist"
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF

# Write the reference from the RTL
libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done
sources=""
for file in $RTL_FILES; do
  sources="$sources $(cd "$root" && realpath "$file")"
done
echo "equivalence: writing the reference"
gatesyn ref --top "$DESIGN" --threads "$THREADS" $libs --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v $sources > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
cp -r "$root/$SYNTH_DIR/stages" in/stages

# Use the reference's unknowns as free choices where the source leaves them open
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case)\b" in/ref.findings; then
  golden_x=dont_care
fi

lib_list=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_mgmt', 'clk_scan']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: equiv.json
log_file: equiv.log
EOF

# Only a proof passes
echo "equivalence: checking, at most $budget s"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
