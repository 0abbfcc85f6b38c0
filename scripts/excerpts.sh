#!/usr/bin/env bash
set -euo pipefail
log="$1"
report="$2"
name="$3"

# A run outside the development tree has no locked copy beside it, and its
# lock line names the folder where that copy would stand, which is no part
# of the project: that one line is left out.
grep -E "^(PASS|FAIL|N/A|OPEN)|fail |SIGNOFF|figures|note: " "$log" | grep -v "note: survivor" |
  grep -v "^N/A   lock " > "runs/signoff_$name.txt"

worst_path() {
  awk '/^Startpoint/ {buffer = ""; keep = 0}
       {buffer = buffer $0 "\n"}
       /Path Group: clk_core/ {keep = 1}
       /slack/ {if (keep) {printf "%s", buffer; exit}}' "$1"
}
worst_path "$report/timing/func/SS/setup.rpt" > "runs/timing_${name}_func_ss_setup.txt"
worst_path "$report/timing/func/FF/hold.rpt" > "runs/timing_${name}_func_ff_hold.txt"
for file in "runs/signoff_$name.txt" "runs/timing_${name}_func_ss_setup.txt" "runs/timing_${name}_func_ff_hold.txt"; do
  [ -s "$file" ] || { echo "excerpts: $file came out empty" >&2; exit 1; }
done
