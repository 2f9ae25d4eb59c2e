#!/bin/bash
# Mutant equivalence proof

set -u
if [ $# -lt 5 ]; then
  echo "usage: prove.sh SBY RTL SED pass|fail WORK [FILE...]" >&2
  exit 2
fi
sby_file=$1
rtl_file=$2
sed_file=$3
expect=$4
work=$5
shift 5

# Copy the module and write its mutant beside it
rm -rf "$work"
mkdir -p "$work"
cp "$sby_file" "$rtl_file" "$@" "$work"/
module=$(basename "$rtl_file" .sv)
sed -f "$sed_file" "$rtl_file" > "$work/${module}_mutant.sv"
if cmp -s "$rtl_file" "$work/${module}_mutant.sv"; then
  echo "prove: $sed_file changes nothing in $rtl_file"
  exit 1
fi
echo "prove: $(basename "$sed_file") on $module, expecting $expect"
diff "$rtl_file" "$work/${module}_mutant.sv" | grep '^>'

# Run the prover with a time-out
# A file with tasks runs four of them at a time, and each round of four gets the limit of one
# proof, so a slice that hangs still ends the run.
tasks=$(cd "$work" && sby --dumptasks "$(basename "$sby_file")" 2>/dev/null | wc -l)
rounds=$(( tasks > 4 ? (tasks + 3) / 4 : 1 ))
expected=$(( tasks > 0 ? tasks : 1 ))
(cd "$work" && timeout $(( 1200 * rounds )) sby -j 4 -f "$(basename "$sby_file")" > sby.log 2>&1)
status=$?

# Judge every task
# Each task's time runs from the start of its engine to its result.
sed -n 's/^SBY \([0-9:]*\) \[\([a-z0-9_]*\)\] \(.*\)$/\1 \2 \3/p' "$work/sby.log" \
  | awk '{ split($1, t, ":"); s = t[1] * 3600 + t[2] * 60 + t[3] }
         $3 == "engine_0:" && $4 == "starting" && !($2 in start) { start[$2] = s }
         $3 == "DONE" { sub(/^\(/, "", $4); sub(/,$/, "", $4); print $2, $4, s - start[$2] }' > "$work/results"
if [ "$expected" -gt 1 ]; then
  awk '{ print "prove: " $1 " " $2 " in " $3 " s" }' "$work/results"
fi
count=$(wc -l < "$work/results")
passed=$(awk '$2 == "PASS"' "$work/results" | wc -l)
failed=$(awk '$2 == "FAIL"' "$work/results" | wc -l)
result=$(awk '{ print $2 }' "$work/results" | sort -u | tr '\n' ' ' | sed 's/ $//')
echo "prove: sby exit $status, $count of $expected tasks done, result ${result:-none}, log in $work/sby.log"
case "$expect" in
  pass)
    if [ "$count" -eq "$expected" ] && [ "$passed" -eq "$expected" ]; then
      echo "prove: equivalent"
      exit 0
    fi ;;
  fail)
    if [ "$count" -eq "$expected" ] && [ "$failed" -eq "$expected" ]; then
      echo "prove: the planted fault is found"
      exit 0
    fi ;;
esac
echo "prove: FAILED"
exit 1
