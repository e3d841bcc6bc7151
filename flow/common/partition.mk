# Flow of one hardened partition, from synthesis to GDS and hand-off views, and its abstract for the top:
#   $(eval $(call partition,NAME,CHAIN_PARAMETER))
# Every stage depends on a stamp of its inputs' content (stamp.sh), so it is redone only when that changes.

setting = $(shell sed -n 's/^$(2) *= *//p' flow/$(1)/settings.mk)
chain_count = $(shell sed -n 's/.*parameter int $(1) *= *\([0-9]*\);.*/\1/p' rtl/vtf_pkg.sv)

FLOW_SCRIPTS := flow/common/open.tcl flow/common/settings.tcl flow/common/outline.tcl
RTL := $(sort $(wildcard rtl/*.sv))

define partition
$(1)_DIR := build/$(1)
$(1)_VT := $$(call setting,$(1),VT)
$(1)_SYNTH_VT := $$(call setting,$(1),SYNTH_VT)
$(1)_MACROS := $$(call setting,$(1),MACROS)
$(1)_CHAINS := $$(call chain_count,$(2))
$(1)_SS_LIBS := $$(call corner_libs,$$($(1)_VT),SS)
$(1)_SYNTH_LIBS := $$(call corner_libs,$$($(1)_SYNTH_VT),SS)
$(1)_PNR_ENV = DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$$(call corner_lefs,$$($(1)_VT))' MACRO_LEFS='$$(call macro_lefs,$$($(1)_MACROS))' \
	MACRO_LIBS='$$(call macro_libs,$$($(1)_MACROS))' PNR_DONT_USE='$(SYNTH_DONT_USE)' \
	SCAN_CHAINS=$$($(1)_CHAINS) REPORTS=$$($(1)_DIR)/reports

# synthesis
$$($(1)_DIR)/synth.stamp: FORCE
	@flow/common/stamp.sh $$@ $(RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk $$($(1)_SYNTH_LIBS)
$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth.stamp
	@mkdir -p $$(@D)
	@echo "synthesis: $(1)"
	@$$(call run_synth,$(1),$$(@D),$(RTL),constraints/$(1).func.sdc,$$($(1)_SYNTH_LIBS),$$(call macro_libs,$$($(1)_MACROS)))
	@$$(call run_counts,$(1),$$@,$$($(1)_SYNTH_LIBS),$$(call macro_libs,$$($(1)_MACROS)),$$(@D)/counts.txt)
synth-$(1): $$($(1)_DIR)/synth/synth.v

# floorplan, macros, pins, grid, scan flops and spare cells
$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/synth/synth.v FORCE
	@flow/common/stamp.sh $$@ $$< flow/$(1)/floorplan.tcl flow/$(1)/settings.mk $(FLOW_SCRIPTS) \
		flow/common/power.tcl flow/common/scan_swap.tcl flow/common/spares.tcl constraints/$(1).func.sdc
$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	@echo "floorplan: $(1)"
	@$$(call run_pnr,flow/$(1)/floorplan.tcl,$$($(1)_DIR)/logs/1_floorplan.log,$$($(1)_PNR_ENV) \
		NETLIST=$$($(1)_DIR)/synth/synth.v SDC=constraints/$(1).func.sdc \
		CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT=$$@)
floorplan-$(1): $$($(1)_DIR)/1_floorplan.odb

# placement with scan stitching and repair
$$($(1)_DIR)/place.stamp: $$($(1)_DIR)/1_floorplan.odb FORCE
	@flow/common/stamp.sh $$@ $$< flow/common/place.tcl flow/common/scan_stitch.tcl flow/$(1)/settings.mk \
		$(FLOW_SCRIPTS) constraints/$(1).func.sdc $$($(1)_CHAINS)
$$($(1)_DIR)/2_place.odb: $$($(1)_DIR)/place.stamp
	@echo "placement: $(1)"
	@$$(call run_pnr,flow/common/place.tcl,$$($(1)_DIR)/logs/2_place.log,$$($(1)_PNR_ENV) \
		INPUT_DB=$$($(1)_DIR)/1_floorplan.odb SDC=constraints/$(1).func.sdc \
		CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT=$$@)
place-$(1): $$($(1)_DIR)/2_place.odb

# clock tree with setup and hold repair at the slow and fast corners
$$($(1)_DIR)/cts.stamp: $$($(1)_DIR)/2_place.odb FORCE
	@flow/common/stamp.sh $$@ $$< flow/common/cts.tcl flow/$(1)/settings.mk $(FLOW_SCRIPTS) constraints/$(1).func.sdc
$$($(1)_DIR)/3_cts.odb: $$($(1)_DIR)/cts.stamp
	@echo "clock tree: $(1)"
	@$$(call run_pnr,flow/common/cts.tcl,$$($(1)_DIR)/logs/3_cts.log,$$($(1)_PNR_ENV) \
		INPUT_DB=$$($(1)_DIR)/2_place.odb SDC=constraints/$(1).func.sdc \
		CELL_LIBS='$$($(1)_SS_LIBS)' FAST_LIBS='$$(call corner_libs,$$($(1)_VT),FF)' OUTPUT=$$@)
cts-$(1): $$($(1)_DIR)/3_cts.odb

# routing
$$($(1)_DIR)/route.stamp: $$($(1)_DIR)/3_cts.odb FORCE
	@flow/common/stamp.sh $$@ $$< flow/common/route.tcl flow/common/incremental.tcl flow/$(1)/settings.mk $(FLOW_SCRIPTS) \
		constraints/$(1).func.sdc
$$($(1)_DIR)/4_route.odb: $$($(1)_DIR)/route.stamp
	@echo "routing: $(1)"
	@$$(call run_pnr,flow/common/route.tcl,$$($(1)_DIR)/logs/4_route.log,$$($(1)_PNR_ENV) \
		INPUT_DB=$$($(1)_DIR)/3_cts.odb SDC=constraints/$(1).func.sdc CLOCK_TREE_BUILT=1 \
		CELL_LIBS='$$($(1)_SS_LIBS)' FAST_LIBS='$$(call corner_libs,$$($(1)_VT),FF)' OUTPUT=$$@)
route-$(1): $$($(1)_DIR)/4_route.odb

# final layout: fill, database, DEF and netlist
$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/4_route.odb FORCE
	@flow/common/stamp.sh $$@ $$< flow/common/final.tcl flow/$(1)/settings.mk $(FLOW_SCRIPTS) constraints/$(1).func.sdc
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/final.stamp
	@echo "final: $(1)"
	@$$(call run_pnr,flow/common/final.tcl,$$($(1)_DIR)/logs/6_final.log,$$($(1)_PNR_ENV) \
		INPUT_DB=$$($(1)_DIR)/4_route.odb SDC=constraints/$(1).func.sdc CLOCK_TREE_BUILT=1 \
		CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT=$$@)
final-$(1): $$($(1)_DIR)/6_final.odb

# GDS: the final DEF with the kit's cells; the memories, which have no layout, stay empty cells
$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/6_final.odb FORCE
	@flow/common/stamp.sh $$@ $$($(1)_DIR)/6_final.def flow/common/gds.py $(KLAYOUT_TECH) $$(call corner_gds,$$($(1)_VT))
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/gds.stamp
	@echo "gds: $(1)"
	@$$(call run_gds,$$($(1)_DIR)/6_final.def,$$@,$(TECH_LEF) $$(call corner_lefs,$$($(1)_VT)) \
		$$(call macro_lefs,$$($(1)_MACROS)),$$(call corner_gds,$$($(1)_VT)),$$($(1)_MACROS),$$($(1)_DIR)/logs/6_gds.log)
gds-$(1): $$($(1)_DIR)/6_final.gds

# picture of the final layout, for the documents
doc/$(1).png: $$($(1)_DIR)/6_final.odb
	@echo "picture: $(1)"
	@$$(call run_picture,flow/common/picture.tcl,$$($(1)_DIR)/logs/6_picture.log,$$($(1)_PNR_ENV) \
		INPUT_DEF=$$($(1)_DIR)/6_final.def OUTPUT=$$@)
picture-$(1): doc/$(1).png

# hand-off views from the final layout: SPEF and resolved constraints of both modes, Liberty at each corner
# from the constraints without set_driving_cell, LEF, netlist and GDS
$(1)_VIEWS := $$($(1)_DIR)/views
$(1)_VIEW_ENV = $$($(1)_PNR_ENV) INPUT_DB=$$($(1)_DIR)/6_final.odb CLOCK_TREE_BUILT=1
$$($(1)_VIEWS)/$(1).spef: $$($(1)_DIR)/6_final.odb flow/common/views.tcl
	@mkdir -p $$(@D)
	@echo "views: $(1) parasitics and constraints"
	@$$(call run_pnr,flow/common/views.tcl,$$($(1)_DIR)/logs/7_views_func.log,$$($(1)_VIEW_ENV) \
		SDC=constraints/$(1).func.sdc CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT_SPEF=$$@ OUTPUT_SDC=$$(@D)/$(1).func.sdc)
	@$$(call run_pnr,flow/common/views.tcl,$$($(1)_DIR)/logs/7_views_shift.log,$$($(1)_VIEW_ENV) \
		SDC=constraints/$(1).shift.sdc CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT_SDC=$$(@D)/$(1).shift.sdc)
$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_VIEWS)/$(1).spef $$($(1)_DIR)/abstract/$(1).sdc
	@echo "views: $(1) $$*"
	@$$(call run_pnr,flow/common/views.tcl,$$($(1)_DIR)/logs/7_views_$$*.log,$$($(1)_VIEW_ENV) \
		SDC=$$($(1)_DIR)/abstract/$(1).sdc CORNER=$$* INPUT_SPEF=$$< \
		CELL_LIBS='$$(call corner_libs,$$($(1)_VT),$$(call corner_name,$$*))' OUTPUT_LIB=$$@ \
		$$(if $$(filter ss,$$*),OUTPUT_LEF=$$(@D)/$(1).lef))
$$($(1)_VIEWS)/$(1).lef: $$($(1)_VIEWS)/$(1)_ss.lib
$$($(1)_VIEWS)/$(1).v: $$($(1)_DIR)/6_final.odb
	@mkdir -p $$(@D)
	@cp $$($(1)_DIR)/6_final.v $$@
$$($(1)_VIEWS)/$(1).gds: $$($(1)_DIR)/6_final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@
views-$(1): $$(foreach view,$(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1).spef,$$($(1)_VIEWS)/$$(view))

# abstracts: LEF, and Liberty at each corner in a session of its own, from the clock-tree stage so that
# the timing views carry the partition's insertion delay (ABSTRACT_STAGE=place gives them from placement)
# The views' constraints are the functional ones with scan_en left free, so that the views carry the scan
# ports' arcs (scan_en and the chain inputs and outputs) and the level above can time its shift mode through them.
$$($(1)_DIR)/abstract/$(1).sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	@grep -v -e set_driving_cell -e '^set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@
	@! grep -q '^set_case_analysis.*scan_en' $$@ || { echo "abstract: scan_en is still held in $$@"; rm -f $$@; false; }
$$($(1)_DIR)/abstract.stamp: $$($(1)_DIR)/$$(abstract_db) $$($(1)_DIR)/abstract/$(1).sdc FORCE
	@flow/common/stamp.sh $$@ $$(filter-out FORCE,$$^) flow/common/abstract.tcl
$$($(1)_DIR)/abstract/$(1)_ss.lib: $$($(1)_DIR)/abstract.stamp
	@echo "abstract: $(1) ss"
	@$$(call run_pnr,flow/common/abstract.tcl,$$($(1)_DIR)/logs/5_abstract_ss.log,$$($(1)_PNR_ENV) $$(abstract_env) \
		INPUT_DB=$$($(1)_DIR)/$$(abstract_db) SDC=$$($(1)_DIR)/abstract/$(1).sdc CORNER=ss \
		CELL_LIBS='$$($(1)_SS_LIBS)' OUTPUT_LIB=$$@ OUTPUT_LEF=$$(@D)/$(1).lef)
$$($(1)_DIR)/abstract/$(1)_%.lib: $$($(1)_DIR)/abstract.stamp
	@echo "abstract: $(1) $$*"
	@$$(call run_pnr,flow/common/abstract.tcl,$$($(1)_DIR)/logs/5_abstract_$$*.log,$$($(1)_PNR_ENV) $$(abstract_env) \
		INPUT_DB=$$($(1)_DIR)/$$(abstract_db) SDC=$$($(1)_DIR)/abstract/$(1).sdc CORNER=$$* \
		CELL_LIBS='$$(call corner_libs,$$($(1)_VT),$$(call corner_name,$$*))' OUTPUT_LIB=$$@)
abstract-$(1): $$(foreach corner,ss tt ff,$$($(1)_DIR)/abstract/$(1)_$$(corner).lib)

# constraints and taps on the placed layout, and the floorplan check
early-$(1): $$($(1)_DIR)/2_place.odb
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/2_place.def
check-$(1): $$($(1)_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --level $(1) --def $$($(1)_DIR)/2_place.def --settings flow/$(1)/settings.mk \
		$$(foreach lef,$(TECH_LEF) $$(call corner_lefs,$$($(1)_VT)) $$(call macro_lefs,$$($(1)_MACROS)),--lef $$(lef))

# SLVT share of the final layout, since the clock tree and routing repair with SLVT after the floorplan check
slvt-$(1): $$($(1)_DIR)/6_final.odb
	python3 scripts/slvt_share.py --level $(1) --def $$($(1)_DIR)/6_final.def \
		$$(foreach lef,$$(call corner_lefs,$$($(1)_VT)) $$(call macro_lefs,$$($(1)_MACROS)),--lef $$(lef))

$(1): abstract-$(1) gds-$(1)
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) picture-$(1) views-$(1) \
	abstract-$(1) early-$(1) check-$(1) slvt-$(1) $(1)
endef

ABSTRACT_STAGE ?= cts
abstract_db = $(if $(filter place,$(ABSTRACT_STAGE)),2_place.odb,3_cts.odb)
abstract_env = $(if $(filter place,$(ABSTRACT_STAGE)),,CLOCK_TREE_BUILT=1)
corner_name = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))
