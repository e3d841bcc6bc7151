# Flow of the top level on the partitions' abstracts, from synthesis to global routing:
#   make chiffon_vtf, or one stage: synth-chiffon_vtf, floorplan-, place-, groute-, early-, check-
# Included by the Makefile after the partitions, whose variables and abstracts it uses.

TOP := chiffon_vtf
TOP_DIR ?= build/$(TOP)
TOP_VT := $(call setting,$(TOP),VT)
TOP_PARTITIONS := $(call setting,$(TOP),PARTITIONS)
TOP_SS_LIBS := $(call corner_libs,$(TOP_VT),SS)
TOP_SDC := constraints/$(TOP).func.sdc

# The partitions are cells of their abstracts at the top, so the files that define them stay out.
TOP_RTL := $(filter-out $(shell grep -lE '^module ($(subst $(eval) ,|,$(TOP_PARTITIONS)))\b' $(RTL)),$(RTL))
# ABSTRACTS names another folder that holds every partition's abstract, for a trial of the top alone.
abstract_dir = $(or $(ABSTRACTS),$($(1)_DIR)/abstract)
TOP_ABSTRACT_LEFS = $(foreach part,$(TOP_PARTITIONS),$(call abstract_dir,$(part))/$(part).lef)
TOP_ABSTRACT_LIBS = $(foreach part,$(TOP_PARTITIONS),$(call abstract_dir,$(part))/$(part)_ss.lib)
TOP_PART_DEFS := $(foreach part,$(TOP_PARTITIONS),$($(part)_DIR)/2_place.def)
TOP_PART_LEFS = $(sort $(foreach part,$(TOP_PARTITIONS),$(call corner_lefs,$($(part)_VT)) $(call macro_lefs,$($(part)_MACROS))))

TOP_PNR_ENV = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$(call corner_lefs,$(TOP_VT))' MACRO_LEFS='$(TOP_ABSTRACT_LEFS)' MACRO_LIBS='$(TOP_ABSTRACT_LIBS)' \
	PNR_DONT_USE='$(SYNTH_DONT_USE)' CELL_LIBS='$(TOP_SS_LIBS)' SDC=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports \
	CORE_CHAINS=$(call chain_count,TOP_CORE_SCAN_CHAINS) REG_CHAINS=$(call chain_count,TOP_REG_SCAN_CHAINS)
TOP_SCRIPTS := $(FLOW_SCRIPTS) flow/$(TOP)/settings.mk $(TOP_SDC)

# synthesis
$(TOP_DIR)/synth.stamp: $(TOP_ABSTRACT_LIBS) FORCE
	@flow/common/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SS_LIBS) $(TOP_ABSTRACT_LIBS) $(TOP_VT)
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synth,$(TOP),$(@D),$(TOP_RTL),$(TOP_SDC),$(TOP_SS_LIBS),$(TOP_ABSTRACT_LIBS))
	$(call run_counts,$(TOP),$@,$(TOP_SS_LIBS),$(TOP_ABSTRACT_LIBS),$(@D)/counts.txt)
synth-$(TOP): $(TOP_DIR)/synth/synth.v

# floorplan: outline, partitions, pins, keep-outs, taps, grid and scan flops
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/synth.v $(TOP_ABSTRACT_LEFS) FORCE
	@flow/common/stamp.sh $@ $^ flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl flow/common/scan_swap.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	$(call run_pnr,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log,$(TOP_PNR_ENV) \
		NETLIST=$(TOP_DIR)/synth/synth.v OUTPUT=$@)
floorplan-$(TOP): $(TOP_DIR)/1_floorplan.odb

# placement with the channel registers, scan stitching and repair
$(TOP_DIR)/place.stamp: $(TOP_DIR)/1_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/channel.tcl \
		$(TOP_SCRIPTS) $(TOP_ABSTRACT_LIBS) \
		$(call chain_count,TOP_CORE_SCAN_CHAINS) $(call chain_count,TOP_REG_SCAN_CHAINS)
$(TOP_DIR)/2_place.odb: $(TOP_DIR)/place.stamp
	$(call run_pnr,flow/$(TOP)/place.tcl,$(TOP_DIR)/logs/2_place.log,$(TOP_PNR_ENV) \
		INPUT_DB=$(TOP_DIR)/1_floorplan.odb OUTPUT=$@)
