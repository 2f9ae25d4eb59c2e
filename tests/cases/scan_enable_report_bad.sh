#!/usr/bin/env bash
# Scan enable report on planted faults

set -u
database=${1:-build/flow/results/asap7/rmp/base/3_place.odb}
output=${2:-build/scan_enable/bad}

# Require the database, so that a missing one is not taken for a caught fault
if [ ! -f "$database" ]; then
  echo "scan_enable_report_bad: $database is missing"
  echo "0 passed, 3 failed"
  exit 1
fi
mkdir -p "$output"
passed=0
failed=0

# Run the report at SS with one SDC
report() {
  SCAN_ENABLE_DATABASE=$database SCAN_ENABLE_SDC=$2 SCAN_ENABLE_RESULT=$output/$1.txt \
    openroad -no_init -exit -threads 1 scripts/scan_enable_report.tcl > "$output/$1.log" 2>&1
}

# Shrink the shift period to 200 ps
sed 's/-name clk -period 10000/-name clk -period 200/' constraints/rmp_shift.sdc > "$output/short_period.sdc"
if ! grep -q -- '-name clk -period 200 ' "$output/short_period.sdc"; then
  echo "scan_enable_report_bad: the clk period was not found in constraints/rmp_shift.sdc"
  echo "0 passed, 3 failed"
  exit 1
fi

# Garble one line of the SDC
sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en/' constraints/rmp_shift.sdc > "$output/garbled.sdc"

echo "scan_enable_report_bad: three reports on $database"
report short_period "$output/short_period.sdc" &
report garbled "$output/garbled.sdc" &
report good constraints/rmp_shift.sdc &
wait

# Expect each fault by its own message
check() {
  local name=$1 expected=$2 pattern=$3
  local status=1
  grep -q '^PASS$' "$output/$name.txt" 2>/dev/null && status=0
  if [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$output/$name.txt" 2>/dev/null; then
    echo "scan_enable_report_bad: $name caught: $(grep -m1 "$pattern" "$output/$name.txt")"
    passed=$((passed + 1))
  elif [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "scan_enable_report_bad: $name passes"
    passed=$((passed + 1))
  else
    echo "scan_enable_report_bad: $name MISSED, expected $expected, see $output/$name.log"
    failed=$((failed + 1))
  fi
}
check short_period fail 'does not leave the shift period'
check garbled fail 'cannot read'
check good pass ''
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
