#!/usr/bin/env bash
# Wire report on a database whose clock nets are not routed

set -u
database=${1:-build/flow/results/asap7/rmp/base/4_cts.odb}
output=${2:-build/clock_layers/bad}

# Require the database, so that a missing one is not taken for a caught fault
if [ ! -f "$database" ]; then
  echo "clock_layers_bad: $database is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the report on the clock-tree database and expect its failure
mkdir -p "$output"
echo "clock_layers_bad: wire report on $database"
openroad -python -exit -no_splash -threads 1 scripts/clock_layers.py --odb "$database" --output "$output/wires.txt" \
  > "$output/wires.log" 2>&1
status=$?
grep '^clock_layers: \(FAIL\|PASS\)' "$output/wires.log"
if [ $status -ne 0 ] && grep -q 'clock nets without a wire' "$output/wires.txt"; then
  echo "clock_layers_bad: caught, exit $status"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "clock_layers_bad: MISSED, exit $status, see $output/wires.log"
echo "0 passed, 1 failed"
exit 1
