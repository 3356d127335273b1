#!/usr/bin/env bash
# Runs sign-off in full on the final database, then the project's own checks, and closes with the plain count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh
FINAL=build/flow/7_final

# SIGN-OFF
# One database serves both grades: signoff/guttera_mrg_1g15.toml judges it at 870 ps and signoff/guttera_mrg.toml at
# 943 ps, each with its own period and design file. A configuration records its figures in runs/signoff.csv, to be
# committed, when none are on record yet or when SIGNOFF_RECORD=1 is given (a run after a change that moves them).
# The grade's run comes first, since the views and the drop map read its extraction and drop. The 943 ps run then
# goes beside the own checks, so that one run at a time writes the record.
record_grade=()
record_943=()
if ! grep -q '^guttera_mrg_1g15,' runs/signoff.csv || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record_grade=(--record)
fi
if ! grep -q '^guttera_mrg,' runs/signoff.csv || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record_943=(--record)
fi

step signoff-1g15 signoff run signoff/guttera_mrg_1g15.toml -j 12 "${record_grade[@]}"

signoff run signoff/guttera_mrg.toml -j 6 "${record_943[@]}" > build/signoff_943.log 2>&1 &
run_943=$!

# The 943 ps run is a child of this shell, so only this shell can wait for it.
signoff_943() {
    wait "$run_943"
    local status=$?
    tail -n 40 build/signoff_943.log
    return $status
}

step drop-map python3 flow/drop_map.py build/signoff --summary ${FINAL}_ir_summary.txt \
    --voltages build/signoff/guttera_mrg_1g15/ir --out build/signoff/drop_map.png \
    --title "Static IR drop at the 870 ps workload's burst, sign-off ir on the final layout, macro power as specified (estimate)"

# OWN CHECKS ON THE FINAL DATABASE
step gates make gates
step layout-check make check-layout LAYOUT=7_final.odb
step vt-share make vt-share DB=$FINAL.odb
for corner in SS TT FF; do
    step clock-tree-$corner make clock-report DB=$FINAL.odb SPEF=$FINAL.spef CORNER=$corner
done
step scan-shift make scan-sim SCAN_DB=$FINAL.odb
step four-state make four-state NETLIST=$FINAL.v
step views-check make check-views
step abstract-compare make compare-abstract

# HAND-OFF VIEWS
# Each timing model is a session of one mode at one corner, so six run side by side.
step views make -j 6 views NUM_CORES=2
step flat-timing make flat-timing NUM_CORES=4
step spef-compare make spef-compare
step gds-readback make gds-readback

# HOLD ENDPOINTS
# Every endpoint under 6 ps of fast-corner hold in each mode, before and after the routed hold ECO. It judges
# nothing.
step hold-endpoints-before-eco make hold-endpoints HOLD_DB=build/flow/6_final NUM_CORES=4
step hold-endpoints-final make hold-endpoints HOLD_DB=build/flow/7_final NUM_CORES=4

# BAD INPUTS
step gates-rejects-bad make gates-bad
step layout-check-rejects-bad-pin make check-layout-bad
step vt-share-rejects-bad make vt-share-bad
step clock-tree-rejects-bad make clock-report-bad
step scan-shift-rejects-bad make scan-sim-bad SCAN_DB=$FINAL.odb
step four-state-rejects-bad make four-state-bad NETLIST=$FINAL.v
step eco-guard-rejects-bad make eco-guard-bad DB=$FINAL.odb
step eco-summary-rejects-stale make eco-summary-bad
step views-check-rejects-bad make check-views-bad
step abstract-compare-rejects-moved-pin make compare-abstract-bad
step flat-timing-rejects-bad make flat-timing-bad NUM_CORES=4
step spef-compare-rejects-bad make spef-compare-bad
step gds-readback-rejects-bad make gds-readback-bad

# SIGN-OFF AT 943 PS
step signoff-943 signoff_943

finish
