#!/bin/bash
# Top-level read-back of the hand-off views

set -u
cd "$(dirname "$0")/../.."

export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export VENC_VIEWS=${VENC_VIEWS:-build/flow/handoff/base}
work=${READBACK_WORK:-build/integration}
threads=${READBACK_THREADS:-4}
export READBACK_TIMING=$work/flat_SS.txt
mkdir -p "$work"
failed=0

# Time the flat netlist's ports at SS
echo "timing the flat netlist of $VENC_VIEWS"
rm -f "$READBACK_TIMING"
if ! sta -threads "$threads" -no_init -exit tests/integration/port_timing.tcl > "$work/flat_SS.log" 2>&1; then
    grep -E '^(FAIL|Error)' "$work/flat_SS.log"
    echo "FAIL flat timing, see $work/flat_SS.log"
    exit 1
fi
grep '^flat timing:' "$work/flat_SS.log"

# Read the views back with the block on its grid, which must pass
echo "read-back with the block on its grid"
READBACK_WORK=$work/good READBACK_SHIFT=0 openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl \
    > "$work/good.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOTE|  |top:|abstract:)' "$work/good.log"
if [ "$status" -ne 0 ]; then
    echo "FAIL the read-back fails with the block on its grid"
    failed=1
fi

# Move the block by the distance from a VSS strap to its VDD strap, which must fail
# A top VDD strap then lands on each block VSS strap.
shift_um=1.28
echo "read-back with the block moved by $shift_um um"
READBACK_WORK=$work/bad READBACK_SHIFT=$shift_um openroad -threads "$threads" -exit -no_init tests/integration/readback.tcl \
    > "$work/bad.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/bad.log"
if [ "$status" -eq 0 ]; then
    echo "FAIL the read-back passes with the block off its grid"
    failed=1
elif grep -q '^FAIL top straps .*VDD at [0-9.]* on block VSS' "$work/bad.log"; then
    echo "caught: top VDD strap on a block VSS strap"
else
    echo "FAIL the read-back fails off the grid, but not on the top straps"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "FAIL read-back"
    exit 1
fi
echo "PASS read-back"
