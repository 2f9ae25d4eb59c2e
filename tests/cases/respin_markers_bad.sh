#!/usr/bin/env bash
# Respin marker check on copies that lack a patch
#
# Usage: respin_markers_bad.sh [WORK]
# WORK holds the variants that make respin builds (hash and stray, each with one patch). The
# check must fail on a copy of the base sources left unpatched, on each one-patch copy checked
# for both patches (naming only the missing one), and on a patch that has no marker.

set -u
work=${1:-build/respin}
passed=0
failed=0

# Require the one-patch copies, so that a missing one is not taken for a caught fault
for variant in hash stray; do
  if [ ! -d "$work/$variant" ]; then
    echo "respin_markers_bad: $work/$variant is missing"
    echo "0 passed, 4 failed"
    exit 1
  fi
done

# expect CASE COPY PATCHES MISSING: the check must exit non-zero and name exactly MISSING
expect() {
  local case=$1 copy=$2 patches=$3 missing=$4 output status named
  output=$(bash scripts/respin_markers.sh "$copy" $patches 2>&1)
  status=$?
  named=$(echo "$output" | sed -n 's/^respin_markers: FAIL \(eco\/[a-z]*\.patch\).*/\1/p' | sort -u | tr '\n' ' ')
  if [ $status -ne 0 ] && [ "$named" = "$missing " ]; then
    echo "respin_markers_bad: caught $case, exit $status, named $missing"
    passed=$((passed + 1))
  else
    echo "respin_markers_bad: MISSED $case, exit $status, named '${named% }' instead of '$missing'"
    echo "$output" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# A copy of the base sources with no patch applied
unpatched=$work/unpatched
rm -rf "$unpatched"
mkdir -p "$unpatched"
git archive HEAD rtl | tar -x -C "$unpatched"
expect "unpatched copy" "$unpatched" "eco/hash.patch eco/stray.patch" "eco/hash.patch eco/stray.patch"
expect "hash copy without stray" "$work/hash" "eco/hash.patch eco/stray.patch" "eco/stray.patch"
expect "stray copy without hash" "$work/stray" "eco/hash.patch eco/stray.patch" "eco/hash.patch"
expect "patch without a marker" "$work/hash" "eco/hash.patch eco/fold.patch" "eco/fold.patch"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
