# The top's metal-only change (CTRL.STOP_ON_ERROR) on the routed top of this release, with the ECO lanes:
#   make chiffon_vtf_metal_eco, or one step: synth-, route-, gds-, views-, early-, slvt-, equivalence-, scan-shift-,
#   flat-timing-, xcheck-chiffon_vtf_metal_eco and ir-top-metal-eco
# Included by the Makefile after the top's flow and the late change's, whose variables it uses. METAL_ECO_SRC
# holds the patched copy that make metal-eco-src writes.

METAL_ECO := $(TOP)_metal_eco
METAL_ECO_DIR ?= build/$(METAL_ECO)
METAL_ECO_SRC ?= build/metal_eco/src
METAL_ECO_RTL = $(addprefix $(METAL_ECO_SRC)/,$(TOP_RTL))
METAL_ECO_CHANGE := flow/$(METAL_ECO)/change.tcl
# The change is routed on M2 to M5, so that M6 and up keep their masks.
METAL_ECO_MAX_LAYER := M5

metal_eco_lane_libs = $(subst $(call abstract_dir,vtf_lane)/vtf_lane_$(1).lib,$(LANE_ECO_VIEWS)/vtf_lane_$(1).lib,$(call top_macro_libs,$(1)))
METAL_ECO_ONE_CORNER = $(TOP_PNR_ENV) MACRO_LEFS='$(TOP_ECO_LEFS)' MACRO_LIBS='$(call metal_eco_lane_libs,ss)' \
	REPORTS=$(METAL_ECO_DIR)/reports
METAL_ECO_ENV = $(METAL_ECO_ONE_CORNER) FAST_LIBS='$(TOP_FF_LIBS)' FAST_MACRO_LIBS='$(call metal_eco_lane_libs,ff)'

# synthesis of the patched top, the reference of sign-off's checks and of the equivalence job's hints
$(METAL_ECO_DIR)/synth.stamp: $(call metal_eco_lane_libs,ss) FORCE
	@[ -d $(METAL_ECO_SRC)/rtl ] || { echo "$(METAL_ECO): no patched RTL in $(METAL_ECO_SRC) (make metal-eco-src)"; false; }
	@flow/common/stamp.sh $@ $(METAL_ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SYNTH_LIBS) $(call metal_eco_lane_libs,ss)
