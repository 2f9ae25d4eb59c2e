#!/usr/bin/env bash
# Region report on a database without a clock tree

set -u
database=${1:-build/flow/results/asap7/rmp/base/3_place.odb}
output=${2:-build/clock_regions/bad}

# Require the database, so that a missing one is not taken for a caught fault
if [ ! -f "$database" ]; then
  echo "clock_regions_bad: $database is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the report on the placed database and expect its failure
mkdir -p "$output"
echo "clock_regions_bad: region report on $database"
python3 scripts/clock_regions.py --odb "$database" --estimate --output "$output/regions.txt" --jobs 3 \
  > "$output/regions.log" 2>&1
status=$?
grep '^clock_regions: \(FAIL\|PASS\)' "$output/regions.log" | head -5
if [ $status -ne 0 ] && grep -q 'the design has no region taps' "$output/regions.txt"; then
  echo "clock_regions_bad: caught, exit $status"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "clock_regions_bad: MISSED, exit $status and no 'the design has no region taps' fault, see $output/regions.log"
echo "0 passed, 1 failed"
exit 1
