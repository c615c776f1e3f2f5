#!/bin/bash
# Cell count on a netlist with an orphan cell

set -u
cd "$(dirname "$0")/../.."

platform=${PLATFORM_DIR:-build/platform/asap7_m7}
log=${CELL_COUNT_LOG:-build/checks/cell_count/orphan.log}
mkdir -p "$(dirname "$log")"

# Count the netlist, which must fail on the two inverters that drive nothing
echo "counting tests/cases/cell_count_orphan.v"
python3 scripts/cell_count.py tests/cases/cell_count_orphan.v --lef "$platform/lef/asap7sc7p5t_28_*_1x_220121a.lef" | tee "$log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "FAIL the count passed a netlist with cells outside every unit"
    exit 1
fi
if ! grep -q "^FAIL cell count: 2 cells reach no unit" "$log"; then
    echo "FAIL the count did not name the two orphan cells"
    exit 1
fi
echo "PASS the count fails on cells that reach no unit"
