#!/usr/bin/env bash
# ============================================================================
# collect_views.sh  Copy one level's routed views for hand-off
# ============================================================================
set -u

level=$1
results=$2
output=$3

# corner  SPEF capacitance scale  Liberty nominal voltage
corners="slow:1.12:1.08 typ:1:1.20 fast:0.88:1.32"

# ----------------------------------------------------------------------------
# Presence and age
# ----------------------------------------------------------------------------
# Every view is judged before any is copied, so that a failed collection
# never leaves a partial set behind.
views="6_final.gds $level.lef"
for entry in $corners; do
  corner=${entry%%:*}
  views="$views ${level}_$corner.lib 6_final_$corner.spef"
done

status=0
database=$results/6_final.odb
if [ ! -s "$database" ]; then
  echo "missing view $database"
  exit 1
fi
for view in $views; do
  if [ ! -s "$results/$view" ]; then
    echo "missing view $results/$view"
    status=1
  elif [ "$results/$view" -ot "$database" ]; then
    echo "stale view $results/$view, older than $database"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The flow's corner SPEFs are one extraction with the capacitance unit
# scaled, and each Liberty view must come from its own corner's session.
for entry in $corners; do
  IFS=: read -r corner scale voltage <<<"$entry"
  spef=$results/6_final_$corner.spef
  if ! head -n 20 "$spef" | grep -q "^\*C_UNIT $scale PF\$"; then
    echo "wrong corner in $spef: no *C_UNIT $scale PF"
    status=1
  fi
  lib=$results/${level}_$corner.lib
  if ! head -n 40 "$lib" | grep -q "library (${level}_$corner)"; then
    echo "wrong library name in $lib"
    status=1
  fi
  if ! head -n 40 "$lib" | grep -Eq "nom_voltage +: $voltage;"; then
    echo "wrong corner in $lib: nom_voltage is not $voltage"
    status=1
  fi
done
if ! grep -q "^MACRO $level\$" "$results/$level.lef"; then
  echo "no MACRO $level in $results/$level.lef"
  status=1
fi
[ $status -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
mkdir -p "$output"
cp "$results/6_final.gds" "$output/$level.gds"
cp "$results/$level.lef" "$output/$level.lef"
for entry in $corners; do
  corner=${entry%%:*}
  cp "$results/${level}_$corner.lib" "$output/${level}_$corner.lib"
  cp "$results/6_final_$corner.spef" "$output/${level}_$corner.spef"
done
echo "$level: views from $results copied to $output"
