#!/usr/bin/env bash
# ============================================================================
# handoff_excerpt.sh  Short excerpt of the hand-off reports
# ============================================================================
set -eu -o pipefail

handoff=$1
run=$2
reports=$handoff/reports

for file in "$handoff/manifest.txt" "$reports/dsc_top/timing.log" "$reports/dsc_top/clock.log"; do
  [ -s "$file" ] || { echo "missing or empty $file" >&2; exit 1; }
done

echo "Excerpt of the hand-off reports of $run."
echo "Written by make handoff-excerpt (flow/common/handoff_excerpt.sh) from the"
echo "reports of make handoff-collect in $handoff:"
grep '^# Hand-off' "$handoff/manifest.txt" | sed 's/^# /  /'
echo "Slack and arrivals in ns. The full reports hold every path and branch."

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
echo
echo "dsc_partition, make handoff-partition-reports (flow/partition/stage_report.tcl)"
echo "Worst slack per clock, and sink arrivals from the partition's clock pins"
echo "before derate (min to max is the leaf window at the pin)."
for mode in func shift bist; do
  log=$reports/dsc_partition/$mode.log
  [ -s "$log" ] || { echo "missing or empty $log" >&2; exit 1; }
  echo
  echo "mode $mode"
  grep -E '^(clock|pix_clk|acq_clk) ' "$log" | grep -Ev ' (bank|cell) '
done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
echo
echo "dsc_top, make handoff-top-timing (flow/top/timing_report.tcl)"
echo "Worst slack of every path group per mode, corner and check."
awk '$1 ~ /^(func|shift|bist)$/ && $6 != "-" {
       key = $1 " " $3 " " $4
       if (!(key in worst) || $5 + 0 < worst[key] + 0) { worst[key] = $5; group[key] = $2 }
       if (!(key in seen)) { seen[key] = 1; order[++count] = key }
     }
     END {
       if (!count) exit 1
       printf "%-5s %-5s %-5s %9s  %s\n", "mode", "corner", "check", "wns_ns", "group"
       for (i = 1; i <= count; i++) {
         split(order[i], part, " ")
         printf "%-5s %-5s %-5s %9s  %s\n", part[1], part[2], part[3], worst[order[i]], group[order[i]]
       }
     }' "$reports/dsc_top/timing.log"

echo
echo "dsc_top, make handoff-top-clock (flow/top/clock_report.tcl)"
echo "Leaf window with the partitions' slow-view latency, and insertion with the"
echo "5% late derate (partition rows stop at the partition pin)."
awk '/^Mode / { print ""; print; next }
     /^leaf window/ { print; next }
     /^clock / && /derate/ { print; next }
     $4 == "1.05" { print }' "$reports/dsc_top/clock.log"

# ----------------------------------------------------------------------------
# Flat
# ----------------------------------------------------------------------------
echo
echo "flat, make handoff-flat-reports (flow/flat/flat_timing.tcl, flow/flat/clock_insertion.tcl)"
for kind in timing clock; do
  for mode in func shift bist; do
    for corner in slow fast; do
      verdict=$reports/flat/$kind/$mode-$corner.verdict
      [ -s "$verdict" ] || { echo "missing or empty $verdict" >&2; exit 1; }
      cat "$verdict"
    done
  done
done
