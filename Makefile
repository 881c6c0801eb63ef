# Cell switch build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

BUILD := $(abspath build)
SOURCE := $(BUILD)/src
WORK := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
DIGESTS := $(BUILD)/digests
RESULTS := $(WORK)/results/asap7/cell_switch/base
VIEWS := $(BUILD)/cell_switch

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SOURCE)/flow/config.mk \
  WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all
all: place
	CHECK_DATABASE=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# Copy sources by checksum
# Unchanged files keep their old times, so a fresh checkout rebuilds nothing.
SYNCED := $(shell mkdir -p $(SOURCE) && rsync -rc --delete --exclude '*~' rtl constraints flow scripts eco $(SOURCE)/ && echo done)
ifneq ($(SYNCED),done)
  $(error cannot copy rtl, constraints, flow, scripts and eco into $(SOURCE))
endif

# Digest the inputs of each stage
# A digest changes only when the names or contents of its inputs do. The
# settings count up to the next stage's section of the configuration, and
# synthesis reads only the clock period of the constraints.
SDC_FILE ?= $(SOURCE)/constraints/func.sdc
CLOCK_PERIOD := $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' $(SDC_FILE) 2>/dev/null | head -1)
YOSYS_INPUTS := rtl flow/synth.tcl
SYNTH_INPUTS := constraints/func.sdc
FLOORPLAN_INPUTS := flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_enable.tcl
PLACE_INPUTS := flow/global_place.tcl flow/spares.tcl flow/spare_plan.json flow/spare_clusters.json flow/place_repair.tcl flow/scan_chains.tcl flow/flow_checks.tcl flow/sdc_check.tcl flow/supply_rc.tcl
CTS_INPUTS := flow/clock_tree.tcl flow/post_clock_tree.tcl
ROUTE_INPUTS := flow/global_route.tcl flow/eco_shift.tcl flow/eco_delay.tcl flow/eco.tcl constraints/shift.sdc
ECO_ROUTED_INPUTS := flow/eco_routed.tcl flow/eco_routed_fixes.tcl flow/eco_hold_buffers.tcl scripts/eco_routed_corner.tcl \
  eco/route.tcl eco/route_scratch.tcl eco/route_wires.tcl eco/route_check.tcl constraints/func.sdc constraints/shift.sdc
FINISH_INPUTS := flow/finish.tcl flow/supply_rc.tcl

define digest
$(shell mkdir -p $(DIGESTS) && cd $(SOURCE) && \
  { echo "$(4)"; \
    awk -v stop='# $(3)' '$$0 == stop { exit } { print }' flow/config.mk | sha256sum; \
    find $(2) -maxdepth 1 -type f 2>&1 | LC_ALL=C sort | while read -r name; do \
      if [ -f "$$name" ]; then sha256sum "$$name"; else echo "missing $$name"; fi; done; } \
  > $(DIGESTS)/$(1).new.$$$$ && \
  { cmp -s $(DIGESTS)/$(1).new.$$$$ $(DIGESTS)/$(1) && rm $(DIGESTS)/$(1).new.$$$$ || mv $(DIGESTS)/$(1).new.$$$$ $(DIGESTS)/$(1); })
endef

$(call digest,yosys,$(YOSYS_INPUTS),Timing repair,clock period $(CLOCK_PERIOD))
$(call digest,synth,$(SYNTH_INPUTS),Timing repair)
$(call digest,floorplan,$(FLOORPLAN_INPUTS),Placement)
$(call digest,place,$(PLACE_INPUTS),Clock tree)
$(call digest,cts,$(CTS_INPUTS),Routing)
$(call digest,route,$(ROUTE_INPUTS),Finish)
$(call digest,eco_routed,$(ECO_ROUTED_INPUTS),Finish)
$(call digest,finish,$(FINISH_INPUTS),end of file)

# Synthesis
.PHONY: yosys synth
yosys: $(STAMPS)/yosys
synth: $(STAMPS)/synth

$(STAMPS)/yosys: $(DIGESTS)/yosys
	$(ORFS) clean_synth
	$(ORFS) $(RESULTS)/1_2_yosys.v
	mkdir -p $(STAMPS)
	touch $@

