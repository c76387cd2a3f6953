#!/bin/sh
# ============================================================================
# run_skew.sh
# Status skew runs, one result line each
# ============================================================================
# Arguments: bench, log folder, runs as TEST:BIT. STATUS_SKEW_ARGS adds
# plusargs to every run.

bench=$1
logs=$2
shift 2

failed=0
for run in "$@"; do
    test=${run%%:*}
    bit=${run#*:}
    log=$logs/$test.bit$bit.log

    timeout 600 "$bench" +verilator+seed+1 +test="$test" +skew_bit="$bit" $STATUS_SKEW_ARGS >"$log" 2>&1
    code=$?

    # A run that ends with an error, is killed or prints no result fails,
    # whatever its checks said.
    line=$(grep '^STATUS_SKEW [PF]' "$log" | tail -1)
    if [ -z "$line" ]; then
        line="STATUS_SKEW FAIL test $test bit $bit: no result, exit status $code"
    elif [ "$code" -ne 0 ]; then
        line="STATUS_SKEW FAIL ${line#STATUS_SKEW * }, exit status $code"
    fi
    echo "$line"
    case $line in
        "STATUS_SKEW PASS "*) ;;
        *) failed=1 ;;
    esac
done

exit $failed
