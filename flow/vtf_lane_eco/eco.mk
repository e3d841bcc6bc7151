# Late change of the lane as an ECO on the frozen lane's routed database:
#   make vtf_lane_eco, or one stage: synth-, cones-, patch-, place-, route-, repair-, final-, gds-, views-, early-,
#   slvt-vtf_lane_eco
# Included by the Makefile after the partitions, whose lane variables it uses. LANE_ECO_SRC holds the patched
# sources (make eco-src), LANE_ECO_START the frozen lane's build folder.

LANE_ECO := vtf_lane_eco
LANE_ECO_DIR ?= build/$(LANE_ECO)
LANE_ECO_SRC ?= build/eco/src
LANE_ECO_START ?= $(vtf_lane_DIR)
LANE_ECO_RTL = $(sort $(wildcard $(LANE_ECO_SRC)/rtl/*.sv))
LANE_ECO_SDC := constraints/vtf_lane.func.sdc
LANE_ECO_SCRIPTS := flow/common/open.tcl flow/common/settings.tcl flow/vtf_lane/settings.mk flow/vtf_lane_eco/common.tcl \
	flow/common/incremental.tcl \
	flow/vtf_lane_eco/settings.mk $(LANE_ECO_SDC)
LANE_ECO_LEFS = $(TECH_LEF) $(call corner_lefs,$(vtf_lane_VT)) $(call macro_lefs,$(vtf_lane_MACROS))

# The lane's own settings, with the reports in this folder
LANE_ECO_ENV = $(vtf_lane_PNR_ENV) REPORTS=$(LANE_ECO_DIR)/reports SDC=$(LANE_ECO_SDC) CELL_LIBS='$(vtf_lane_SS_LIBS)'
LANE_ECO_TWO_CORNERS = $(LANE_ECO_ENV) FAST_LIBS='$(call corner_libs,$(vtf_lane_VT),FF)'

# synthesis of the patched RTL, as the lane's
$(LANE_ECO_DIR)/synth.stamp: FORCE
	@[ -n "$(LANE_ECO_RTL)" ] || { echo "eco: no patched RTL in $(LANE_ECO_SRC)/rtl (make eco-src)"; false; }
	@flow/common/stamp.sh $@ $(LANE_ECO_RTL) $(LANE_ECO_SDC) tools/synth.tcl tools/tools.mk $(vtf_lane_SYNTH_LIBS)
$(LANE_ECO_DIR)/synth/synth.v: $(LANE_ECO_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis: $(LANE_ECO)"
	@$(call run_synth,vtf_lane,$(@D),$(LANE_ECO_RTL),$(LANE_ECO_SDC),$(vtf_lane_SYNTH_LIBS),$(call macro_libs,$(vtf_lane_MACROS)))
	@$(call run_counts,vtf_lane,$@,$(vtf_lane_SYNTH_LIBS),$(call macro_libs,$(vtf_lane_MACROS)),$(@D)/counts.txt)
synth-$(LANE_ECO): $(LANE_ECO_DIR)/synth/synth.v

# changed cones: registers and memory pins whose logic differs between the frozen and the patched synthesis,
# written as a patch of the frozen layout
$(LANE_ECO_DIR)/cones.stamp: $(LANE_ECO_DIR)/synth/synth.v $(LANE_ECO_START)/6_final.odb FORCE
	@flow/common/stamp.sh $@ $< $(LANE_ECO_START)/synth/synth.v $(LANE_ECO_START)/6_final.v flow/vtf_lane_eco/cones.py \
		$(LANE_ECO_LEFS) $(vtf_lane_SS_LIBS)
$(LANE_ECO_DIR)/cones/patch.tcl: $(LANE_ECO_DIR)/cones.stamp
	@mkdir -p $(@D)
	@echo "cones: $(LANE_ECO)"
	@python3 flow/vtf_lane_eco/cones.py --frozen $(LANE_ECO_START)/synth/synth.v --patched $(LANE_ECO_DIR)/synth/synth.v \
		--layout $(LANE_ECO_START)/6_final.v $(foreach lef,$(LANE_ECO_LEFS),--lef $(lef)) \
		$(foreach lib,$(vtf_lane_SS_LIBS),--liberty $(lib)) --inserted 'scan_out*' --output $@ --report $(@D)/report.txt
cones-$(LANE_ECO): $(LANE_ECO_DIR)/cones/patch.tcl

# patch of the frozen database: new cones, swept cells, new flops as scan flops
$(LANE_ECO_DIR)/patch.stamp: $(LANE_ECO_DIR)/cones/patch.tcl FORCE
	@flow/common/stamp.sh $@ $< $(LANE_ECO_START)/6_final.odb flow/vtf_lane_eco/patch.tcl flow/common/scan_swap.tcl \
		$(LANE_ECO_SCRIPTS)
$(LANE_ECO_DIR)/1_patch.odb: $(LANE_ECO_DIR)/patch.stamp
	@mkdir -p $(LANE_ECO_DIR)/reports $(LANE_ECO_DIR)/logs
	@echo "patch: $(LANE_ECO)"
	@$(call run_pnr,flow/vtf_lane_eco/patch.tcl,$(LANE_ECO_DIR)/logs/1_patch.log,$(LANE_ECO_ENV) \
		INPUT_DB=$(LANE_ECO_START)/6_final.odb CLOCK_TREE_BUILT=1 PATCH=$(LANE_ECO_DIR)/cones/patch.tcl OUTPUT=$@)
	@grep '^eco:' $(LANE_ECO_DIR)/logs/1_patch.log
patch-$(LANE_ECO): $(LANE_ECO_DIR)/1_patch.odb

# placement of the new cells around the locked frozen ones, with their clock and scan links
$(LANE_ECO_DIR)/place.stamp: $(LANE_ECO_DIR)/1_patch.odb FORCE
	@flow/common/stamp.sh $@ $< flow/vtf_lane_eco/place.tcl $(LANE_ECO_SCRIPTS)
$(LANE_ECO_DIR)/2_place.odb: $(LANE_ECO_DIR)/place.stamp
	@echo "placement: $(LANE_ECO)"
	@$(call run_pnr,flow/vtf_lane_eco/place.tcl,$(LANE_ECO_DIR)/logs/2_place.log,$(LANE_ECO_ENV) \
		INPUT_DB=$(LANE_ECO_DIR)/1_patch.odb CLOCK_TREE_BUILT=1 PATCH=$(LANE_ECO_DIR)/cones/patch.tcl OUTPUT=$@)
	@grep '^eco:' $(LANE_ECO_DIR)/logs/2_place.log
place-$(LANE_ECO): $(LANE_ECO_DIR)/2_place.odb

# repair of the new nets' slew and load, and routing of every net that lost its wires
$(LANE_ECO_DIR)/route.stamp: $(LANE_ECO_DIR)/2_place.odb FORCE
	@flow/common/stamp.sh $@ $< flow/vtf_lane_eco/route.tcl $(LANE_ECO_SCRIPTS)
$(LANE_ECO_DIR)/3_route.odb: $(LANE_ECO_DIR)/route.stamp
	@echo "routing: $(LANE_ECO)"
	@$(call run_pnr,flow/vtf_lane_eco/route.tcl,$(LANE_ECO_DIR)/logs/3_route.log,$(LANE_ECO_TWO_CORNERS) \
		INPUT_DB=$(LANE_ECO_DIR)/2_place.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
route-$(LANE_ECO): $(LANE_ECO_DIR)/3_route.odb

# setup and hold repair at both corners on extracted parasitics, and routing of the nets it touched
$(LANE_ECO_DIR)/repair.stamp: $(LANE_ECO_DIR)/3_route.odb FORCE
	@flow/common/stamp.sh $@ $< flow/vtf_lane_eco/repair.tcl $(LANE_ECO_SCRIPTS)
$(LANE_ECO_DIR)/4_repair.odb: $(LANE_ECO_DIR)/repair.stamp
	@echo "repair: $(LANE_ECO)"
	@$(call run_pnr,flow/vtf_lane_eco/repair.tcl,$(LANE_ECO_DIR)/logs/4_repair.log,$(LANE_ECO_TWO_CORNERS) \
		INPUT_DB=$(LANE_ECO_DIR)/3_route.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
repair-$(LANE_ECO): $(LANE_ECO_DIR)/4_repair.odb

# final layout: fill, database, DEF and netlist, and the slack at both corners on extracted parasitics
$(LANE_ECO_DIR)/final.stamp: $(LANE_ECO_DIR)/4_repair.odb FORCE
	@flow/common/stamp.sh $@ $< flow/common/final.tcl $(LANE_ECO_SCRIPTS)
$(LANE_ECO_DIR)/6_final.odb: $(LANE_ECO_DIR)/final.stamp
	@echo "final: $(LANE_ECO)"
	@$(call run_pnr,flow/common/final.tcl,$(LANE_ECO_DIR)/logs/6_final.log,$(LANE_ECO_TWO_CORNERS) \
		INPUT_DB=$(LANE_ECO_DIR)/4_repair.odb CLOCK_TREE_BUILT=1 OUTPUT=$@)
final-$(LANE_ECO): $(LANE_ECO_DIR)/6_final.odb

# GDS, as the lane's
$(LANE_ECO_DIR)/gds.stamp: $(LANE_ECO_DIR)/6_final.odb FORCE
	@flow/common/stamp.sh $@ $(LANE_ECO_DIR)/6_final.def flow/common/gds.py $(KLAYOUT_TECH) $(call corner_gds,$(vtf_lane_VT))
$(LANE_ECO_DIR)/6_final.gds: $(LANE_ECO_DIR)/gds.stamp
	@echo "gds: $(LANE_ECO)"
	@$(call run_gds,$(LANE_ECO_DIR)/6_final.def,$@,$(LANE_ECO_LEFS),$(call corner_gds,$(vtf_lane_VT)),$(vtf_lane_MACROS),\
		$(LANE_ECO_DIR)/logs/6_gds.log)
gds-$(LANE_ECO): $(LANE_ECO_DIR)/6_final.gds

# hand-off views as the lane's, under the lane's own names, since the top instantiates the cell vtf_lane
LANE_ECO_VIEWS := $(LANE_ECO_DIR)/views
LANE_ECO_VIEW_ENV = $(vtf_lane_PNR_ENV) REPORTS=$(LANE_ECO_DIR)/reports INPUT_DB=$(LANE_ECO_DIR)/6_final.odb CLOCK_TREE_BUILT=1
$(LANE_ECO_DIR)/abstract/vtf_lane.sdc: $(LANE_ECO_SDC)
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! grep -q '^set_case_analysis.*scan_en' $@ || { echo "abstract: scan_en is still held in $@"; rm -f $@; false; }
$(LANE_ECO_VIEWS)/vtf_lane.spef: $(LANE_ECO_DIR)/6_final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	@echo "views: $(LANE_ECO) parasitics and constraints"
	@$(call run_pnr,flow/common/views.tcl,$(LANE_ECO_DIR)/logs/7_views_func.log,$(LANE_ECO_VIEW_ENV) \
		SDC=$(LANE_ECO_SDC) CELL_LIBS='$(vtf_lane_SS_LIBS)' OUTPUT_SPEF=$@ OUTPUT_SDC=$(@D)/vtf_lane.func.sdc)
	@$(call run_pnr,flow/common/views.tcl,$(LANE_ECO_DIR)/logs/7_views_shift.log,$(LANE_ECO_VIEW_ENV) \
		SDC=constraints/vtf_lane.shift.sdc CELL_LIBS='$(vtf_lane_SS_LIBS)' OUTPUT_SDC=$(@D)/vtf_lane.shift.sdc)
$(LANE_ECO_VIEWS)/vtf_lane_%.lib: $(LANE_ECO_VIEWS)/vtf_lane.spef $(LANE_ECO_DIR)/abstract/vtf_lane.sdc
	@echo "views: $(LANE_ECO) $*"
	@$(call run_pnr,flow/common/views.tcl,$(LANE_ECO_DIR)/logs/7_views_$*.log,$(LANE_ECO_VIEW_ENV) \
		SDC=$(LANE_ECO_DIR)/abstract/vtf_lane.sdc CORNER=$* INPUT_SPEF=$< \
		CELL_LIBS='$(call corner_libs,$(vtf_lane_VT),$(call corner_name,$*))' OUTPUT_LIB=$@ \
		$(if $(filter ss,$*),OUTPUT_LEF=$(@D)/vtf_lane.lef))
$(LANE_ECO_VIEWS)/vtf_lane.lef: $(LANE_ECO_VIEWS)/vtf_lane_ss.lib
$(LANE_ECO_VIEWS)/vtf_lane.v: $(LANE_ECO_DIR)/6_final.odb
	@mkdir -p $(@D)
	@cp $(LANE_ECO_DIR)/6_final.v $@
$(LANE_ECO_VIEWS)/vtf_lane.gds: $(LANE_ECO_DIR)/6_final.gds
	@mkdir -p $(@D)
	@cp $< $@
views-$(LANE_ECO): $(foreach view,vtf_lane.gds vtf_lane.lef vtf_lane_ss.lib vtf_lane_tt.lib vtf_lane_ff.lib vtf_lane.v \
	vtf_lane.spef,$(LANE_ECO_VIEWS)/$(view))
VIEW_LEVELS += $(LANE_ECO)

# picture of the final layout, kept in the build folder
$(LANE_ECO_DIR)/$(LANE_ECO).png: $(LANE_ECO_DIR)/6_final.odb flow/common/picture.tcl
	@echo "picture: $(LANE_ECO)"
	@$(call run_picture,flow/common/picture.tcl,$(LANE_ECO_DIR)/logs/6_picture.log,$(LANE_ECO_ENV) \
		INPUT_DEF=$(LANE_ECO_DIR)/6_final.def OUTPUT=$@)
picture-$(LANE_ECO): $(LANE_ECO_DIR)/$(LANE_ECO).png

# constraints and taps on the ECO's placement, and the SLVT share of its final layout
early-$(LANE_ECO): $(LANE_ECO_DIR)/2_place.odb
	signoff run signoff/$(LANE_ECO).toml --early $(LANE_ECO_DIR)/2_place.def
slvt-$(LANE_ECO): $(LANE_ECO_DIR)/6_final.odb
	python3 scripts/slvt_share.py --level $(LANE_ECO) --def $(LANE_ECO_DIR)/6_final.def \
		$(foreach lef,$(LANE_ECO_LEFS),--lef $(lef))

$(LANE_ECO): gds-$(LANE_ECO) views-$(LANE_ECO)
.PHONY: synth-$(LANE_ECO) cones-$(LANE_ECO) patch-$(LANE_ECO) place-$(LANE_ECO) route-$(LANE_ECO) repair-$(LANE_ECO) \
	final-$(LANE_ECO) gds-$(LANE_ECO) views-$(LANE_ECO) picture-$(LANE_ECO) early-$(LANE_ECO) slvt-$(LANE_ECO) $(LANE_ECO)

# changed instances against the frozen lane, at most 3%; the check must fail on a copy of the frozen DEF
# with 4% of its instances moved by one site
LANE_ECO_FILL := --fill 'FILLER*' --fill 'DECAP*'
eco-count: $(LANE_ECO_DIR)/6_final.odb
	@mkdir -p $(LANE_ECO_DIR)/count
	@python3 scripts/eco_count/eco_count.py --frozen $(LANE_ECO_START)/6_final.def --eco $(LANE_ECO_DIR)/6_final.def \
		$(LANE_ECO_FILL) --list $(LANE_ECO_DIR)/count/changed.txt
eco-count-bad:
	@mkdir -p $(LANE_ECO_DIR)/count
	@python3 scripts/eco_count/bad_def.py $(LANE_ECO_START)/6_final.def $(LANE_ECO_DIR)/count/bad.def --percent 4 $(LANE_ECO_FILL)
	@if python3 scripts/eco_count/eco_count.py --frozen $(LANE_ECO_START)/6_final.def --eco $(LANE_ECO_DIR)/count/bad.def \
		$(LANE_ECO_FILL) > $(LANE_ECO_DIR)/count/bad.txt; then cat $(LANE_ECO_DIR)/count/bad.txt; \
		echo "eco-count-bad: the check passed 4% of moved instances"; false; fi
	@grep -q '^eco_count: FAIL: .* 4\.00% (limit 3%)$$' $(LANE_ECO_DIR)/count/bad.txt \
		|| { cat $(LANE_ECO_DIR)/count/bad.txt; echo "eco-count-bad: not the expected failure"; false; }
	@grep FAIL $(LANE_ECO_DIR)/count/bad.txt
	@echo "eco-count-bad: the check fails on 4% of moved instances as expected"
.PHONY: eco-count eco-count-bad

# The top on the ECO lane: its own layout as it stands in its build folder, which this rule never rebuilds,
# with the lanes' GDS taken from the ECO
TOP_ECO_DIR ?= build/$(TOP)_eco
TOP_ECO_LANE_LEF = $(LANE_ECO_VIEWS)/vtf_lane.lef
TOP_ECO_LEFS = $(subst $(call abstract_dir,vtf_lane)/vtf_lane.lef,$(TOP_ECO_LANE_LEF),$(TOP_ABSTRACT_LEFS))
TOP_ECO_PART_GDS = $(subst $(vtf_lane_DIR)/6_final.gds,$(LANE_ECO_DIR)/6_final.gds,$(TOP_PART_GDS))
$(TOP_ECO_DIR)/gds.stamp: $(TOP_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.gds $(TOP_ECO_LANE_LEF) $(vtf_dedupe_DIR)/6_final.gds FORCE
	@[ -f $(TOP_DIR)/6_final.def ] || { echo "gds: no $(TOP_DIR)/6_final.def (make $(TOP))"; false; }
	@flow/common/stamp.sh $@ $(TOP_DIR)/6_final.def flow/common/gds.py $(KLAYOUT_TECH) $(call corner_gds,$(TOP_VT)) \
		$(TOP_ECO_PART_GDS) $(TOP_ECO_LEFS)
$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_DIR)/gds.stamp
	@mkdir -p $(TOP_ECO_DIR)/logs
	@echo "gds: $(TOP) on $(LANE_ECO)"
	@$(call run_gds,$(TOP_DIR)/6_final.def,$@,$(TECH_LEF) $(call corner_lefs,$(TOP_VT)) $(abspath $(TOP_ECO_LEFS)),$(call \
		corner_gds,$(TOP_VT)) $(abspath $(TOP_ECO_PART_GDS)),$(TOP_MEMORIES),$(TOP_ECO_DIR)/logs/6_gds.log)
gds-$(TOP)_eco: $(TOP_ECO_DIR)/6_final.gds

# constraints and taps on the layout that this level is signed off on, the top's own, with the ECO lane's views
early-$(TOP)_eco: $(LANE_ECO_VIEWS)/vtf_lane_ss.lib
	@[ -f $(TOP_DIR)/6_final.def ] || { echo "early: no $(TOP_DIR)/6_final.def (make $(TOP))"; false; }
	signoff run signoff/$(TOP)_eco.toml --early $(TOP_DIR)/6_final.def

# flat timing across the levels with the ECO lane in every lane's place
flat-timing-$(TOP)_eco: $(LANE_ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(TOP_ECO_DIR)/flat_timing flat_dir_vtf_lane=$(LANE_ECO_DIR)
.PHONY: gds-$(TOP)_eco early-$(TOP)_eco flat-timing-$(TOP)_eco

# scan shift through every chain of the ECO lane's final netlist, as for the frozen lane
scan-shift-$(LANE_ECO): $(LANE_ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory scan-shift-vtf_lane scan_netlists_vtf_lane=$(LANE_ECO_DIR)/6_final.v \
		CHECKS_DIR=$(LANE_ECO_DIR)/checks
.PHONY: scan-shift-$(LANE_ECO)

# equivalence of the ECO lane's final netlist with the patched RTL, as for the frozen lane
equivalence-$(LANE_ECO): $(LANE_ECO_DIR)/6_final.odb
	EQUIVALENCE_X=free tools/equivalence.sh vtf_lane $(LANE_ECO_DIR)/6_final.v $(LANE_ECO_DIR)/synth/stages \
		$(LANE_ECO_DIR)/equivalence core_clk '$(vtf_lane_SS_LIBS) $(call macro_libs,$(vtf_lane_MACROS))' $(LANE_ECO_RTL)
.PHONY: equivalence-$(LANE_ECO)

# equivalence of the top's final netlist with the top's RTL of the patched copy, the ECO lane compared at its pins
equivalence-$(TOP)_eco: $(LANE_ECO_VIEWS)/vtf_lane_ss.lib
	@[ -f $(TOP_DIR)/6_final.v ] || { echo "equivalence: no $(TOP_DIR)/6_final.v (make $(TOP))"; false; }
	EQUIVALENCE_X=free tools/equivalence.sh $(TOP) $(TOP_DIR)/6_final.v $(TOP_DIR)/synth/stages $(TOP_ECO_DIR)/equivalence \
		'$(equivalence_clocks_$(TOP))' \
		'$(TOP_SS_LIBS) $(subst $(call abstract_dir,vtf_lane)/vtf_lane_ss.lib,$<,$(TOP_ABSTRACT_LIBS))' \
		$(addprefix $(LANE_ECO_SRC)/,$(TOP_RTL))
.PHONY: equivalence-$(TOP)_eco

# make signoff runs the ECO lane beside the partitions and the top on it after them, then the ECO's own checks
SIGNOFF_PARTITIONS += $(LANE_ECO)
SIGNOFF_TOPS += $(TOP)_eco
SIGNOFF_BUILDS += gds-$(TOP)_eco
SIGNOFF_CHECKS += eco-count eco-count-bad scan-shift-$(LANE_ECO) flat-timing-$(TOP)_eco slvt-$(LANE_ECO) view-arcs-$(LANE_ECO)