# Netlist and constraints into the database
$(STAMPS)/synth: $(STAMPS)/yosys $(DIGESTS)/synth
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	mkdir -p $(VIEWS)
	cp $(RESULTS)/1_2_yosys.v $(VIEWS)/synth.v
	touch $@

# Floorplan, macros, taps, power grid and scan flip-flops
.PHONY: floorplan
floorplan: $(STAMPS)/floorplan

$(STAMPS)/floorplan: $(STAMPS)/synth $(DIGESTS)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	touch $@

# Global placement, scan chains and the flow's checks
.PHONY: global_place
global_place: $(STAMPS)/global_place

$(STAMPS)/global_place: $(STAMPS)/floorplan $(DIGESTS)/place
	$(ORFS) clean_place
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	touch $@

# Repair and detailed placement
.PHONY: place
place: $(STAMPS)/place

$(STAMPS)/place: $(STAMPS)/global_place
	$(ORFS) place
	mkdir -p $(VIEWS)
	cp $(RESULTS)/3_place.odb $(VIEWS)/placed.odb
	touch $@

# Clock tree
.PHONY: cts
cts: $(STAMPS)/cts

$(STAMPS)/cts: $(STAMPS)/place $(DIGESTS)/cts
	$(ORFS) clean_cts
	$(ORFS) cts
	$(MAKE) --no-print-directory cts-lanes
	touch $@

# Per-lane TX and RX pin report of the clocked design, one session a corner
# The flow leaves the TX pins out of its own timing, so this is where a lane's structure is first judged. Misses are
# reported, not failed: the same script judges the final database in check-targets.
.PHONY: cts-lanes
cts-lanes:
	@mkdir -p $(BUILD)/cts_lanes
	@for corner in SS FF; do \
	  log=$(BUILD)/cts_lanes/lanes_$$corner.log; \
	  TARGET_DATABASE=$(RESULTS)/4_cts.odb TARGET_CORNER=$$corner TARGET_SPEF= TARGET_OUT=$(BUILD)/cts_lanes \
	    $(OPENROAD) -threads 4 -exit -no_init -no_splash scripts/measure_lanes.tcl > $$log 2>&1; \
	  if ! grep -qE '^[0-9]+ checks, [0-9]+ failed$$' $$log; then \
	    echo "cts-lanes: the $$corner session did not finish, see $$log"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "== lanes at $$corner on the clocked design"; grep -E '^(PASS|FAIL)' $$log; cat $(BUILD)/cts_lanes/lane_margins_$$corner.txt; \
	done

# Routing
.PHONY: route
route: $(STAMPS)/route

# Global route, then the ECO ahead of detailed routing
# A shift-mode session on the globally routed database sizes the reset delay chains, and the detailed-route step
# makes every change (flow/eco.tcl) before it routes.
$(STAMPS)/route: $(STAMPS)/cts $(DIGESTS)/route
	$(ORFS) clean_route
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_1_eco_shift
	$(ORFS) route
	touch $@