place-$(TOP): $(TOP_DIR)/2_place.odb

# global routing and the strip's congestion
$(TOP_DIR)/3_groute.odb: $(TOP_DIR)/2_place.odb flow/$(TOP)/groute.tcl $(TOP_SCRIPTS)
	$(call run_pnr,flow/$(TOP)/groute.tcl,$(TOP_DIR)/logs/3_groute.log,$(TOP_PNR_ENV) \
		INPUT_DB=$< OUTPUT=$@)
	@grep -E '^congestion:' $(TOP_DIR)/logs/3_groute.log
groute-$(TOP): $(TOP_DIR)/3_groute.odb

# clock trees, and routing by the partitions' stage script, which takes the top's settings
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/2_place.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/cts.tcl $(TOP_SCRIPTS) $(TOP_ABSTRACT_LIBS)
$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/cts.stamp
	$(call run_pnr,flow/$(TOP)/cts.tcl,$(TOP_DIR)/logs/3_cts.log,$(TOP_PNR_ENV) \
		INPUT_DB=$(TOP_DIR)/2_place.odb FAST_LIBS='$(call corner_libs,$(TOP_VT),FF)' OUTPUT=$@)
cts-$(TOP): $(TOP_DIR)/3_cts.odb

$(TOP_DIR)/route.stamp: $(TOP_DIR)/3_cts.odb FORCE
	@flow/common/stamp.sh $@ $< flow/common/route.tcl $(TOP_SCRIPTS)
$(TOP_DIR)/4_route.odb: $(TOP_DIR)/route.stamp
	$(call run_pnr,flow/common/route.tcl,$(TOP_DIR)/logs/4_route.log,$(TOP_PNR_ENV) \
		INPUT_DB=$(TOP_DIR)/3_cts.odb CLOCK_TREE_BUILT=1 FAST_LIBS='$(call corner_libs,$(TOP_VT),FF)' OUTPUT=$@)
route-$(TOP): $(TOP_DIR)/4_route.odb

# constraints and taps on the placed layout, and the floorplan check
early-$(TOP): $(TOP_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/2_place.def
check-$(TOP): $(TOP_DIR)/2_place.odb $(TOP_PART_DEFS)
	python3 scripts/check_floorplan.py --level $(TOP) --def $(TOP_DIR)/2_place.def --settings flow/$(TOP)/settings.mk \
		$(foreach lef,$(TECH_LEF) $(call corner_lefs,$(TOP_VT)) $(TOP_ABSTRACT_LEFS) $(TOP_PART_LEFS),--lef $(lef)) \
		$(foreach part,$(TOP_PARTITIONS),--part $(part)=$($(part)_DIR)/2_place.def)

# The check must fail on the bad floorplan in tests/cases/floorplan, with only the strip and grid passing.
check-floorplan-bad:
	@cd tests/cases/floorplan && ! python3 ../../../scripts/check_floorplan.py --level $(TOP) --def bad_top.def \
		--settings bad_top.settings --lef $(call cell_lef,LVT) --lef $(call cell_lef,SLVT) --lef partitions.lef \
		--part vtf_lane=part_lane.def --part vtf_dedupe=part_dedupe.def > $(CURDIR)/build/check_floorplan_bad.txt
	@grep -q '^2 passed, 13 failed$$' build/check_floorplan_bad.txt
	@echo "check-floorplan-bad: the check fails on the bad floorplan as expected"

$(TOP): groute-$(TOP)
.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) groute-$(TOP) cts-$(TOP) route-$(TOP) early-$(TOP) check-$(TOP) check-floorplan-bad $(TOP)

# continuous integration
include flow/ci.mk

# picture of the top after global routing, for the documents
doc/$(TOP).png: $(TOP_DIR)/3_groute.odb flow/common/picture.tcl
	@echo "picture: $(TOP)"
	@$(call run_picture,flow/common/picture.tcl,$(TOP_DIR)/logs/3_picture.log,$(TOP_PNR_ENV) \
		INPUT_DEF=$(TOP_DIR)/3_groute.def OUTPUT=$@)
picture-$(TOP): doc/$(TOP).png
.PHONY: picture-$(TOP)
