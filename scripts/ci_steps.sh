#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and closes with the plain count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# MODEL AND CASES
step model-checks python3 model/test_merge.py
step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step cases-reject-scaled-long-term make cases-bad

# FLOW THROUGH PLACEMENT, FOUR-STATE RESET ON THE SYNTHESIZED NETLIST
step flow make ci-flow NUM_CORES=8
step place make place NUM_CORES=8

# FUNCTION
# CI judges the 1.15 GHz grade that the head builds: its bench runs at 870 ps. The placement check runs on the placed
# database. The goals are left to the full sign-off, since the grade's slack goals need the routed layout's slack.
step signoff-function signoff run signoff/guttera_mrg_1g15.toml --only lock,design,bench,mutants,coverage,placement \
  -D layout=build/flow/3_3_place.odb -j 8 --out build/signoff_function

# CROSSING ECO
# The patched RTL and testbench of release 1.3 go through the same function checks. Release 1.2's twelve runs fill
# the design file, so the commit and reset crossing runs and the fill restart runs are checked at both periods in runs
# of their own, and they must fail on the RTL without their mends.
step eco-patches make eco-rtl eco-tb
step signoff-function-crossing signoff run signoff/guttera_mrg_1g15_crossing.toml \
  --only lock,design,bench,mutants,coverage -j 8 --out build/signoff_function_cr
step crossing-runs signoff run signoff/guttera_mrg_1g15_crossing.toml -D design=design_crossing_runs.json \
  --only design,bench -j 4 --out build/signoff_crossing_runs
step fill-restart-runs signoff run signoff/guttera_mrg_1g15_crossing.toml -D design=design_fill_restart_runs.json \
  --only design,bench -j 4 --out build/signoff_fill_restart_runs
step crossing-runs-reject-unmended make crossing-bad
step eco-logic make cr-logic
step config-943-crossing signoff validate signoff/guttera_mrg_crossing.toml

step layout-check-rejects-bad-pin make check-layout-bad NUM_CORES=8
step four-state make four-state
step four-state-rejects-bad-reset make four-state-bad
step config-943 signoff validate signoff/guttera_mrg.toml
step signoff-early signoff run signoff/guttera_mrg_1g15.toml --early build/flow/3_2_scan_stitch.odb -j 8 --out build/signoff_early

finish