# Fixes on the routed database: threshold-voltage swaps, and hold buffers where no swap serves
# Each run starts again from the router's own database (ORFS copies 5_3_fillcell.odb to 5_route.odb), so that the
# stage can be redone without a new detailed route. The TX step tunes the output stages and extracts the parasitics
# that the later steps read. The clock step slows the taps of memory clocks that come too early for the skew target,
# the slew step gives the driver of each pin within 1 ps of its slew limit its SLVT twin (at SS, TT and FF), and
# the hold step slows the flip-flops of the hold misses left at FF. A hold miss that no swap mends (a macro input, or a
# flip-flop whose twin misses the margin too) gets buffers ahead of its pin (flow/eco_hold_buffers.tcl), whose nets
# eco/route.tcl routes alone while every other wire is held; the parasitics are then extracted again and the hold
# step runs once more, with no buffers allowed. The last sessions time every corner and mode. Every step rewrites
# 5_route.odb, which the finish step reads.
ECO_SPEF := $(WORK)/objects/asap7/cell_switch/base/eco_routed/eco_routed.spef
ECO_BUFFERS := $(WORK)/objects/asap7/cell_switch/base/eco_routed/hold_buffers.txt
ECO_HOLD_WORK := $(WORK)/objects/asap7/cell_switch/base/eco_routed/hold_buffers
ECO_FIX = $(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/eco_routed_fixes.tcl NUM_CORES=2 ECO_FIX_SPEF=$(ECO_SPEF) \
  ECO_FIX_INPUT=$(RESULTS)/5_route.odb

.PHONY: eco_routed
eco_routed: $(STAMPS)/eco_routed

$(STAMPS)/eco_routed: $(STAMPS)/route $(DIGESTS)/eco_routed
	cp -p $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=5_4_eco_routed NUM_CORES=1
	$(ECO_FIX) ECO_FIX_TASK=clock ECO_FIX_CORNER=SS ECO_FIX_SDC=$(SOURCE)/constraints/func.sdc \
	  ECO_FIX_OUTPUT=$(RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_5_eco_clock
	for corner in SS TT FF; do \
	  $(ECO_FIX) ECO_FIX_TASK=slew ECO_FIX_CORNER=$$corner ECO_FIX_SDC=$(SOURCE)/constraints/func.sdc \
	    ECO_FIX_OUTPUT=$(RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_5_eco_slew_$$corner || exit 1; \
	done
	rm -rf $(ECO_BUFFERS) $(ECO_HOLD_WORK)
	for mode in func shift; do \
	  $(ECO_FIX) ECO_FIX_TASK=hold ECO_FIX_CORNER=FF ECO_FIX_SDC=$(SOURCE)/constraints/$$mode.sdc \
	    ECO_FIX_OUTPUT=$(RESULTS)/5_route.odb ECO_FIX_BUFFERS=$(ECO_BUFFERS) RUN_LOG_NAME_STEM=5_6_eco_hold_$$mode || exit 1; \
	done
	@# Hold misses that no swap mends get buffers, routed alone; then the parasitics are extracted again and every
	@# hold miss must be mended by a swap
	@if [ -s $(ECO_BUFFERS) ]; then \
	  echo "eco_routed: hold buffers for $$(wc -l < $(ECO_BUFFERS)) endpoints, log $(ECO_HOLD_WORK)"; \
	  mkdir -p $(ECO_HOLD_WORK); \
	  $(ORFS) run RUN_SCRIPT=$(SOURCE)/flow/eco_hold_buffers.tcl NUM_CORES=2 ECO_BUFFERS=$(ECO_BUFFERS) \
	    ECO_BUFFER_INPUT=$(RESULTS)/5_route.odb ECO_BUFFER_OUTPUT=$(ECO_HOLD_WORK)/placed.odb \
	    ECO_BUFFER_NETS=$(ECO_HOLD_WORK)/nets.txt RUN_LOG_NAME_STEM=5_6_eco_hold_buffers || exit 1; \
	  ECO_ROUTE_INPUT=$(ECO_HOLD_WORK)/placed.odb ECO_ROUTE_NETS=$(ECO_HOLD_WORK)/nets.txt \
	    ECO_ROUTE_OUTPUT=$(RESULTS)/5_route.odb ECO_ROUTE_WORK=$(ECO_HOLD_WORK)/route PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 $(SOURCE)/eco/route.tcl > $(ECO_HOLD_WORK)/route.log 2>&1 || \
	    { grep "^eco_route" $(ECO_HOLD_WORK)/route.log; tail -20 $(ECO_HOLD_WORK)/route.log; exit 1; }; \
	  grep "^eco_route" $(ECO_HOLD_WORK)/route.log; \
	  ECO_TASK=extract ECO_DATABASE=$(RESULTS)/5_route.odb ECO_SPEF=$(ECO_SPEF) \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 $(SOURCE)/scripts/eco_routed_corner.tcl \
	    > $(ECO_HOLD_WORK)/extract.log 2>&1 || { tail -20 $(ECO_HOLD_WORK)/extract.log; exit 1; }; \
	  for mode in func shift; do \
	    $(ECO_FIX) ECO_FIX_TASK=hold ECO_FIX_CORNER=FF ECO_FIX_SDC=$(SOURCE)/constraints/$$mode.sdc \
	      ECO_FIX_OUTPUT=$(RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_6_eco_hold_again_$$mode || exit 1; \
	  done; \
	fi
	@pids=""; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    $(ECO_FIX) ECO_FIX_TASK=check ECO_FIX_CORNER=$$corner ECO_FIX_SDC=$(SOURCE)/constraints/$$mode.sdc \
	      ECO_FIX_OUTPUT=none RUN_LOG_NAME_STEM=5_7_eco_check_$${corner}_$$mode > /dev/null 2>&1 & \
	    pids="$$pids $$!:$${corner}_$$mode"; \
	  done; \
	done; \
	failed=0; \
	for entry in $$pids; do \
	  log=$(WORK)/logs/asap7/cell_switch/base/5_7_eco_check_$${entry#*:}.log; \
	  if wait $${entry%%:*}; then grep -h "^Worst slack" $$log; else echo "eco_routed: check failed, see $$log"; \
	    grep -h -e "^Worst slack" -e "^FAIL" $$log; failed=1; fi; \
	done; \
	exit $$failed
	touch $@

# Routed ECO on its bad inputs
# Each case forces swaps after the stage's choice, on the router's database, and the stage's checks must fail.
.PHONY: check-eco-routed-cases
check-eco-routed-cases: $(STAMPS)/eco_routed
	scripts/eco_routed_cases.sh $(RESULTS)/5_3_fillcell.odb $(BUILD)/cases/eco_routed $(ECO_SPEF)
	@mkdir -p $(BUILD)/cases
	@log=$(WORK)/logs/asap7/cell_switch/base/eco_fixes_tx_slow.log; \
	if ECO_FIX_EDIT=$(CURDIR)/tests/cases/eco_fixes_tx_slow.tcl $(ECO_FIX) ECO_FIX_TASK=check ECO_FIX_CORNER=SS \
	    ECO_FIX_SDC=$(SOURCE)/constraints/func.sdc ECO_FIX_OUTPUT=none RUN_LOG_NAME_STEM=eco_fixes_tx_slow \
	    > $(BUILD)/cases/eco_fixes_tx_slow.log 2>&1; then \
	  echo "case eco_fixes_tx_slow: check passed, a failure was expected"; exit 1; \
	elif grep -q "^EDIT: .* is now" $$log && grep -q "^FAIL check" $$log; then \
	  echo "case eco_fixes_tx_slow: check failed as expected"; grep -h -e "^Worst" -e "^FAIL" $$log; \
	else \
	  echo "case eco_fixes_tx_slow: the check did not fail on the edit, see $$log"; exit 1; \
	fi
	@log=$(WORK)/logs/asap7/cell_switch/base/eco_check_slew_weak.log; \
	if ECO_FIX_EDIT=$(CURDIR)/tests/cases/eco_check_slew_weak.tcl $(ECO_FIX) ECO_FIX_TASK=check ECO_FIX_CORNER=FF \
	    ECO_FIX_SDC=$(SOURCE)/constraints/func.sdc ECO_FIX_OUTPUT=none RUN_LOG_NAME_STEM=eco_check_slew_weak \
	    > $(BUILD)/cases/eco_check_slew_weak.log 2>&1; then \
	  echo "case eco_check_slew_weak: check passed, a failure was expected"; exit 1; \
	elif grep -q "^EDIT: .* is now" $$log && grep -q "^FAIL check: max_slew" $$log; then \
	  echo "case eco_check_slew_weak: check failed as expected"; grep -h -e "^Pins over" -e "^FAIL" $$log | head -4; \
	else \
	  echo "case eco_check_slew_weak: the check did not fail on the slew limit, see $$log"; exit 1; \
	fi

# Fill, final report and GDS
.PHONY: finish
finish: $(STAMPS)/finish

$(STAMPS)/finish: $(STAMPS)/eco_routed $(DIGESTS)/finish
	$(ORFS) clean_finish
	$(ORFS) finish
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.odb $(VIEWS)/final.odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/final.gds
	touch $@

# Hand-off views: GDS, abstract, netlist, SPEF, and the constraints and timing models of each mode
# Each timing model is written in a session of its own, because with several corners loaded the fast model takes the
# slow corner's clock-to-output. The constraints are written as the SS session reads them.
HANDOFF := $(BUILD)/handoff
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_ENVIRONMENT = VIEW_RESULTS=$(VIEW_RESULTS) VIEW_OUTPUT=$(VIEW_OUTPUT) VIEW_WORK=$(VIEW_WORK) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEW_SESSION = $(VIEW_ENVIRONMENT) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) flow/views.tcl
VIEW_MODEL_SESSION = $(VIEW_ENVIRONMENT) $(OPENROAD) -exit -no_init -no_splash -threads 2 flow/views.tcl

# Write the views of VIEW_RESULTS into VIEW_OUTPUT
define write_views
	rm -rf $(VIEW_OUTPUT) $(VIEW_WORK)
	mkdir -p $(VIEW_OUTPUT) $(VIEW_WORK)
	@echo "views: abstract and netlist of $(VIEW_RESULTS)"
	@VIEW_TASK=abstract $(VIEW_SESSION) > $(VIEW_WORK)/abstract.log 2>&1 || \
	  { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@for mode in $(VIEW_MODES); do \
	  sdc=$(SOURCE)/constraints/$$mode.sdc; log=$(VIEW_WORK)/constraints_$$mode.log; \
	  echo "views: constraints of $$mode"; \
	  VIEW_TASK=constraints VIEW_MODE=$$mode VIEW_CORNER=SS VIEW_SDC=$$sdc $(VIEW_SESSION) > $$log 2>&1 || \
	    { tail -20 $$log; exit 1; }; \
	done
	@# Write the timing models side by side, each in its own session with two threads
	@pids=""; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    sdc=$(SOURCE)/constraints/$$mode.sdc; log=$(VIEW_WORK)/model_$${mode}_$$corner.log; \
	    echo "views: timing model of $$mode at $$corner"; \
	    VIEW_TASK=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc $(VIEW_MODEL_SESSION) > $$log 2>&1 & \
	    pids="$$pids $$!:$$log"; \
	  done; \
	done; \
	failed=0; \
	for entry in $$pids; do \
	  if ! wait $${entry%%:*}; then echo "views: session failed, see $${entry#*:}"; tail -20 $${entry#*:}; failed=1; fi; \
	done; \
	exit $$failed
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUTPUT)/cell_switch.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_OUTPUT)/cell_switch.spef
	@SPARES_DATABASE=$(VIEW_RESULTS)/6_final.odb SPARES_TABLE=$(VIEW_OUTPUT)/cell_switch_spares.csv \
	  SPARES_SOURCE="the final database of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
	  $(OPENROAD) -exit -no_init -no_splash scripts/spare_table.tcl > $(VIEW_WORK)/spares.log 2>&1 || \
	  { tail -20 $(VIEW_WORK)/spares.log; exit 1; }
	@grep '^spare table' $(VIEW_WORK)/spares.log
	touch $@
endef

.PHONY: views
views: $(STAMPS)/views
$(STAMPS)/views: VIEW_RESULTS = $(RESULTS)
$(STAMPS)/views: VIEW_OUTPUT = $(HANDOFF)
$(STAMPS)/views: VIEW_WORK = $(BUILD)/views
$(STAMPS)/views: $(STAMPS)/finish flow/views.tcl constraints/func.sdc constraints/shift.sdc
	$(write_views)

# Hand-off view check
# A session of its own reads the database that made the views and compares each view with it.
CHECK_VIEWS = CHECK_VIEWS_DATABASE=$(RESULTS)/6_final.odb CHECK_VIEWS_FOLDER=$(HANDOFF) \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_views.tcl

.PHONY: check-views
check-views: $(STAMPS)/views
	CHECK_VIEWS_WORK=$(BUILD)/views/check $(CHECK_VIEWS)
	@$(MAKE) --no-print-directory check-views-cases

# View check on the bad inputs
# Each case edits a copy of one view, and the check of that view must fail. A case that fails elsewhere, or
# cannot be applied, counts as a failure of the rule.
VIEWS_CASES := $(sort $(wildcard tests/cases/views_*.tcl))

.PHONY: check-views-cases
check-views-cases: $(STAMPS)/views
	@mkdir -p $(BUILD)/cases
	@failed=0; \
	for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .tcl); view=$$(echo $$name | cut -d_ -f2); log=$(BUILD)/cases/$$name.log; \
	  if CHECK_VIEWS_EDIT=$$case CHECK_VIEWS_WORK=$(BUILD)/cases/$$name $(CHECK_VIEWS) > $$log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; failed=1; \
	  elif grep -q "^FAIL $${view}_" $$log && ! grep -q "^FAIL [a-z_]*_unchecked" $$log; then \
	    echo "case $$name: check failed as expected"; grep -e '^EDIT' -e '^FAIL' $$log; \
	  else \
	    echo "case $$name: the $$view check did not fail on the edit, see $$log"; grep -e '^EDIT' -e '^FAIL' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Layout picture of the final database: macros, placed cells and the clock's fishbone
.PHONY: picture
picture: $(STAMPS)/finish
	PICTURE_DATABASE=$(RESULTS)/6_final.odb PICTURE_OUTPUT=$(VIEWS)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	@test -s $(VIEWS)/layout.png || { echo "picture: no image written"; exit 1; }

# Floorplan and scan check
CHECK_DATABASE ?= $(RESULTS)/3_3_place_gp.odb
CHECK_FLOORPLAN = CHECK_SYNTH_DATABASE=$(RESULTS)/1_synth.odb \
  CHECK_CHAINS=$(RESULTS)/scan_chains.txt \
  CHECK_CONFIG=$(SOURCE)/flow/config.mk \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: $(STAMPS)/global_place
	CHECK_DATABASE=$(CHECK_DATABASE) $(CHECK_FLOORPLAN)
	SPARES_DATABASE=$(CHECK_DATABASE) $(CHECK_SPARES)

# Floorplan check on the bad inputs
# Each case edits the database in memory before the checks, which must fail.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

.PHONY: check-floorplan-cases
check-floorplan-cases: $(STAMPS)/global_place
	@mkdir -p $(BUILD)/cases
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if CHECK_EDIT=$$case CHECK_DATABASE=$(CHECK_DATABASE) \
	     $(CHECK_FLOORPLAN) > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; failed=1; \
	  else \
	    echo "case $$name: check failed as expected"; grep -e '^EDIT' -e '^FAIL' $(BUILD)/cases/$$name.log; \
	  fi; \
	done; \
	exit $$failed

# Flow through global placement for CI
.PHONY: ci-flow
ci-flow: check-floorplan
	mkdir -p $(VIEWS)
	cp $(RESULTS)/3_3_place_gp.odb $(VIEWS)/global_placed.odb

# Scan shift simulation and four-state reset check on the final database
FINAL_DATABASE ?= $(RESULTS)/6_final.odb
SCAN_SHIFT = $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/scan_shift.tcl
XCHECK = $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/xcheck.tcl

.PHONY: check-scan
check-scan: $(STAMPS)/finish
	SCAN_DATABASE=$(FINAL_DATABASE) SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	  SCAN_WORK=$(BUILD)/scan_shift $(SCAN_SHIFT)

.PHONY: check-xcheck
check-xcheck: $(STAMPS)/finish
	XCHECK_DATABASE=$(FINAL_DATABASE) XCHECK_WORK=$(BUILD)/xcheck $(XCHECK)

# Scan and four-state checks on their bad inputs
# Each case edits the database in memory before the simulation, which must fail.
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.tcl))
XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck_*.tcl))

