#!/usr/bin/env bash
# Proves EQ_NETLIST equal to the RTL with eqcheck; make passes the inputs in the environment (tools/tools.mk)
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the RTL ties low
sources=()
for directory in $RTL_INC; do
    sources+=(-I "$directory")
done
libs=()
for lib in $SLOW_LIB $MACRO_LIBS; do
    cp "$lib" "$work/in/"
    libs+=(--lib "$work/in/$(basename "$lib")")
done
gatesyn ref --top "$TOP" -G "LAGS=$LAGS" "${libs[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    exit 1
}

# Netlist copy whose scan outputs are inner wires
python3 - "$EQ_NETLIST" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head = re.search(r"\bmodule\s+rpr\b", text)
ports = text.index("(", head.end())
close = text.index(");", ports)
names = [name.strip() for name in text[ports + 1:close].split(",")]
kept = [name for name in names if not re.search(r"\bscan_out\b", name)]
if len(kept) != len(names) - 1:
    sys.exit("expected one scan_out port in the netlist")
if any(name.startswith(("input", "output")) for name in kept):
    sys.exit("ANSI port lists are not handled")
text = text[:ports + 1] + ", ".join(kept) + text[close:]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no declaration of scan_out")
open(sys.argv[2], "w").write(text)
PYTHON

# Stages of the synthesis that made the netlist guide the search
cp -r "$EQ_STAGES" "$work/in/stages"

liberty=$(printf "'in/%s', " $(cd "$work/in" && ls *.lib))
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
echo "equivalence of $EQ_NETLIST"

# An x of the RTL may stand for any value that serves (golden_x: dont_care). The reference's findings
# name x at the defaults of parallel selections and at the reads of the six stripe-slot flags by
# slot numbers 6 and 7, which the slot count, wrapping at 5, never reaches. With golden_x: free the
# search for the registers' relation ran out of its budget undecided (exit 2). Any other read past
# an end fails the run before the proof.
grep -E '^(x|undriven|full_case|parallel_case|warning) ' in/ref.findings || true
unexpected=$(grep -E '^warning .*can pass the end' in/ref.findings | grep -vE 'this read of slot_(waiting|reading) ' || true)
if [ -n "$unexpected" ]; then
    echo "reads past an end that the job does not allow as don't-care values:"
    echo "$unexpected"
    exit 1
fi
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck exit $status: the netlist is not proved equal to the RTL (log in $work)"
    exit 1
fi
