#!/usr/bin/env bash
# Runs sign-off in full on the final database, then the project's own checks, and closes with the plain count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh
FINAL=build/flow/7_final

# SIGN-OFF
# Release 1.0's configuration judges its rebuilt database against its own record. The hold ECO's configuration
# judges the ECO's final database, and records its figures in runs/signoff.csv, to be committed, when none are on
# record yet or when SIGNOFF_RECORD=1 is given (a clean run after a change that moves them). The two runs go side by
# side, and only the second may write the record.
record=()
if ! grep -q '^guttera_mrg_hold_eco,' runs/signoff.csv || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
signoff run signoff/guttera_mrg.toml -j 6 > build/signoff_release.log 2>&1 &
release=$!

# The release run is a child of this shell, so only this shell can wait for it.
release_signoff() {
    wait "$release"
    local status=$?
    tail -n 40 build/signoff_release.log
    return $status
}

step signoff-hold-eco signoff run signoff/guttera_mrg_hold_eco.toml -j 8 "${record[@]}"
step signoff-release release_signoff
step drop-map python3 flow/drop_map.py build/signoff --summary ${FINAL}_ir_summary.txt \
    --voltages build/signoff/guttera_mrg_hold_eco/ir --out build/signoff/drop_map.png \
    --title "Static IR drop at the workload's burst, sign-off ir on the final layout, macro power as specified (estimate)"

# OWN CHECKS ON THE FINAL DATABASE
step layout-check make check-layout LAYOUT=7_final.odb
step vt-share make vt-share DB=$FINAL.odb
for corner in SS TT FF; do
    step clock-tree-$corner make clock-report DB=$FINAL.odb SPEF=$FINAL.spef CORNER=$corner
done
step scan-shift make scan-sim SCAN_DB=$FINAL.odb
step four-state make four-state NETLIST=$FINAL.v
step views-check make check-views

# HAND-OFF VIEWS
# Each timing model is a session of one mode at one corner, so six run side by side.
step views make -j 6 views NUM_CORES=2
step flat-timing make flat-timing NUM_CORES=4
step spef-compare make spef-compare
step gds-readback make gds-readback

# HOLD ENDPOINTS
# Every endpoint under 6 ps of fast-corner hold in each mode, before and after the hold ECO. It judges nothing.
step hold-endpoints-release make hold-endpoints HOLD_DB=build/flow/6_final NUM_CORES=4
step hold-endpoints-eco make hold-endpoints HOLD_DB=build/flow/7_final NUM_CORES=4

# BAD INPUTS
step layout-check-rejects-bad-pin make check-layout-bad
step vt-share-rejects-bad make vt-share-bad
step clock-tree-rejects-bad make clock-report-bad
step scan-shift-rejects-bad make scan-sim-bad SCAN_DB=$FINAL.odb
step four-state-rejects-bad make four-state-bad NETLIST=$FINAL.v
step eco-guard-rejects-bad make eco-guard-bad DB=$FINAL.odb
step eco-summary-rejects-stale make eco-summary-bad
step views-check-rejects-bad make check-views-bad
step flat-timing-rejects-bad make flat-timing-bad NUM_CORES=4
step spef-compare-rejects-bad make spef-compare-bad
step gds-readback-rejects-bad make gds-readback-bad

finish
