include = "signoff/guttera_mrg.limits.toml"
design = "$design"
patience = 4

# The crossing ECO's final database, from release 1.2's final database. files.synth is the patched RTL as
# release 1.2's synthesis maps it, which equiv compares the ECO's netlist with.
[vars]
design = "design_crossing.json"
layout = "build/flow_cr/7_final.odb"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "$layout"
gds = "build/flow_cr/7_final.gds"

# FROZEN DESIGN
# The ECO keeps release 1.2's ports, pins, pin order, outline and the place of every cell. Left out: netlist and
# logic, which the functional change alters; clock_tree, whose leaves gain the new registers as sinks;
# base_layers, since new cells go into free sites; and wire layers, since the changed nets are routed again.
[frozen]
start = "build/flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.2's routed database: the mended commit and reset crossings add cells in free sites and reroute the nets they join, and every cell of the release stays where it is"

# FLAT-TIMING MARGINS
# The chip times the block flat, where hold inside a block of this size reads up to 6 ps worse than alone. These are
# release 1.1's margins, which the grade's database keeps at this period too.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.008

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# flow/macro_liberty.py writes run-time copies of the kit's views without internal power or leakage, so that the
# specified macro power alone is counted. Timing arcs are unchanged.
[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/flow/lib/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/flow/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# SCAN
# In functional mode the scan ports keep the budget that the tester gives them in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# CROSSING AND FILL RESTART RUNS
# Release 1.2's twelve runs fill the design file, so the commit and reset crossing runs and the fill restart run of
# the patched testbench are a bench of their own, on the same top and files.
[[extra_bench]]
top = "guttera_mrg_tb"
files = ["build/eco/tb/guttera_mrg_tb.sv"]
plusargs = ["+test=hresetn_commit +case=b_random +seed=3", "+test=core_reset_status +case=b_random +seed=3", "+test=fill_restart +case=b_random +seed=3"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "registers sit at word addresses and every access size acts on the whole word, and a sequential transfer is served as a non-sequential one, so the byte address, the size and htrans[0] are not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_regs.commit_tag", "u_config.commit_ack", "u_config.commit_ack_tag", "u_config.core_in_reset", "u_regs.core_reset_flag", "u_sequencer.wb_error"]
reason = "the commit request with its tag, the acknowledge with the tag it returns, the core's reset indication and the fabric's CORE_RESET bit that ends it, and the write-back error status are level signals that cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.picture_q", "u_regs.slice_q", "u_regs.poc_q", "u_regs.g_table[*].word_q"]
reason = "a commit that hresetn does not cut reads the shadow register set only between the synchronized commit request and the acknowledge, while the fabric holds it still, and the fabric takes only an acknowledge that returns the request's tag; a computation that hresetn cuts may read shadows that software is changing, but it is never acknowledged and its set is never used, because software commits again before the next slice start"

# POWER
# The window is one list burst of the workload run, in which every lane issues each cycle. Averaged over the
# whole run the lanes issue 14 cycles in 30, which would understate the list logic at the specified peak.
[power]
workload = "+test=workload +case=workload"
from_ns = "burst_from_ns"
to_ns = "burst_to_ns"
# Each rail is fed at M9 points on the straps of its own 16 um bump windows. The two lines below are written by
# python3 flow/bumps.py 178.2 142.56 --format toml for the fixed outline.
sources.VDD = [["M9", 20.000, 19.000], ["M9", 20.000, 25.000], ["M9", 20.000, 31.000], ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000], ["M9", 30.000, 19.000], ["M9", 30.000, 25.000], ["M9", 30.000, 31.000], ["M9", 120.000, 19.000], ["M9", 120.000, 25.000], ["M9", 120.000, 31.000], ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000], ["M9", 130.000, 19.000], ["M9", 130.000, 25.000], ["M9", 130.000, 31.000], ["M9", 70.000, 69.000], ["M9", 70.000, 75.000], ["M9", 70.000, 81.000], ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000], ["M9", 80.000, 69.000], ["M9", 80.000, 75.000], ["M9", 80.000, 81.000], ["M9", 170.000, 69.000], ["M9", 170.000, 75.000], ["M9", 170.000, 81.000], ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000], ["M9", 20.000, 119.000], ["M9", 20.000, 125.000], ["M9", 20.000, 131.000], ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000], ["M9", 30.000, 119.000], ["M9", 30.000, 125.000], ["M9", 30.000, 131.000], ["M9", 120.000, 119.000], ["M9", 120.000, 125.000], ["M9", 120.000, 131.000], ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000], ["M9", 130.000, 119.000], ["M9", 130.000, 125.000], ["M9", 130.000, 131.000]]
sources.VSS = [["M9", 70.000, 19.000], ["M9", 70.000, 25.000], ["M9", 70.000, 31.000], ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000], ["M9", 80.000, 19.000], ["M9", 80.000, 25.000], ["M9", 80.000, 31.000], ["M9", 170.000, 19.000], ["M9", 170.000, 25.000], ["M9", 170.000, 31.000], ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000], ["M9", 20.000, 69.000], ["M9", 20.000, 75.000], ["M9", 20.000, 81.000], ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000], ["M9", 30.000, 69.000], ["M9", 30.000, 75.000], ["M9", 30.000, 81.000], ["M9", 120.000, 69.000], ["M9", 120.000, 75.000], ["M9", 120.000, 81.000], ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000], ["M9", 130.000, 69.000], ["M9", 130.000, 75.000], ["M9", 130.000, 81.000], ["M9", 70.000, 119.000], ["M9", 70.000, 125.000], ["M9", 70.000, 131.000], ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000], ["M9", 80.000, 119.000], ["M9", 80.000, 125.000], ["M9", 80.000, 131.000], ["M9", 170.000, 119.000], ["M9", 170.000, 125.000], ["M9", 170.000, 131.000], ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000]]
