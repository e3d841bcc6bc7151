# Flow of the top level on the partitions' final views, from synthesis to GDS and hand-off views:
#   make chiffon_vtf, or one stage: synth-chiffon_vtf, floorplan-, place-, groute-, cts-, route-, eco-, final-,
#   gds-, views-, picture-, early-, check-, slvt-
# Included by the Makefile after the partitions, whose variables and views it uses.

TOP := chiffon_vtf
TOP_DIR ?= build/$(TOP)
TOP_VT := $(call setting,$(TOP),VT)
TOP_PARTITIONS := $(call setting,$(TOP),PARTITIONS)
TOP_SYNTH_LIBS := $(call corner_libs,$(call setting,$(TOP),SYNTH_VT),SS)
TOP_SS_LIBS := $(call corner_libs,$(TOP_VT),SS)
TOP_FF_LIBS := $(call corner_libs,$(TOP_VT),FF)
TOP_SDC := constraints/$(TOP).func.sdc

# The partitions are cells of their views at the top, so the files that define them stay out.
TOP_RTL := $(filter-out $(shell grep -lE '^module ($(subst $(eval) ,|,$(TOP_PARTITIONS)))\b' $(RTL)),$(RTL))

# The partitions' views come from their final layouts (views-PART). ABSTRACTS names another folder that holds
# every partition's LEF and Liberty, such as a snapshot taken while a partition is being rebuilt.
abstract_dir = $(or $(ABSTRACTS),$($(1)_DIR)/views)
top_macro_libs = $(foreach part,$(TOP_PARTITIONS),$(call abstract_dir,$(part))/$(part)_$(1).lib)
TOP_ABSTRACT_LEFS = $(foreach part,$(TOP_PARTITIONS),$(call abstract_dir,$(part))/$(part).lef)
TOP_ABSTRACT_LIBS = $(call top_macro_libs,ss)
TOP_FAST_MACRO_LIBS = $(call top_macro_libs,ff)
TOP_PART_DEFS := $(foreach part,$(TOP_PARTITIONS),$($(part)_DIR)/2_place.def)
TOP_PART_LEFS = $(sort $(foreach part,$(TOP_PARTITIONS),$(call corner_lefs,$($(part)_VT)) $(call macro_lefs,$($(part)_MACROS))))

TOP_PNR_ENV = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$(call corner_lefs,$(TOP_VT))' MACRO_LEFS='$(TOP_ABSTRACT_LEFS)' MACRO_LIBS='$(TOP_ABSTRACT_LIBS)' \
	FAST_MACRO_LIBS='$(TOP_FAST_MACRO_LIBS)' PNR_DONT_USE='$(SYNTH_DONT_USE)' CELL_LIBS='$(TOP_SS_LIBS)' \
	SDC=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports \
	CORE_CHAINS=$(call chain_count,TOP_CORE_SCAN_CHAINS) REG_CHAINS=$(call chain_count,TOP_REG_SCAN_CHAINS)
TOP_TWO_CORNERS = $(TOP_PNR_ENV) FAST_LIBS='$(TOP_FF_LIBS)'
TOP_SCRIPTS := flow/$(TOP)/open.tcl flow/common/settings.tcl flow/common/outline.tcl flow/$(TOP)/settings.mk $(TOP_SDC)
TOP_STAMP_LIBS = $(TOP_ABSTRACT_LIBS) $(TOP_FAST_MACRO_LIBS)

# synthesis
$(TOP_DIR)/synth.stamp: $(TOP_ABSTRACT_LIBS) FORCE
	@flow/common/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SYNTH_LIBS) $(TOP_ABSTRACT_LIBS)
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synth,$(TOP),$(@D),$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_ABSTRACT_LIBS))
	$(call run_counts,$(TOP),$@,$(TOP_SYNTH_LIBS),$(TOP_ABSTRACT_LIBS),$(@D)/counts.txt)
synth-$(TOP): $(TOP_DIR)/synth/synth.v

# floorplan: outline, partitions, pins, keep-outs, taps, grid, scan flops and spare cells
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/synth.v $(TOP_ABSTRACT_LEFS) FORCE
	@flow/common/stamp.sh $@ $^ flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl flow/common/scan_swap.tcl \
		flow/common/spares.tcl $(TOP_SCRIPTS)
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

