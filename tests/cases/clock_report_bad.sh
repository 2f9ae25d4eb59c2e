#!/usr/bin/env bash
# Clock report on a database without a clock tree

set -u
database=${1:-build/flow/results/asap7/rmp/base/3_place.odb}
output=${2:-build/clock_report/bad}

# Require the database, so that a missing one is not taken for a caught fault
if [ ! -f "$database" ]; then
  echo "clock_report_bad: $database is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the report on the placed database and expect its failure
mkdir -p "$output"
echo "clock_report_bad: clock report on $database"
bash scripts/clock_report.sh --odb "$database" --spef none --output "$output" --threads 1 > "$output.log" 2>&1
status=$?
grep '^clock_report: \(FAIL\|PASS\)' "$output.log" | head -5
if [ $status -ne 0 ] && grep -q 'clock tree not built' "$output/clock_report.txt"; then
  echo "clock_report_bad: caught, exit $status"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "clock_report_bad: MISSED, exit $status and no 'clock tree not built' fault, see $output.log"
echo "0 passed, 1 failed"
exit 1
