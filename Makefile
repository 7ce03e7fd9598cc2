NUM_CORES := 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD := $(CURDIR)/build/flow
LOGS := $(BUILD)/logs
ORFS_WORK := $(BUILD)/orfs
NETLIST := $(ORFS_WORK)/results/asap7/pws/base/1_2_yosys.v
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

export PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export BUILD
export REPORTS := $(BUILD)/reports
export NETLIST
export LEAKAGE := $(BUILD)/leakage
export SDC := $(CURDIR)/flow/constraints/flow.sdc

# the platform sets DONT_USE_CELLS with '=', so it is given on the command line, from the one list of the flow
DONT_USE := $(shell tclsh flow/scripts/dont_use.tcl synth)
ifeq ($(DONT_USE),)
$(error flow/scripts/dont_use.tcl gave no list for synthesis)
endif
# The flow's Makefile builds 1_2_yosys.v and 1_2_yosys.sdc by one rule without grouping, so under make -j it may start
# synthesis twice at once in one folder, and one run then reads the other's mem.json half written. Its make runs
# serially (-j 1) whatever the caller's job count.
ORFS := $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := flow/constraints/func.sdc flow/constraints/flow.sdc

# inputs of each stage, whose content decides whether it runs again (synthesis reads only the file list of
# design.json, whose names and order the checksums of the files carry)
synth_inputs := $(DESIGN_FILES) flow/config.mk flow/scripts/dont_use.tcl
floorplan_inputs := flow/scripts/floorplan.tcl flow/scripts/libraries.tcl
macros_inputs := flow/scripts/macros.tcl flow/scripts/floorplan_plan.tcl
pins_inputs := flow/scripts/pins.tcl flow/scripts/floorplan_plan.tcl
pdn_inputs := flow/scripts/pdn.tcl flow/scripts/floorplan_plan.tcl
global_place_inputs := flow/scripts/global_place.tcl flow/scripts/dont_use.tcl flow/scripts/port_buffers.tcl flow/scripts/scan_chains.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
detail_place_inputs := flow/scripts/detail_place.tcl flow/scripts/dont_use.tcl flow/scripts/mirror.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
report_inputs := flow/scripts/report_place.tcl $(CONSTRAINTS)
cts_inputs := flow/scripts/cts.tcl flow/scripts/dont_use.tcl flow/scripts/macro_clocks.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/routing.tcl $(CONSTRAINTS)
cts_repair_inputs := flow/scripts/cts_repair.tcl flow/scripts/dont_use.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
global_route_inputs := flow/scripts/global_route.tcl flow/scripts/dont_use.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
detail_route_inputs := flow/scripts/detail_route.tcl
eco_inputs := flow/scripts/eco_vt_swap.tcl flow/scripts/eco_apply.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
finish_inputs := flow/scripts/finish.tcl
leakage_inputs := eco/leakage_swap.tcl eco/libraries.tcl flow/scripts/routing.tcl $(CONSTRAINTS)
leakage_apply_inputs := eco/leakage_apply.tcl eco/libraries.tcl
leakage_gds_inputs := flow/config.mk

previous_floorplan := synth
previous_macros := floorplan
previous_pins := macros
previous_pdn := pins
previous_global_place := pdn
previous_detail_place := global_place
previous_report := detail_place
previous_cts := detail_place
previous_cts_repair := cts
previous_global_route := cts_repair
previous_detail_route := global_route
previous_eco := detail_route
previous_finish := eco
previous_leakage := finish
previous_leakage_apply := leakage
previous_leakage_gds := leakage_apply

.PHONY: synth floorplan place cts route eco final leakage handoff census signoff release record ci-flow ci-floorplan ci ci-function ci-early xprop picture routed-picture model survivors reset-faults clean FORCE
.SECONDEXPANSION:

synth: $(NETLIST)
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb $(REPORTS)/place.rpt
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/6_final.gds
leakage: $(LEAKAGE)/6_final.gds

