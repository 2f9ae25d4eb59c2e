#!/usr/bin/env bash
# Density report on boxes without sites

set -u
database=${1:-build/flow/results/asap7/rmp/eco/6_final.odb}
output=${2:-build/place_density/bad}

# Require the database, so that a missing one is not taken for a caught fault
if [ ! -f "$database" ]; then
  echo "place_density_bad: $database is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Ask for a box in the die margin and a box turned inside out
mkdir -p "$output"
echo "place_density_bad: density of a box outside the rows and of an empty box"
openroad -python -exit -no_splash -threads 1 scripts/place_density.py --odb "$database" \
  --box margin 0.0 0.0 2.0 2.0 --box reversed 40.0 40.0 20.0 60.0 --output "$output/density.txt" \
  > "$output/density.log" 2>&1
status=$?
grep '^place_density: \(FAIL\|PASS\)' "$output/density.log"
if [ $status -ne 0 ] && grep -q 'box margin holds no row sites' "$output/density.txt" \
    && grep -q 'box reversed is empty' "$output/density.txt"; then
  echo "place_density_bad: caught, exit $status"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "place_density_bad: MISSED, exit $status, see $output/density.log"
echo "0 passed, 1 failed"
exit 1
