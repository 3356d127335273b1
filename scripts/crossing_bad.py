#!/usr/bin/env python3
import json
import sys


def bench_runs(path):
    report = json.load(open(path))
    bench = report["checks"].get("bench")
    if bench is None:
        sys.exit(f"no bench check in {path}")
    return [item for item in bench["items"] if item["name"].startswith("run/")]


# CROSSING RUNS ON RELEASE 1.2'S RTL
# Every run fails there except the two-edge hresetn runs.
crossing = bench_runs(sys.argv[1])
# FILL RESTART RUNS ON THE CROSSING MENDS ALONE
# Every run fails there, on the fill check that the collocated window's patch mends.
restart = bench_runs(sys.argv[2])
if len(crossing) != 12:
    sys.exit(f"expected 12 crossing runs, found {len(crossing)}")
if len(restart) != 4:
    sys.exit(f"expected 4 fill restart runs, found {len(restart)}")

wrong = 0
for item in crossing + restart:
    expected = "pass" if "fabric_edges=2" in item["name"] else "fail"
    right = item["status"] == expected
    if item in restart and "mrg_col_window.sv" not in item["text"]:
        right = False
    verdict = "as expected" if right else "NOT AS EXPECTED"
    wrong += not right
    print(f"{item['name']}: {item['status']} ({verdict}) {item['text'][:120]}")

if wrong:
    sys.exit(f"{wrong} runs did not end as expected on the unmended RTL")
print("CROSSING AND FILL RESTART RUNS REJECT THE UNMENDED RTL")