# A stamp holds the checksums of a stage's inputs and its previous stage's stamp. It is rewritten only when that
# content changes, so a stage runs again exactly when its inputs or an earlier stage changed.
$(BUILD)/%.md5: FORCE $$(if $$(previous_$$*),$(BUILD)/$$(previous_$$*).md5)
	@mkdir -p $(BUILD) $(LOGS) $(REPORTS)
	@{ $(if $(previous_$*),cat $(BUILD)/$(previous_$*).md5;) md5sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(NETLIST): $(BUILD)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5 $(NETLIST)
	$(OPENROAD) flow/scripts/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(BUILD)/macros.odb $(BUILD)/pins.odb $(BUILD)/pdn.odb $(BUILD)/global_place.odb: $(BUILD)/%.odb: $(BUILD)/%.md5
	$(OPENROAD) flow/scripts/$*.tcl > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb
$(BUILD)/pins.odb: $(BUILD)/macros.odb
$(BUILD)/pdn.odb: $(BUILD)/pins.odb
$(BUILD)/global_place.odb: $(BUILD)/pdn.odb

$(BUILD)/placed.odb: $(BUILD)/detail_place.md5 $(BUILD)/global_place.odb
	$(OPENROAD) flow/scripts/detail_place.tcl > $(LOGS)/detail_place.log 2>&1 || (tail -20 $(LOGS)/detail_place.log; exit 1)
	$(OPENROAD) flow/scripts/mirror.tcl > $(LOGS)/mirror.log 2>&1 || (tail -20 $(LOGS)/mirror.log; exit 1)

$(REPORTS)/place.rpt: $(BUILD)/report.md5 $(BUILD)/placed.odb
	REPORT_SDC=$(CURDIR)/flow/constraints/func.sdc $(OPENROAD) flow/scripts/report_place.tcl > $(LOGS)/report_place.log 2>&1 \
	  || (tail -20 $(LOGS)/report_place.log; exit 1)
	REPORT_SDC=$(SDC) $(OPENROAD) flow/scripts/report_place.tcl > $(LOGS)/report_flow.log 2>&1 \
	  || (tail -20 $(LOGS)/report_flow.log; exit 1)
	cat $@

$(BUILD)/cts_tree.odb: $(BUILD)/cts.md5 $(BUILD)/placed.odb
	$(OPENROAD) flow/scripts/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

$(BUILD)/cts.odb: $(BUILD)/cts_repair.md5 $(BUILD)/cts_tree.odb
	$(OPENROAD) flow/scripts/cts_repair.tcl > $(LOGS)/cts_repair.log 2>&1 || (tail -20 $(LOGS)/cts_repair.log; exit 1)

$(BUILD)/global_route.odb: $(BUILD)/global_route.md5 $(BUILD)/cts.odb
	$(OPENROAD) flow/scripts/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)

# The router's result depends on its thread count, which is fixed here. It peaked at 36.6 GB at 12 threads (run
# r19), so nothing large may run beside it on a 47 GB machine, and the memory guard adds swap where memory is short.
# The peak resident size is recorded at the end of the log.
ROUTE_CORES := 12
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.md5 $(BUILD)/global_route.odb
	bash flow/scripts/memory_guard.sh
	/usr/bin/time -v openroad -no_init -threads $(ROUTE_CORES) -exit flow/scripts/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 \
	  || (tail -20 $(LOGS)/detail_route.log; exit 1)
	grep -E "Maximum resident|Elapsed" $(LOGS)/detail_route.log

# setup repair on the routed database by threshold swaps, which move no cell and no wire
$(BUILD)/eco.odb: $(BUILD)/eco.md5 $(BUILD)/detail_route.odb
	$(OPENROAD) flow/scripts/eco_vt_swap.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)
	$(OPENROAD) flow/scripts/eco_apply.tcl > $(LOGS)/eco_apply.log 2>&1 || (tail -20 $(LOGS)/eco_apply.log; exit 1)
	tail -n 1 $(LOGS)/eco_apply.log
	cat $(REPORTS)/eco.rpt

