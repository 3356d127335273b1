#!/usr/bin/env python3
import json
import sys

report = json.load(open(sys.argv[1]))
bench = report["checks"].get("bench")
if bench is None:
    sys.exit("no bench check in the report")

# Every run fails on the unmended RTL except the two-edge hresetn runs
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
if len(runs) != 12:
    sys.exit(f"expected 12 crossing runs, found {len(runs)}")

wrong = 0
for item in runs:
    expected = "pass" if "fabric_edges=2" in item["name"] else "fail"
    verdict = "as expected" if item["status"] == expected else "NOT AS EXPECTED"
    wrong += item["status"] != expected
    print(f"{item['name']}: {item['status']} ({verdict}) {item['text'][:120]}")

if wrong:
    sys.exit(f"{wrong} runs did not end as expected on the unmended RTL")
print("CROSSING RUNS REJECT THE UNMENDED RTL")