# clock trees as planned, the scan order behind them, and setup repair
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/2_place.odb $(TOP_FAST_MACRO_LIBS) FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/cts.tcl flow/$(TOP)/clock_plan.tcl flow/$(TOP)/scan_order.tcl $(TOP_SCRIPTS) $(TOP_STAMP_LIBS)
$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/cts.stamp
	@echo "clock tree: $(TOP)"
	@$(call run_pnr,flow/$(TOP)/cts.tcl,$(TOP_DIR)/logs/3_cts.log,$(TOP_TWO_CORNERS) \
		INPUT_DB=$(TOP_DIR)/2_place.odb OUTPUT=$@)
cts-$(TOP): $(TOP_DIR)/3_cts.odb

# global route, repair on its parasitics, detailed route
$(TOP_DIR)/route.stamp: $(TOP_DIR)/3_cts.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/route.tcl $(TOP_SCRIPTS) $(TOP_STAMP_LIBS)
$(TOP_DIR)/4_route.odb: $(TOP_DIR)/route.stamp
	@echo "routing: $(TOP)"
	@$(call run_pnr,flow/$(TOP)/route.tcl,$(TOP_DIR)/logs/4_route.log,$(TOP_TWO_CORNERS) \
		INPUT_DB=$(TOP_DIR)/3_cts.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
route-$(TOP): $(TOP_DIR)/4_route.odb

# ECO on the routed layout: the last setup and hold misses on extracted parasitics
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/4_route.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/eco.tcl flow/$(TOP)/clock_plan.tcl $(TOP_SCRIPTS) $(TOP_STAMP_LIBS)
$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/eco.stamp
	@echo "eco: $(TOP)"
	@$(call run_pnr,flow/$(TOP)/eco.tcl,$(TOP_DIR)/logs/5_eco.log,$(TOP_TWO_CORNERS) \
		INPUT_DB=$(TOP_DIR)/4_route.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
eco-$(TOP): $(TOP_DIR)/5_eco.odb

# final layout: fill, database, DEF and netlist, and the slack at both corners on extracted parasitics
$(TOP_DIR)/final.stamp: $(TOP_DIR)/5_eco.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(TOP)/final.tcl $(TOP_SCRIPTS) $(TOP_STAMP_LIBS)
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.stamp
	@echo "final: $(TOP)"
	@$(call run_pnr,flow/$(TOP)/final.tcl,$(TOP_DIR)/logs/6_final.log,$(TOP_TWO_CORNERS) \
		INPUT_DB=$(TOP_DIR)/5_eco.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
final-$(TOP): $(TOP_DIR)/6_final.odb

# GDS: the final DEF with the kit's cells and the partitions' own GDS, whose memories stay empty cells
# The partitions' files are named by their whole paths, since the reader looks for layouts named otherwise
# from the DEF's folder and leaves the partitions empty.
# A snapshot folder (ABSTRACTS) holds the partitions' GDS too.
TOP_PART_GDS = $(foreach part,$(TOP_PARTITIONS),$(if $(ABSTRACTS),$(ABSTRACTS)/$(part).gds,$($(part)_DIR)/6_final.gds))
TOP_MEMORIES = $(sort $(foreach part,$(TOP_PARTITIONS),$($(part)_MACROS)))
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/6_final.odb $(TOP_PART_GDS) FORCE
	@flow/common/stamp.sh $@ $(TOP_DIR)/6_final.def flow/common/gds.py $(KLAYOUT_TECH) $(call corner_gds,$(TOP_VT)) \
		$(TOP_PART_GDS) $(TOP_ABSTRACT_LEFS)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.stamp
	@echo "gds: $(TOP)"
	@$(call run_gds,$(TOP_DIR)/6_final.def,$@,$(TECH_LEF) $(call corner_lefs,$(TOP_VT)) $(abspath $(TOP_ABSTRACT_LEFS)),$(call \
		corner_gds,$(TOP_VT)) $(abspath $(TOP_PART_GDS)),$(TOP_MEMORIES),$(TOP_DIR)/logs/6_gds.log)
gds-$(TOP): $(TOP_DIR)/6_final.gds

# hand-off views from the final layout, as the partitions' (views-PART): SPEF and resolved constraints of both
# modes, Liberty at each corner in a session of its own from the constraints without set_driving_cell, on the
# partitions' views at that corner, LEF, netlist and GDS
# The Liberty's constraints also leave scan_en free and drop the false paths on the chain ports, so that the views
# carry arcs for scan_en and every scan_in and scan_out, whose 4 ns budgets the GPU times through them.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_ENV = $(TOP_PNR_ENV) INPUT_DB=$(TOP_DIR)/6_final.odb CLOCK_TREE_BUILT=1
$(TOP_VIEWS)/$(TOP).sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e '^set_case_analysis 0 \[get_ports scan_en\]' \
		-e '^set_false_path .*\$$\(partition_chain_in\|scan_out_ports\|top_chain_in\)$$' $< > $@
	@! grep -qE '^set_(case_analysis|false_path).*(scan|chain)' $@ || { echo "views: a scan port is still held or cut in $@"; rm -f $@; false; }
$(TOP_VIEWS)/$(TOP).spef: $(TOP_DIR)/6_final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	@echo "views: $(TOP) parasitics and constraints"
	@$(call run_pnr,flow/common/views.tcl,$(TOP_DIR)/logs/7_views_func.log,$(TOP_VIEW_ENV) \
		OUTPUT_SPEF=$@ OUTPUT_SDC=$(@D)/$(TOP).func.sdc)
	@$(call run_pnr,flow/common/views.tcl,$(TOP_DIR)/logs/7_views_shift.log,$(TOP_VIEW_ENV) \
		SDC=constraints/$(TOP).shift.sdc OUTPUT_SDC=$(@D)/$(TOP).shift.sdc)
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/$(TOP).spef $(TOP_VIEWS)/$(TOP).sdc
	@echo "views: $(TOP) $*"
	@$(call run_pnr,flow/common/views.tcl,$(TOP_DIR)/logs/7_views_$*.log,$(TOP_VIEW_ENV) \
		SDC=$(TOP_VIEWS)/$(TOP).sdc CORNER=$* INPUT_SPEF=$< CELL_LIBS='$(call corner_libs,$(TOP_VT),$(call corner_name,$*))' \
		MACRO_LIBS='$(call top_macro_libs,$*)' OUTPUT_LIB=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(@D)/$(TOP).lef))
$(foreach corner,ss tt ff,$(eval $(TOP_VIEWS)/$(TOP)_$(corner).lib: $(call top_macro_libs,$(corner))))
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_ss.lib
$(TOP_VIEWS)/$(TOP).v: $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	@cp $(TOP_DIR)/6_final.v $@
$(TOP_VIEWS)/$(TOP).gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	@cp $< $@
views-$(TOP): $(foreach view,$(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP).v $(TOP).spef,$(TOP_VIEWS)/$(view))
VIEW_LEVELS += $(TOP)

# constraints and taps on the placed layout, and the floorplan check
early-$(TOP): $(TOP_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/2_place.def
check-$(TOP): $(TOP_DIR)/2_place.odb $(TOP_PART_DEFS)
	python3 scripts/check_floorplan.py --level $(TOP) --def $(TOP_DIR)/2_place.def --settings flow/$(TOP)/settings.mk \
		$(foreach lef,$(TECH_LEF) $(call corner_lefs,$(TOP_VT)) $(TOP_ABSTRACT_LEFS) $(TOP_PART_LEFS),--lef $(lef)) \
		$(foreach part,$(TOP_PARTITIONS),--part $(part)=$($(part)_DIR)/2_place.def)

# SLVT share of the final layout, after the clock tree, routing and ECO stage have repaired with SLVT
slvt-$(TOP): $(TOP_DIR)/6_final.odb
	python3 scripts/slvt_share.py --level $(TOP) --def $(TOP_DIR)/6_final.def \
		$(foreach lef,$(call corner_lefs,$(TOP_VT)) $(TOP_ABSTRACT_LEFS),--lef $(lef))

# The check must fail on the bad floorplan in tests/cases/floorplan, with only the strip and grid passing.
check-floorplan-bad:
	@cd tests/cases/floorplan && ! python3 ../../../scripts/check_floorplan.py --level $(TOP) --def bad_top.def \
		--settings bad_top.settings --lef $(call cell_lef,LVT) --lef $(call cell_lef,SLVT) --lef partitions.lef \
		--part vtf_lane=part_lane.def --part vtf_dedupe=part_dedupe.def > $(CURDIR)/build/check_floorplan_bad.txt
	@grep -q '^2 passed, 13 failed$$' build/check_floorplan_bad.txt
	@echo "check-floorplan-bad: the check fails on the bad floorplan as expected"

$(TOP): gds-$(TOP) groute-$(TOP)
.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) groute-$(TOP) cts-$(TOP) route-$(TOP) eco-$(TOP) final-$(TOP) \
	gds-$(TOP) views-$(TOP) early-$(TOP) check-$(TOP) slvt-$(TOP) check-floorplan-bad $(TOP)

# continuous integration
include flow/ci.mk

# picture of the final layout, for the documents
doc/$(TOP).png: $(TOP_DIR)/6_final.odb flow/common/picture.tcl
	@echo "picture: $(TOP)"
	@$(call run_picture,flow/common/picture.tcl,$(TOP_DIR)/logs/6_picture.log,$(TOP_PNR_ENV) \
		INPUT_DEF=$(TOP_DIR)/6_final.def OUTPUT=$@)
picture-$(TOP): doc/$(TOP).png
.PHONY: picture-$(TOP)

# hold buffers traced to the ends they pad and grouped, on a final layout: a table in HOLD_GROUPS_OUT and every
# buffer in the .tsv beside it
HOLD_GROUPS_DB ?= $(TOP_DIR)/6_final.odb
HOLD_GROUPS_OUT ?= $(TOP_DIR)/reports/hold_groups.txt
hold-groups-$(TOP):
	@mkdir -p $(dir $(HOLD_GROUPS_OUT))
	@echo "hold groups: $(HOLD_GROUPS_DB)"
	@$(call run_pnr,flow/$(TOP)/hold_groups.tcl,$(basename $(HOLD_GROUPS_OUT)).log,$(TOP_TWO_CORNERS) \
		INPUT_DB=$(HOLD_GROUPS_DB) CLOCK_TREE_BUILT=1 OUTPUT=$(HOLD_GROUPS_OUT))
	@grep '^hold groups:' $(basename $(HOLD_GROUPS_OUT)).log
	@cat $(HOLD_GROUPS_OUT)

# The hold groups must fail on a missing layout, on a copy of the layout with one hold buffer's output cut and
# on a copy whose hold buffers are renamed.
HOLD_GROUPS_BAD ?= $(dir $(HOLD_GROUPS_OUT))hold_groups_bad
hold_groups_bad = ! $(MAKE) --no-print-directory hold-groups-$(TOP) HOLD_GROUPS_DB=$(HOLD_GROUPS_BAD)/$(1).odb \
	HOLD_GROUPS_OUT=$(HOLD_GROUPS_BAD)/$(1).txt > $(HOLD_GROUPS_BAD)/$(1).out 2>&1 && grep -q '$(2)' $(HOLD_GROUPS_BAD)/$(1).log
hold-groups-bad:
	@mkdir -p $(HOLD_GROUPS_BAD)
	@$(call hold_groups_bad,missing,hold groups: no layout at)
	@printf '%s\n' 'read_db $$::env(INPUT_DB)' 'set buffers {}' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[string match hold* [$$inst getName]]} { lappend buffers $$inst }' '}' \
		'foreach iterm [[lindex $$buffers 0] getITerms] { if {[$$iterm isOutputSignal]} { $$iterm disconnect } }' \
		'write_db $$::env(OUTPUT_DIR)/cut.odb' \
		'foreach inst $$buffers { $$inst rename [string map {hold pad} [$$inst getName]] }' \
		'write_db $$::env(OUTPUT_DIR)/renamed.odb' > $(HOLD_GROUPS_BAD)/edit.tcl
	@$(call run_pnr,$(HOLD_GROUPS_BAD)/edit.tcl,$(HOLD_GROUPS_BAD)/edit.log,INPUT_DB=$(HOLD_GROUPS_DB) \
		OUTPUT_DIR=$(HOLD_GROUPS_BAD))
	@$(call hold_groups_bad,cut,buffers reach no timed end)
	@$(call hold_groups_bad,renamed,hold groups: no hold buffer)
	@rm -f $(HOLD_GROUPS_BAD)/cut.odb $(HOLD_GROUPS_BAD)/renamed.odb
	@echo "hold-groups-bad: the check fails on a missing layout, a cut hold buffer and renamed hold buffers as expected"
.PHONY: hold-groups-$(TOP) hold-groups-bad
