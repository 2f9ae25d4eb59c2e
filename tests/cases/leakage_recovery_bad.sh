#!/usr/bin/env bash
# Leakage recovery on planted swaps
# Usage: leakage_recovery_bad.sh DATABASE SPEF OUTPUT ORFS_COMMAND...
# The step runs through the platform's makefile (its run target), which gives it the flow's
# libraries and margins, so the command that starts it follows the three paths.

set -u
database=$1
spef=$2
output=$3
shift 3
script=$(cd "$(dirname "$0")/../../flow" && pwd)/leakage_recovery.tcl

# Require the inputs, so that a missing one is not taken for a caught fault
for file in "$database" "$spef" "$script"; do
  if [ ! -f "$file" ]; then
    echo "leakage_recovery_bad: $file is missing"
    echo "0 passed, 4 failed"
    exit 1
  fi
done
if [ $# -eq 0 ]; then
  echo "leakage_recovery_bad: no command to run the step"
  echo "0 passed, 4 failed"
  exit 1
fi
# The makefile runs the step from its own folder
mkdir -p "$output"
output=$(cd "$output" && pwd)
database=$(readlink -f "$database")
spef=$(readlink -f "$spef")
passed=0
failed=0

run_step() {
  local name=$1
  shift
  "$@" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=leakage_bad_$name LEAKAGE_CORNER=SS \
    LEAKAGE_INPUT="$database" LEAKAGE_SPEF="$spef" run > "$output/$name.log" 2>&1
}

expect() {
  local name=$1 status=$2 pattern=$3 what=$4
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$output/$name.log"; then
    echo "leakage_recovery_bad: caught $what, exit $status"
    passed=$((passed + 1))
  else
    echo "leakage_recovery_bad: MISSED $what, exit $status, see $output/$name.log"
    failed=$((failed + 1))
  fi
}

# Write every SLVT logic cell's RVT twin into a swap list
echo "leakage_recovery_bad: listing the SLVT cells of $database"
cat > "$output/list.py" <<'PYTHON'
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
with open(sys.argv[2], "w") as table:
    table.write("# instance\tfrom\tto\n")
    for inst in db.getChip().getBlock().getInsts():
        name = inst.getMaster().getName()
        twin = name[:-2] + "R"
        if name.endswith("_ASAP7_75t_SL") and not name.startswith(("TAPCELL", "FILLER", "DECAP")) \
                and twin in masters and masters[twin].getWidth() == inst.getMaster().getWidth():
            table.write(f"{inst.getName()}\t{name}\t{twin}\n")
PYTHON
openroad -python -exit "$output/list.py" "$database" "$output/every_slvt.tsv" > "$output/list.log" 2>&1
count=$(grep -vc '^#' "$output/every_slvt.tsv" 2>/dev/null || echo 0)
echo "leakage_recovery_bad: $count SLVT cells listed"
if [ "$count" -lt 100 ]; then
  echo "leakage_recovery_bad: too few SLVT cells to plant a fault, see $output/list.log"
  echo "$passed passed, 4 failed"
  exit 1
fi

# Check every cell swapped to RVT, with no undo
echo "leakage_recovery_bad: every SLVT cell on RVT, no undo"
run_step every "$@" LEAKAGE_SWAPS="$output/every_slvt.tsv" LEAKAGE_UNDO_ROUNDS=0
expect every $? "fails with setup below the floor" "setup below its floor with every cell on RVT"

# Swap a cell to a master of another footprint
echo "leakage_recovery_bad: a swap to another size"
awk -F'\t' 'NR == 2 { print "# instance\tfrom\tto"; print $1 "\t" $2 "\tBUFx24_ASAP7_75t_R" }' \
  "$output/every_slvt.tsv" > "$output/resized.tsv"
run_step resized "$@" LEAKAGE_SWAPS="$output/resized.tsv"
expect resized $? "is no twin of" "a swap to another footprint"

# Name a swap list that does not exist
echo "leakage_recovery_bad: a missing swap list"
run_step missing "$@" LEAKAGE_SWAPS="$output/none.tsv"
expect missing $? "cannot read $output/none.tsv" "a missing swap list"

# Check an empty swap list, which must pass
echo "leakage_recovery_bad: an empty swap list"
echo "# instance	from	to" > "$output/empty.tsv"
run_step empty "$@" LEAKAGE_SWAPS="$output/empty.tsv"
status=$?
if [ $status -eq 0 ] && grep -q "0 swaps written" "$output/empty.log"; then
  echo "leakage_recovery_bad: an empty swap list passes"
  passed=$((passed + 1))
else
  echo "leakage_recovery_bad: an empty swap list failed, exit $status, see $output/empty.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
