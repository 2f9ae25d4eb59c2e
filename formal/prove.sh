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
(cd "$work" && timeout 1200 sby -f "$(basename "$sby_file")" > sby.log 2>&1)
status=$?
result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
echo "prove: sby exit $status, result ${result:-none}, log in $work/sby.log"
case "$expect:$result" in
  pass:PASS) echo "prove: equivalent"; exit 0 ;;
  fail:FAIL) echo "prove: the planted fault is found"; exit 0 ;;
  *) echo "prove: FAILED"; exit 1 ;;
esac
