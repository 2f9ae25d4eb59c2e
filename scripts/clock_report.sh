#!/usr/bin/env bash
# Clock tree report over the corners

set -u
database=build/flow/results/asap7/rmp/base/6_final.odb
spef=build/flow/results/asap7/rmp/base/6_final.spef
output=build/clock_report
threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --output) output=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "clock_report: unknown argument $1"; exit 2 ;;
  esac
done
mkdir -p "$output"
report=$output/clock_report.txt
rm -f "$report"

# Check the inputs
faults=0
for file in "$database" $([ "$spef" = none ] || echo "$spef"); do
  if [ ! -f "$file" ]; then
    echo "clock_report: FAIL $file is missing"
    faults=$((faults + 1))
  fi
done
if ! command -v openroad > /dev/null || [ -z "${FLOW_HOME:-}" ]; then
  echo "clock_report: FAIL openroad or FLOW_HOME missing"
  faults=$((faults + 1))
fi
if [ $faults -gt 0 ]; then
  exit 1
fi

# Run each corner in a session of its own, because corners loaded together mix their latencies
for corner in ss tt ff; do
  result=$output/$corner.txt
  rm -f "$result"
  echo "clock_report: $corner corner"
  CLOCK_DATABASE=$database CLOCK_SPEF=$spef CLOCK_CORNER=$corner CLOCK_RESULT=$result \
    timeout 1800 openroad -no_init -exit -threads "$threads" scripts/clock_report.tcl > "$output/$corner.log" 2>&1
  status=$?
  grep '^clock_report:' "$output/$corner.log"
  if [ $status -ne 0 ] || [ ! -f "$result" ]; then
    echo "clock_report: FAIL $corner session ended with status $status, see $output/$corner.log"
    faults=$((faults + 1))
  fi
done

# Write the table
{
  echo "Clock tree report"
  echo
  echo "Database: $database"
  if [ "$spef" = none ]; then
    echo "Parasitics: placement estimate, clock wires on M5. The figures are estimates, not extracted values."
  else
    echo "Parasitics: $spef"
  fi
  echo "Arrival: latest rising edge at each clock pin (ps), propagated clocks, functional constraints."
  echo
  printf '%-6s %-6s %-10s %7s %7s %9s %9s %9s %9s\n' corner clock sinks count timed min mean max skew
  for corner in ss tt ff; do
    [ -f "$output/$corner.txt" ] || continue
    awk '$1 == "sinks" { printf "%-6s %-6s %-10s %7s %7s %9s %9s %9s %9s\n", $2, $3, $4, $5, $6, $7, $8, $9, $10 }' \
      "$output/$corner.txt"
  done
  echo
  for corner in ss tt ff; do
    [ -f "$output/$corner.txt" ] || continue
    sed -n "s/^fault /Fault at $corner: /p" "$output/$corner.txt"
  done
} > "$report"
cat "$report"

# Count the faults
for corner in ss tt ff; do
  result=$output/$corner.txt
  [ -f "$result" ] || continue
  found=$(grep -c '^fault ' "$result")
  rows=$(grep -c '^sinks ' "$result")
  unparsed=$(grep -vc '^\(sinks\|fault\|parasitics\) ' "$result")
  if [ "$rows" -ne 4 ] || [ "$unparsed" -ne 0 ]; then
    echo "clock_report: FAIL $result has $rows rows of 4 and $unparsed unparsed lines"
    faults=$((faults + 1))
  fi
  faults=$((faults + found))
done
if [ $faults -gt 0 ]; then
  echo "clock_report: FAIL, $faults faults"
  exit 1
fi
echo "clock_report: PASS, written to $report"
