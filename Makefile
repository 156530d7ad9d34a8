# Mossbunker-MLSD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
# Placement moves with the thread count, so each level's flow runs at a count of
# its own, which the recorded runs used.
PARTITION_THREADS ?= 5
TOP_THREADS ?= 4
BUILD ?= build
RTL_ROOT ?= .

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys

PARTITION := mlsd_partition
TOP := mlsd
TECH_DIR := $(BUILD)/tech
TECH := $(TECH_DIR)/cells.tcl
SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# RTL files as listed for each level
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(sys.argv[2] + "/" + p))))' designs/$(1).json $(RTL_ROOT))
PARTITION_RTL := $(call design_files,$(PARTITION))
TOP_RTL := $(call design_files,$(TOP))

FLOW_COMMON := flow/kit.tcl flow/settings.tcl flow/common.tcl flow/wire_rc.tcl $(TECH)
stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS)

P := $(BUILD)/$(PARTITION)
T := $(BUILD)/$(TOP)

.PHONY: all tech check-tech check-tech-bad refit-wire-rc \
  partition partition-synth partition-floorplan partition-global partition-place partition-views \
  top top-synth top-floorplan top-place top-views ci-partition check-layout check-layout-bad fit-wire-rc clean-flow \
  handoff partition-handoff top-handoff

all: partition top

# technology set-up
tech: $(TECH)

$(TECH): flow/tech.tcl flow/kit.tcl
	@mkdir -p $(TECH_DIR)
	TECH_DIR=$(TECH_DIR) $(OPENROAD) flow/tech.tcl -log $(TECH_DIR)/tech.log
	python3 scripts/check_tech_lists.py $@ $(SLOW_LIB)

check-tech: $(TECH)
	python3 scripts/check_tech_lists.py $(TECH) $(SLOW_LIB)

# The check must refuse a list with a barred clock buffer and a delay cell on clock nets.
check-tech-bad: $(TECH)
	sed 's/^set clock_cells {/set clock_cells {sg13g2_buf_1 sg13g2_dlygate4sd3_1 /' $(TECH) > $(TECH_DIR)/cells_bad.tcl
	! python3 scripts/check_tech_lists.py $(TECH_DIR)/cells_bad.tcl $(SLOW_LIB)
	@echo "check-tech-bad: the bad list was refused as it should be"

# synthesis
$(P)/synth/$(PARTITION).v: flow/synth.tcl flow/abc.script flow/kit.tcl $(TECH) $(PARTITION_RTL)
	@mkdir -p $(P)/synth
	$(call stage_env,$(PARTITION)) SYNTH_DIR=$(P)/synth BLACKBOX_MODULES= RTL_FILES="$(PARTITION_RTL)" \
	  $(YOSYS) -c flow/synth.tcl -l $(P)/synth/synth.log > /dev/null
	@cat $(P)/synth/synth_report.txt

$(T)/synth/$(TOP).v: flow/synth.tcl flow/abc.script flow/kit.tcl $(TECH) $(TOP_RTL)
	@mkdir -p $(T)/synth
	$(call stage_env,$(TOP)) SYNTH_DIR=$(T)/synth BLACKBOX_MODULES=$(PARTITION) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -c flow/synth.tcl -l $(T)/synth/synth.log > /dev/null
	@cat $(T)/synth/synth_report.txt

# partition: floorplan, global placement, placement and views
PARTITION_ENV = $(call stage_env,$(PARTITION)) THREADS=$(PARTITION_THREADS) SDC=constraints/$(PARTITION)_func.sdc

$(P)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(P)/synth/$(PARTITION).v $(T)/synth/$(TOP).v constraints/$(PARTITION)_func.sdc
	$(PARTITION_ENV) NETLIST=$(P)/synth/$(PARTITION).v $(OPENROAD) flow/floorplan.tcl -log $(P)/floorplan.log

$(P)/global.odb: flow/global_place.tcl $(FLOW_COMMON) $(P)/floorplan.odb
	$(PARTITION_ENV) $(OPENROAD) flow/global_place.tcl -log $(P)/global.log

$(P)/placed.odb: flow/place.tcl $(FLOW_COMMON) $(P)/global.odb
	$(PARTITION_ENV) $(OPENROAD) flow/place.tcl -log $(P)/place.log

# One session for each corner, so that no view borrows another corner's delays.
$(P)/views/$(PARTITION)_%.lib: flow/views.tcl $(P)/final.odb
	$(PARTITION_ENV) CORNER=$* $(OPENROAD) flow/views.tcl -log $(P)/views_$*.log

$(P)/views/$(PARTITION).lef: $(P)/views/$(PARTITION)_slow.lib

