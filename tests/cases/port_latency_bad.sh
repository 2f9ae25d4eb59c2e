#!/usr/bin/env bash
# Port-register latency on planted faults

set -u
database=${1:-build/flow/results/asap7/rmp/eco/6_final.odb}
spef=${2:-build/signoff/rmp/parasitics/TT.spef}
output=${3:-build/port_latency/bad}

# Require the inputs, so that a missing one is not taken for a caught fault
for file in "$database" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "port_latency_bad: $file is missing"
    echo "0 passed, 2 failed"
    exit 1
  fi
done
mkdir -p "$output"
passed=0
failed=0

# Strip the parasitics of the clock tree's nets
# The tree builder's nets (clknet_) and the trunk's (clock_) lose their D_NET sections and keep
# their names in the map, so the SPEF is read without error.
bare=$output/bare.spef
awk '/^\*NAME_MAP/ { mapping = 1 }
  mapping && /^\*[0-9]+ / { name[$1] = $2 }
  /^\*D_NET/ { mapping = 0; skip = (name[$2] ~ /^(clknet|clock_)/); if (skip) stripped++ }
  !skip { print }
  /^\*END/ { skip = 0 }
  END { print stripped > "/dev/stderr" }' "$spef" > "$bare" 2> "$output/stripped.txt"
echo "port_latency_bad: $(cat "$output/stripped.txt") clock nets stripped from $spef"
echo "port_latency_bad: report with $bare at every corner"
python3 scripts/port_latency.py --odb "$database" --spef-ss "$bare" --spef-tt "$bare" --spef-ff "$bare" \
  --output "$output/bare.txt" --jobs 3 > "$output/bare.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'clock nets have no parasitics' "$output/bare.txt"; then
  echo "port_latency_bad: caught bare clock nets, exit $status"
  passed=$((passed + 1))
else
  echo "port_latency_bad: MISSED bare clock nets, exit $status, see $output/bare.log"
  failed=$((failed + 1))
fi

# Drop a row and garble another in a copy of a good table
table=$output/good.txt
cat > "$table" <<'TABLE'
Port-register clock latency

corner group                                clock  ports  registers  timed  min      mean     max      spread  offset
ss     desc_*,idx_*,drain_*                 clk    1145   1763       1763   306.0    324.7    361.2    55.2    36.5
ss     req_*,ret_*                          clk    1152   1177       1177   306.2    334.3    369.1    62.9    34.9
tt     desc_*,idx_*,drain_*                 clk    1145   1763       1763   229.0    245.3    278.7    49.8    33.4
TABLE
sed -e '/^ss     req_/d' -e 's/^tt     desc_\*,idx_\*,drain_\*  /tt     desc_* idx_* drain_*/' "$table" > "$output/broken.txt"
echo "port_latency_bad: compare with a dropped and a garbled row"
python3 scripts/port_latency.py --compare "$table" "$output/broken.txt" > "$output/compare.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'in the base only' "$output/compare.log" && grep -q 'unparsed line' "$output/compare.log"; then
  echo "port_latency_bad: caught the dropped and garbled rows, exit $status"
  passed=$((passed + 1))
else
  echo "port_latency_bad: MISSED the dropped or garbled row, exit $status, see $output/compare.log"
  failed=$((failed + 1))
fi

# Compare the good table with itself
python3 scripts/port_latency.py --compare "$table" "$table" > "$output/same.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "port_latency_bad: a table against itself passes"
  passed=$((passed + 1))
else
  echo "port_latency_bad: a table against itself failed, exit $status, see $output/same.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
