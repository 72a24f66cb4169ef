#!/usr/bin/env bash
# Unpaired equivalence of one unit from reset, with Yosys and ABC:
#   scripts/unpaired_proof.sh WORK TOP "NAME=VALUE ..." GOLDEN_FILES CANDIDATE_FILES LIMIT_S ["BOX ..."]
# Each file list names the unit's sources, the proof views of the memory wrappers and the black
# boxes of the kit cells. Only "Networks are equivalent" from ABC's dprove passes.
# A BOX is a submodule whose source is the same in both designs. It is kept as a black box whose
# inputs are compared and whose outputs are shared, which holds because equal inputs from the
# same reset give equal outputs. This keeps the correlation's multipliers out of the proof.
set -euo pipefail

work=$1
top=$2
parameters=$3
golden_files=$4
candidate_files=$5
limit=$6
boxes=${7:-}
model="python3 $(realpath "$(dirname "$0")")/unpaired_model.py"

mkdir -p "$work"
options=""
for parameter in $parameters; do
    options="$options -G $parameter"
done
box_options=""
for box in $boxes; do
    sources=()
    for files in "$golden_files" "$candidate_files"; do
        source=$(grep -l -E "^module $box\b" $(cat "$files") || true)
        [ "$(echo "$source" | wc -w)" -eq 1 ] || { echo "FAIL: box $box is not defined once in $files"; exit 1; }
        sources+=("$source")
    done
    cmp -s "${sources[0]}" "${sources[1]}" || { echo "FAIL: box $box differs between the designs"; exit 1; }
    options="$options --blackboxed-module $box"
    box_options="$box_options $box"
done

# Models
# Both designs start with every register at 0, so registers without a reset power up alike.
for design in golden candidate; do
    files=$golden_files
    [ "$design" = candidate ] && files=$candidate_files
    test -s "$files" || { echo "FAIL: no file list $files"; exit 1; }
    yosys -q -l "$work/$design.log" -p "read_slang --top $top $options $(tr '\n' ' ' < "$files"); \
        hierarchy -top $top; proc; flatten; opt_clean; rename $top $design; write_json $work/$design.raw.json" \
        > /dev/null || { echo "FAIL: the $design model of $top was not read (log $work/$design.log)"; exit 1; }
    $model model "$work/$design.raw.json" "$work/$design.json" --top $design ${box_options:+--box$box_options}
done

# Miter and proof
yosys -q -l "$work/miter.log" -p "read_json $work/golden.json; read_json $work/candidate.json; \
    miter -equiv -flatten -ignore_gold_x golden candidate miter; hierarchy -top miter; \
    write_rtlil $work/miter.il; write_json $work/miter.json" > /dev/null
$model top "$work/miter.json" "$work/top.sv"
yosys -q -l "$work/aiger.log" -p "read_rtlil $work/miter.il; read_verilog -sv $work/top.sv; hierarchy -top proof_top; \
    proc; flatten; setundef -init -zero; async2sync; techmap; opt -fast -nodffe -nosdff; dffunmap; \
    setundef -undriven -zero; aigmap; opt_clean; write_aiger -zinit $work/proof.aig" > /dev/null
status=0
timeout "$limit" yosys-abc -c "read_aiger $work/proof.aig; print_stats; dprove" > "$work/prove.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
    echo "FAIL: $top: no answer within $limit s"
    exit 1
fi
grep -E "Networks are|asserted in frame|UNDECIDED" "$work/prove.log" | tail -n 2
grep -q "^Networks are equivalent" "$work/prove.log"