# Early views from the clock tree's database, on which the top is placed and routed
# while the partition routes.
$(P)/early_views/$(PARTITION)_%.lib: flow/views.tcl $(P)/cts.odb
	$(PARTITION_ENV) CORNER=$* VIEW_SOURCE=cts $(OPENROAD) flow/views.tcl -log $(P)/early_views_$*.log

$(P)/early_views/$(PARTITION).lef: $(P)/early_views/$(PARTITION)_slow.lib

partition-synth: $(P)/synth/$(PARTITION).v
partition-floorplan: $(P)/floorplan.odb
partition-global: $(P)/global.odb
partition-place: $(P)/placed.odb
partition-views: $(foreach corner,slow typ fast,$(P)/views/$(PARTITION)_$(corner).lib)
partition: partition-views

# The CI run stops after the partition's global placement.
ci-partition: partition-global

# top: floorplan, placement, clock tree and routing around the four partitions, on
# the partition's final views, which sign-off reads. PARTITION_VIEW_DIR=early_views
# builds the top on the clock-tree stage's views while the partition routes, for
# trials only, because their antenna values and obstructions differ from the final.
PARTITION_VIEW_DIR ?= views
PARTITION_VIEWS := $(foreach view,$(PARTITION).lef $(PARTITION)_slow.lib $(PARTITION)_typ.lib $(PARTITION)_fast.lib,$(P)/$(PARTITION_VIEW_DIR)/$(view))
TOP_ENV = $(call stage_env,$(TOP)) THREADS=$(TOP_THREADS) SDC=constraints/$(TOP)_func.sdc \
  PARTITION_LEF=$(P)/$(PARTITION_VIEW_DIR)/$(PARTITION).lef PARTITION_LIB=$(P)/$(PARTITION_VIEW_DIR)/$(PARTITION)_slow.lib

# Checksums of the partition's views that the top is built on, which partition-match
# holds to the partition's own
$(T)/partition_views.sha256: $(PARTITION_VIEWS)
	@mkdir -p $(@D)
	sha256sum $^ > $@

$(T)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(T)/synth/$(TOP).v $(P)/synth/$(PARTITION).v $(PARTITION_VIEWS) \
  $(T)/partition_views.sha256 constraints/$(TOP)_func.sdc
	$(TOP_ENV) NETLIST=$(T)/synth/$(TOP).v $(OPENROAD) flow/floorplan.tcl -log $(T)/floorplan.log

$(T)/global.odb: flow/global_place.tcl $(FLOW_COMMON) $(T)/floorplan.odb
	$(TOP_ENV) $(OPENROAD) flow/global_place.tcl -log $(T)/global.log

$(T)/placed.odb: flow/place.tcl $(FLOW_COMMON) $(T)/global.odb
	$(TOP_ENV) $(OPENROAD) flow/place.tcl -log $(T)/place.log

top-synth: $(T)/synth/$(TOP).v
top-floorplan: $(T)/floorplan.odb
top-place: $(T)/placed.odb
top: top-place

# clock tree, routing and finish, partition first, then the top on its routed views
BACKEND_STAGES := cts grouted drouted routed eco eco2 final
ROUTE_THREADS ?= 10
.PHONY: $(foreach stage,$(BACKEND_STAGES),partition-$(stage) top-$(stage)) clock-report clock-report-bad
CLOCK_REPORT = $(call stage_env,$(1)) ODB=$(2) SDC=constraints/$(1)_func.sdc $(if $(filter $(TOP),$(1)),PARTITION_LIB=$(P)/views/$(PARTITION)_slow.lib) \
  $(OPENROAD) scripts/clock_report.tcl

$(P)/cts.odb: flow/cts.tcl $(FLOW_COMMON) $(P)/placed.odb
	$(PARTITION_ENV) $(OPENROAD) flow/cts.tcl -log $(P)/cts.log

$(P)/grouted.odb: flow/global_route.tcl flow/wire_rc_$(PARTITION).tcl $(FLOW_COMMON) $(P)/cts.odb
	$(PARTITION_ENV) $(OPENROAD) flow/global_route.tcl -log $(P)/grouted.log

