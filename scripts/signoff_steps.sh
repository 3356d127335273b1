#!/usr/bin/env bash
# Runs sign-off in full on the final database, then the project's own checks, and closes with the plain count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh
FINAL=build/flow/6_final

# SIGN-OFF
# The run records its figures in runs/signoff.csv, to be committed, when none are on record yet or when
# SIGNOFF_RECORD=1 is given (a clean run after a change that moves the figures). Otherwise sign-off holds the run to
# the committed figures.
record=()
if [ ! -f runs/signoff.csv ] || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
step signoff signoff run signoff/guttera_mrg.toml -j 8 "${record[@]}"
step drop-map python3 flow/drop_map.py build/signoff --summary ${FINAL}_ir_summary.txt \
    --voltages build/signoff/guttera_mrg/ir --out build/signoff/drop_map.png \
    --title "Static IR drop at the workload's burst, sign-off ir on the final layout, macro power as specified (estimate)"

# OWN CHECKS ON THE FINAL DATABASE
step layout-check make check-layout LAYOUT=6_final.odb
step vt-share make vt-share DB=$FINAL.odb
for corner in SS TT FF; do
    step clock-tree-$corner make clock-report DB=$FINAL.odb SPEF=$FINAL.spef CORNER=$corner
done
step scan-shift make scan-sim SCAN_DB=$FINAL.odb
step four-state make four-state NETLIST=$FINAL.v
step views-check make check-views

# BAD INPUTS
step layout-check-rejects-bad-pin make check-layout-bad
step vt-share-rejects-bad make vt-share-bad
step clock-tree-rejects-bad make clock-report-bad
step scan-shift-rejects-bad make scan-sim-bad SCAN_DB=$FINAL.odb
step four-state-rejects-bad make four-state-bad NETLIST=$FINAL.v
step eco-guard-rejects-bad make eco-guard-bad DB=$FINAL.odb
step eco-summary-rejects-stale make eco-summary-bad
step views-check-rejects-bad make check-views-bad

finish