$(METAL_ECO_DIR)/synth/synth.v: $(METAL_ECO_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis: $(TOP) with the metal-only change"
	@$(call run_synth,$(TOP),$(@D),$(METAL_ECO_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(call metal_eco_lane_libs,ss))
	@$(call run_counts,$(TOP),$@,$(TOP_SYNTH_LIBS),$(call metal_eco_lane_libs,ss),$(@D)/counts.txt)
synth-$(METAL_ECO): $(METAL_ECO_DIR)/synth/synth.v

# the change on the routed top: spares rewired, their nets routed again, the patch written beside the layout, and
# the layers whose wires or vias changed (each net's shapes against the start's)
$(METAL_ECO_DIR)/route.stamp: $(TOP_DIR)/6_final.odb FORCE
	@flow/common/stamp.sh $@ $< flow/$(METAL_ECO)/metal_eco.tcl $(METAL_ECO_CHANGE) scripts/metal_eco/layers.py $(TOP_SCRIPTS) \
		$(call metal_eco_lane_libs,ss) $(call metal_eco_lane_libs,ff) $(METAL_ECO_MAX_LAYER)
$(METAL_ECO_DIR)/6_final.odb: $(METAL_ECO_DIR)/route.stamp
	@mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@rm -f $(METAL_ECO_DIR)/reports/metal_eco_paths.txt
	@echo "metal-only change: $(TOP)"
	@$(call run_pnr,flow/$(METAL_ECO)/metal_eco.tcl,$(METAL_ECO_DIR)/logs/6_metal_eco.log,$(METAL_ECO_ENV) \
		INPUT_DB=$(TOP_DIR)/6_final.odb CLOCK_TREE_BUILT=1 CHANGE=$(METAL_ECO_CHANGE) \
		ECO_MAX_LAYER=$(METAL_ECO_MAX_LAYER) OUTPUT=$@)
	@grep -E '^(metal_eco: .* spares used|slack:)' $(METAL_ECO_DIR)/logs/6_metal_eco.log | cut -c1-160
	@python3 scripts/metal_eco/layers.py $(TOP_DIR)/6_final.def $(METAL_ECO_DIR)/6_final.def > $(METAL_ECO_DIR)/reports/layers.txt
	@tail -1 $(METAL_ECO_DIR)/reports/layers.txt
route-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb

# GDS: the changed DEF with the ECO lanes' and the dedupe's GDS
$(METAL_ECO_DIR)/gds.stamp: $(METAL_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.gds $(TOP_ECO_LANE_LEF) $(vtf_dedupe_DIR)/6_final.gds FORCE
	@flow/common/stamp.sh $@ $(METAL_ECO_DIR)/6_final.def flow/common/gds.py $(KLAYOUT_TECH) $(call corner_gds,$(TOP_VT)) \
		$(TOP_ECO_PART_GDS) $(TOP_ECO_LEFS)
$(METAL_ECO_DIR)/6_final.gds: $(METAL_ECO_DIR)/gds.stamp
	@echo "gds: $(METAL_ECO)"
	@$(call run_gds,$(METAL_ECO_DIR)/6_final.def,$@,$(TECH_LEF) $(call corner_lefs,$(TOP_VT)) $(abspath $(TOP_ECO_LEFS)),$(call \
		corner_gds,$(TOP_VT)) $(abspath $(TOP_ECO_PART_GDS)),$(TOP_MEMORIES),$(METAL_ECO_DIR)/logs/6_gds.log)
gds-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.gds

# hand-off views as the top's: SPEF and constraints of both modes, Liberty at each corner in a session of its own
METAL_ECO_VIEWS := $(METAL_ECO_DIR)/views
METAL_ECO_VIEW_ENV = $(METAL_ECO_ONE_CORNER) INPUT_DB=$(METAL_ECO_DIR)/6_final.odb CLOCK_TREE_BUILT=1
$(METAL_ECO_VIEWS)/$(TOP).spef: $(METAL_ECO_DIR)/6_final.odb $(TOP_VIEWS)/$(TOP).sdc flow/common/views.tcl
	@mkdir -p $(@D)
	@echo "views: $(METAL_ECO) parasitics and constraints"
	@$(call run_pnr,flow/common/views.tcl,$(METAL_ECO_DIR)/logs/7_views_func.log,$(METAL_ECO_VIEW_ENV) \
		OUTPUT_SPEF=$@ OUTPUT_SDC=$(@D)/$(TOP).func.sdc)
	@$(call run_pnr,flow/common/views.tcl,$(METAL_ECO_DIR)/logs/7_views_shift.log,$(METAL_ECO_VIEW_ENV) \
		SDC=constraints/$(TOP).shift.sdc OUTPUT_SDC=$(@D)/$(TOP).shift.sdc)
$(METAL_ECO_VIEWS)/$(TOP)_%.lib: $(METAL_ECO_VIEWS)/$(TOP).spef
	@echo "views: $(METAL_ECO) $*"
	@$(call run_pnr,flow/common/views.tcl,$(METAL_ECO_DIR)/logs/7_views_$*.log,$(METAL_ECO_VIEW_ENV) \
		SDC=$(TOP_VIEWS)/$(TOP).sdc CORNER=$* INPUT_SPEF=$< CELL_LIBS='$(call corner_libs,$(TOP_VT),$(call corner_name,$*))' \
		MACRO_LIBS='$(call metal_eco_lane_libs,$*)' OUTPUT_LIB=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(@D)/$(TOP).lef))
$(METAL_ECO_VIEWS)/$(TOP).lef: $(METAL_ECO_VIEWS)/$(TOP)_ss.lib
$(METAL_ECO_VIEWS)/$(TOP).v: $(METAL_ECO_DIR)/6_final.odb
	@mkdir -p $(@D)
	@cp $(METAL_ECO_DIR)/6_final.v $@
$(METAL_ECO_VIEWS)/$(TOP).gds: $(METAL_ECO_DIR)/6_final.gds
	@mkdir -p $(@D)
	@cp $< $@
views-$(METAL_ECO): $(foreach view,$(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP).v $(TOP).spef,$(METAL_ECO_VIEWS)/$(view))

# constraints and taps on the changed layout, which places no cell of its own, and its SLVT share
early-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb
	signoff run signoff/$(METAL_ECO).toml --early $(METAL_ECO_DIR)/6_final.def
slvt-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb
	python3 scripts/slvt_share.py --level $(METAL_ECO) --def $(METAL_ECO_DIR)/6_final.def \
		$(foreach lef,$(call corner_lefs,$(TOP_VT)) $(TOP_ECO_LEFS),--lef $(lef))

$(METAL_ECO): gds-$(METAL_ECO) synth-$(METAL_ECO)

# picture of the changed layout, for the documents
doc/$(METAL_ECO).png: $(METAL_ECO_DIR)/6_final.odb flow/common/picture.tcl
	@echo "picture: $(METAL_ECO)"
	@$(call run_picture,flow/common/picture.tcl,$(METAL_ECO_DIR)/logs/6_picture.log,$(METAL_ECO_ONE_CORNER) \
		INPUT_DEF=$(METAL_ECO_DIR)/6_final.def OUTPUT=$@)
picture-$(METAL_ECO): doc/$(METAL_ECO).png

# equivalence of the changed netlist with the patched RTL, the ECO lane compared at its pins
# The checker pairs registers through synthesis's stages by name, and from the layout's own names it found no
# relation for the two spare flops that took the new registers (undecided after 300 s, with or without the resets).
# The job reads a copy of the netlist that gives them their registers' names (scripts/metal_eco/rename.py).
METAL_ECO_EQUIVALENCE_LIBS = $(TOP_SS_LIBS) $(call metal_eco_lane_libs,ss)
metal_eco_rename = python3 scripts/metal_eco/rename.py --netlist $(METAL_ECO_DIR)/6_final.v \
	--registers $(METAL_ECO_DIR)/6_final.registers --synth $(METAL_ECO_DIR)/synth/synth.v
equivalence-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb $(METAL_ECO_DIR)/synth/synth.v $(LANE_ECO_VIEWS)/vtf_lane_ss.lib
	@mkdir -p $(METAL_ECO_DIR)/equivalence_input
	$(metal_eco_rename) -o $(METAL_ECO_DIR)/equivalence_input/netlist.v
	EQUIVALENCE_X=free tools/equivalence.sh $(TOP) $(METAL_ECO_DIR)/equivalence_input/netlist.v $(METAL_ECO_DIR)/synth/stages \
		$(METAL_ECO_DIR)/equivalence '$(equivalence_clocks_$(TOP))' '$(METAL_ECO_EQUIVALENCE_LIBS)' $(METAL_ECO_RTL)

# The job must fail on the copy with the clear's NAND taking the stop bit on both inputs.
equivalence-$(METAL_ECO)-bad: $(METAL_ECO_DIR)/6_final.odb $(METAL_ECO_DIR)/synth/synth.v $(LANE_ECO_VIEWS)/vtf_lane_ss.lib
	@mkdir -p $(METAL_ECO_DIR)/equivalence_input
	@gate=$$(awk '$$1 == "keep_enable" { print $$2; exit }' $(METAL_ECO_DIR)/6_final.patch); \
	[ -n "$$gate" ] || { echo "equivalence-bad: no keep_enable in the patch"; exit 1; }; \
	$(metal_eco_rename) --tie $$gate/B -o $(METAL_ECO_DIR)/equivalence_input/bad.v
	@status=0; EQUIVALENCE_X=free tools/equivalence.sh $(TOP) $(METAL_ECO_DIR)/equivalence_input/bad.v \
		$(METAL_ECO_DIR)/synth/stages $(METAL_ECO_DIR)/equivalence_bad '$(equivalence_clocks_$(TOP))' \
		'$(METAL_ECO_EQUIVALENCE_LIBS)' $(METAL_ECO_RTL) > $(METAL_ECO_DIR)/equivalence_bad.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(METAL_ECO_DIR)/equivalence_bad/run.txt | cut -c1-200; \
	[ $$status = 1 ] || { echo "equivalence-bad: the job ended with exit $$status, not 1 (different)"; exit 1; }
	@echo "equivalence-bad: the job finds the tied NAND different, as expected"

# scan shift through every chain of the changed top with the ECO lanes and the dedupe
scan-shift-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory scan-shift-$(TOP) CHECKS_DIR=$(METAL_ECO_DIR)/checks \
		scan_netlists_chiffon_vtf='$(METAL_ECO_DIR)/6_final.v $(LANE_ECO_DIR)/6_final.v $(call last_netlist_in,$(vtf_dedupe_DIR))'

# flat timing with the changed top and the ECO lane in every lane's place
flat-timing-$(METAL_ECO): $(METAL_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.odb
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(METAL_ECO_DIR)/flat_timing flat_dir_vtf_lane=$(LANE_ECO_DIR) \
		flat_dir_chiffon_vtf=$(METAL_ECO_DIR)

# the four-state X check after reset on the patched RTL
xcheck-$(METAL_ECO): $(CHECKS_DIR)/icg.v
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(METAL_ECO_DIR)/checks/xcheck \
		CHECK_RTL='$(METAL_ECO_SRC)/rtl/vtf_pkg.sv $(filter-out $(METAL_ECO_SRC)/rtl/vtf_pkg.sv,$(sort $(wildcard $(METAL_ECO_SRC)/rtl/*.sv)))'

# static drop of the top's grid with the changed layout, the ECO lanes and the level's own sign-off run
ir-top-metal-eco:
	@mkdir -p $(IR_DIR)_metal_eco
	@$(IR_PYTHON) scripts/ir_top/ir_top.py --def $(METAL_ECO_DIR)/6_final.def --config signoff/$(METAL_ECO).toml \
		--top-run $(IR_RUNS)/$(METAL_ECO) \
		--partition vtf_lane=build/vtf_lane_eco/views/vtf_lane.lef=$(IR_RUNS)/vtf_lane_eco \
		--partition vtf_dedupe=build/vtf_dedupe/views/vtf_dedupe.lef=$(IR_RUNS)/vtf_dedupe \
		$(foreach lef,$(call corner_lefs,LVT RVT SLVT),--cell-lef $(lef)) --top-limit 2.0 --total-limit 3.0 \
		--pins $(IR_DIR)_metal_eco/pins.tsv > $(IR_DIR)_metal_eco/run.log 2>&1; status=$$?; \
		grep -E '^ir_top: (pass|FAIL|ERROR|PASS)' $(IR_DIR)_metal_eco/run.log || tail -5 $(IR_DIR)_metal_eco/run.log; exit $$status

.PHONY: equivalence-$(METAL_ECO)-bad picture-$(METAL_ECO) synth-$(METAL_ECO) route-$(METAL_ECO) gds-$(METAL_ECO) views-$(METAL_ECO) $(METAL_ECO) equivalence-$(METAL_ECO) \
	early-$(METAL_ECO) slvt-$(METAL_ECO) scan-shift-$(METAL_ECO) flat-timing-$(METAL_ECO) xcheck-$(METAL_ECO) ir-top-metal-eco

# make signoff runs the level after the other tops, then its own checks
VIEW_LEVELS += $(METAL_ECO)
SIGNOFF_TOPS += $(METAL_ECO)
SIGNOFF_BUILDS += $(METAL_ECO)
SIGNOFF_CHECKS += scan-shift-$(METAL_ECO) flat-timing-$(METAL_ECO) xcheck-$(METAL_ECO) ir-top-metal-eco slvt-$(METAL_ECO) \
	bench-top-stop bench-stop-bad equivalence-$(METAL_ECO)-bad view-arcs-$(METAL_ECO)