# the flow's own stream-out merges the cells' layouts into the routed DEF, and the register files have none
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pws/base
$(BUILD)/6_final.gds: $(BUILD)/finish.md5 $(BUILD)/eco.odb
	FINAL_DEF=$(ORFS_RESULTS)/6_final.def $(OPENROAD) flow/scripts/finish.tcl > $(LOGS)/finish.log 2>&1 \
	  || (tail -20 $(LOGS)/finish.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/6_final.def
	$(ORFS) do-gds > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $@

# release 1.1: leakage swaps on the release 1.0 database, with no cell moved and no wire changed
$(LEAKAGE)/swaps.rpt: $(BUILD)/leakage.md5 $(BUILD)/6_final.gds
	@mkdir -p $(LEAKAGE)
	$(OPENROAD) eco/leakage_swap.tcl > $(LOGS)/leakage_swap.log 2>&1 || (tail -20 $(LOGS)/leakage_swap.log; exit 1)

$(LEAKAGE)/6_final.odb: $(BUILD)/leakage_apply.md5 $(LEAKAGE)/swaps.rpt
	$(OPENROAD) eco/leakage_apply.tcl > $(LOGS)/leakage_apply.log 2>&1 || (tail -20 $(LOGS)/leakage_apply.log; exit 1)
	tail -n 1 $(LOGS)/leakage_apply.log

# The flow's stream-out under a variant of its own, with RVT as a further flavour. LVT stays the first flavour, which
# the flow takes for its own cells.
LEAKAGE_RESULTS := $(ORFS_WORK)/results/asap7/pws/leakage
$(LEAKAGE)/6_final.gds: $(BUILD)/leakage_gds.md5 $(LEAKAGE)/6_final.odb
	mkdir -p $(LEAKAGE_RESULTS) $(ORFS_WORK)/logs/asap7/pws/leakage
	cp $(LEAKAGE)/6_final.def $(LEAKAGE_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=leakage ASAP7_USE_VT="LVT SLVT RVT" do-gds > $(LOGS)/leakage_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/leakage_gds.log; exit 1)
	cp $(LEAKAGE_RESULTS)/6_final.gds $@

# flow through global placement, held to its constraints, supplies and floorplan
# These checks are single-threaded Tcl, so each takes one thread and make -j runs them side by side.
CHECK_MODES := func shift flow
CHECK := openroad -no_init -threads 1 -exit

.PHONY: $(addprefix ci-flow-,$(CHECK_MODES))
ci-flow: $(addprefix ci-flow-,$(CHECK_MODES)) ci-floorplan

$(addprefix ci-flow-,$(CHECK_MODES)): ci-flow-%: $(BUILD)/global_place.odb
	DB=$(BUILD)/global_place.odb MODE_SDC=$(CURDIR)/flow/constraints/$*.sdc \
	  $(CHECK) flow/scripts/check_flow.tcl > $(LOGS)/check_$*.log 2>&1; \
	status=$$?; grep -E '^FAIL|^note|failures$$' $(LOGS)/check_$*.log; exit $$status
	$(passed)

ci-floorplan: $(BUILD)/global_place.odb
	START_DB=$(BUILD)/floorplan.odb PLACED_DB=$(BUILD)/global_place.odb $(CHECK) flow/check_floorplan.tcl
	$(passed)

SIGNOFF_OUT := $(CURDIR)/build/signoff

ci-function:
	@mkdir -p $(LOGS)
	signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function \
	  > $(LOGS)/signoff_function.log 2>&1; status=$$?; tail -n 20 $(LOGS)/signoff_function.log; exit $$status
	$(passed)

ci-early: $(BUILD)/global_place.odb
	signoff run signoff/pws.toml --early $(BUILD)/global_place.odb -j 4 --out $(SIGNOFF_OUT)/early \
	  > $(LOGS)/signoff_early.log 2>&1; status=$$?; tail -n 30 $(LOGS)/signoff_early.log; exit $$status
	$(passed)

xprop:
	@mkdir -p $(LOGS)
	bash tb/xprop/run.sh > $(LOGS)/xprop.log 2>&1; status=$$?; tail -n 5 $(LOGS)/xprop.log; exit $$status
	$(passed)

# continuous integration
# Every step starts once the files it reads are built, and a failing step stops none of the others (make -k). The
# function checks and the four-state run need no flow, so they overlap synthesis and placement, and the five checks
# of the placed database run together. The steps ask for 14 threads at most, below the 15 cores of the CI machine.
CI_STEPS := ci-function xprop $(addprefix ci-flow-,$(CHECK_MODES)) ci-floorplan ci-early
CI_MARKS := $(LOGS)/ci_passed

# marks a step that passed, for the count that make ci gives
passed = $(if $(CI_PASSED),@touch $(CI_PASSED)/$@)

ci:
	@rm -rf $(CI_MARKS) && mkdir -p $(CI_MARKS)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) --output-sync=target CI_PASSED=$(CI_MARKS) $(CI_STEPS) || true
	@failed=0; \
	for step in $(CI_STEPS); do \
	  [ -e $(CI_MARKS)/$$step ] || { failed=$$((failed + 1)); echo "failed: $$step"; }; \
	done; \
	echo "$$(($(words $(CI_STEPS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# views of release 1.1 for the top: abstract, netlists, timing models and parasitics by corner, constraints by mode,
# pin order
HANDOFF := $(BUILD)/handoff
handoff: $(LEAKAGE)/6_final.gds
	DB=$(LEAKAGE)/6_final.odb GDS=$(LEAKAGE)/6_final.gds HANDOFF=$(HANDOFF) LOGS=$(LOGS) THREADS=3 bash flow/scripts/handoff.sh

