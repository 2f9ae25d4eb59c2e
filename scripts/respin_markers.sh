#!/usr/bin/env bash
# Check that a respin copy holds a marker of each patch that was applied to it
#
# Usage: respin_markers.sh COPY PATCH...
# Each patch of eco/ has one marker: a file of the copy and a fixed string that the patch adds
# to it and that the base does not hold. A patch without a marker in the table below fails, so
# a new patch cannot pass unchecked.

set -u
if [ $# -lt 2 ]; then
  echo "respin_markers: usage: respin_markers.sh COPY PATCH..."
  exit 1
fi
copy=$1
shift

marker_file() {
  case "$(basename "$1" .patch)" in
    hash) echo "rtl/rmp_agu.sv" ;;
    stray) echo "rtl/rmp_regs.sv" ;;
    *) return 1 ;;
  esac
}
marker_text() {
  case "$(basename "$1" .patch)" in
    hash) echo "assign node_folded = node_low ^ group_address[j][12:11];" ;;
    stray) echo "status_value[1] = stray_flag;" ;;
    *) return 1 ;;
  esac
}

if [ ! -d "$copy" ]; then
  echo "respin_markers: FAIL $copy is missing"
  exit 1
fi
failed=0
for patch in "$@"; do
  if ! file=$(marker_file "$patch") || ! text=$(marker_text "$patch"); then
    echo "respin_markers: FAIL $patch has no marker"
    failed=$((failed + 1))
  elif [ ! -f "$copy/$file" ]; then
    echo "respin_markers: FAIL $patch: $copy/$file is missing"
    failed=$((failed + 1))
  elif grep -qF -- "$text" "$copy/$file"; then
    echo "respin_markers: PASS $patch: $file holds '$text'"
  else
    echo "respin_markers: FAIL $patch: $file lacks '$text', so the patch is not in $copy"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "respin_markers: FAIL $failed of $# patches not found in $copy"
  exit 1
fi
echo "respin_markers: PASS $# of $# patches found in $copy"
