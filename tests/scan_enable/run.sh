#!/bin/bash
# Scan enable timing check on bad inputs

set -u
cd "$(dirname "$0")/../.."

good=${ODB_FILE:-build/flow/results/asap7_m7/venc/base/3_place.odb}
bad=${BAD_ODB_FILE:-build/checks/scan_enable_fault/bad_scan_enable.odb}
platform=${PLATFORM_DIR:-build/platform/asap7_m7}
slvt_lef=${SLVT_LEF:-$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef}
work=$(dirname "$bad")
mkdir -p "$work"

# The placed database has no clock tree and no extracted wires, so the clocks stay ideal and the wires
# are estimated. A database with a built tree can be given with CLOCK_TREE_BUILT=1.
export PLATFORM_DIR=$platform PARASITICS=${PARASITICS:-placement} CLOCK_TREE_BUILT=${CLOCK_TREE_BUILT:-0}

# Run the check on one case and require a FAIL line for each item named
# The verdict line in the figures shows that the check ran to its end rather than stopping early.
missed=0
expect_failure() {
    local case=$1
    shift
    rm -rf "${work:?}/$case"
    SCAN_ENABLE_OUT=$work/$case openroad -threads 4 -exit -no_init scripts/scan_enable_timing.tcl \
        | tee "$work/$case.log"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        echo "missed: the check passed the $case case"
        missed=1
    fi
    if ! grep -q "^verdict *FAIL$" "$work/$case/scan_enable_${CORNER:-SS}.txt"; then
        echo "missed: no FAIL verdict in the figures of the $case case"
        missed=1
    fi
    for item in "$@"; do
        if grep -q "^FAIL $item " "$work/$case.log"; then
            echo "caught: $item in the $case case"
        else
            echo "missed: $item in the $case case"
            missed=1
        fi
    done
}

# Point the check at a SPEF that is not there
echo "checking $good with a missing SPEF"
PARASITICS=spef SPEF_FILE=$work/missing.spef ODB_FILE=$good expect_failure missing inputs

# Give it a SPEF whose net is not in the design
cat > "$work/foreign.spef" <<'END'
*SPEF "IEEE 1481-1998"
*DESIGN "venc"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET foreign_net 1.0
*CONN
*I foreign_cell:A I
*CAP
1 foreign_net 1.0
*END
END
echo "checking $good with a foreign SPEF"
PARASITICS=spef SPEF_FILE=$work/foreign.spef ODB_FILE=$good expect_failure foreign parasitics

# Build the bad database
echo "making $bad from $good"
if ! ODB_FILE=$good BAD_ODB_FILE=$bad SLVT_LEF=$slvt_lef openroad -exit -no_init tests/scan_enable/make_bad.tcl; then
    echo "FAIL the bad database could not be made"
    exit 1
fi

# Check it, which must fail on every planted fault
echo "checking $bad"
ODB_FILE=$bad expect_failure bad "scan_en tree" liberty "timed pins" setup slew

if [ "$missed" -ne 0 ]; then
    echo "FAIL the check missed a planted fault"
    exit 1
fi
echo "PASS the check fails every bad input"
