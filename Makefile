# Mossbunker-MLSD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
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

FLOW_COMMON := flow/kit.tcl flow/settings.tcl flow/common.tcl $(TECH)
stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS)

P := $(BUILD)/$(PARTITION)
T := $(BUILD)/$(TOP)

.PHONY: all tech check-tech check-tech-bad \
  partition partition-synth partition-floorplan partition-global partition-place partition-views \
  top top-synth top-floorplan top-place ci-partition check-layout check-layout-bad fit-wire-rc clean-flow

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
PARTITION_ENV = $(call stage_env,$(PARTITION)) SDC=constraints/$(PARTITION)_func.sdc

$(P)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(P)/synth/$(PARTITION).v $(T)/synth/$(TOP).v constraints/$(PARTITION)_func.sdc
	$(PARTITION_ENV) NETLIST=$(P)/synth/$(PARTITION).v $(OPENROAD) flow/floorplan.tcl -log $(P)/floorplan.log

$(P)/global.odb: flow/global_place.tcl $(FLOW_COMMON) $(P)/floorplan.odb
	$(PARTITION_ENV) $(OPENROAD) flow/global_place.tcl -log $(P)/global.log

$(P)/placed.odb: flow/place.tcl $(FLOW_COMMON) $(P)/global.odb
	$(PARTITION_ENV) $(OPENROAD) flow/place.tcl -log $(P)/place.log

# One session for each corner, so that no view borrows another corner's delays.
$(P)/views/$(PARTITION)_%.lib: flow/views.tcl $(P)/placed.odb
	$(PARTITION_ENV) CORNER=$* $(OPENROAD) flow/views.tcl -log $(P)/views_$*.log

$(P)/views/$(PARTITION).lef: $(P)/views/$(PARTITION)_slow.lib

partition-synth: $(P)/synth/$(PARTITION).v
partition-floorplan: $(P)/floorplan.odb
partition-global: $(P)/global.odb
partition-place: $(P)/placed.odb
partition-views: $(foreach corner,slow typ fast,$(P)/views/$(PARTITION)_$(corner).lib)
partition: partition-views

# The CI run stops after the partition's global placement.
ci-partition: partition-global

# top: floorplan and placement around the four placed partitions
PARTITION_VIEWS := $(P)/views/$(PARTITION).lef $(P)/views/$(PARTITION)_slow.lib
TOP_ENV = $(call stage_env,$(TOP)) SDC=constraints/$(TOP)_func.sdc \
  PARTITION_LEF=$(P)/views/$(PARTITION).lef PARTITION_LIB=$(P)/views/$(PARTITION)_slow.lib

$(T)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(T)/synth/$(TOP).v $(P)/synth/$(PARTITION).v $(PARTITION_VIEWS) constraints/$(TOP)_func.sdc
	$(TOP_ENV) NETLIST=$(T)/synth/$(TOP).v $(OPENROAD) flow/floorplan.tcl -log $(T)/floorplan.log

$(T)/global.odb: flow/global_place.tcl $(FLOW_COMMON) $(T)/floorplan.odb
	$(TOP_ENV) $(OPENROAD) flow/global_place.tcl -log $(T)/global.log

$(T)/placed.odb: flow/place.tcl $(FLOW_COMMON) $(T)/global.odb
	$(TOP_ENV) $(OPENROAD) flow/place.tcl -log $(T)/place.log

top-synth: $(T)/synth/$(TOP).v
top-floorplan: $(T)/floorplan.odb
top-place: $(T)/placed.odb
top: top-place

# floorplan and scan targets on the placed layouts
check_layout = $(call stage_env,$(1)) ODB=$(2) SYNTH_DIR=$(BUILD)/$(1)/synth $(OPENROAD) scripts/check_layout.tcl

check-layout: $(P)/placed.odb $(T)/placed.odb
	status=0; \
	$(call check_layout,$(PARTITION),$(P)/placed.odb) || status=1; \
	$(call check_layout,$(TOP),$(T)/placed.odb) || status=1; \
	exit $$status

# The check must refuse a partition whose tap memory is flipped and one pin moved north.
check-layout-bad: $(P)/placed.odb
	$(call stage_env,$(PARTITION)) ODB=$(P)/placed.odb BAD_ODB=$(P)/placed_bad.odb $(OPENROAD) scripts/make_bad_layout.tcl
	! $(call check_layout,$(PARTITION),$(P)/placed_bad.odb)
	@echo "check-layout-bad: the bad layout was refused as it should be"

# Fit the wire parasitics of the flow's settings to the kit's extraction rules on a
# routed test block (the matched filter).
FIT_DIR := $(BUILD)/flow/fit
fit-wire-rc: $(TECH)
	@mkdir -p $(FIT_DIR)
	$(YOSYS) -q -l $(FIT_DIR)/synth.log -p "read_liberty -lib $(SLOW_LIB); \
	  read_slang -D SYNTHESIS --ignore-assertions --top mlsd_matched_filter $(RTL_ROOT)/rtl/common/*.sv $(RTL_ROOT)/rtl/top/mlsd_matched_filter.sv; \
	  synth -top mlsd_matched_filter -flatten; dfflibmap -liberty $(SLOW_LIB); abc -liberty $(SLOW_LIB) -D 7000; \
	  opt_clean -purge; splitnets; write_verilog -noattr $(FIT_DIR)/block.v"
	FIT_DIR=$(FIT_DIR) BLOCK=mlsd_matched_filter THREADS=$(THREADS) $(OPENROAD) scripts/fit_wire_rc.tcl -log $(FIT_DIR)/fit.log
	python3 scripts/fit_wire_rc.py $(FIT_DIR)/estimate.spef $(FIT_DIR)/extracted.spef

clean-flow:
	rm -rf $(TECH_DIR) $(P) $(T)

# project checks, as CI runs them
.PHONY: test check-layout-partition

check-layout-partition: $(P)/placed.odb
	$(call check_layout,$(PARTITION),$(P)/placed.odb)

test:
	scripts/run_checks.sh
