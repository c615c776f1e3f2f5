#!/bin/bash
# Hand-off timing check on a hand-off SDC with one delay changed

set -u
cd "$(dirname "$0")/../.."

views=${VENC_HANDOFF:-build/flow/handoff/base}
work=${HANDOFF_WORK:-build/checks/handoff}
bad=$work/bad_views
log=$work/bad.log

# Link the good views and copy the slow functional SDC with 5 ps more setup uncertainty on core_clk
mkdir -p "$bad"
for view in "$views"/*; do
    ln -sfn "$(realpath "$view")" "$bad/$(basename "$view")"
done
rm -f "$bad/venc_func_SS.sdc"
sed -E 's/^set_clock_uncertainty -setup 30\.000000 core_clk$/set_clock_uncertainty -setup 35.000000 core_clk/' \
    "$views/venc_func_SS.sdc" > "$bad/venc_func_SS.sdc"
changed=$(diff "$views/venc_func_SS.sdc" "$bad/venc_func_SS.sdc" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "FAIL the bad SDC has $changed changed lines instead of one"
    exit 1
fi
echo "made $bad/venc_func_SS.sdc with 35 ps of setup uncertainty on core_clk"

# Run the comparison, which must fail on the setup slack of that mode and corner only
VENC_HANDOFF=$bad HANDOFF_WORK=$work/bad bash tests/handoff/run.sh | tee "$log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "FAIL the comparison passed a changed delay"
    exit 1
fi
if ! grep -q '^FAIL setup  func   SS ' "$log"; then
    echo "FAIL the comparison did not name the setup slack of func at SS"
    exit 1
fi
if [ "$(grep -c '^FAIL setup\|^FAIL hold' "$log")" -ne 1 ]; then
    echo "FAIL the comparison failed more than the changed figure"
    exit 1
fi
echo "PASS the comparison fails the changed delay and passes the other figures"
