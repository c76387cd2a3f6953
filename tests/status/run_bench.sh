#!/bin/sh
# ============================================================================
# run_bench.sh
# Bench runs of design.json, one result line each
# ============================================================================
# Arguments: bench, log folder. BENCH_ARGS adds plusargs to every run.

bench=$1
logs=$2

failed=0
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || { echo "BENCH_RUN FAIL: no run in design.json"; exit 1; }

for run in $runs; do
    name=${run#+test=}
    log=$logs/$name.log

    timeout 900 "$bench" +verilator+seed+1 $run +period_ns=10 $BENCH_ARGS >"$log" 2>&1
    code=$?

    result=$(grep '^BENCH \(PASS\|FAIL\)' "$log" | tail -1)
    if [ "$code" -ne 0 ] || [ -z "$result" ]; then
        echo "BENCH_RUN FAIL $name: exit status $code, ${result:-no result}"
        failed=1
    elif [ "$result" = "BENCH PASS" ]; then
        echo "BENCH_RUN PASS $name"
    else
        echo "BENCH_RUN FAIL $name: $result"
        failed=1
    fi
done

exit $failed