# sign-off of releases 1.0 and 1.1 and the project's own checks, each run even when an earlier one fails
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures). The sign-off of 1.0 starts
# once the 1.0 GDS is built and runs beside the leakage swap stage of 1.1, which reads only the 1.0 database. The two
# sign-off runs take 6 cores each, and the rest follows one after another on 3: the hand-off views of 1.1, the own
# checks of 1.1 on their parasitics, the abstract, pin order and parasitics of 1.0 by the same view sessions, the own
# checks of 1.0 on those, the abstract (outside the implant layers) and pin order of both compared, the scan shift
# simulation of each final netlist and the four-state run. Both sign-off runs rewrite runs/signoff.csv when they
# record, so with --record the 1.1 run starts once the 1.0 run has ended. LEAKAGE_SIGNOFF_FLAGS=--record records the
# 1.1 figures alone, beside an unrecorded 1.0 run.
SIGNOFF_FLAGS ?=
LEAKAGE_SIGNOFF_FLAGS ?=
HANDOFF_1_0 := $(BUILD)/handoff_1.0
# Make runs a recipe line that names $(MAKE) even under -n, and the line below that builds the leakage level also
# starts both sign-off runs, so it names the same command through a variable of its own: make -n signoff prints it.
LEAKAGE_BUILD = $(MAKE) --no-print-directory $(LEAKAGE)/6_final.gds
signoff:
	@$(MAKE) --no-print-directory $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	@failed=0; \
	count() { failed=$$((failed + 1)); echo "failed: $$1"; }; \
	rm -f $(LOGS)/signoff.done; \
	{ signoff run signoff/pws.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pws > $(LOGS)/signoff.log 2>&1; \
	  status=$$?; touch $(LOGS)/signoff.done; exit $$status; } & pws_job=$$!; \
	if ! $(LEAKAGE_BUILD) > $(LOGS)/make_leakage.log 2>&1; then \
	  tail -n 20 $(LOGS)/make_leakage.log; \
	  wait $$pws_job || count "signoff 1.0"; \
	  tail -n 40 $(LOGS)/signoff.log; \
	  count "release 1.1 build"; \
	  exit 1; \
	fi; \
	cat $(LOGS)/make_leakage.log; \
	{ $(if $(findstring --record,$(SIGNOFF_FLAGS)),while [ ! -e $(LOGS)/signoff.done ]; do sleep 60; done;) \
	  signoff run signoff/pws_leakage.toml -j 6 $(SIGNOFF_FLAGS) $(LEAKAGE_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pws_leakage \
	  > $(LOGS)/signoff_leakage.log 2>&1; } & leakage_job=$$!; \
	DB=$(LEAKAGE)/6_final.odb GDS=$(LEAKAGE)/6_final.gds HANDOFF=$(HANDOFF) LOGS=$(LOGS) THREADS=3 bash flow/scripts/handoff.sh \
	  > $(LOGS)/handoff.out 2>&1 || count handoff; \
	tail -n 16 $(LOGS)/handoff.out; \
	FINAL_DB=$(LEAKAGE)/6_final.odb SLOW_SPEF=$(HANDOFF)/pws_slow.spef FAST_SPEF=$(HANDOFF)/pws_fast.spef \
	  CHECK_LOGS=$(LOGS)/checks_1.1 bash flow/checks/run.sh > $(LOGS)/checks_1.1.log 2>&1 || count "checks 1.1"; \
	cat $(LOGS)/checks_1.1.log; \
	VIEWS="layout slow fast" DB=$(BUILD)/6_final.odb GDS=$(BUILD)/6_final.gds HANDOFF=$(HANDOFF_1_0) THREADS=3 \
	  bash flow/scripts/handoff.sh > $(LOGS)/handoff_1.0.out 2>&1 || count "handoff 1.0"; \
	tail -n 8 $(LOGS)/handoff_1.0.out; \
	FINAL_DB=$(BUILD)/6_final.odb SLOW_SPEF=$(HANDOFF_1_0)/pws_slow.spef FAST_SPEF=$(HANDOFF_1_0)/pws_fast.spef \
	  CHECK_LOGS=$(LOGS)/checks_1.0 bash flow/checks/run.sh > $(LOGS)/checks_1.0.log 2>&1 || count "checks 1.0"; \
	cat $(LOGS)/checks_1.0.log; \
	$${PYTHON_EXE:-python3} flow/checks/lef_compare.py $(HANDOFF_1_0)/pws.lef $(HANDOFF)/pws.lef || count "pws.lef of 1.1 and 1.0"; \
	cmp $(HANDOFF_1_0)/pws_pins.txt $(HANDOFF)/pws_pins.txt && echo "pws_pins.txt of 1.1 equals that of 1.0" \
	  || count "pws_pins.txt of 1.1 and 1.0"; \
	SCAN_WORK=$(CURDIR)/build/scan/1.0 SCAN_JOBS=3 bash tb/scan/run.sh $(BUILD)/6_final.v > $(LOGS)/scan_1.0.log 2>&1 \
	  || count "scan 1.0"; \
	tail -n 20 $(LOGS)/scan_1.0.log; \
	SCAN_WORK=$(CURDIR)/build/scan/1.1 SCAN_JOBS=3 bash tb/scan/run.sh $(LEAKAGE)/6_final.v > $(LOGS)/scan_1.1.log 2>&1 \
	  || count "scan 1.1"; \
	tail -n 20 $(LOGS)/scan_1.1.log; \
	bash tb/xprop/run.sh > $(LOGS)/xprop.log 2>&1 || count xprop; \
	tail -n 5 $(LOGS)/xprop.log; \
	$(census_pws) || count "census of pws"; \
	$(census_leakage) || count "census of pws_leakage"; \
	grep -h -A 8 "^hold buffers in" $(CENSUS)_pws.rpt $(CENSUS)_pws_leakage.rpt; \
	wait $$pws_job || count "signoff 1.0"; \
	tail -n 40 $(LOGS)/signoff.log; \
	wait $$leakage_job || count "signoff 1.1"; \
	tail -n 40 $(LOGS)/signoff_leakage.log; \
	$${PYTHON_EXE:-python3} flow/checks/power_split.py 1.0=$(SIGNOFF_OUT)/pws 1.1=$(SIGNOFF_OUT)/pws_leakage || count "power split"; \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

# Release in one command: from an empty build folder, both levels built from the committed files, each signed off
# with --release, the hand-off views of release 1.1's level (pws_leakage) built and read back, and the own checks,
# scan and four-state runs and hold-buffer census of both levels, as make signoff runs them. The release sign-off
# admits no open item and compares the figures with runs/signoff.csv, which make record renews.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# figures of both levels renewed in runs/signoff.csv, one run after the other, as both rewrite the file and the
# sign-off refuses --record beside --release
record:
	@mkdir -p $(LOGS)
	@failed=0; \
	count() { failed=$$((failed + 1)); echo "failed: $$1"; }; \
	signoff run signoff/pws.toml --record -j 12 --out $(SIGNOFF_OUT)/pws_record > $(LOGS)/record.log 2>&1 \
	  || count "record of pws"; \
	tail -n 20 $(LOGS)/record.log; \
	signoff run signoff/pws_leakage.toml --record -j 12 --out $(SIGNOFF_OUT)/pws_leakage_record \
	  > $(LOGS)/record_leakage.log 2>&1 || count "record of pws_leakage"; \
	tail -n 20 $(LOGS)/record_leakage.log; \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

# hold-buffer census (flow/scripts/hold_buffers.tcl) of both final databases, by class
CENSUS := $(REPORTS)/hold_buffers
census_pws = DB=$(BUILD)/6_final.odb OUT=$(CENSUS)_pws.rpt $(CHECK) flow/scripts/hold_buffers.tcl \
  > $(LOGS)/census_pws.log 2>&1
census_leakage = DB=$(LEAKAGE)/6_final.odb OUT=$(CENSUS)_pws_leakage.rpt $(CHECK) flow/scripts/hold_buffers.tcl \
  > $(LOGS)/census_pws_leakage.log 2>&1
census: $(LEAKAGE)/6_final.gds
	$(census_pws) || (tail -n 20 $(LOGS)/census_pws.log; exit 1)
	$(census_leakage) || (tail -n 20 $(LOGS)/census_pws_leakage.log; exit 1)
	cat $(CENSUS)_pws.rpt
	grep -A 8 "^hold buffers in" $(CENSUS)_pws_leakage.rpt

# layout picture of the placed design for the README
picture: $(BUILD)/placed.odb
	DB=$(BUILD)/placed.odb BOXES=$(BUILD)/placed_boxes.txt $(OPENROAD) flow/scripts/dump_layout.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/scripts/layout_picture.py $(BUILD)/placed_boxes.txt runs/placed.png

# layout picture of the routed block, metal layers from the GDS
routed-picture: $(BUILD)/6_final.gds
	$${PYTHON_EXE:-python3} flow/scripts/gds_picture.py $(BUILD)/6_final.gds runs/routed.png

model:
	bash model/run_models.sh

# equivalence proofs of the mutant survivors 28 and 93 on their own modules
survivors:
	bash tb/equiv/run.sh

# deliberate reset faults in a temporary copy of the RTL and bench, each of which a reset run must catch
reset-faults:
	bash tb/reset_faults/run.sh

clean:
	rm -rf $(BUILD)