.PHONY: check-simulation-cases
check-simulation-cases: $(STAMPS)/finish
	@mkdir -p $(BUILD)/cases
	@failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if SCAN_EDIT=$$case SCAN_DATABASE=$(FINAL_DATABASE) SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	     SCAN_WORK=$(BUILD)/cases/$$name $(SCAN_SHIFT) > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; failed=1; \
	  else \
	    echo "case $$name: check failed as expected"; grep -e '^EDIT' -e '^FAIL' $(BUILD)/cases/$$name.log; \
	  fi; \
	done; \
	for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  if XCHECK_EDIT=$$case XCHECK_DATABASE=$(FINAL_DATABASE) \
	     XCHECK_WORK=$(BUILD)/cases/$$name $(XCHECK) > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; failed=1; \
	  else \
	    echo "case $$name: check failed as expected"; grep -e '^EDIT' -e '^FAIL' $(BUILD)/cases/$$name.log; \
	  fi; \
	done; \
	exit $$failed

# Targets that sign-off does not measure, and the per-lane hand-off table
TARGETS_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: check-targets
check-targets: $(STAMPS)/finish
	scripts/targets.sh $(FINAL_DATABASE) $(BUILD)/targets $(TARGETS_SPEF)

.PHONY: check-targets-cases
check-targets-cases: $(STAMPS)/finish
	scripts/targets_cases.sh $(FINAL_DATABASE) $(BUILD)/targets/cases

