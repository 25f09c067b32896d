#!/bin/sh
# eqcheck wants a real folder and its inputs one folder below it
set -e
top=$1 netlist=$2 out=$3 files=$4 libs=$5 clocks=$6 constants=$7 removed=$8 threads=$9 boxes=${10} hints=${11} resets=${12}

mkdir -p "$out/in"
work=$(realpath "$out")

lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
removed_words=$(for port in $removed; do printf -- '--remove-port %s ' "$port"; done)
box_words=$(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done)
gatesyn ref --top "$top" $lib_words $removed_words $box_words -o "$work/in/reference.v" $files > "$work/reference.log" 2>&1

# synthesis stages, where given, guide the proof
hint_line=
if [ -n "$hints" ]; then
  rm -rf "$work/in/stages"
  cp -r "$hints" "$work/in/stages"
  hint_line="hints: ['in/stages']"
fi

# removed outputs stay as plain wires in the netlist copy
python3 - "$netlist" "$work/in/netlist.v" $removed <<'PYTHON'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in removed:
    text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + ','.join(p for p in m.group(2).split(',') if p.strip() != port) + ');', text, count=1)
    text = re.sub(r'\boutput(\s+(\[[^\]]+\])?\s*' + re.escape(port) + r'\s*;)', r'wire\1', text)
open(target, 'w').write(text)
PYTHON

# with several clocks, glitches and crossings are left to the crossing check
rule=on
[ "$(echo $clocks | wc -w)" -gt 1 ] && rule=off

# The reference reads x where the RTL leaves a value open: a case with no matching item, and the
# sequencer's configuration word past the 29th, which its copy counter never reaches. Synthesis may
# give such a point any value, as equivalence checkers take it by default, so the x is a don't-care.
# With x free, the search for the relation that excludes the counter's states past the last word
# ran out of its budget on the clock-gated configuration word (15 minutes, no answer).
list() { printf "'%s', " "$@" | sed 's/, $//'; }
map() { for pair in "$@"; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done | sed 's/, $//'; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list $libs)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(list $clocks)]
constants: {$(map $constants)}
control_rule: $rule
report_json: 'report.json'
log_file: 'equivalence.log'
threads: $threads
budget_wall_s: 900
JOB
[ -z "$hints" ] || echo "$hint_line" >> "$work/job.yaml"

# A top whose state is reachable only from its resets (a copy counter past the last word, say,
# which the reference reads as x) is compared from them.
[ -z "$resets" ] || printf 'reset: {%s}\nreset_cycles: 4\n' "$(map $resets)" >> "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