$(P)/drouted.odb: flow/droute.tcl $(FLOW_COMMON) $(P)/grouted.odb
	$(PARTITION_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute.tcl -log $(P)/drouted.log

$(P)/routed.odb: flow/route.tcl $(FLOW_COMMON) $(P)/drouted.odb
	$(PARTITION_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl -log $(P)/routed.log

$(P)/routed.spef: flow/extract.tcl $(FLOW_COMMON) $(P)/routed.odb
	$(PARTITION_ENV) $(OPENROAD) flow/extract.tcl -log $(P)/extract.log

$(P)/eco.odb: flow/eco.tcl flow/wire_rc_$(PARTITION).tcl $(FLOW_COMMON) $(P)/routed.odb $(P)/routed.spef
	$(PARTITION_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl -log $(P)/eco.log

$(P)/eco.spef: flow/extract.tcl $(FLOW_COMMON) $(P)/eco.odb
	$(PARTITION_ENV) EXTRACT_FROM=eco $(OPENROAD) flow/extract.tcl -log $(P)/extract_eco.log

$(P)/eco2.odb: flow/eco.tcl flow/wire_rc_$(PARTITION).tcl $(FLOW_COMMON) $(P)/eco.odb $(P)/eco.spef
	$(PARTITION_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ECO_FROM=eco ECO_TO=eco2 $(OPENROAD) flow/eco.tcl -log $(P)/eco2.log

# The partition's final database comes from the second ECO round, which repairs on
# the first round's extracted wires, and the top's from a third round on the second
# round's, because the top's second round adds buffers whose routes time worse than
# its estimate. FINAL_FROM=routed builds both from the antenna stage's database
# instead, for a sign-off run ahead of the ECO.
PARTITION_FINAL_FROM := $(or $(FINAL_FROM),eco2)
TOP_FINAL_FROM := $(or $(FINAL_FROM),eco3)

$(P)/final.odb: flow/finish.tcl $(FLOW_COMMON) $(P)/$(PARTITION_FINAL_FROM).odb
	$(PARTITION_ENV) FINAL_FROM=$(PARTITION_FINAL_FROM) $(OPENROAD) flow/finish.tcl -log $(P)/final.log

$(T)/cts.odb: flow/cts.tcl $(FLOW_COMMON) $(T)/placed.odb $(PARTITION_VIEWS)
	$(TOP_ENV) $(OPENROAD) flow/cts.tcl -log $(T)/cts.log

$(T)/grouted.odb: flow/global_route.tcl flow/wire_rc_$(TOP).tcl $(FLOW_COMMON) $(T)/cts.odb
	$(TOP_ENV) $(OPENROAD) flow/global_route.tcl -log $(T)/grouted.log

$(T)/drouted.odb: flow/droute.tcl $(FLOW_COMMON) $(T)/grouted.odb
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/droute.tcl -log $(T)/drouted.log

$(T)/routed.odb: flow/route.tcl $(FLOW_COMMON) $(T)/drouted.odb
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl -log $(T)/routed.log

$(T)/routed.spef: flow/extract.tcl $(FLOW_COMMON) $(T)/routed.odb
	$(TOP_ENV) $(OPENROAD) flow/extract.tcl -log $(T)/extract.log

$(T)/eco.odb: flow/eco.tcl flow/wire_rc_$(TOP).tcl $(FLOW_COMMON) $(T)/routed.odb $(T)/routed.spef
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl -log $(T)/eco.log

$(T)/eco.spef: flow/extract.tcl $(FLOW_COMMON) $(T)/eco.odb
	$(TOP_ENV) EXTRACT_FROM=eco $(OPENROAD) flow/extract.tcl -log $(T)/extract_eco.log

$(T)/eco2.odb: flow/eco.tcl flow/wire_rc_$(TOP).tcl $(FLOW_COMMON) $(T)/eco.odb $(T)/eco.spef
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ECO_FROM=eco ECO_TO=eco2 $(OPENROAD) flow/eco.tcl -log $(T)/eco2.log

$(T)/eco2.spef: flow/extract.tcl $(FLOW_COMMON) $(T)/eco2.odb
	$(TOP_ENV) EXTRACT_FROM=eco2 $(OPENROAD) flow/extract.tcl -log $(T)/extract_eco2.log

$(T)/eco3.odb: flow/eco.tcl flow/wire_rc_$(TOP).tcl $(FLOW_COMMON) $(T)/eco2.odb $(T)/eco2.spef
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ECO_FROM=eco2 ECO_TO=eco3 $(OPENROAD) flow/eco.tcl -log $(T)/eco3.log

$(T)/final.odb: flow/finish.tcl $(FLOW_COMMON) $(T)/$(TOP_FINAL_FROM).odb $(P)/final.odb
	$(TOP_ENV) FINAL_FROM=$(TOP_FINAL_FROM) $(OPENROAD) flow/finish.tcl -log $(T)/final.log

$(foreach stage,$(BACKEND_STAGES),$(eval partition-$(stage): $(P)/$(stage).odb))
$(foreach stage,$(BACKEND_STAGES),$(eval top-$(stage): $(T)/$(stage).odb))
.PHONY: top-eco3
top-eco3: $(T)/eco3.odb

# The top's views, one session for each corner like the partition's, on the
# partition's views of the same corner.
$(T)/views/$(TOP)_%.lib: flow/views.tcl $(T)/final.odb $(PARTITION_VIEWS)
	$(TOP_ENV) CORNER=$* $(OPENROAD) flow/views.tcl -log $(T)/views_$*.log

$(T)/views/$(TOP).lef: $(T)/views/$(TOP)_slow.lib

top-views: $(foreach corner,slow typ fast,$(T)/views/$(TOP)_$(corner).lib)

# Hand-off of both levels: stream, netlist, abstract, and the timing views,
# parasitics and constraints of every corner and mode, with their checksums. Each
# SDC is written with every value resolved, then read again in a clean sta session
# on the hand-off netlist and parasitics, which must give the working SDC's worst
# slacks.
STA := sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_files = $(addprefix $(BUILD)/$(1)/handoff/,$(1).gds $(1).v $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

$(P)/handoff/$(PARTITION).gds $(P)/handoff/$(PARTITION).v: $(P)/handoff/$(PARTITION).%: $(P)/final.odb
	@mkdir -p $(@D)
	cp $(P)/final.$* $@

$(P)/handoff/$(PARTITION)_%.spef: $(P)/final.odb
	@mkdir -p $(@D)
	cp $(P)/final_$*.spef $@

$(P)/handoff/$(PARTITION).lef: $(P)/views/$(PARTITION).lef
	@mkdir -p $(@D)
	cp $< $@

$(P)/handoff/$(PARTITION)_%.lib: $(P)/views/$(PARTITION)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(P)/handoff/$(PARTITION)_%.sdc: flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(FLOW_COMMON) constraints/$(PARTITION)_%.sdc \
  $(P)/final.odb $(P)/handoff/$(PARTITION).v $(foreach corner,$(HANDOFF_CORNERS),$(P)/handoff/$(PARTITION)_$(corner).spef)
	$(PARTITION_ENV) MODE=$* $(OPENROAD) flow/handoff_sdc.tcl -log $(P)/handoff_$*.log
	$(PARTITION_ENV) MODE=$* $(STA) scripts/check_handoff_sdc.tcl | tee $(P)/handoff_check_$*.log

$(T)/handoff/$(TOP).gds $(T)/handoff/$(TOP).v: $(T)/handoff/$(TOP).%: $(T)/final.odb
	@mkdir -p $(@D)
	cp $(T)/final.$* $@

$(T)/handoff/$(TOP)_%.spef: $(T)/final.odb
	@mkdir -p $(@D)
	cp $(T)/final_$*.spef $@

$(T)/handoff/$(TOP).lef: $(T)/views/$(TOP).lef
	@mkdir -p $(@D)
	cp $< $@

$(T)/handoff/$(TOP)_%.lib: $(T)/views/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(T)/handoff/$(TOP)_%.sdc: flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(FLOW_COMMON) constraints/$(TOP)_%.sdc \
  $(T)/final.odb $(PARTITION_VIEWS) $(T)/handoff/$(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(T)/handoff/$(TOP)_$(corner).spef)
	$(TOP_ENV) MODE=$* $(OPENROAD) flow/handoff_sdc.tcl -log $(T)/handoff_$*.log
	$(TOP_ENV) MODE=$* $(STA) scripts/check_handoff_sdc.tcl | tee $(T)/handoff_check_$*.log

$(P)/handoff/SHA256SUMS: $(call handoff_files,$(PARTITION))
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

$(T)/handoff/SHA256SUMS: $(call handoff_files,$(TOP))
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

partition-handoff: $(P)/handoff/SHA256SUMS
top-handoff: $(T)/handoff/SHA256SUMS
handoff: partition-handoff top-handoff

# clock figures of both routed levels against the specification's limits
clock-report: $(P)/final.odb $(T)/final.odb
	status=0; \
	$(call CLOCK_REPORT,$(PARTITION),$(P)/final.odb) || status=1; \
	$(call CLOCK_REPORT,$(TOP),$(T)/final.odb) || status=1; \
	exit $$status

# The report must fail a partition held to an insertion limit below its own.
clock-report-bad: $(P)/final.odb
	! INSERTION_LIMIT=0.5 $(call CLOCK_REPORT,$(PARTITION),$(P)/final.odb)
	@echo "clock-report-bad: the lowered limit was refused as it should be"

# Feed points of each level at the chip grid's crossings with its TopMetal1 straps,
# written into signoff/ for the IR drop analysis. Rerun when a floorplan changes.
.PHONY: power-sources
power-sources: $(P)/final.odb $(T)/final.odb
	for level in $(PARTITION) $(TOP); do \
	  LEVEL=$$level TOP_ODB=$(T)/final.odb PARTITION_ODB=$(P)/final.odb OUT_DIR=signoff \
	    $(OPENROAD) scripts/power_sources.tcl || exit 1; \
	done

# floorplan and scan targets on the placed layouts
check_layout = $(call stage_env,$(1)) ODB=$(2) SYNTH_DIR=$(BUILD)/$(1)/synth $(OPENROAD) scripts/check_layout.tcl

check-layout: $(P)/placed.odb $(T)/placed.odb
	status=0; \
	$(call check_layout,$(PARTITION),$(P)/placed.odb) || status=1; \
	$(call check_layout,$(TOP),$(T)/placed.odb) || status=1; \
	exit $$status

# The check must refuse a partition whose tap memory is flipped, one pin moved north
# and its scan flops stitched in x order, and name each of the three.
check-layout-bad: $(P)/placed.odb
	$(call stage_env,$(PARTITION)) ODB=$(P)/placed.odb BAD_ODB=$(P)/placed_bad.odb $(OPENROAD) scripts/make_bad_layout.tcl
	! $(call check_layout,$(PARTITION),$(P)/placed_bad.odb) > $(P)/placed_bad.txt
	cat $(P)/placed_bad.txt
	grep -q '^FAIL.*u_tap_memory' $(P)/placed_bad.txt
	grep -q 'pin obs_valid is not on the south edge' $(P)/placed_bad.txt
	grep -q '^FAIL.*scan links' $(P)/placed_bad.txt
	@echo "check-layout-bad: the bad layout was refused as it should be"

# Per-layer wire parasitics, fitted on a routed test block (one lane of the partition,
# routed with the flow's layer adjustments). The fit is written into the build folder
# for comparison with the partition's values.
RC_DIR = $(BUILD)/rc
FIT_DIR := $(BUILD)/flow/fit
FIT_BLOCK := mlsd_partition_lane
fit-wire-rc: $(TECH)
	@mkdir -p $(FIT_DIR)
	$(YOSYS) -q -l $(FIT_DIR)/synth.log -p "read_liberty -lib $(SLOW_LIB); \
	  read_slang -D SYNTHESIS --ignore-assertions --top $(FIT_BLOCK) $(PARTITION_RTL); \
	  synth -top $(FIT_BLOCK) -flatten; dfflibmap -liberty $(SLOW_LIB); abc -liberty $(SLOW_LIB) -D 7000; \
	  opt_clean -purge; splitnets; write_verilog -noattr $(FIT_DIR)/block.v"
	FIT_DIR=$(FIT_DIR) BLOCK=$(FIT_BLOCK) THREADS=$(THREADS) $(OPENROAD) scripts/fit_wire_rc.tcl -log $(FIT_DIR)/fit.log
	ODB=$(FIT_DIR)/routed.odb NAME=fit OUT_DIR=$(FIT_DIR) THREADS=$(THREADS) $(OPENROAD) scripts/correlate_rc.tcl -log $(FIT_DIR)/correlate.log
	python3 scripts/fit_wire_rc.py $(FIT_DIR)/fit_extracted.csv \
	  --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	  --source "make fit-wire-rc on $(FIT_BLOCK), run in $(FIT_DIR)" --write $(FIT_DIR)/wire_rc.tcl
	diff flow/wire_rc_$(PARTITION).tcl $(FIT_DIR)/wire_rc.tcl || true

# Extract each level's final layout with the kit's rules and compare the level's
# per-layer wire values (flow/wire_rc_LEVEL.tcl), and the Steiner estimate taken from
# them for each estimate layer, with it, on every routed net over 100 um.
$(RC_DIR)/%_extracted.csv: $(BUILD)/%/final.odb scripts/correlate_rc.tcl flow/wire_rc.tcl flow/settings.tcl flow/wire_rc_%.tcl
	@mkdir -p $(RC_DIR)
	ODB=$< NAME=$* WIRE_RC=flow/wire_rc_$*.tcl OUT_DIR=$(RC_DIR) THREADS=$(THREADS) $(OPENROAD) scripts/correlate_rc.tcl -log $(RC_DIR)/$*.log

RC_SUMS := $(RC_DIR)/$(PARTITION)_extracted.csv $(RC_DIR)/$(TOP)_extracted.csv

correlate-rc: $(RC_SUMS)
	status=0; \
	for design in $(PARTITION) $(TOP); do \
	  python3 scripts/correlate_rc.py $(RC_DIR)/$${design}_extracted.csv $(RC_DIR)/$${design}_assumed.csv \
	    $(RC_DIR)/$${design}_estimate.csv \
	    --label "($(BUILD)/$$design/final.odb)" --out $(RC_DIR)/$${design}_correlation.txt || status=1; \
	done; \
	exit $$status

# Fit each level's wire values to its own extracted final layout. The partition's
# dense lane band loads Metal4 more and the top's long runs load Metal5 more, so one
# set of values cannot stay within 10% of both levels.
refit-wire-rc: $(RC_SUMS)
	for design in $(PARTITION) $(TOP); do \
	  python3 scripts/fit_wire_rc.py $(RC_DIR)/$${design}_extracted.csv \
	    --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    --source "make refit-wire-rc on $(BUILD)/$$design/final.odb" --write flow/wire_rc_$$design.tcl || exit 1; \
	done

# The comparison must refuse a wire file with Metal3's capacitance 30% low, a Steiner
# estimate 30% low in capacitance, one at 11 times the layers' resistance (as the
# partition's once was), and a missing, empty or unreadable table. Each case must fail
# and name what it broke.
RC_GOOD = $(RC_DIR)/$(PARTITION)_extracted.csv $(RC_DIR)/$(PARTITION)_assumed.csv $(RC_DIR)/$(PARTITION)_estimate.csv
RC_ESTIMATE_FAILS = $$(tail -n +2 $(RC_DIR)/$(PARTITION)_estimate.csv | cut -d, -f1 | sed 's/$$/ estimate/' | paste -sd, | sed 's/,/, /g')
refuse_rc = python3 scripts/correlate_rc.py $(1) > $(RC_DIR)/bad_$(2).txt; status=$$?; tail -n 1 $(RC_DIR)/bad_$(2).txt; \
  test $$status -eq 1 || { echo "correlate-rc-bad: $(2) was not refused"; exit 1; }; \
  grep -Eq "^FAIL: (.*, )?$(3)(,| outside|: )" $(RC_DIR)/bad_$(2).txt || { echo "correlate-rc-bad: $(2) failed for another reason"; exit 1; }
correlate-rc-bad: $(RC_DIR)/$(PARTITION)_extracted.csv
	awk '/^  Metal3 /{$$NF = $$NF * 0.7; $$0 = "  " $$0} {print}' flow/wire_rc_$(PARTITION).tcl > $(RC_DIR)/wire_rc_bad.tcl
	ASSUMED_ONLY=1 WIRE_RC=$(RC_DIR)/wire_rc_bad.tcl ODB=$(P)/final.odb NAME=bad OUT_DIR=$(RC_DIR) \
	  $(OPENROAD) scripts/correlate_rc.tcl -log $(RC_DIR)/bad.log
	$(call refuse_rc,$(RC_DIR)/$(PARTITION)_extracted.csv $(RC_DIR)/bad_assumed.csv $(RC_DIR)/$(PARTITION)_estimate.csv,wire,Metal3)
	awk -F, -v OFS=, 'NR > 1 {$$4 = $$4 * 0.7} {print}' $(RC_DIR)/$(PARTITION)_estimate.csv > $(RC_DIR)/estimate_low_c.csv
	$(call refuse_rc,$(wordlist 1,2,$(RC_GOOD)) $(RC_DIR)/estimate_low_c.csv,estimate_low_c,$(RC_ESTIMATE_FAILS))
	awk -F, -v OFS=, 'NR > 1 {$$3 = $$3 * 11} {print}' $(RC_DIR)/$(PARTITION)_estimate.csv > $(RC_DIR)/estimate_high_r.csv
	$(call refuse_rc,$(wordlist 1,2,$(RC_GOOD)) $(RC_DIR)/estimate_high_r.csv,estimate_high_r,$(RC_ESTIMATE_FAILS))
	rm -f $(RC_DIR)/estimate_missing.csv
	$(call refuse_rc,$(wordlist 1,2,$(RC_GOOD)) $(RC_DIR)/estimate_missing.csv,missing,cannot read)
	head -n 1 $(RC_DIR)/$(PARTITION)_estimate.csv > $(RC_DIR)/estimate_empty.csv
	$(call refuse_rc,$(wordlist 1,2,$(RC_GOOD)) $(RC_DIR)/estimate_empty.csv,empty,empty table)
	sed '2s/,[^,]*$$/,n\/a/' $(RC_DIR)/$(PARTITION)_extracted.csv > $(RC_DIR)/extracted_unparsed.csv
	$(call refuse_rc,$(RC_DIR)/extracted_unparsed.csv $(wordlist 2,3,$(RC_GOOD)),unparsed,unparsed row)
	@echo "correlate-rc-bad: every bad case was refused as it should be"

# Setup margin of each stage against the extracted final layout, at the slow corner.
# Placement and the clock tree are timed on the flow's Steiner estimate, and global
# route on the level's per-layer wire values, as the flow times them.
MARGIN_DIR = $(BUILD)/margin
margin_stage = $(2) STAGE=$(3) ODB=$(BUILD)/$(1)/$(3).odb SPEF=$(RC_DIR)/$(1)_slow.spef \
  WIRE_RC=$(if $(filter grouted,$(3)),flow/wire_rc_$(1).tcl) \
  OUT=$(MARGIN_DIR)/$(1)_$(3).tsv $(OPENROAD) scripts/margin_table.tcl -log $(MARGIN_DIR)/$(1)_$(3).log
margin_level = $(foreach stage,placed cts grouted final,$(call margin_stage,$(1),$(2),$(stage)) && ) \
  python3 scripts/margin_table.py $(MARGIN_DIR)/$(1)_final.tsv \
  $(foreach stage,placed cts grouted,$(stage)=$(MARGIN_DIR)/$(1)_$(stage).tsv) \
  --label "($(BUILD)/$(1))" --out $(MARGIN_DIR)/$(1).txt

margin-table: $(RC_SUMS)
	@mkdir -p $(MARGIN_DIR)
	$(call margin_level,$(PARTITION),$(PARTITION_ENV))
	$(call margin_level,$(TOP),$(TOP_ENV))

# Flat timing of the top with the partition's netlist in all four places, in sta. It
# fails on a negative worst slack of any mode, corner and check, and on any driver
# left without parasitics.
FLAT_TIMING = TOP_DIR=$(RC_DIR) PARTITION_DIR=$(RC_DIR) THREADS=$(THREADS) \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
flat-timing: $(RC_SUMS)
	env -u FLAT_SESSIONS -u SDC_DIR -u PARTITION_SPEF_INSTANCES OUT_DIR=$(BUILD)/flat $(FLAT_TIMING)

# The check must refuse the top with u_partition_3's parasitics left out, and with a
# clk period of 2 ns. Both run the functional mode at the slow corner only.
FLAT_BAD = $(BUILD)/flat_bad
flat-timing-bad: $(RC_SUMS)
	rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)/sdc
	! FLAT_SESSIONS=func/slow PARTITION_SPEF_INSTANCES="u_partition_0 u_partition_1 u_partition_2" \
	  OUT_DIR=$(FLAT_BAD)/unannotated $(FLAT_TIMING)
	grep -Eq '^FAIL: func slow [1-9][0-9]* unannotated drivers' $(FLAT_BAD)/unannotated/flat_timing.txt || \
	  { echo "flat-timing-bad: the unannotated case failed for another reason"; exit 1; }
	sed -E 's/^(create_clock -name clk -period )[0-9.]+ /\12.0 /' constraints/mlsd_func.sdc > $(FLAT_BAD)/sdc/mlsd_func.sdc
	grep -q '^create_clock -name clk -period 2.0 ' $(FLAT_BAD)/sdc/mlsd_func.sdc
	! FLAT_SESSIONS=func/slow SDC_DIR=$(FLAT_BAD)/sdc OUT_DIR=$(FLAT_BAD)/short_period $(FLAT_TIMING)
	grep -Eq '^FAIL: func slow setup slack -' $(FLAT_BAD)/short_period/flat_timing.txt || \
	  { echo "flat-timing-bad: the short period failed for another reason"; exit 1; }
	@echo "flat-timing-bad: the unannotated partition and the short clk period were refused as they should be"

.PHONY: correlate-rc correlate-rc-bad margin-table flat-timing flat-timing-bad

# Antennas on each level's stream, with the gates inside SRAMs and, at the top,
# inside the partitions, which the router's check does not see.
ANTENNA_DIR = $(BUILD)/antennas
antenna-gds-$(PARTITION): $(P)/final.odb
	THREADS=$(THREADS) scripts/check_antennas_gds.sh $(P)/final.gds $(PARTITION) $(ANTENNA_DIR)/$(PARTITION) $<

antenna-gds-$(TOP): $(T)/final.odb
	THREADS=$(THREADS) scripts/check_antennas_gds.sh $(T)/final.gds $(TOP) $(ANTENNA_DIR)/$(TOP) $<

antenna-gds-cases:
	THREADS=2 scripts/check_antennas_gds.sh --cases $(ANTENNA_DIR)/cases

.PHONY: antenna-gds-$(PARTITION) antenna-gds-$(TOP) antenna-gds-cases

# The partition inside the top's stream must equal the partition's own final stream,
# the views that the top was built on must equal the partition's final views, and
# each SRAM inside either stream must equal the kit's.
SRAM_STREAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
sram_reference = $(1)=$(SRAM_STREAMS)/$(1).gds
partition-match: $(P)/final.odb $(T)/final.odb
	python3 scripts/check_partition_match.py --stream $(T)/final.gds \
	  --reference $(PARTITION)=$(P)/final.gds $(call sram_reference,RM_IHPSG13_1P_256x48_c2_bm_bist) \
	  $(call sram_reference,RM_IHPSG13_2P_256x32_c2_bm_bist) \
	  --manifest $(T)/partition_views.sha256 --views $(foreach view,$(PARTITION).lef $(PARTITION)_slow.lib $(PARTITION)_typ.lib $(PARTITION)_fast.lib,$(P)/views/$(view))
	python3 scripts/check_partition_match.py --stream $(P)/final.gds \
	  --reference $(call sram_reference,RM_IHPSG13_2P_256x32_c2_bm_bist)

# The check must pass a top that holds the block and macro as streamed, and refuse
# one whose block differs by a wire, one whose macro leaf took another macro's
# shapes, and views that differ from the recorded ones, naming each.
MATCH_CASES = $(BUILD)/partition_match
match_case = python3 scripts/check_partition_match.py --stream $(MATCH_CASES)/$(1).gds \
  --reference block=$(MATCH_CASES)/block.gds macro_a=$(MATCH_CASES)/macro_a.gds \
  --manifest $(MATCH_CASES)/$(2).sha256 --views $(MATCH_CASES)/block.lef $(MATCH_CASES)/block_slow.lib
partition-match-cases:
	rm -rf $(MATCH_CASES)
	python3 tests/cases/partition_match/make_cases.py $(MATCH_CASES)
	$(call match_case,top_good,views_good)
	! $(call match_case,top_changed_block,views_good) > $(MATCH_CASES)/changed_block.txt
	grep -q '^FAIL block in .* differs .*boxes only in the stream' $(MATCH_CASES)/changed_block.txt
	! $(call match_case,top_merged_leaf,views_good) > $(MATCH_CASES)/merged_leaf.txt
	grep -q '^FAIL macro_a in .* differs' $(MATCH_CASES)/merged_leaf.txt
	! $(call match_case,top_good,views_stale) > $(MATCH_CASES)/stale_views.txt
	grep -q '^FAIL .*block_slow.lib differs from the view that' $(MATCH_CASES)/stale_views.txt
	@echo "partition-match-cases: the good top passed and each bad case was refused as it should be"

.PHONY: partition-match partition-match-cases

# Whole sign-off: both levels to GDS and their hand-off, the signoff command on each,
# then the project's own checks. Every step runs after a miss, and the target fails on
# any miss or on a verdict other than SIGNOFF PASS.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_CORES ?= 8
signoff_step = started=$$SECONDS; if { $(2); } > $(SIGNOFF_OUT)/$(1).log 2>&1; then outcome=passed; else outcome=failed; fi; \
  echo "$$outcome $(1) $$((SECONDS - started)) s" | tee -a $(SIGNOFF_OUT)/outcomes
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_ARGS); \
  tail -n 1 $(SIGNOFF_OUT)/signoff-$(1).log | grep -q 'SIGNOFF PASS'
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/outcomes
	@$(call signoff_step,signoff-$(PARTITION),$(call signoff_level,$(PARTITION)))
	@$(call signoff_step,signoff-$(TOP),$(call signoff_level,$(TOP)))
	@$(call signoff_step,clock-report,$(MAKE) clock-report)
	@$(call signoff_step,correlate-rc,$(MAKE) correlate-rc)
	@$(call signoff_step,flat-timing,$(MAKE) flat-timing)
	@$(call signoff_step,margin-table,$(MAKE) margin-table)
	@$(call signoff_step,scan,tests/scan/run.sh partition top --partition-netlist=$(P)/final.v --top-netlist=$(T)/final.v)
	@$(call signoff_step,xcheck,tests/xcheck/run.sh)
	@$(call signoff_step,floorplan-targets,$(MAKE) check-layout)
	@$(call signoff_step,antenna-gds-$(PARTITION),$(MAKE) antenna-gds-$(PARTITION))
	@$(call signoff_step,antenna-gds-$(TOP),$(MAKE) antenna-gds-$(TOP))
	@$(call signoff_step,partition-match,$(MAKE) partition-match)
	@echo "$$(grep -c '^passed' $(SIGNOFF_OUT)/outcomes) passed, $$(grep -c '^failed' $(SIGNOFF_OUT)/outcomes) failed"
	@! grep -q '^failed' $(SIGNOFF_OUT)/outcomes

clean-flow:
	rm -rf $(TECH_DIR) $(P) $(T)

# project checks, as CI runs them
.PHONY: test check-layout-partition

check-layout-partition: $(P)/placed.odb
	$(call check_layout,$(PARTITION),$(P)/placed.odb)

test:
	scripts/run_checks.sh
