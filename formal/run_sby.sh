#!/bin/sh
# ------------------------------------------------------------------
# run_sby.sh   run one SymbiYosys task and print its verdict
# ------------------------------------------------------------------
#
# run_sby.sh CHECK SBY_FILE TASK MUTANT_RTL WORK
# Prints "CHECK PASS:" only when sby ends in PASS, and "CHECK FAIL:"
# for a failed proof, a timeout, an error or a missing tool.

check=$1
sby_file=$2
task=$3
mutant=$4
work=$5

if ! command -v sby > /dev/null 2>&1; then
    echo "$check FAIL: sby not found"
    exit 1
fi
if [ ! -f "$mutant" ]; then
    echo "$check FAIL: no mutated wrapper at $mutant"
    exit 1
fi

mkdir -p "$(dirname "$work")"
MUTANT_RTL=$(cd "$(dirname "$mutant")" && pwd)/$(basename "$mutant") \
    sby -f -j 1 -d "$work" "$sby_file" "$task" > "$work.log" 2>&1
status=$?

# sby's own closing lines
grep -E "summary: (Elapsed clock time|engine_0|successful|  failed assertion)|DONE \(" "$work.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'

verdict=$(cat "$work/status" 2> /dev/null | cut -d' ' -f1)
elapsed=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: //p' "$work.log")
if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "$check PASS: sby $task PASS in $elapsed"
    exit 0
fi
echo "$check FAIL: sby $task ended in ${verdict:-no status} (exit $status), see $work.log"
exit 1
