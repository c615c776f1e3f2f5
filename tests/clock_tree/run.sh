#!/bin/bash
# Clock tree report at SS and TT

set -u
cd "$(dirname "$0")/../.."

# The block has one RC corner, so every library corner reads the same SPEF.
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export ODB_FILE=${ODB_FILE:-build/flow/results/asap7_m7/venc/base/6_final.odb}
export VENC_SPEF=${VENC_SPEF:-build/flow/handoff/base/venc.spef}
export VENC_CLOCK_OUT=${VENC_CLOCK_OUT:-build/clock_tree}
corners=${VENC_CORNERS:-SS TT}
mkdir -p "$VENC_CLOCK_OUT"

# Run each corner in a session of its own
# With several corners loaded, OpenSTA mixes their delays, so one corner is read per session.
failed=""
for corner in $corners; do
    log=$VENC_CLOCK_OUT/clock_tree_$corner.log
    echo "=== $corner"
    VENC_CORNER=$corner openroad -exit -no_init -threads 4 scripts/clock_tree_report.tcl 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}

    # Accept a corner only with a clean exit, a final PASS line and its figures
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "PASS: clock tree report at $corner, $(grep -c '^PASS ' "$log") items" ] \
            && [ -s "$VENC_CLOCK_OUT/clock_tree_$corner.csv" ]; then
        echo "PASS $corner"
    else
        echo "FAIL $corner (exit $status, see $log)"
        failed="$failed $corner"
    fi
done

# Give the verdict
if [ -n "$failed" ]; then
    echo "FAIL: clock tree report failed at$failed"
    exit 1
fi
echo "PASS: clock tree report at $corners"
for corner in $corners; do
    cat "$VENC_CLOCK_OUT/clock_tree_$corner.csv"
done
