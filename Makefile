# Anhinga-DSM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     ?= build/flow

RESULTS := $(BUILD)/results/asap7/anhinga_dsm/base
REPORTS := $(BUILD)/reports/asap7/anhinga_dsm/base
LOGS    := $(BUILD)/logs/asap7/anhinga_dsm/base
STAMPS  := $(BUILD)/stamps

# Constraints
# ORFS copies the SDC into its results folder, where func.sdc would lose the
# files that it sources beside itself, so the flow reads it through a wrapper.
# Without the mode constraints the flow runs on a clocks-only SDC of its own.
MODE_SDC ?= $(if $(wildcard flow/constraints/func.sdc),$(abspath flow/constraints/func.sdc),$(abspath $(BUILD))/clocks.sdc)
FUNC_SDC := $(abspath $(BUILD))/flow.sdc
SDC_FILES := $(wildcard flow/constraints/*.sdc)
FLOW_SDC_FILES := $(addprefix flow/constraints/,func.sdc common.sdc crossings.sdc)

# Cells kept from mapping and repair
# DFFHQx4 has no scan twin, and the platform overwrites any setting in the design config.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(BUILD)) \
	BLOCK_ROOT=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(FUNC_SDC) \
	MODE_SDC=$(MODE_SDC) \
	DONT_USE_CELLS="$(DONT_USE)"

# Stage start times
# Each stage appends its start to the build's stage_times.log, and
# scripts/stage_times.py takes each end from the stage's own log.
started = mkdir -p $(BUILD) && date "+%s $(1)" >> $(BUILD)/stage_times.log &&

# Own stage: $(call stage,SCRIPT,LOG)
stage = $(call started,$(2)) $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.DELETE_ON_ERROR:
.PHONY: scan-wire hold-drift tree-gate release-table port-arrival power-breakdown power-estimate all synth floorplan global repair place cts eco route final sources signoff own-checks clock-ctrl clock-ctrl-netlist exceptions-table path-reports route-picture reset-x scan-shift scan-shift-cases check-clocks report picture check-constraints checks check-shift-exclusions unit-tests hold-report ci ci-place ci-checks clean-flow FORCE
all: place

$(abspath $(BUILD))/clocks.sdc:
	@mkdir -p $(BUILD)
	@printf '%s\n' \
	  'create_clock -name cw_clk -period 1000 [get_ports cw_clk]' \
	  'create_clock -name st_clk -period 1250 [get_ports st_clk]' \
	  'create_clock -name ts_clk -period 4882.8125 [get_ports ts_clk]' \
	  'create_clock -name scan_clk -period 10000 [get_ports scan_clk]' > $@

$(FUNC_SDC): FORCE
	@mkdir -p $(BUILD)
	@echo 'source $(MODE_SDC)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Content stamps
# A stage is redone when its stamp is newer than its database. The stamp holds
# the sha256 of the stage's inputs and of the stamp before it, and is rewritten
# only when that sum changes, so a fresh checkout over a kept build folder
# redoes only the stages whose inputs differ in content.
# $(call stamp,PREVIOUS_STAMP,FILES,SETTINGS_COMMAND)
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) /dev/null; sha256sum $(2); $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis reads the settings above the floorplan section of flow/config.mk,
# and the later stages read their own sections. Synthesis reads no mode
# constraints, so the functional mode's SDC files join the floorplan's stamp,
# and every mode's the clock tree's.
SYNTH_SETTINGS  = sed '/^\# Floorplan/,$$d' flow/config.mk; echo '$(DONT_USE)'
LAYOUT_SETTINGS = sed -n '/^\# Floorplan/,/^\# Clock trees/p' flow/config.mk | sed '$$d'
CTS_SETTINGS    = sed -n '/^\# Clock trees/,/^\# Routing and finishing/p' flow/config.mk | sed '$$d'
ROUTE_SETTINGS  = sed -n '/^\# Routing and finishing/,/^\# ECO on the routed database/p' flow/config.mk | sed '$$d'
ECO_SETTINGS    = sed -n '/^\# ECO on the routed database/,$$p' flow/config.mk

# Mended sequential views
# The falling arc of every ICG cell carries when : "(ENA) + (!ENA * SE)", which
# disables OpenSTA's default arc, so an ICG held open by case analysis passes no
# rising edge and leaves its registers untimed. The flow reads copies without
# that condition, written for each Vt of flow/config.mk at SS and FF.
KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS      := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
SEQ_LIBS := $(foreach vt,$(VTS),$(foreach corner,SS FF,$(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.tmp
	@test $$(grep -c 'cell (ICG' $<) -eq $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) || \
	  { echo "$@: expected one condition removed per ICG cell"; exit 1; }
	mv $@.tmp $@

# Synthesis
synth: $(RESULTS)/1_synth.odb

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(STAMPS)/1_synth: $(SEQ_LIBS) FORCE
	$(call stamp,,design.json $(RTL_FILES) $(SEQ_LIBS),$(SYNTH_SETTINGS))

# ORFS judges its own steps by date, so its synthesis results are removed first.
$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth | $(FUNC_SDC)
	rm -f $(RESULTS)/1_* $(REPORTS)/synth_*
	$(call started,1_2_yosys) $(ORFS) synth
	python3 scripts/check_vt_share.py $(REPORTS)/synth_stat.txt

# Own stages: $(eval $(call own_stage,NAME,PREVIOUS,SCRIPTS,SETTINGS))
# NAME and PREVIOUS are log stems, whose databases are listed in DATABASE_<stem>.
# The first script runs the stage and writes the database.
define own_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	$$(call stamp,$(STAMPS)/$(2),$(3),$(4))

$(RESULTS)/$(DATABASE_$(1)): $(STAMPS)/$(1) | $(RESULTS)/$(DATABASE_$(2))
	$$(call stage,$(firstword $(3)),$(1))
endef

DATABASE_1_synth             := 1_synth.odb
DATABASE_2_1_floorplan       := 2_1_floorplan.odb
DATABASE_2_2_floorplan_macro := 2_2_floorplan_macro.odb
DATABASE_2_3_floorplan_pins  := 2_3_floorplan_pins.odb
DATABASE_2_4_floorplan_pdn   := 2_4_floorplan_pdn.odb
DATABASE_2_5_floorplan_scan  := 2_floorplan.odb
DATABASE_3_3_place_gp        := 3_3_place_gp.odb
DATABASE_3_4_place_repair    := 3_4_place_repair.odb
DATABASE_3_5_place_dp        := 3_place.odb

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(eval $(call own_stage,2_1_floorplan,1_synth,flow/floorplan.tcl $(FLOW_SDC_FILES),$$(LAYOUT_SETTINGS)))
$(eval $(call own_stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/outline.tcl,$$(LAYOUT_SETTINGS)))
$(eval $(call own_stage,2_3_floorplan_pins,2_2_floorplan_macro,flow/pin_place.tcl flow/outline.tcl,$$(LAYOUT_SETTINGS)))
$(eval $(call own_stage,2_4_floorplan_pdn,2_3_floorplan_pins,flow/pdn.tcl flow/pin_band.tcl,$$(LAYOUT_SETTINGS)))
$(eval $(call own_stage,2_5_floorplan_scan,2_4_floorplan_pdn,flow/scan_swap.tcl,$$(LAYOUT_SETTINGS)))

# Placement
global: $(RESULTS)/3_3_place_gp.odb
repair: $(RESULTS)/3_4_place_repair.odb
place: $(RESULTS)/3_place.odb

# A GPL_TIMING_DRIVEN given to make joins the stamp of global placement.
PLACE_SETTINGS = $(LAYOUT_SETTINGS); echo 'GPL_TIMING_DRIVEN $(GPL_TIMING_DRIVEN)'
$(eval $(call own_stage,3_3_place_gp,2_5_floorplan_scan,flow/global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/repair_constants.tcl flow/scan_domain.tcl flow/outline.tcl,$$(PLACE_SETTINGS)))
$(eval $(call own_stage,3_4_place_repair,3_3_place_gp,flow/place_repair.tcl,$$(LAYOUT_SETTINGS)))
$(eval $(call own_stage,3_5_place_dp,3_4_place_repair,flow/detail_place.tcl flow/outline.tcl,$$(LAYOUT_SETTINGS)))

# Clock trees
# The trees are built and repaired on the functional constraints, then each
# test mode gets its own repair. Later stages read the functional constraints
# with the tree built and scan_en free, as global placement left it.
DATABASE_4_1_cts := 4_1_cts.odb
DATABASE_4_2_cts_shift := 4_2_cts_shift.odb
DATABASE_4_3_cts_capture := 4_3_cts_capture.odb
cts: $(RESULTS)/4_cts.odb

$(eval $(call own_stage,4_1_cts,3_5_place_dp,flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_root.tcl flow/clock_arrival.tcl flow/scan_order.tcl flow/scan_order.py flow/repair_constants.tcl flow/scan_domain.tcl $(SDC_FILES),$$(CTS_SETTINGS)))

# $(eval $(call mode_stage,NAME,PREVIOUS,MODE))
define mode_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	$$(call stamp,$(STAMPS)/$(2),flow/mode_repair.tcl flow/mode_load.tcl flow/repair_constants.tcl flow/scan_balance.tcl flow/scan_enable_tree.tcl flow/scan_domain.tcl $(SDC_FILES),$$(CTS_SETTINGS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(RESULTS)/$(2).odb
	$$(call stage,flow/mode_repair.tcl,$(1)) REPAIR_MODE=$(3) REPAIR_FROM=$(2) REPAIR_TO=$(1)
endef
$(eval $(call mode_stage,4_2_cts_shift,4_1_cts,shift))
$(eval $(call mode_stage,4_3_cts_capture,4_2_cts_shift,capture))

# Each test mode is repaired again on global routing parasitics, and the
# flow's global routing stage then repairs the functional mode.
# $(eval $(call grt_stage,NAME,PREVIOUS,MODE))
define grt_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	$$(call stamp,$(STAMPS)/$(2),flow/grt_repair.tcl flow/mode_load.tcl flow/pin_access.tcl flow/repair_constants.tcl $(SDC_FILES),$$(CTS_SETTINGS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(RESULTS)/$(2).odb
	$$(call stage,flow/grt_repair.tcl,$(1)) REPAIR_MODE=$(3) REPAIR_FROM=$(2) REPAIR_TO=$(1)
endef
$(eval $(call grt_stage,4_4_grt_shift,4_3_cts_capture,shift))
$(eval $(call grt_stage,4_5_grt_capture,4_4_grt_shift,capture))

$(RESULTS)/4_cts.odb: $(RESULTS)/4_5_grt_capture.odb
	printf 'set ::clock_tree_built 1\nsource %s\nunset_case_analysis [get_ports scan_en]\n' $(MODE_SDC) > $(RESULTS)/4_cts.sdc
	cp $< $@

# Routing and finishing
# These are the flow's own stages, run unconditionally by their do- targets
# once the content stamp of their inputs changes.
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# $(eval $(call flow_stage,NAME,PREVIOUS,DATABASE,TARGETS,SCRIPTS))
define flow_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	$$(call stamp,$(STAMPS)/$(2),$(5),$$(ROUTE_SETTINGS))

$(RESULTS)/$(3): $(STAMPS)/$(1) | $(RESULTS)/$(DATABASE_$(2))
	$$(call started,$(1)) $$(ORFS) $(4)
endef
DATABASE_5_1_grt   := 5_1_grt.odb
DATABASE_5_2_route := 5_2_route.odb

DATABASE_6_final   := 6_final.odb
$(STAMPS)/4_cts: $(STAMPS)/4_5_grt_capture
	@cp $< $@
DATABASE_4_cts := 4_cts.odb
$(eval $(call flow_stage,5_1_grt,4_cts,5_1_grt.odb,do-5_1_grt,flow/pin_access.tcl))
$(eval $(call flow_stage,5_2_route,5_1_grt,5_2_route.odb,do-5_2_route))

# ECO on the routed database
# Each mode gets a repair session of its own on extracted parasitics, and one
# routing session then routes the nets that they touched and fills the rows.
eco: $(RESULTS)/5_route.odb
DATABASE_5_4_eco_shift := 5_4_eco_shift.odb
DATABASE_5_5_eco_capture := 5_5_eco_capture.odb
DATABASE_5_6_eco_func := 5_6_eco_func.odb

# $(eval $(call eco_stage,NAME,PREVIOUS,MODE))
define eco_stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	$$(call stamp,$(STAMPS)/$(2),flow/eco_extract.tcl flow/eco.tcl flow/mode_load.tcl flow/repair_constants.tcl $(SDC_FILES),$$(ROUTE_SETTINGS); $$(ECO_SETTINGS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(RESULTS)/$(DATABASE_$(2))
	$(if $(filter shift,$(3)),rm -f $(RESULTS)/eco_nets.txt)
	$$(call stage,flow/eco_extract.tcl,$(1)_extract) ECO_FROM=$(basename $(DATABASE_$(2))) ECO_TO=$(1)
	$$(call stage,flow/eco.tcl,$(1)) ECO_MODE=$(3) ECO_FROM=$(basename $(DATABASE_$(2))) ECO_TO=$(1)
endef
$(eval $(call eco_stage,5_4_eco_shift,5_2_route,shift))
$(eval $(call eco_stage,5_5_eco_capture,5_4_eco_shift,capture))
$(eval $(call eco_stage,5_6_eco_func,5_5_eco_capture,func))

$(STAMPS)/5_7_eco_route: $(STAMPS)/5_6_eco_func FORCE
	$(call stamp,$(STAMPS)/5_6_eco_func,flow/eco_route.tcl flow/eco_route_check.tcl,$(ROUTE_SETTINGS); $(ECO_SETTINGS))

# The ECO routing session holds other wires as special wiring, against which
# the router applies no corner spacing or end-of-line rule. After each pass,
# the router's own rule checker reads boxes around the routed nets, and the
# held nets that its markers name with a routed net are routed again with the
# ECO nets in the next pass, from the same database, for at most
# ECO_RECHECK_PASSES passes. Markers left after the last pass are reported
# here and by sign-off.
ECO_FOUND = $(abspath $(RESULTS))/eco_reroute_found.txt
$(RESULTS)/5_route.odb: $(STAMPS)/5_7_eco_route | $(RESULTS)/5_6_eco_func.odb
	rm -f $(ECO_FOUND) $(RESULTS)/eco_route_held_*.txt && touch $(ECO_FOUND) && \
	passes=$(call view_setting,ECO_RECHECK_PASSES) && \
	for pass in $$(seq 1 $$passes); do \
	  suffix=$$([ $$pass = 1 ] || echo _$$pass); \
	  $(call stage,flow/eco_route.tcl,5_7_eco_route$$suffix) ECO_FROM=5_6_eco_func ECO_BASE=5_2_route ECO_TO=5_route \
	    ECO_REROUTE_FOUND=$(ECO_FOUND) || exit 1; \
	  $(call started,5_7_eco_route_check$$suffix) CHECK_ODB=$(RESULTS)/5_route.odb \
	    CHECK_NETS=$(RESULTS)/eco_routed_nets.txt CHECK_OUT=$(RESULTS)/eco_route_held_$$pass.txt \
	    CHECK_REPORT=$(REPORTS)/eco_route_check_$$pass.rpt CHECK_BOX_AREA=2500 \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/eco_route_check.tcl \
	    > $(LOGS)/5_7_eco_route_check$$suffix.log 2>&1 || { tail -5 $(LOGS)/5_7_eco_route_check$$suffix.log; exit 1; }; \
	  grep '^eco_route_check: [0-9]* markers' $(LOGS)/5_7_eco_route_check$$suffix.log; \
	  [ -s $(RESULTS)/eco_route_held_$$pass.txt ] || break; \
	  [ $$pass = $$passes ] && echo "ECO routing: markers between routed and held nets remain after $$passes passes" \
	    "($(REPORTS)/eco_route_check_$$pass.rpt)"; \
	  cut -d' ' -f1 $(RESULTS)/eco_route_held_$$pass.txt >> $(ECO_FOUND); \
	done; true
DATABASE_5_7_eco_route := 5_route.odb
$(eval $(call flow_stage,6_final,5_7_eco_route,6_final.odb,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_report,flow/final.tcl))

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(call started,6_1_merge) $(ORFS) do-gds

# Power feed points
# The sign-off configuration reads them from a generated table, written from
# the power grid of the floorplan.
sources: $(RESULTS)/2_4_floorplan_pdn.odb
	SOURCES_ODB=$(abspath $<) SOURCES_TOML=signoff/anhinga_dsm.sources.toml \
	  openroad -exit -no_init -no_splash -threads 1 scripts/power_sources.tcl

# Placement report and layout pictures
# The placed picture colours the standard cells by unit, and the routed one
# draws the clock trees.
PICTURE ?= runs/anhinga_dsm_place.png

# REPORT_STAGE names the database that the report reads.
REPORT_STAGE ?= 3_place
report: $(RESULTS)/$(REPORT_STAGE).odb
	$(call stage,flow/place_report.tcl,$(REPORT_STAGE)_report) REPORT_STAGE=$(REPORT_STAGE)

picture: $(RESULTS)/3_place.odb
	$(call stage,flow/layout_image.py,3_place_picture) PICTURE_ODB=$(abspath $<) \
	  PICTURE_OUT=$(abspath $(PICTURE)) PICTURE_VIEW=units PICTURE_WIDTH=1000

ROUTE_PICTURE ?= runs/anhinga_dsm_route.png
route-picture: $(RESULTS)/6_final.odb
	$(call stage,flow/layout_image.py,6_final_picture) PICTURE_ODB=$(abspath $<) \
	  PICTURE_OUT=$(abspath $(ROUTE_PICTURE)) PICTURE_VIEW=clocks PICTURE_WIDTH=1000

# Worst path reports
# One session for each mode and corner reads the routed database with the
# sign-off run's parasitics, and writes one report for each to $(REPORTS)/paths.
PATHS_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PATHS_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
path-reports: $(RESULTS)/6_final.odb
	$(call stage,scripts/path_reports.tcl,6_final_path_reports) PATHS_ODB=$(abspath $<) \
	  PATHS_SPEF_SS=$(abspath $(PATHS_SPEF_SS)) PATHS_SPEF_FF=$(abspath $(PATHS_SPEF_FF)) \
	  PATHS_DIR=$(abspath $(REPORTS))/paths

# Hold buffers by stage and by the kind of load they reach
# HOLD_LAST names the last stage counted, the final one unless a tree trial
# is judged before routing.
HOLD_STAGE_NAMES = 4_1_cts 4_2_cts_shift 4_3_cts_capture 4_4_grt_shift 4_5_grt_capture 5_1_grt \
	5_4_eco_shift 5_5_eco_capture 5_6_eco_func 6_final
HOLD_LAST ?= 6_final
HOLD_STAGE_FILES = $(addprefix $(RESULTS)/,$(addsuffix .odb,$(shell echo '$(HOLD_STAGE_NAMES)' | sed 's/\(\b$(HOLD_LAST)\b\).*/\1/')))
hold-report: $(RESULTS)/$(HOLD_LAST).odb
	HOLD_STAGES="$(abspath $(HOLD_STAGE_FILES))" HOLD_ODB=$(abspath $<) HOLD_REPORT=$(abspath $(REPORTS))/hold_buffers.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/hold_buffers.tcl

# Hold slack drift from the tree stage to sign-off
# Each endpoint's hold slack at FF on the tree stage's placement estimate is
# set against the sign-off parasitics of the final database, by path class.
# HOLD_SLACK_MARGIN rests on it. The target reads only finished results, so it
# can be given the BUILD and SIGNOFF_OUT of an earlier run.
DRIFT_DIR ?= $(REPORTS)/hold_drift
DRIFT_SETTINGS = DRIFT_LIBS="$(call view_libs,FF)" DRIFT_DIR=$(abspath $(DRIFT_DIR)) DRIFT_MODES="shift func"
hold-drift:
	$(DRIFT_SETTINGS) DRIFT_STAGE=tree DRIFT_ODB=$(abspath $(RESULTS))/4_1_cts.odb DRIFT_PARASITICS=placement \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/hold_drift.tcl
	$(DRIFT_SETTINGS) DRIFT_STAGE=signoff DRIFT_ODB=$(abspath $(RESULTS))/6_final.odb \
	  DRIFT_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics/FF.spef \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/hold_drift.tcl
	python3 scripts/hold_drift.py --dir $(abspath $(DRIFT_DIR)) --out $(abspath $(DRIFT_DIR))/hold_drift.txt \
	  --facts shift=$(abspath $(SIGNOFF_OUT))/timing/shift/FF/sta.tsv func=$(abspath $(SIGNOFF_OUT))/timing/func/FF/sta.tsv

# Scan wire length of the chain list on a database, the final one unless
# SCAN_STAGE names another
SCAN_STAGE ?= 6_final
scan-wire: $(RESULTS)/$(SCAN_STAGE).odb
	SCAN_ODB=$(abspath $<) SCAN_CHAINS=$(abspath $(RESULTS))/scan_chains.tsv \
	  SCAN_REPORT=$(abspath $(REPORTS))/scan_wire_$(SCAN_STAGE).txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/scan_wire.tcl

# Tree-stage gate
# Worst setup and hold of each mode at each corner, and the host port slacks,
# on placement parasitics, to judge a tree trial before routing.
GATE_STAGE ?= 4_3_cts_capture
# With GATE_STAGE=6_final it reads the sign-off run's parasitics.
tree-gate: $(RESULTS)/$(GATE_STAGE).odb
	$(call stage,scripts/tree_gate.tcl,$(GATE_STAGE)_tree_gate) GATE_ODB=$(abspath $<) \
	  $(if $(filter 6_final,$(GATE_STAGE)),GATE_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
	  GATE_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/FF.spef)

# Checks
# CHECK_STAGE names the database that the checks read. The constraint check
# reads each mode in a session of its own.
CHECK_STAGE ?= 3_place
check-constraints: $(RESULTS)/$(CHECK_STAGE).odb
	$(call stage,scripts/check_constraints.tcl,$(CHECK_STAGE)_check_constraints) CHECK_ODB=$(abspath $<)
	$(foreach mode,shift capture,$(call stage,scripts/check_constraints.tcl,$(CHECK_STAGE)_check_constraints_$(mode)) \
	  CHECK_ODB=$(abspath $<) MODE_SDC=$(abspath flow/constraints/$(mode).sdc) &&) true

checks: check-constraints
	python3 scripts/check_vt_share.py $(REPORTS)/synth_stat.txt
	$(call stage,scripts/check_floorplan.tcl,$(CHECK_STAGE)_check_floorplan) CHECK_ODB=$(abspath $(RESULTS)/$(CHECK_STAGE).odb)

# Clock tree check
# The check reads the database after the clock trees unless CHECK_STAGE is
# given, and reads CHECK_SPEF_SLOW and CHECK_SPEF_FAST when they are given.
CLOCK_CHECK_STAGE = $(if $(filter command line environment,$(origin CHECK_STAGE)),$(CHECK_STAGE),4_cts)
check-clocks: $(RESULTS)/$(CLOCK_CHECK_STAGE).odb
	$(call stage,scripts/check_clock_tree.tcl,$(CLOCK_CHECK_STAGE)_check_clocks) CHECK_ODB=$(abspath $<) \
	  $(foreach corner,SLOW FAST,$(if $(CHECK_SPEF_$(corner)),CHECK_SPEF_$(corner)=$(abspath $(CHECK_SPEF_$(corner)))))

# Shift exclusion check
# Every D pin that shift.sdc cuts must sit on a scan flop whose SE is scan_en
# through buffers, timed from it in shift, with D and SI apart.
check-shift-exclusions: $(RESULTS)/$(CHECK_STAGE).odb
	$(call stage,scripts/check_shift_exclusions.tcl,$(CHECK_STAGE)_check_shift_exclusions) DB=$(abspath $<) \
	  SHIFT_SDC=$(abspath flow/constraints/shift.sdc)

# Own simulations
# The reset simulation reads the RTL; the scan shift simulation reads the final
# netlist and the chain list that stitching wrote.
reset-x:
	BUILD_DIR=$(BUILD)/reset_x sh tests/reset_x/run.sh

scan-shift: $(RESULTS)/6_final.odb
	sh scripts/scan_shift_sim.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.tsv $(BUILD)/scan_shift

scan-shift-cases:
	BUILD_DIR=$(BUILD)/scan_shift_cases sh tests/scan_shift/run.sh

# Unit simulations of the port lane, the statistics engine, the record FIFO
# and the time unit
unit-tests:
	BUILD_DIR=$(BUILD)/unit sh tests/unit/run.sh
	BUILD_DIR=$(BUILD)/record_fifo sh tests/record_fifo/run.sh
	BUILD_DIR=$(BUILD)/time_unit sh tests/time_unit/run.sh

# Power by group and unit
# The breakdown splits the sign-off run's instance powers on the final database.
# The estimate simulates the workload on an earlier database on placement parasitics.
POWER_STAGE ?= 4_cts
POWER_DIR = $(abspath $(REPORTS))/power
power-breakdown: $(RESULTS)/6_final.odb
	mkdir -p $(POWER_DIR)
	CONNECTIVITY_ODB=$(abspath $<) CONNECTIVITY_OUT=$(POWER_DIR)/connectivity.txt \
	  openroad -exit -no_init -no_splash -threads 4 scripts/power_connectivity.tcl
	python3 scripts/power_breakdown.py --connectivity $(POWER_DIR)/connectivity.txt \
	  --power $(SIGNOFF_OUT)/power/instances.tsv --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	  --limits signoff/anhinga_dsm.limits.toml --report $(SIGNOFF_OUT)/report.json \
	  --out $(POWER_DIR)/breakdown.txt

# Clock arrival at the port registers, one session for each corner, with the
# sign-off run's parasitics (integration notes, Clocks and resets)
# ARRIVAL_STAGE names another database, whose wires are then estimated from
# placement.
ARRIVAL_STAGE ?= 6_final
port-arrival: $(RESULTS)/$(ARRIVAL_STAGE).odb
	$(foreach corner,SS FF,ARRIVAL_LIBS="$(call view_libs,$(corner))" ARRIVAL_ODB=$(abspath $<) \
	  ARRIVAL_SPEF=$(if $(filter 6_final,$(ARRIVAL_STAGE)),$(abspath $(SIGNOFF_OUT)/parasitics/$(corner).spef)) \
	  ARRIVAL_SDC=flow/constraints/func.sdc PLATFORM_DIR=$(KIT_DIR) \
	  ARRIVAL_CORNER=$(corner) ARRIVAL_REPORT=$(abspath $(REPORTS))/port_arrival_$(if $(filter-out 6_final,$(ARRIVAL_STAGE)),$(ARRIVAL_STAGE)_)$(corner).txt \
	  openroad -exit -no_init -no_splash -threads 4 scripts/port_clock_arrival.tcl &&) true

# Before-and-after table of two runs' records in runs/
TABLE_BEFORE ?= release-2
TABLE_BEFORE_HOLD ?= route-4
release-table:
	test -n "$(TABLE_AFTER)" || { echo "release-table: give TABLE_AFTER, the run to compare"; exit 1; }
	python3 scripts/release_table.py compare --before $(TABLE_BEFORE) --before-hold $(TABLE_BEFORE_HOLD) \
	  --after $(TABLE_AFTER) --out runs/$(TABLE_AFTER)_against_$(TABLE_BEFORE).txt

power-estimate: $(RESULTS)/$(POWER_STAGE).odb
	FLOW_HOME=$(FLOW_HOME) POWER_REPORT=$(wildcard $(SIGNOFF_OUT)/report.json) \
	  scripts/power_estimate.sh $< $(POWER_DIR)/$(POWER_STAGE)

# Sign-off
# Rebuilds the level to GDS, runs the sign-off command on it, and then the
# project's own checks of what the command does not measure, and then writes
# the hand-off views and reads each back.
SIGNOFF_OUT ?= build/signoff/full
signoff: $(RESULTS)/6_final.gds
	$(call started,signoff_run) signoff run signoff/anhinga_dsm.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES); \
	  status=$$?; \
	  $(call started,own_checks) $(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final \
	    CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	  $(call started,views) $(MAKE) --no-print-directory views || status=1; \
	  date '+%s end' >> $(BUILD)/stage_times.log; \
	  python3 scripts/stage_times.py $(BUILD); \
	  exit $$status

own-checks: reset-x unit-tests scan-shift-cases scan-shift checks check-clocks check-shift-exclusions clock-ctrl clock-ctrl-netlist exceptions-table

# Clock controllers
# The netlist run takes the controllers as the final netlist has them, with
# delays written from the sign-off run's parasitics.
clock-ctrl:
	BUILD_DIR=$(BUILD)/clock_ctrl sh tests/clock_ctrl/run.sh

clock-ctrl-netlist: $(RESULTS)/6_final.odb
	FINAL_ODB=$(abspath $(RESULTS)/6_final.odb) FINAL_NETLIST=$(abspath $(RESULTS)/6_final.v) \
	  SPEF_SS=$(abspath $(SIGNOFF_OUT)/parasitics/SS.spef) SPEF_FF=$(abspath $(SIGNOFF_OUT)/parasitics/FF.spef) \
	  BUILD_DIR=$(BUILD)/clock_ctrl_netlist THREADS=$(NUM_CORES) sh tests/clock_ctrl/run_netlist.sh

exceptions-table:
	python3 scripts/exceptions_table.py --check

# Continuous integration
# CI builds in a folder of its own, kept between runs, and stops at global
# placement, ahead of timing repair. It places without the timing-driven
# passes, which only serve slack, so it judges the same floorplan, constraints
# and taps in about half the time. Its steps are listed in scripts/ci.sh.
CI_BUILD   ?= build/ci
CI_CORES   ?= 8
CI_SIDE_CORES ?= 6
CI_SIGNOFF ?= build/signoff
ci:
	@scripts/ci.sh $(CI_BUILD) $(CI_CORES) $(CI_SIGNOFF) $(CI_SIDE_CORES)

ci-place: $(RESULTS)/3_3_place_gp.odb
	$(call stage,scripts/check_constraints.tcl,3_3_check_constraints) CHECK_ODB=$(abspath $(RESULTS)/3_3_place_gp.odb)

# The checks read the database that ci-place left, and never rebuild it.
CI_CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
ci-checks:
	python3 scripts/check_vt_share.py $(REPORTS)/synth_stat.txt
	$(call stage,scripts/check_floorplan.tcl,3_3_check_floorplan) CHECK_ODB=$(abspath $(CI_CHECK_ODB)) CHECK_LEGALIZED=0

clean-flow:
	rm -rf $(BUILD)

# Hand-off views
# The abstract and the netlists come from one session, and each corner's max
# and min timing models and parasitics from a session of its own. The GDS is
# the flow's with the SRAM abstracts filled in. Each mode's constraints are
# evaluated on the routed database and written out by the tool, so that they
# read without this machine's files. Each view is then read back by another
# tool.
# VIEW_ODB and VIEW_GDS name the routed database and its GDS.
VIEWS    ?= $(BUILD)/views
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(RESULTS)/6_final.gds
VIEW_CORNERS := SS FF
view_corner_SS := slow
view_corner_FF := fast
VIEW_MODES := func shift capture
VIEW_SDC_FILES := $(addprefix $(VIEWS)/,$(addsuffix .sdc,$(VIEW_MODES)))
VIEW_CHECKS := gds lef netlist $(foreach corner,$(VIEW_CORNERS),spef_$(corner) ports_block_$(corner)) \
	$(addprefix sdc_,$(VIEW_MODES))

# The port read-back times the Liberty views in VIEW_MODEL_DIR and writes its
# reports into VIEW_PORTS, so that other models can be timed against the same
# block reports.
VIEW_MODEL_DIR ?= $(VIEWS)
VIEW_PORTS     ?= $(VIEWS)/checks
VIEW_PORT_CHECKS := $(addprefix $(VIEW_PORTS)/,$(addsuffix .log,$(addprefix ports_,$(VIEW_CORNERS)) ports))

KIT_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
PYTHON_EXE ?= python3
view_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

# Libraries of one corner as the flow reads them: $(call view_libs,SS)
view_libs = $(foreach vt,$(VTS),$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib

# The models may read a port at most this many ps better than the block does.
VIEW_TOLERANCE ?= 1

# Log a check and keep its log only when it passes: $(call view_check,COMMAND)
view_check = mkdir -p $(@D); { ( $(1) ) 2>&1; echo $$? > $@.status; } | tee $@.tmp; \
	status=$$(cat $@.status); rm -f $@.status; [ "$$status" = 0 ] && mv $@.tmp $@

.PHONY: views
views: $(VIEWS)/anhinga_dsm.gds $(VIEWS)/anhinga_dsm.lef $(VIEWS)/anhinga_dsm.v $(VIEWS)/anhinga_dsm.pg.v $(VIEW_SDC_FILES) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/anhinga_dsm_$(corner)_max.lib $(VIEWS)/anhinga_dsm_$(corner)_min.lib \
	  $(VIEWS)/anhinga_dsm_$(corner).spef) \
	$(addprefix $(VIEWS)/checks/,$(addsuffix .log,$(VIEW_CHECKS))) $(VIEW_PORT_CHECKS)

# Writers
$(VIEWS)/anhinga_dsm.gds: $(VIEW_GDS) scripts/views_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_gds.py --gds $< --top anhinga_dsm --out $@ \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lef $(SRAM_LEFS)

$(VIEWS)/anhinga_dsm.lef $(VIEWS)/anhinga_dsm.v $(VIEWS)/anhinga_dsm.pg.v &: $(VIEW_ODB) flow/views.tcl $(SEQ_LIBS)
	$(call stage,flow/views.tcl,6_views_abstract) VIEW_DIR=$(abspath $(VIEWS)) VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_CORNER=

$(VIEWS)/anhinga_dsm_%_max.lib $(VIEWS)/anhinga_dsm_%_min.lib $(VIEWS)/anhinga_dsm_%.spef &: $(VIEW_ODB) flow/views.tcl \
	  flow/views_model.tcl $(SDC_FILES) $(SEQ_LIBS)
	$(call stage,flow/views.tcl,6_views_$*) VIEW_DIR=$(abspath $(VIEWS)) VIEW_ODB=$(abspath $(VIEW_ODB)) \
	  VIEW_CORNER=$(view_corner_$*)

# The port delays count from reference registers that the flow's SDC picks on
# the routed clock trees, so the SS parasitics are read before it.
$(VIEW_SDC_FILES): $(VIEWS)/%.sdc: flow/constraints/%.sdc $(VIEW_ODB) $(VIEWS)/anhinga_dsm_SS.spef scripts/views_sdc.tcl \
	  $(SDC_FILES) $(SEQ_LIBS)
	VIEW_LIBS="$(call view_libs,SS)" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/anhinga_dsm_SS.spef VIEW_SDC=$< VIEW_OUT=$@ \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/views_sdc.tcl

$(VIEWS)/views_top.v: $(VIEWS)/anhinga_dsm.v scripts/views_top.py
	python3 scripts/views_top.py $< --block anhinga_dsm --out $@

# Read-backs
$(VIEWS)/checks/gds.log: $(VIEWS)/anhinga_dsm.gds scripts/views_check_gds.py
	$(call view_check,$(PYTHON_EXE) scripts/views_check_gds.py $< --top anhinga_dsm \
	  --side $(call view_setting,OUTLINE_SIDE) --notch $(call view_setting,OUTLINE_NOTCH))

$(VIEWS)/checks/lef.log: $(VIEWS)/anhinga_dsm.lef $(VIEWS)/views_top.v scripts/views_check_lef.tcl
	$(call view_check,VIEW_LEF=$< VIEW_TOP_V=$(VIEWS)/views_top.v VIEW_BLOCK=anhinga_dsm \
	  VIEW_SIDE=$(call view_setting,OUTLINE_SIDE) VIEW_NOTCH=$(call view_setting,OUTLINE_NOTCH) \
	  VIEW_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef VIEW_CELL_LEF=$(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  VIEW_SITE=asap7sc7p5t VIEW_TRACKS=$(KIT_DIR)/openRoad/make_tracks.tcl \
	  VIEW_MIN_LAYER=$(call view_setting,MIN_ROUTING_LAYER) VIEW_MAX_LAYER=$(call view_setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/views_check_lef.tcl)

$(VIEWS)/checks/netlist.log: $(VIEWS)/anhinga_dsm.v $(VIEWS)/anhinga_dsm.pg.v scripts/views_check_netlist.sh $(SEQ_LIBS)
	$(call view_check,sh scripts/views_check_netlist.sh anhinga_dsm $(VIEWS)/anhinga_dsm.v $(VIEWS)/anhinga_dsm.pg.v $(call view_libs,SS))

$(VIEWS)/checks/spef_%.log: $(VIEWS)/anhinga_dsm_%.spef $(VIEWS)/anhinga_dsm.v scripts/views_check_spef.tcl $(SEQ_LIBS)
	$(call view_check,VIEW_LIBS="$(call view_libs,$*)" VIEW_NETLIST=$(VIEWS)/anhinga_dsm.v VIEW_BLOCK=anhinga_dsm \
	  VIEW_SPEF_FILES=$< sta -no_splash -threads $(NUM_CORES) -exit scripts/views_check_spef.tcl)

# Each mode's view against the flow's constraints, on the same parasitics: the
# flow's SDC in openroad on the routed database, as the flow reads it, and the
# view in sta on the netlist view, as a user reads it.
view_sdc_inputs = VIEW_LIBS="$(call view_libs,SS)" VIEW_NETLIST=$(VIEWS)/anhinga_dsm.v VIEW_BLOCK=anhinga_dsm \
	  VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/anhinga_dsm_SS.spef

$(VIEWS)/checks/sdc_%.log: $(VIEWS)/%.sdc $(VIEWS)/anhinga_dsm.v $(VIEW_ODB) $(VIEWS)/anhinga_dsm_SS.spef \
	  scripts/views_check_sdc.tcl $(SDC_FILES) $(SEQ_LIBS)
	$(call view_check,VIEW_ROLE=flow VIEW_SDC=flow/constraints/$*.sdc VIEW_REPORT=$(VIEWS)/checks/sdc_flow_$*.txt $(view_sdc_inputs) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/views_check_sdc.tcl && \
	  VIEW_ROLE=view VIEW_SDC=$< VIEW_FLOW_REPORT=$(VIEWS)/checks/sdc_flow_$*.txt $(view_sdc_inputs) \
	  sta -no_splash -threads $(NUM_CORES) -exit scripts/views_check_sdc.tcl)

# Port timing of each model against the block
# The block is timed on the final database, and the model in a test top that
# reads the max and the min library of the corner.
$(VIEWS)/checks/ports_block_%.log: $(VIEW_ODB) $(VIEWS)/anhinga_dsm_%.spef scripts/views_port_timing.tcl $(SDC_FILES) \
	  $(SEQ_LIBS)
	$(call view_check,VIEW_ROLE=block VIEW_CORNER_NAME=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_ODB=$(VIEW_ODB) \
	  VIEW_SPEF=$(VIEWS)/anhinga_dsm_$*.spef VIEW_SDC=flow/constraints/func.sdc VIEW_REPORT=$(VIEWS)/checks/ports_block_$*.tsv \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/views_port_timing.tcl)

$(VIEW_PORTS)/ports_%.log: $(VIEW_MODEL_DIR)/anhinga_dsm_%_max.lib $(VIEW_MODEL_DIR)/anhinga_dsm_%_min.lib \
	  $(VIEWS)/views_top.v $(VIEWS)/checks/ports_block_%.log scripts/views_port_timing.tcl
	$(call view_check,VIEW_ROLE=model VIEW_CORNER_NAME=$* VIEW_MAX_LIB=$(VIEW_MODEL_DIR)/anhinga_dsm_$*_max.lib \
	  VIEW_MIN_LIB=$(VIEW_MODEL_DIR)/anhinga_dsm_$*_min.lib VIEW_TOP_V=$(VIEWS)/views_top.v \
	  VIEW_BLOCK_REPORT=$(VIEWS)/checks/ports_block_$*.tsv VIEW_REPORT=$(VIEW_PORTS)/ports_model_$*.tsv \
	  sta -no_splash -exit scripts/views_port_timing.tcl)

$(VIEW_PORTS)/ports.log: $(foreach corner,$(VIEW_CORNERS),$(VIEW_PORTS)/ports_$(corner).log) scripts/views_compare.py
	$(call view_check,python3 scripts/views_compare.py --tolerance $(VIEW_TOLERANCE) --out $(VIEW_PORTS)/ports.md \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/checks/ports_block_$(corner).tsv \
	  $(VIEW_PORTS)/ports_model_$(corner).tsv))
