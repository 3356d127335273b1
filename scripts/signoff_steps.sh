#!/usr/bin/env bash
# Runs sign-off in full on release 1.2's final database and on the crossing ECO's, then the project's own checks on
# the ECO's database, and closes with the plain count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh
RELEASE=build/flow/7_final
CR_BUILD=build/flow_cr
FINAL=$CR_BUILD/7_final
CR_MAKE=(make -o "$PWD/$CR_BUILD/5_route.odb" FLOW_BUILD="$CR_BUILD")

# A configuration records its figures in runs/signoff.csv, to be committed, when none are on record yet or when
# SIGNOFF_RECORD=1 is given (a run after a change that moves them).
record_for() {
    if ! grep -q "^$1," runs/signoff.csv || [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
        echo --record
    fi
}

# Runs a configuration in the background into its log. Only this shell can wait for it.
declare -A runs
start_signoff() {
    local name=$1
    local threads=$2
    signoff run "signoff/$name.toml" -j "$threads" $(record_for "$name") > "build/signoff_$name.log" 2>&1 &
    runs[$name]=$!
}

wait_signoff() {
    wait "${runs[$1]}"
    local status=$?
    tail -n 40 "build/signoff_$1.log"
    return $status
}

# SIGN-OFF OF RELEASE 1.2
# The ECO starts from the released part, so its database is signed off first at both grades, side by side.
mkdir -p build
start_signoff guttera_mrg_1g15 7
start_signoff guttera_mrg 7
step signoff-1g15 wait_signoff guttera_mrg_1g15
step signoff-943 wait_signoff guttera_mrg

# SIGN-OFF OF THE CROSSING ECO
# The views and the drop map read the grade's extraction and drop, so its run comes first. The 943 ps run goes
# beside the own checks.
step signoff-1g15-crossing signoff run signoff/guttera_mrg_1g15_crossing.toml -j 12 \
    $(record_for guttera_mrg_1g15_crossing)
start_signoff guttera_mrg_crossing 6

CR_SIGNOFF=build/signoff/guttera_mrg_1g15_crossing
step drop-map python3 flow/drop_map.py build/signoff --summary ${FINAL}_ir_summary.txt \
    --voltages $CR_SIGNOFF/ir --out build/signoff/drop_map.png \
    --title "Static IR drop at the 870 ps workload's burst, sign-off ir on the crossing ECO's layout, macro power as specified (estimate)"

# OWN CHECKS ON THE ECO'S DATABASE
# The gates belong to the stages before routing, which are release 1.2's, so they are read from its build.
step gates make gates
step layout-check "${CR_MAKE[@]}" check-layout LAYOUT=7_final.odb FLOORPLAN=$PWD/build/flow/2_1_floorplan.odb
step vt-share "${CR_MAKE[@]}" vt-share DB=$PWD/$FINAL.odb
for corner in SS TT FF; do
    step clock-tree-$corner "${CR_MAKE[@]}" clock-report DB=$PWD/$FINAL.odb SPEF=$PWD/$FINAL.spef CORNER=$corner
done
step scan-shift "${CR_MAKE[@]}" scan-sim SCAN_DB=$PWD/$FINAL.odb
step four-state "${CR_MAKE[@]}" four-state NETLIST=$PWD/$FINAL.v
step views-check "${CR_MAKE[@]}" check-views SIGNOFF_IR=$CR_SIGNOFF/ir
step abstract-compare "${CR_MAKE[@]}" compare-abstract SIGNOFF_IR=$CR_SIGNOFF/ir

# HAND-OFF VIEWS
# Each timing model is a session of one mode at one corner, so six run side by side.
step views "${CR_MAKE[@]}" -j 6 views NUM_CORES=2 SIGNOFF_IR=$CR_SIGNOFF/ir
step flat-timing "${CR_MAKE[@]}" flat-timing NUM_CORES=4
step spef-compare "${CR_MAKE[@]}" spef-compare SIGNOFF_SPEF=$CR_SIGNOFF/parasitics/SS.spef
step gds-readback "${CR_MAKE[@]}" gds-readback

# HOLD ENDPOINTS
# Every endpoint under 6 ps of fast-corner hold in each mode, before and after the ECO's hold stage. It judges
# nothing.
step hold-endpoints-before-eco "${CR_MAKE[@]}" hold-endpoints HOLD_DB=$PWD/$CR_BUILD/6_final NUM_CORES=4
step hold-endpoints-final "${CR_MAKE[@]}" hold-endpoints HOLD_DB=$PWD/$FINAL NUM_CORES=4

# PATH CLASSES OF THE ECO
# The worst slack into each register group that the ECO adds or feeds. It judges nothing.
step crossing-paths make cr-paths

# BAD INPUTS
step gates-rejects-bad make gates-bad
step layout-check-rejects-bad-pin make check-layout-bad
step vt-share-rejects-bad "${CR_MAKE[@]}" vt-share-bad DB=$PWD/$FINAL.odb
step clock-tree-rejects-bad "${CR_MAKE[@]}" clock-report-bad DB=$PWD/$FINAL.odb
step scan-shift-rejects-bad "${CR_MAKE[@]}" scan-sim-bad SCAN_DB=$PWD/$FINAL.odb
step four-state-rejects-bad "${CR_MAKE[@]}" four-state-bad NETLIST=$PWD/$FINAL.v
step eco-guard-rejects-bad "${CR_MAKE[@]}" eco-guard-bad DB=$PWD/$FINAL.odb
step eco-summary-rejects-stale "${CR_MAKE[@]}" eco-summary-bad
step views-check-rejects-bad "${CR_MAKE[@]}" check-views-bad SIGNOFF_IR=$CR_SIGNOFF/ir
step abstract-compare-rejects-moved-pin "${CR_MAKE[@]}" compare-abstract-bad SIGNOFF_IR=$CR_SIGNOFF/ir
step flat-timing-rejects-bad "${CR_MAKE[@]}" flat-timing-bad NUM_CORES=4
step spef-compare-rejects-bad "${CR_MAKE[@]}" spef-compare-bad SIGNOFF_SPEF=$CR_SIGNOFF/parasitics/SS.spef
step gds-readback-rejects-bad "${CR_MAKE[@]}" gds-readback-bad

# SIGN-OFF OF THE ECO AT 943 PS
step signoff-943-crossing wait_signoff guttera_mrg_crossing

finish
