#!/bin/sh
# Builds and runs every unit test, or the ones named (UNIT or UNIT:TILE_LAGS).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

# ALL TESTS, FOUR AT A TIME
if [ $# -eq 0 ]; then
    echo tile:3 tile:4 tile:5 feeder drain:3 drain:4 drain:5 drain_chain:5 sram reset \
        average:4 average:5 solver:4 solver:5 async_fifo packet:5 |
        tr ' ' '\n' | xargs -P 4 -n 1 "$0" > "$out/summary.log" 2>&1
    grep -E "^(PASS|FAIL)" "$out/summary.log" | sort
    if grep -q "^FAIL" "$out/summary.log"; then
        echo "UNIT TESTS FAILED"
        exit 1
    fi
    echo "UNIT TESTS PASSED"
    exit 0
fi

tests=$*
failed=""

for test in $tests; do
    unit=${test%%:*}
    lags=${test#*:}
    name=$unit
    parameter=""
    if [ "$lags" != "$test" ]; then
        name=${unit}_$lags
        parameter="-GTILE_LAGS=$lags"
    fi
    work=$out/$name

    # BUILD
    rm -rf "$work"
    if ! verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$work" \
            --top-module "xte_${unit}_unit_tb" $parameter \
            "$root"/rtl/*.v "$root"/models/*.v "$root"/tb/unit/models/*.v \
            "$root/tb/unit/xte_${unit}_unit_tb.sv" > "$work.build.log" 2>&1; then
        echo "FAIL $name (build, see $work.build.log)"
        failed="$failed $name"
        continue
    fi

    # RUN
    timeout 900 "$work/Vxte_${unit}_unit_tb" +test=all > "$work.run.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^UNIT PASS" "$work.run.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (exit $status, see $work.run.log)"
        failed="$failed $name"
    fi
done

if [ -n "$failed" ]; then
    echo "UNIT TESTS FAILED:$failed"
    exit 1
fi
echo "UNIT TESTS PASSED"
