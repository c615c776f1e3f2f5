#!/bin/bash
# Top-level read-back of the hand-off views

set -u
cd "$(dirname "$0")/../.."

export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export VENC_VIEWS=${VENC_VIEWS:-build/flow/handoff/base}
work=${READBACK_WORK:-build/integration}
threads=${READBACK_THREADS:-4}
export READBACK_FLAT=$work
mkdir -p "$work"
failed=0
start=$(date +%s)

# Time the flat netlist's ports at each corner
# A corner whose flat timing fails is left without a table, so its comparison fails below.
for corner in SS TT FF; do
    echo "timing the flat netlist of $VENC_VIEWS at $corner"
    corner_start=$(date +%s)
    rm -f "$work/flat_$corner.txt"
    READBACK_WORK=$work READBACK_CORNER=$corner sta -threads "$threads" -no_init -exit tests/integration/port_timing.tcl \
        > "$work/flat_$corner.log" 2>&1
    status=$?
    grep -E '^(flat timing: [0-9]|FAIL|Error)' "$work/flat_$corner.log"
    if [ "$status" -ne 0 ]; then
        echo "FAIL flat timing at $corner, see $work/flat_$corner.log"
        failed=1
    fi
    echo "  $(( $(date +%s) - corner_start )) s"
done

# Check the placement with the block on its grid, which must pass
echo "placement with the block on its grid"
READBACK_WORK=$work/good READBACK_CHECKS=placement READBACK_SHIFT=0 \
    openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl > "$work/good.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOTE|  |top:|abstract:)' "$work/good.log"
if [ "$status" -eq 0 ]; then
    echo "PASS placement on the grid"
else
    echo "FAIL placement on the grid, see $work/good.log"
    failed=1
fi

# Compare the timing view of each corner with the flat netlist
for corner in SS TT FF; do
    echo "timing view at $corner"
    log=$work/timing_$corner.log
    READBACK_WORK=$work/good READBACK_CHECKS=timing READBACK_CORNERS=$corner \
        openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$log"
    if [ "$status" -eq 0 ]; then
        echo "PASS timing at $corner"
    else
        echo "FAIL timing at $corner, see $log"
        failed=1
    fi
done

# Move the block by the distance from a VSS strap to its VDD strap, which must fail
# A top VDD strap then lands on each block VSS strap.
shift_um=1.28
echo "placement with the block moved by $shift_um um"
READBACK_WORK=$work/bad READBACK_CHECKS=placement READBACK_SHIFT=$shift_um \
    openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl > "$work/bad.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/bad.log"
if [ "$status" -eq 0 ]; then
    echo "FAIL off the grid: the read-back passes with the block off its grid"
    failed=1
elif grep -q '^FAIL top straps .*VDD at [0-9.]* on block VSS' "$work/bad.log"; then
    echo "PASS off the grid: a top VDD strap lands on a block VSS strap"
else
    echo "FAIL off the grid: the read-back fails, but not on the top straps"
    failed=1
fi

# Give the fast corner the slow view under the fast names, which must fail on the timing
# A fast view written with the slow corner also loaded carries slow delays like this one. Only the
# library name and the first line change, so the name check passes and the arcs must catch it.
slow_view=$work/slow_FF/venc_FF.lib
echo "timing at FF with the SS view named venc_FF"
mkdir -p "$(dirname "$slow_view")"
sed -e '1s/at the SS corner/at the FF corner/' -e 's/^library (venc_SS) {$/library (venc_FF) {/' \
    "$VENC_VIEWS/venc_SS.lib" > "$slow_view"
log=$work/slow_FF.log
if ! head -n 1 "$slow_view" | grep -q 'at the FF corner' || ! grep -q '^library (venc_FF) {$' "$slow_view"; then
    echo "FAIL slow FF view: $slow_view could not be made from $VENC_VIEWS/venc_SS.lib"
    failed=1
else
    READBACK_WORK=$work/slow_FF READBACK_CHECKS=timing READBACK_CORNERS=FF READBACK_LIB_FF=$slow_view \
        openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$log"
    caught=$(grep -oE '^FAIL FF (setup|output|hold) ' "$log" | cut -d' ' -f3 | paste -sd' ' -)
    if [ "$status" -eq 0 ]; then
        echo "FAIL slow FF view: the read-back passes a fast view with slow delays"
        failed=1
    elif [ -n "$caught" ] && grep -q '^PASS FF view ' "$log"; then
        echo "PASS slow FF view: caught by the arcs ($caught)"
    else
        echo "FAIL slow FF view: the read-back fails, but not on the arcs, see $log"
        failed=1
    fi
fi

echo "read-back took $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
    echo "FAIL read-back"
    exit 1
fi
echo "PASS read-back"
