#!/bin/bash
# Strap track check on bad inputs

set -u
cd "$(dirname "$0")/../.."

platform=${PLATFORM_DIR:-build/platform/asap7_m7}
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
work=${STRAP_TRACKS_WORK:-build/checks/strap_tracks}
check=${STRAP_TRACKS_CHECK:-scripts/check_strap_tracks.py}
cases=tests/cases/strap_tracks
mkdir -p "$work"

# Inputs and tools
for file in "$tech_lef" "$check"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing"
        echo "strap tracks selftest: FAIL"
        exit 1
    fi
done
if ! command -v openroad > /dev/null; then
    echo "FAIL openroad is not on the PATH"
    echo "strap tracks selftest: FAIL"
    exit 1
fi

# Match every case's units to the technology
failed=0
dbu=$(awk '$1 == "DATABASE" && $2 == "MICRONS" {print $3}' "$tech_lef")
echo "technology LEF has $dbu database units per micron"
for file in "$cases"/*.def "$cases"/*.lef; do
    units=$(awk '$1 == "UNITS" && $2 == "DISTANCE" {print $4} $1 == "DATABASE" && $2 == "MICRONS" {print $3}' "$file")
    if [ -n "$dbu" ] && [ "$units" = "$dbu" ]; then
        echo "PASS units of $file"
    else
        echo "FAIL units of $file are '$units', not '$dbu'"
        failed=1
    fi
done

# Run the check on one layout and abstract, then match its status, verdict and listed lines
run_case() {
    local name=$1 status=$2 layout=$3 abstract=$4
    shift 4
    local log=$work/$name.log
    echo "checking $name"
    # Leave STRAP_TRACKS_ARGS unquoted to pass several options
    # shellcheck disable=SC2086
    openroad -python -exit -no_init -threads 1 "$check" --def "$cases/$layout" --lef "$tech_lef" \
        --abstract "$cases/$abstract" ${STRAP_TRACKS_ARGS:-} > "$log" 2>&1
    local actual=$?
    grep "^strap tracks\|^  " "$log"
    local verdict=PASS
    [ "$status" -eq 0 ] || verdict=FAIL
    local missed=""
    if [ "$actual" -ne "$status" ]; then
        missed="exit status $actual, not $status"
    elif [ "$(grep '^strap tracks: \(PASS\|FAIL\)$' "$log" | tail -1)" != "strap tracks: $verdict" ]; then
        missed="no verdict line 'strap tracks: $verdict'"
    else
        for line in "$@"; do
            if ! grep -qF -- "$line" "$log"; then
                missed="no line '$line'"
                break
            fi
        done
    fi
    if [ -n "$missed" ]; then
        echo "FAIL $name: $missed (log in $log)"
        failed=1
    else
        echo "PASS $name"
    fi
}

# Clean layout and open abstract, with shapes that only touch a keep-out edge
run_case clean 0 clean.def open.lef \
    "strap tracks: 4 strap centres on M7, track width 1.200 um, spacing 0.072 um" \
    "strap tracks: 9 signal shapes on M7, 3 nets" \
    "strap tracks: 0 signal shapes on 0 nets in a strap's keep-out (none)" \
    "strap tracks: abstract has 4 supply pin shapes and 3 obstructions on M7" \
    "strap tracks: 0 obstructions cover 0 of 4 strap keep-outs"

# One bad item in each case
run_case wire_in_track 1 wire_in_track.def open.lef \
    "strap tracks: 3 signal shapes on 1 nets in a strap's keep-out (2 via, 1 wire)" \
    "  n_track wire (19.951 4.984) (19.983 9.016)"
run_case via_in_track 1 via_in_track.def open.lef \
    "strap tracks: 1 signal shapes on 1 nets in a strap's keep-out (1 via)" \
    "  n_via via (5.297 13.973) (5.329 14.027)"
run_case covered 1 clean.def covered.lef \
    "strap tracks: 0 signal shapes on 0 nets in a strap's keep-out (none)" \
    "strap tracks: 1 obstructions cover 4 of 4 strap keep-outs" \
    "  RECT (0.000 0.000) (24.000 20.000) over 4 keep-outs"

if [ "$failed" -eq 0 ]; then
    echo "strap tracks selftest: PASS"
else
    echo "strap tracks selftest: FAIL"
fi
exit $failed