# Function checks: lock, design description, bench, mutants and coverage
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: check-function
SIGNOFF_JOBS ?=

check-function:
	$(SIGNOFF) run signoff/cell_switch.toml --only $(FUNCTION_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --out $(BUILD)/signoff/function

# Proofs for the surviving mutants
# Each survivor of the mutants check is compared with the original RTL in a harness, on lemmas of one lane
# that are proved first, and each case under tests/cases/mutant_*.sh must be refuted. An undecided proof or
# one that runs past PROOF_SECONDS fails the target. Four proofs run at a time.
.PHONY: check-mutant-proofs
check-mutant-proofs:
	PROOF_SECONDS=300 PROOF_JOBS=4 scripts/mutant_equivalence.sh $(BUILD)/mutant_equivalence

# Testbench on its bad input
# A transmitter with one pin 20 ps late, in place of rtl/lane_tx.sv, must fail the TX edge check of the bench.
.PHONY: check-bench-cases
check-bench-cases:
	python3 scripts/bench_case.py tests/cases/lane_tx_pin_late.sv framing $(BUILD)/cases/bench_tx
	@if $(SIGNOFF) run $(BUILD)/cases/bench_tx/cell_switch.toml --only bench --out $(BUILD)/cases/bench_tx/out \
	    > $(BUILD)/cases/bench_tx.log 2>&1; then \
	  echo "case lane_tx_pin_late: bench passed, a failure was expected"; exit 1; \
	fi; \
	if grep -q "TX pins changed" $(BUILD)/cases/bench_tx/out/bench/*.log; then \
	  echo "case lane_tx_pin_late: bench failed as expected"; grep -h -m 1 "TX pins changed" $(BUILD)/cases/bench_tx/out/bench/*.log; \
	else \
	  echo "case lane_tx_pin_late: bench failed, but not on the TX edge check"; exit 1; \
	fi

# Constraints and taps on the globally placed database
.PHONY: check-early
check-early: ci-flow
	$(SIGNOFF) run signoff/cell_switch.toml --early $(VIEWS)/global_placed.odb --out $(BUILD)/signoff/early

# Continuous integration
.PHONY: ci
ci: check-function check-bench-cases check-bench-clear-case check-bench-flush-case ci-flow check-floorplan-cases check-spares-cases check-early

# Spare cells
# The cluster centres in flow/spare_clusters.json are generated from the floorplan by scripts/spare_plan.py. The
# target rewrites them from the floorplan database of this build; the file is committed, and the placement stage reads
# it.
.PHONY: spare-plan
spare-plan: $(STAMPS)/floorplan
	SPARE_DATABASE=$(RESULTS)/2_floorplan.odb SPARE_GEOMETRY=$(BUILD)/spare_geometry.json \
	  $(OPENROAD) -exit -no_init -no_splash scripts/spare_geometry.tcl
	python3 scripts/spare_plan.py flow/spare_plan.json $(BUILD)/spare_geometry.json flow/spare_clusters.json

# Spare check on a database: the placed one in check-floorplan, the final one here
CHECK_SPARES = SPARES_PLAN_DIR=$(SOURCE)/flow SPARES_CHAINS=$(RESULTS)/scan_chains.txt \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_spares.tcl

.PHONY: check-spares
check-spares: $(STAMPS)/finish
	SPARES_DATABASE=$(FINAL_DATABASE) $(CHECK_SPARES)

# Spare check on its bad inputs
# Each case edits the placed database in memory before the check, which must fail on the rule that the case names in
# its first line.
SPARES_CASES := $(sort $(wildcard tests/cases/spares_*.tcl))

.PHONY: check-spares-cases
check-spares-cases: $(STAMPS)/global_place
	@mkdir -p $(BUILD)/cases
	@failed=0; \
	for case in $(SPARES_CASES); do \
	  name=$$(basename $$case .tcl); log=$(BUILD)/cases/$$name.log; \
	  rule=$$(sed -n '1s/^# expect: //p' $$case); \
	  if [ -z "$$rule" ]; then echo "case $$name: no '# expect: RULE' line"; failed=1; continue; fi; \
	  if SPARES_EDIT=$(CURDIR)/$$case SPARES_DATABASE=$(CHECK_DATABASE) $(CHECK_SPARES) > $$log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; failed=1; \
	  elif grep -q "^FAIL spares_$$rule:" $$log && ! grep -q "^FAIL spares_unreadable" $$log; then \
	    echo "case $$name: check failed as expected"; grep -e '^EDIT' -e '^FAIL' $$log; \
	  else \
	    echo "case $$name: the check did not fail on spares_$$rule, see $$log"; grep -e '^EDIT' -e '^FAIL' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Layout picture of the final database with the spare cells highlighted
.PHONY: spare-picture
spare-picture: $(STAMPS)/finish
	@rm -f $(VIEWS)/layout_spares.png
	PICTURE_DATABASE=$(RESULTS)/6_final.odb PICTURE_OUTPUT=$(VIEWS)/layout_spares.png PICTURE_CELLS='spare_*' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash scripts/layout_picture.tcl > $(BUILD)/spare_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/spare_picture.log; exit 1; }
	@grep '^picture: highlighted' $(BUILD)/spare_picture.log || { grep '^picture:' $(BUILD)/spare_picture.log; echo "spare-picture: no cell highlighted"; exit 1; }
	@test -s $(VIEWS)/layout_spares.png || { echo "spare-picture: no image written"; exit 1; }

# Bench on the RTL before the counter-clear change
# A copy of the sources with tests/cases/counter_clear_wins.patch, which puts back release 1.1's clearing write, must
# fail the bench's check of an event in a clearing write's cycle. scripts/eco_source.sh makes the patched copy; it is
# also the first step of a functional ECO.
.PHONY: check-bench-clear-case
check-bench-clear-case:
	scripts/bench_clear_case.sh build/cases/bench_clear

# Bench on the RTL before the flush change
# A copy of the sources with tests/cases/flush_drops_looked_cell.patch, which puts back release 2.1's drop of a
# looked-up cell whose queue is flushed before its commit, must fail the inject test's check of a flush between lookup
# and commit.
.PHONY: check-bench-flush-case
check-bench-flush-case:
	scripts/bench_flush_case.sh build/cases/bench_flush

# Sign-off: the command in full, with the project's own checks on the final database
# scripts/signoff_all.sh builds the flow stage by stage and starts each check as soon as the stage that it reads is
# built. Every step runs, and the target fails at the end if any of them failed. Logs: $(BUILD)/signoff_cell_switch.log,
# $(BUILD)/release_cell_switch.log and $(BUILD)/signoff_logs/<target>.log.
.PHONY: signoff
signoff:
	@SIGNOFF='$(SIGNOFF)' SIGNOFF_JOBS='$(SIGNOFF_JOBS)' scripts/signoff_all.sh $(BUILD)

# Release bars, after make signoff
.PHONY: release
release:
	$(SIGNOFF) run signoff/cell_switch.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --release \
	  --out $(BUILD)/signoff/release_cell_switch

.PHONY: clean
clean:
	rm -rf $(WORK) $(STAMPS) $(DIGESTS) $(SOURCE) $(VIEWS) $(BUILD)/cases
