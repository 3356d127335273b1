# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD ?= build/flow
# The crossing ECO's build folder (release 1.3), beside release 1.2's.
CR_BUILD := $(abspath build/flow_cr)
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
export FLOW_HOME FLOW_BUILD

# The core period of the grade that the flow builds, in ps. constraints/func.sdc reads it, and each sign-off
# configuration sets its own. The head builds the 1.15 GHz grade.
CORE_PERIOD_PS ?= 870
export CORE_PERIOD_PS

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line of the synthesis make.
# DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only, and SLVT is left to timing repair.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL
export DONT_USE_CELLS

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
SRAMS = fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64
SRAM_LIBS = $(SRAMS:%=$(FLOW_BUILD)/lib/%.lib)
RTL = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard rtl/*.sv))
SETUP = flow/setup.tcl constraints/func.sdc

# Runs a stage into its log and records its wall time.
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(1) started"
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed"; exit $$status; fi
endef

.PHONY: flow ci-flow cts global-route route eco final macro-libs synth floorplan pdn scan-swap global-place scan-stitch place ir-estimate \
	check-layout check-layout-bad clean-flow

flow: place

# CI path: synthesis through global placement and scan stitching, then the layout checks. The stitched database is
# the one to give sign-off's early run, whose scan exceptions need the chains.
ci-flow: scan-stitch
	$(MAKE) check-layout LAYOUT=3_2_scan_stitch.odb

# SYNTHESIS
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/guttera_mrg/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/guttera_mrg/base

# SRAM views without internal power, for the flow and for sign-off
macro-libs: $(SRAM_LIBS)

$(FLOW_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_liberty.py
	python3 flow/macro_liberty.py --out $(@D) $<

synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(SRAM_LIBS) $(RTL) flow/config.mk constraints/func.sdc
	@mkdir -p $(FLOW_BUILD)/reports
	$(ORFS) clean_synth > /dev/null
	$(call stage,1_synth,$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v)
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(SETUP)
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(FLOW_BUILD)/2_2_pdn.odb

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/bumps.py $(SETUP)
	$(call stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

scan-swap: $(FLOW_BUILD)/2_3_scan_swap.odb

$(FLOW_BUILD)/2_3_scan_swap.odb: $(FLOW_BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(SETUP)
	$(call stage,2_3_scan_swap,$(OPENROAD) flow/scan_swap.tcl)

# PLACEMENT
global-place: $(FLOW_BUILD)/3_1_global_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(SETUP)
	$(call stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(SETUP)
	$(call stage,3_2_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

place: $(FLOW_BUILD)/3_3_place.odb

$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/place.tcl $(SETUP)
	$(call stage,3_3_place,$(OPENROAD) flow/place.tcl)

# CLOCK TREE
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_3_place.odb flow/cts.tcl $(SETUP)
	$(call stage,4_cts,$(OPENROAD) flow/cts.tcl)

# ROUTING
# Global route, with its repairs and antenna repair, is saved apart, so that detailed routing can start again from it.
global-route: $(FLOW_BUILD)/5_1_global_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl $(SETUP)
	$(call stage,5_1_global_route,$(OPENROAD) flow/global_route.tcl)

route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/setup.tcl
	$(call stage,5_2_detail_route,$(OPENROAD) flow/detail_route.tcl)

# The ECO on the routed database repairs setup and slew against the routed layout's own extraction by threshold
# voltage swaps alone, so that no wire changes.
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_route.odb flow/eco.tcl flow/eco_hold.tcl flow/eco_apply.tcl flow/eco_guard.tcl \
		$(SETUP)
	$(call stage,5_3_eco,$(OPENROAD) flow/eco.tcl)
	$(call stage,5_3_eco_hold,$(OPENROAD) flow/eco_hold.tcl)
	$(call stage,5_3_eco_apply,$(OPENROAD) flow/eco_apply.tcl)

# The ECO's guards must reject each of seven broken edits of a routed database (scripts/eco_guard_bad.tcl).
.PHONY: eco-guard-bad
eco-guard-bad: | $(DB)
	@mkdir -p $(FLOW_BUILD)/logs
	DB=$(DB) $(OPENROAD) scripts/eco_guard_bad.tcl > $(FLOW_BUILD)/logs/eco_guard_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/eco_guard_bad.txt; \
	test $$status -eq 0 && test "$$(grep -c '^REJECTED ' $(FLOW_BUILD)/logs/eco_guard_bad.txt)" -eq 7 && \
	test "$$(tail -n 1 $(FLOW_BUILD)/logs/eco_guard_bad.txt)" = "ECO GUARD PASS: all 7 cases rejected"

# The grade's gates and SLVT allocation, read from the stage logs (scripts/check_gates.py). No stage stops itself on a
# miss, so this step is where one fails. Its bad input is the same logs with global route's setup at 33.9 ps.
.PHONY: gates gates-bad
gates:
	python3 scripts/check_gates.py $(FLOW_BUILD)/logs

gates-bad:
	rm -rf $(FLOW_BUILD)/gates_bad && mkdir -p $(FLOW_BUILD)/gates_bad
	cp $(FLOW_BUILD)/logs/*.log $(FLOW_BUILD)/gates_bad/
	sed -i 's/^Repaired global route slow setup: worst [-0-9.]* ps/Repaired global route slow setup: worst 33.9 ps/' \
		$(FLOW_BUILD)/gates_bad/5_1_global_route.log
	python3 scripts/check_gates.py $(FLOW_BUILD)/gates_bad > $(FLOW_BUILD)/gates_bad.txt; \
	status=$$?; cat $(FLOW_BUILD)/gates_bad.txt; \
	test $$status -ne 0 && grep -q '^FAIL global route setup 33.9 ps, gate 34.0 ps$$' $(FLOW_BUILD)/gates_bad.txt

# The hold step in the setup step's session, as the ECO ran before it had a session of its own: report_worst_paths
# must find the timer's summary stale and stop (scripts/eco_summary_bad.tcl).
.PHONY: eco-summary-bad
eco-summary-bad: | $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_3_eco_routed.spef
	@mkdir -p $(FLOW_BUILD)/logs
	DB=$(FLOW_BUILD)/5_route.odb SPEF=$(FLOW_BUILD)/5_3_eco_routed.spef $(OPENROAD) scripts/eco_summary_bad.tcl \
		> $(FLOW_BUILD)/logs/eco_summary_bad.txt 2>&1; \
	status=$$?; tail -n 5 $(FLOW_BUILD)/logs/eco_summary_bad.txt; \
	test $$status -ne 0 && \
	grep -q "One-session ECO slow max: the timer's summary reads .* ps, its worst path .* ps" \
		$(FLOW_BUILD)/logs/eco_summary_bad.txt

# HAND-OFF VIEWS
FINAL_VIEWS = $(addprefix $(FLOW_BUILD)/6_final.,odb def v gds)

final: $(FINAL_VIEWS)

$(FINAL_VIEWS) &: $(FLOW_BUILD)/5_3_eco.odb flow/final.tcl $(SETUP)
	$(call stage,6_final,$(OPENROAD) flow/final.tcl)

# ROUTED HOLD ECO
# A planned stage of the flow since release 1.2: the routed final database is taken to the chip's flat-timing hold
# margin by threshold swaps first, then hold buffers placed between the locked start cells and routed incrementally,
# and written as the final views. Global route repairs hold to 10 ps only (doc/plan.rst, "Speed grade at 1.15 GHz").
HOLD_ECO_VIEWS = $(addprefix $(FLOW_BUILD)/7_final.,odb def v gds spef)

.PHONY: hold-eco hold-eco-route hold-eco-final hold-endpoints

hold-eco: $(FLOW_BUILD)/7_1_hold_eco.odb

# The swaps are chosen in a session of their own and made on the routed database in the next, because trial swaps
# leave the timer's worst-slack summary stale, as in the release's ECO.
$(FLOW_BUILD)/7_1_hold_eco.odb: $(FINAL_VIEWS) eco/hold_swaps.tcl eco/hold.tcl flow/eco_guard.tcl $(SETUP)
	$(call stage,7_1_hold_swaps,$(OPENROAD) eco/hold_swaps.tcl)
	$(call stage,7_1_hold_eco,$(OPENROAD) eco/hold.tcl)

# The first run routes the changed nets alone. A run that stops on pins without access points (DRT-1231) names them
# in its log, and the next run unroutes their nets too. No pin of one build is written into the flow. The pins found
# on this hold ECO database are kept when make is run again, so that a stop after the eighth run resumes with them;
# the list starts empty whenever the database is newer than it.
hold-eco-route: $(FLOW_BUILD)/7_2_hold_route.odb

# The hold ECO's route is release 1.2's eco/route.tcl. In the crossing ECO's build folder it is that ECO's route
# script, which also unroutes nets with split wire ends first, run from and to the hold ECO's databases.
ifeq ($(abspath $(FLOW_BUILD)),$(CR_BUILD))
HOLD_ROUTE_TCL = eco/crossing/route.tcl
HOLD_ROUTE_ENV = ECO_ROUTE_FROM=7_1_hold_eco ECO_ROUTE_TO=7_2_hold_route
else
HOLD_ROUTE_TCL = eco/route.tcl
HOLD_ROUTE_ENV =
endif

$(FLOW_BUILD)/7_2_hold_route.odb: $(FLOW_BUILD)/7_1_hold_eco.odb $(HOLD_ROUTE_TCL) flow/setup.tcl
	@test $(FLOW_BUILD)/7_2_access_pins.txt -nt $(FLOW_BUILD)/7_1_hold_eco.odb || : > $(FLOW_BUILD)/7_2_access_pins.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
		log=$(FLOW_BUILD)/logs/7_2_hold_route_$$attempt.log; \
		echo "7_2_hold_route attempt $$attempt started"; \
		start=$$(date +%s); $(HOLD_ROUTE_ENV) $(OPENROAD) $(HOLD_ROUTE_TCL) > $$log 2>&1; status=$$?; \
		echo "7_2_hold_route attempt $$attempt: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt; \
		test $$status -eq 0 && exit 0; \
		tail -n 20 $$log; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		test -n "$$pins" || { echo "7_2_hold_route failed"; exit 1; }; \
		echo "$$pins" >> $(FLOW_BUILD)/7_2_access_pins.txt; \
	done; \
	echo "7_2_hold_route: pins without access points after eight runs"; exit 1

hold-eco-final: $(HOLD_ECO_VIEWS)

$(HOLD_ECO_VIEWS) &: $(FLOW_BUILD)/7_2_hold_route.odb eco/final.tcl $(SETUP)
	$(call stage,7_final,$(OPENROAD) eco/final.tcl)

# Lists the COUNT worst setup endpoints of the functional mode at SS by class (scripts/worst_paths.tcl): on a placed
# database with the placement estimate and ideal clocks, else with PROPAGATED=1 and ESTIMATE=global_routing or a SPEF.
# It judges nothing.
WORST_DB ?= $(FLOW_BUILD)/3_3_place.odb
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(FLOW_BUILD)/logs
	DB=$(WORST_DB) SPEF=$(SPEF) COUNT=$(or $(COUNT),100) ESTIMATE=$(or $(ESTIMATE),placement) \
		PROPAGATED=$(or $(PROPAGATED),0) $(OPENROAD) scripts/worst_paths.tcl > $(FLOW_BUILD)/logs/worst_paths.log 2>&1 || \
		{ tail -n 20 $(FLOW_BUILD)/logs/worst_paths.log; exit 1; }
	sed -n '/^WORST SETUP ENDPOINTS/,$$p' $(FLOW_BUILD)/logs/worst_paths.log

# Lists every endpoint under BELOW_PS of fast-corner hold in one mode, timed as sign-off times it, by class and with
# the slow-corner setup slack on its path. It judges nothing.
HOLD_DB ?= $(FLOW_BUILD)/7_final
BELOW_PS ?= 6
hold-endpoints:
	@mkdir -p $(FLOW_BUILD)/logs
	for mode in func shift; do \
		log=$(FLOW_BUILD)/logs/hold_endpoints_$$(basename $(HOLD_DB))_$$mode.log; \
		DB=$(HOLD_DB).odb SPEF=$(HOLD_DB).spef MODE=$$mode BELOW_PS=$(BELOW_PS) $(OPENROAD) scripts/hold_endpoints.tcl \
			> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
		sed -n '/^HOLD ENDPOINTS/,$$p' $$log; \
	done

# INTEGRATION VIEWS
# Each view is written from the final database into one folder. Each timing model takes a session of its own, one
# mode at one corner, so that any number of them run side by side.
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/guttera_mrg_$(mode)_%.lib))
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS_DIR)/guttera_mrg_%.sdc)
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/guttera_mrg_%.spef)
VIEW_IR = $(VIEWS_DIR)/guttera_mrg_drop_map.png $(VIEWS_DIR)/guttera_mrg_drop.txt
VIEW_SETUP = flow/views.tcl flow/setup.tcl

# The views are those of the routed hold ECO's final database. Earlier releases' come from their own commits.
FINAL ?= 7_final
export DATABASE = $(FINAL).odb

# The outline is fixed. check-views holds the bump map to the final DEF, which catches a database of another size.
DIE_SIZE = 178.2 142.56

# The drop map is drawn from the voltages of sign-off's ir check, which are written to its own output folder.
SIGNOFF_IR ?= build/signoff/guttera_mrg_1g15/ir
DROP_TITLE = Static IR drop at the workload's burst from sign-off ir, an estimate: specified macro power, typical \
	macro views

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-ir check-views \
	check-views-bad liberty-arcs

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc views-bumps views-ir

views-gds: $(VIEWS_DIR)/guttera_mrg.gds

views-lef: $(VIEWS_DIR)/guttera_mrg.lef

views-spef: $(VIEW_SPEFS)

views-liberty: $(VIEW_LIBS)

views-netlist: $(VIEWS_DIR)/guttera_mrg.v

views-sdc: $(VIEW_SDCS)

views-bumps: $(VIEWS_DIR)/guttera_mrg_bumps.txt

views-ir: $(VIEW_IR)

# The final stage streams the GDS with the platform's layer map. The SRAMs have no layout in the kit and stay empty
# cells.
$(VIEWS_DIR)/guttera_mrg.gds: $(FLOW_BUILD)/$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/guttera_mrg.v: $(FLOW_BUILD)/$(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/guttera_mrg.lef: $(FLOW_BUILD)/$(FINAL).odb $(VIEW_SETUP)
	$(call stage,views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEW_SPEFS) &: $(FLOW_BUILD)/$(FINAL).odb $(VIEW_SETUP)
	$(call stage,views_spef,VIEW=spef $(OPENROAD) flow/views.tcl)

# The SPEF views are read by the timing models and the SDC, so that all views share one extraction.
$(VIEW_LIBS): $(VIEWS_DIR)/guttera_mrg_%.lib: $(VIEW_SPEFS) $(VIEW_SETUP) constraints/func.sdc constraints/shift.sdc
	$(call stage,views_$*,VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/views.tcl)

$(VIEW_SDCS): $(VIEWS_DIR)/guttera_mrg_%.sdc: $(VIEW_SPEFS) $(VIEW_SETUP) constraints/%.sdc
	$(call stage,views_$*_sdc,VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/guttera_mrg_bumps.txt: flow/bumps.py
	@mkdir -p $(@D)
	python3 flow/bumps.py $(DIE_SIZE) --format table > $@.part && mv $@.part $@

$(VIEW_IR) &: $(SIGNOFF_IR)/VDD.voltage.csv $(SIGNOFF_IR)/VSS.voltage.csv $(FLOW_BUILD)/$(FINAL)_ir_summary.txt \
		flow/drop_map.py
	@mkdir -p $(@D)
	python3 flow/drop_map.py $(SIGNOFF_IR) --summary $(FLOW_BUILD)/$(FINAL)_ir_summary.txt --voltages $(SIGNOFF_IR) \
		--out $(VIEWS_DIR)/guttera_mrg_drop_map.png --report $(VIEWS_DIR)/guttera_mrg_drop.txt --title "$(DROP_TITLE)"

# The abstract's pins must match the final DEF in side, layer and box, its obstructions must leave the DEF's monitor
# keep-out open on M1 to M7, and the bump map must match its M9 supply pins.
CHECK_VIEWS = python3 scripts/check_views.py --def $(FLOW_BUILD)/$(FINAL).def --lef $(VIEWS_DIR)/guttera_mrg.lef \
	--bumps $(VIEWS_DIR)/guttera_mrg_bumps.txt

check-views: $(VIEWS_DIR)/guttera_mrg.lef $(VIEWS_DIR)/guttera_mrg_bumps.txt
	$(CHECK_VIEWS)

# The check must reject copies with list_valid on the west edge, cmd_valid on M5, M1 to M7 obstructed over the
# monitor keep-out as in release 1.0, no M3 obstruction, bump B2 on VSS and bump C1 missing, and name each fault.
check-views-bad: $(VIEWS_DIR)/guttera_mrg.lef $(VIEWS_DIR)/guttera_mrg_bumps.txt
	@mkdir -p $(FLOW_BUILD)/logs
	$(CHECK_VIEWS) --break $(FLOW_BUILD)/check_views_bad > $(FLOW_BUILD)/logs/check_views_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/check_views_bad.txt; \
	test $$status -eq 1 && \
	test "$$(tail -n 1 $(FLOW_BUILD)/logs/check_views_bad.txt)" = "VIEWS CHECK FAILED: 4 of 6 checks" && \
	grep -q '^     list_valid: LEF west edge, M6' $(FLOW_BUILD)/logs/check_views_bad.txt && \
	grep -q '^     cmd_valid: LEF east edge, M5' $(FLOW_BUILD)/logs/check_views_bad.txt && \
	grep -q '^     the M3 obstruction covers 0.0% of the outline outside the keep-out$$' \
		$(FLOW_BUILD)/logs/check_views_bad.txt && \
	test "$$(grep -c '^     the M[1-7] obstruction covers 100.0% of the keep-out (0.000, 122.560) to (20.000, 142.560)' \
		$(FLOW_BUILD)/logs/check_views_bad.txt)" -eq 6 && \
	grep -q '^     bump B2 (VSS at 75.000, 75.000) has no VSS pin box' $(FLOW_BUILD)/logs/check_views_bad.txt && \
	grep -q '^     7 DEF VDD pin boxes spanning (16.750, 116.750) to (33.250, 133.250) lie in the pad of no VDD bump' \
		$(FLOW_BUILD)/logs/check_views_bad.txt

# The grade is a drop-in part for release 1.1: its abstract must equal release 1.1's in outline, pins and
# obstructions (reference/release_1.1_guttera_mrg.lef, with its generator named in its header).
ABSTRACT_REFERENCE = reference/release_1.1_guttera_mrg.lef
COMPARE_ABSTRACT = python3 scripts/compare_abstract.py $(VIEWS_DIR)/guttera_mrg.lef $(ABSTRACT_REFERENCE)

.PHONY: compare-abstract compare-abstract-bad

compare-abstract: $(VIEWS_DIR)/guttera_mrg.lef
	$(COMPARE_ABSTRACT)

# The comparison must reject a copy of the abstract with list_valid moved by one M6 track, and name the pin.
compare-abstract-bad: $(VIEWS_DIR)/guttera_mrg.lef
	@mkdir -p $(FLOW_BUILD)/logs
	$(COMPARE_ABSTRACT) --plant $(FLOW_BUILD)/compare_abstract_bad > $(FLOW_BUILD)/logs/compare_abstract_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/compare_abstract_bad.txt; \
	test $$status -eq 1 && \
	test "$$(tail -n 1 $(FLOW_BUILD)/logs/compare_abstract_bad.txt)" = "ABSTRACT COMPARE FAIL: pins" && \
	grep -q '^     list_valid: shape M6 .* not in the reference$$' $(FLOW_BUILD)/logs/compare_abstract_bad.txt && \
	grep -q '^PASS outline' $(FLOW_BUILD)/logs/compare_abstract_bad.txt && \
	grep -q '^PASS obstructions' $(FLOW_BUILD)/logs/compare_abstract_bad.txt

# Times a few arcs of each timing model against the block's own timing in the same mode and corner, and prints
# the tables. It judges nothing.
liberty-arcs: $(VIEW_LIBS) $(VIEWS_DIR)/guttera_mrg.lef
	@mkdir -p $(FLOW_BUILD)/logs
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(FLOW_BUILD)/logs/liberty_arcs_$${mode}_$$corner.log; \
		MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/liberty_arcs.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
		sed -n '/^Liberty model against/,$$p' $$log; \
	done; done

# VIEW CHECKS
# The netlist, SPEF and SDC views timed flat in OpenSTA, one mode at one corner a session. A session fails on a
# missing file, a warning of the SDC, a loaded net without parasitics, an unconstrained endpoint or a negative slack,
# and counts the hold endpoints under HOLD_BELOW_PS.
STA = sta -no_init -threads $(NUM_CORES) -exit
HOLD_BELOW_PS ?= 6
FLAT_TIMING = HOLD_BELOW_PS=$(HOLD_BELOW_PS) $(STA) scripts/flat_timing.tcl
FLAT_VIEWS = $(VIEWS_DIR)/guttera_mrg.v $(VIEW_SPEFS) $(VIEW_SDCS)
FLAT_BAD = $(FLOW_BUILD)/flat_timing_bad

# The SS SPEF view against sign-off's own extraction of the same layout
SIGNOFF_SPEF ?= build/signoff/guttera_mrg_1g15/parasitics/SS.spef
SPEF_COMPARE = python3 scripts/spef_compare.py $(VIEWS_DIR)/guttera_mrg_SS.spef $(SIGNOFF_SPEF)

# The GDS view read back in KLayout against the final DEF
gds_readback = klayout -zz -rd options="--gds $(VIEWS_DIR)/guttera_mrg.gds --def $(FLOW_BUILD)/$(FINAL).def $(1)" \
	-r scripts/gds_readback.py

.PHONY: flat-timing flat-timing-bad spef-compare spef-compare-bad gds-readback gds-readback-bad

flat-timing: $(FLAT_VIEWS)
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(FLOW_BUILD)/logs/flat_timing_$${mode}_$$corner.log; \
		VIEWS=$(VIEWS_DIR) MODE=$$mode CORNER=$$corner $(FLAT_TIMING) > $$log 2>&1 || status=1; \
		if grep -q '^Flat timing of' $$log; then sed -n '/^Flat timing of/,$$p' $$log; else tail -n 20 $$log; fi; \
	done; done; \
	exit $$status

# The check must reject an FF SPEF view cut to its first thousand nets, on its unannotated nets alone.
flat-timing-bad: $(FLAT_VIEWS)
	@mkdir -p $(FLAT_BAD) $(FLOW_BUILD)/logs
	ln -sf $(VIEWS_DIR)/guttera_mrg.v $(VIEWS_DIR)/guttera_mrg_func.sdc $(FLAT_BAD)/
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(VIEWS_DIR)/guttera_mrg_FF.spef > $(FLAT_BAD)/guttera_mrg_FF.spef
	VIEWS=$(FLAT_BAD) MODE=func CORNER=FF $(FLAT_TIMING) > $(FLOW_BUILD)/logs/flat_timing_bad.txt 2>&1; \
	status=$$?; sed -n '/^Flat timing of/,$$p' $(FLOW_BUILD)/logs/flat_timing_bad.txt; \
	test $$status -eq 1 && \
	grep -q '^PASS netlist ' $(FLOW_BUILD)/logs/flat_timing_bad.txt && \
	grep -q '^PASS SDC ' $(FLOW_BUILD)/logs/flat_timing_bad.txt && \
	grep -q '^FAIL parasitics: [0-9]* drivers of loaded nets have no or partial parasitics' \
		$(FLOW_BUILD)/logs/flat_timing_bad.txt && \
	test "$$(tail -n 1 $(FLOW_BUILD)/logs/flat_timing_bad.txt)" = \
		"FLAT TIMING FAIL func FF: faulty inputs, no slack read"

spef-compare: $(VIEWS_DIR)/guttera_mrg_SS.spef
	$(SPEF_COMPARE)

# The comparison must reject a copy of sign-off's extraction with one net's capacitance scaled by 1.1 and another
# net left out, and name both nets.
spef-compare-bad: $(VIEWS_DIR)/guttera_mrg_SS.spef
	@mkdir -p $(FLOW_BUILD)/logs
	$(SPEF_COMPARE) --plant $(FLOW_BUILD)/spef_compare_bad > $(FLOW_BUILD)/logs/spef_compare_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/spef_compare_bad.txt; \
	set -- $$(sed -n 's/^Planted in .*: capacitance of \(.*\) times 1\.1, \(.*\) left out$$/\1 \2/p' \
		$(FLOW_BUILD)/logs/spef_compare_bad.txt); \
	verdict=$$(tail -n 1 $(FLOW_BUILD)/logs/spef_compare_bad.txt); \
	test $$status -eq 1 && test $$# -eq 2 && \
	echo "$$verdict" | grep -q '^SPEF COMPARE FAIL: C of 1 net and R of 0 nets beyond ' && \
	echo "$$verdict" | grep -qF ', 1 net only in guttera_mrg_SS.spef, 0 nets only in ' && \
	echo "$$verdict" | grep -qF "C of $$1 differs" && \
	echo "$$verdict" | grep -qF "$$2 only in guttera_mrg_SS.spef"

gds-readback: $(VIEWS_DIR)/guttera_mrg.gds
	$(call gds_readback)

# The check must reject a copy with one logic cell instance deleted, naming the instance and its master, and a copy
# with the top cell renamed.
gds-readback-bad: $(VIEWS_DIR)/guttera_mrg.gds
	@mkdir -p $(FLOW_BUILD)/logs
	$(call gds_readback,--plant $(FLOW_BUILD)/gds_readback_bad --fault instance) \
		> $(FLOW_BUILD)/logs/gds_readback_bad_instance.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/gds_readback_bad_instance.txt; \
	set -- $$(sed -n 's/^Planted in .*: instance \(.*\) of \(.*\) at .* deleted$$/\1 \2/p' \
		$(FLOW_BUILD)/logs/gds_readback_bad_instance.txt); \
	test $$status -eq 1 && test $$# -eq 2 && \
	tail -n 1 $(FLOW_BUILD)/logs/gds_readback_bad_instance.txt | \
		grep -qF "GDS READBACK FAIL: instances: $$2: " && \
	tail -n 1 $(FLOW_BUILD)/logs/gds_readback_bad_instance.txt | grep -qF ", $$1 not in the GDS"
	$(call gds_readback,--plant $(FLOW_BUILD)/gds_readback_bad --fault top) \
		> $(FLOW_BUILD)/logs/gds_readback_bad_top.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/gds_readback_bad_top.txt; \
	test $$status -eq 1 && test "$$(tail -n 1 $(FLOW_BUILD)/logs/gds_readback_bad_top.txt)" = \
		"GDS READBACK FAIL: top cell: the top cell is guttera_mrg_renamed, not guttera_mrg"

# POWER GRID ESTIMATE
ir-estimate: $(FLOW_BUILD)/3_3_place.odb flow/ir_estimate.tcl flow/drop_map.py
	$(call stage,ir_estimate,$(OPENROAD) flow/ir_estimate.tcl)
	python3 flow/drop_map.py $(FLOW_BUILD)/ir

# CHECKS
# An ECO's build folder has no floorplan of its own: FLOORPLAN then names its start's.
LAYOUT ?= 3_3_place.odb
FLOORPLAN ?= 2_1_floorplan.odb
CHECK_LAYOUT = $(OPENROAD) -python scripts/check_layout.py --build $(FLOW_BUILD)

check-layout:
	$(CHECK_LAYOUT) --layout $(LAYOUT) --floorplan $(FLOORPLAN) $(if $(filter 3_1_global_place.odb,$(LAYOUT)),--global-placement)

# The check must reject a layout with one fault for each of its checks, and name each fault.
check-layout-bad: | $(FLOW_BUILD)/3_2_scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) scripts/bad_layout.tcl > $(FLOW_BUILD)/logs/check_layout_bad.log 2>&1
	$(CHECK_LAYOUT) --layout check_layout_bad.odb --floorplan check_layout_bad_floorplan.odb \
		> $(FLOW_BUILD)/logs/check_layout_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/check_layout_bad.txt; \
	test $$status -eq 1 && \
	grep -q 'list_data\[0\] is on the west edge' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q '^FAIL keep-out' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'has orientation R180' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'bump (25, 25) has no VDD strap' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'VDD M9 box .* is 4.00 um wide' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'utilization .* at floorplan' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'core_clk chains of .* differ by more than 5%' $(FLOW_BUILD)/logs/check_layout_bad.txt && \
	grep -q 'chain 15 has .* more than the longest core_clk chain' $(FLOW_BUILD)/logs/check_layout_bad.txt

clean-flow:
	rm -rf $(FLOW_BUILD)

# SCAN SHIFT
# A pattern is shifted through all sixteen chains of the stitched netlist in shift mode.
SCAN_DB ?= $(FLOW_BUILD)/3_3_place.odb
SCAN_SIM = python3 scripts/scan_shift.py --db $(SCAN_DB)

scan-sim:
	$(SCAN_SIM) --out build/scan_sim

# The check must reject a netlist in which chains 3 and 7 exchange their tails, and pass the other fourteen.
scan-sim-bad:
	@mkdir -p build/scan_sim
	$(SCAN_SIM) --out build/scan_sim/bad --swap 3:100,7:400 > build/scan_sim/bad.txt 2>&1; \
	status=$$?; cat build/scan_sim/bad.txt; \
	test $$status -eq 1 && test "$$(tail -n 1 build/scan_sim/bad.txt)" = "SCAN FAIL" && \
	grep -q '^chain  3 .* FAIL$$' build/scan_sim/bad.txt && grep -q '^chain  7 .* FAIL$$' build/scan_sim/bad.txt && \
	test $$(grep -c '^chain .* PASS$$' build/scan_sim/bad.txt) -eq 14

# CLOCK TREE AND THRESHOLD FLAVOURS
# The limits hold at SS: the spread of register clock arrivals, the latest clock pin, and the SRAM clock pins'
# distance from the mean register arrival.
DB ?= $(FLOW_BUILD)/$(FINAL).odb
SPEF ?=
CORNER ?= SS
MAX_SKEW_PS ?= 100
MAX_INSERTION_PS ?= 500
MAX_SRAM_OFFSET_PS ?= 80
CLOCK_REPORT = CORNER=$(CORNER) MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_INSERTION_PS=$(MAX_INSERTION_PS) \
	MAX_SRAM_OFFSET_PS=$(MAX_SRAM_OFFSET_PS) $(OPENROAD) scripts/clock_tree.tcl

.PHONY: clock-report clock-report-bad vt-share vt-share-bad

clock-report:
	DB=$(DB) SPEF=$(SPEF) $(CLOCK_REPORT)

# The report must fail the core clock's skew at the register whose clock pin is put behind four delay buffers.
clock-report-bad: | $(DB)
	@mkdir -p $(FLOW_BUILD)/logs
	DB=$(DB) $(OPENROAD) scripts/delay_clock_pin.tcl > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1
	DB=$(FLOW_BUILD)/clock_report_bad.odb SPEF= OUT=$(FLOW_BUILD)/clock_report_bad $(CLOCK_REPORT) \
		> $(FLOW_BUILD)/logs/clock_report_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/clock_report_bad.txt; \
	test $$status -eq 1 && test "$$(tail -n 1 $(FLOW_BUILD)/logs/clock_report_bad.txt)" = "CLOCK FAIL" && \
	grep '^FAIL core_clk global skew' $(FLOW_BUILD)/logs/clock_report_bad.txt | \
	grep -qF "latest $$(cat $(FLOW_BUILD)/clock_report_bad.txt) at"

# Counts the hold buffers of a database by the source and the pins that each buffer chain serves. It judges nothing.
.PHONY: hold-buffers
hold-buffers:
	$(OPENROAD) -python scripts/hold_buffers.py $(DB)

vt-share:
	DB=$(DB) $(OPENROAD) scripts/vt_share.tcl

# The count must reject a database in which cells are swapped to their SLVT twins until 30% of the cells without
# fill, taps and decaps are SLVT.
vt-share-bad: | $(DB)
	@mkdir -p $(FLOW_BUILD)/logs
	DB=$(DB) $(OPENROAD) scripts/swap_to_slvt.tcl > $(FLOW_BUILD)/logs/vt_share_bad.log 2>&1
	DB=$(FLOW_BUILD)/vt_share_bad.odb $(OPENROAD) scripts/vt_share.tcl > $(FLOW_BUILD)/logs/vt_share_bad.txt 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/logs/vt_share_bad.txt; \
	test $$status -eq 1 && test "$$(tail -n 1 $(FLOW_BUILD)/logs/vt_share_bad.txt)" = "VT FAIL" && \
	grep -q '^FAIL SLVT share 30\.00%' $(FLOW_BUILD)/logs/vt_share_bad.txt

# GLOBAL-ROUTE GAP
# The global-route estimate against the routed extraction on the same nets: lengths, unit RC, detours, coupling and
# the worst endpoints. The correction it derives is applied to the estimate in a third session and compared again.
# GAP_RC adds set_layer_rc lines of the flow's own to the estimate.
GR_DB ?= $(FLOW_BUILD)/5_1_global_route.odb
ROUTED_DB ?= $(FLOW_BUILD)/5_route.odb
GAP_SPEF = $(or $(SPEF),$(FLOW_BUILD)/5_3_eco_routed.spef)
GAP_DIR = $(FLOW_BUILD)/global_route_gap
GAP_RC ?=
GAP_VIEW = $(OPENROAD) scripts/global_route_gap.tcl
GAP_REPORT = python3 scripts/global_route_gap.py --dir $(GAP_DIR) --setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Runs one view into its log, and shows the log's end if it fails.
define gap_view
	$(1) $(GAP_VIEW) > $(GAP_DIR)/$(2).log 2>&1 || { tail -n 20 $(GAP_DIR)/$(2).log; echo "$(2) view failed"; exit 1; }
endef

.PHONY: global-route-gap global-route-gap-bad

global-route-gap:
	@mkdir -p $(GAP_DIR)
	$(call gap_view,VIEW=routed DB=$(ROUTED_DB) SPEF=$(GAP_SPEF) OUT=$(GAP_DIR)/routed,routed)
	$(call gap_view,VIEW=estimate DB=$(GR_DB) RC=$(GAP_RC) ENDPOINTS=$(GAP_DIR)/routed.endpoints \
		OUT=$(GAP_DIR)/estimate,estimate)
	$(GAP_REPORT) --spef $(GAP_SPEF) --correction $(GAP_DIR)/correction.tcl > $(GAP_DIR)/first.txt || \
		{ cat $(GAP_DIR)/first.txt; exit 1; }
	cat $(GAP_RC) $(GAP_DIR)/correction.tcl > $(GAP_DIR)/corrected_rc.tcl
	$(call gap_view,VIEW=estimate DB=$(GR_DB) RC=$(GAP_DIR)/corrected_rc.tcl ENDPOINTS=$(GAP_DIR)/routed.endpoints \
		OUT=$(GAP_DIR)/corrected,corrected)
	$(GAP_REPORT) --spef $(GAP_SPEF) --correction $(GAP_DIR)/correction.tcl --corrected > $(GAP_DIR)/report.txt; \
		status=$$?; cat $(GAP_DIR)/report.txt; exit $$status

# The report must fail on an extraction that lacks all but the first thousand nets, and say so.
global-route-gap-bad: | $(GAP_DIR)/routed.wires
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(GAP_SPEF) > $(GAP_DIR)/bad.spef
	$(GAP_REPORT) --spef $(GAP_DIR)/bad.spef > $(GAP_DIR)/bad.txt 2>&1; \
	status=$$?; cat $(GAP_DIR)/bad.txt; \
	test $$status -eq 1 && grep -q '^GLOBAL ROUTE GAP FAIL: [0-9]* routed nets have no extraction' $(GAP_DIR)/bad.txt

# FOUR-STATE RESET
# Every control output must be 0 or 1 after reset in a four-state simulation of a gate-level netlist.
NETLIST ?= $(FLOW_BUILD)/1_synth.v
FOUR_STATE = python3 scripts/four_state.py --netlist $(NETLIST)

.PHONY: four-state four-state-bad

four-state:
	$(FOUR_STATE) --out build/four_state

# The check must reject a netlist whose list_valid flop has its reset inputs tied inactive, and name list_valid.
four-state-bad:
	@mkdir -p build/four_state
	$(FOUR_STATE) --out build/four_state/bad --break-reset list_valid > build/four_state/bad.txt 2>&1; \
	status=$$?; cat build/four_state/bad.txt; \
	test $$status -eq 1 && test "$$(tail -n 1 build/four_state/bad.txt)" = "FOUR-STATE FAIL" && \
	grep -q '^list_valid .* FAIL$$' build/four_state/bad.txt

# CI
# The test command that CI runs: model checks, the function checks of sign-off, the flow through global
# placement and chain stitching, the layout checks and sign-off's early run on the stitched database.
.PHONY: ci cases bench scan-sim scan-sim-bad
ci:
	bash scripts/ci_steps.sh

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/guttera_mrg.toml --only lock,design,bench --out build/signoff_bench

# The byte-for-byte comparison of the cases must fail when the model scales vectors between long-term pictures.
# The cases are written to a copy, and only the long-term case may differ.
.PHONY: cases-bad
cases-bad:
	@rm -rf build/cases_bad && mkdir -p build/cases_bad
	python3 model/gen_cases.py --out build/cases_bad/good
	python3 model/gen_cases.py --out build/cases_bad/bad --fault long-term-scaled
	diff -r -q tests/cases build/cases_bad/good
	diff -r -q tests/cases build/cases_bad/bad > build/cases_bad/diff.txt; \
	status=$$?; cat build/cases_bad/diff.txt; \
	test $$status -eq 1 && test "$$(cat build/cases_bad/diff.txt)" = "Files tests/cases/long_term.hex and build/cases_bad/bad/long_term.hex differ"

# CROSSING ECO (RELEASE 1.3)
# Release 1.2's RTL, constraints and scripts build its final database unchanged. The mends of the commit and reset
# crossings go in as a functional ECO on that routed database: the RTL and testbench changes are patches that make
# applies to copies under build/eco, the crossing mends first and then the collocated window's fill check
# (eco/col_window), which is not in the netlist. The ECO stage adds its logic at register pins and ports, routes the
# changed nets, and hands the result to release 1.2's own post-route stages (routed ECO, final views, hold ECO) in a
# build folder of its own.
ECO_DIR = build/eco
ECO_RTL_FILES = mrg_pkg.sv $(filter-out mrg_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
ECO_RTL = $(addprefix $(ECO_DIR)/rtl/,$(ECO_RTL_FILES))
ECO_TB = $(ECO_DIR)/tb/guttera_mrg_tb.sv
CR_LOGIC = $(CR_BUILD)/eco/cr_eco.json
ECO_SYNTH = $(ECO_DIR)/synth/1_synth.v

.PHONY: eco-rtl eco-tb eco-synth cr-logic cr-insert cr-route cr-final

eco-rtl: $(ECO_RTL)

$(ECO_RTL) &: $(wildcard rtl/*.sv) eco/crossing/rtl.patch eco/col_window/rtl.patch
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -d $(ECO_DIR) -p1 < eco/crossing/rtl.patch
	patch -s -d $(ECO_DIR) -p1 < eco/col_window/rtl.patch

eco-tb: $(ECO_TB)

$(ECO_TB): tb/guttera_mrg_tb.sv eco/crossing/tb.patch eco/col_window/tb.patch
	rm -rf $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -s -d $(ECO_DIR) -p1 < eco/crossing/tb.patch
	patch -s -d $(ECO_DIR) -p1 < eco/col_window/tb.patch

# Each crossing run with a one-edge hresetn across a commit's end and each short core reset run must fail on release
# 1.2's RTL, and each fill restart run on the RTL with the crossing mends alone. The two-edge hresetn runs pass on
# any RTL.
UNMENDED_DIR = build/eco_unmended
.PHONY: crossing-bad
crossing-bad: $(ECO_TB)
	rm -rf $(UNMENDED_DIR) && mkdir -p $(UNMENDED_DIR)/release/rtl $(UNMENDED_DIR)/crossing
	cp rtl/*.sv $(UNMENDED_DIR)/release/rtl/
	cp -r rtl $(UNMENDED_DIR)/crossing/rtl
	patch -s -d $(UNMENDED_DIR)/crossing -p1 < eco/crossing/rtl.patch
	sed 's|build/eco/rtl/|$(UNMENDED_DIR)/release/rtl/|' design_crossing_runs.json > $(UNMENDED_DIR)/release.json
	sed 's|build/eco/rtl/|$(UNMENDED_DIR)/crossing/rtl/|' design_fill_restart_runs.json > $(UNMENDED_DIR)/crossing.json
	grep -q '$(UNMENDED_DIR)/release/rtl/mrg_regs.sv' $(UNMENDED_DIR)/release.json
	grep -q '$(UNMENDED_DIR)/crossing/rtl/mrg_col_window.sv' $(UNMENDED_DIR)/crossing.json
	signoff run signoff/guttera_mrg_1g15_crossing.toml -D design=$(UNMENDED_DIR)/release.json --only design,bench \
		-j 4 --out build/signoff_crossing_bad > $(UNMENDED_DIR)/release.log 2>&1; \
	signoff run signoff/guttera_mrg_1g15_crossing.toml -D design=$(UNMENDED_DIR)/crossing.json --only design,bench \
		-j 4 --out build/signoff_fill_restart_bad > $(UNMENDED_DIR)/crossing.log 2>&1; \
	tail -n 3 $(UNMENDED_DIR)/release.log $(UNMENDED_DIR)/crossing.log; \
	python3 scripts/crossing_bad.py build/signoff_crossing_bad/report.json build/signoff_fill_restart_bad/report.json

# The patched RTL synthesized by release 1.2's synthesis, the netlist that equiv compares the ECO's with.
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_RTL) flow/config.mk constraints/func.sdc
	$(MAKE) synth FLOW_BUILD=$(abspath $(ECO_DIR)/synth) VERILOG_FILES="$(abspath $(ECO_RTL))"

# The ECO's own logic, mapped to the kit's cells.
cr-logic: $(CR_LOGIC)

$(CR_LOGIC): eco/crossing/logic.sv eco/crossing/synth.tcl
	@mkdir -p $(CR_BUILD)/eco/lib $(CR_BUILD)/logs
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*; do \
		case $$lib in *.gz) zcat $$lib > $(CR_BUILD)/eco/lib/$$(basename $$lib .gz) ;; \
		*) cp $$lib $(CR_BUILD)/eco/lib/ ;; esac; done
	ECO_SYNTH_DIR=$(CR_BUILD)/eco ECO_LOGIC=eco/crossing/logic.sv \
		yosys -c eco/crossing/synth.tcl > $(CR_BUILD)/logs/8_0_logic.log 2>&1 || \
		{ tail -n 20 $(CR_BUILD)/logs/8_0_logic.log; exit 1; }

# Insertion, placement of the new cells and incremental global routing on release 1.2's final database.
cr-insert: $(CR_BUILD)/8_1_insert.odb

$(CR_BUILD)/8_1_insert.odb: $(FLOW_BUILD)/7_final.odb $(CR_LOGIC) eco/crossing/insert.tcl eco/crossing/anchors.tcl \
		flow/eco_guard.tcl $(SETUP)
	$(MAKE) macro-libs FLOW_BUILD=$(CR_BUILD)
	@mkdir -p $(CR_BUILD)/logs
	@echo "8_1_insert started"
	@start=$$(date +%s); FLOW_BUILD=$(CR_BUILD) ECO_START_DB=$(FLOW_BUILD)/7_final.odb ECO_NETLIST=$(CR_LOGIC) \
		$(OPENROAD) eco/crossing/insert.tcl > $(CR_BUILD)/logs/8_1_insert.log 2>&1; status=$$?; \
	echo "8_1_insert: $$(( $$(date +%s) - start )) s" | tee -a $(CR_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 $(CR_BUILD)/logs/8_1_insert.log; echo "8_1_insert failed"; exit $$status; fi

# Detailed routing of the changed nets, with release 1.2's rule for pins without access points: a run that stops
# with DRT-1231 names them, and the next run unroutes their nets too, up to eight runs.
cr-route: $(CR_BUILD)/8_2_route.odb

$(CR_BUILD)/8_2_route.odb: $(CR_BUILD)/8_1_insert.odb eco/crossing/route.tcl eco/crossing/split_ends.tcl flow/setup.tcl
	@test $(CR_BUILD)/8_2_access_pins.txt -nt $(CR_BUILD)/8_1_insert.odb || : > $(CR_BUILD)/8_2_access_pins.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
		log=$(CR_BUILD)/logs/8_2_route_$$attempt.log; \
		echo "8_2_route attempt $$attempt started"; \
		start=$$(date +%s); FLOW_BUILD=$(CR_BUILD) $(OPENROAD) eco/crossing/route.tcl > $$log 2>&1; status=$$?; \
		echo "8_2_route attempt $$attempt: $$(( $$(date +%s) - start )) s" | tee -a $(CR_BUILD)/logs/times.txt; \
		test $$status -eq 0 && exit 0; \
		tail -n 20 $$log; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		test -n "$$pins" || { echo "8_2_route failed"; exit 1; }; \
		echo "$$pins" >> $(CR_BUILD)/8_2_access_pins.txt; \
	done; \
	echo "8_2_route: pins without access points after eight runs"; exit 1

# Release 1.2's post-route stages take the routed ECO database as their routed database, in the ECO's build folder.
# Every make that runs in that folder is told not to remake 5_route.odb, whose stages before it are release 1.2's.
# Since that also keeps the later stages from seeing a new 5_route.odb, their products are removed before it is copied.
CR_MAKE = $(MAKE) -o $(CR_BUILD)/5_route.odb FLOW_BUILD=$(CR_BUILD)

cr-final: $(CR_BUILD)/7_final.odb

ifneq ($(FLOW_BUILD),$(CR_BUILD))
$(CR_BUILD)/7_final.odb: $(CR_BUILD)/8_2_route.odb flow/eco.tcl flow/eco_hold.tcl flow/eco_apply.tcl flow/final.tcl \
		eco/hold_swaps.tcl eco/hold.tcl eco/crossing/route.tcl eco/crossing/split_ends.tcl eco/final.tcl \
		flow/eco_guard.tcl $(SETUP)
	rm -f $(CR_BUILD)/5_3_eco* $(CR_BUILD)/6_final* $(CR_BUILD)/7_1_* $(CR_BUILD)/7_2_* $(CR_BUILD)/7_final*
	cp $(CR_BUILD)/8_2_route.odb $(CR_BUILD)/5_route.odb
	$(CR_MAKE) hold-eco-final
endif

# Worst setup and hold slack into each register group that the crossing ECO adds or feeds, on a database and its
# SPEF (scripts/crossing_paths.tcl). It judges nothing.
# CR_PATHS_NETLIST=1 times the database's flat netlist in its place, which annotates every net of the SPEF.
CR_PATHS_DB ?= $(CR_BUILD)/7_final
CR_PATHS_NETLIST ?=
CR_PATHS_LOG = $(CR_BUILD)/logs/cr_paths$(if $(CR_PATHS_NETLIST),_netlist).log
.PHONY: cr-paths
cr-paths:
	DB=$(CR_PATHS_DB).odb SPEF=$(CR_PATHS_DB).spef NETLIST=$(if $(CR_PATHS_NETLIST),$(CR_PATHS_DB).v) \
		$(OPENROAD) scripts/crossing_paths.tcl > $(CR_PATHS_LOG) 2>&1; \
	status=$$?; grep -E ' (slow|fast) +(setup|hold)' $(CR_PATHS_LOG); \
	test $$status -eq 0 || { tail -n 20 $(CR_PATHS_LOG); exit 1; }

# SIGN-OFF
# Builds release 1.2 to GDS from the checkout, runs the crossing ECO on its final database, then runs the sign-off
# command in full on both databases and the project's own checks on the ECO's. Every check runs, and the target
# fails if any of them failed.
.PHONY: signoff
signoff: final hold-eco-final cr-final eco-synth eco-tb
	bash scripts/signoff_steps.sh
