# Continuous integration: make ci
# Sign-off's source checks at every level, the flow at full size as far as it goes, sign-off's early check
# on each level's layout, the flow's own figures, the floorplan check, the SLVT share of each final layout and
# the equivalence of each level's last netlist with its RTL, and the late change's ECO on the lane through routing,
# its layout checks, its count of changed instances and its equivalence. A project check that fails passes here
# only while signoff/pending lists its key.

LEVELS := vtf_lane vtf_dedupe chiffon_vtf
ECO_LEVEL := vtf_lane_eco
METAL_LEVEL := $(TOP)_metal_eco
CI_PARTITIONS := vtf_lane vtf_dedupe
CI_LOG := build/ci
level_dir = $(if $(filter $(TOP),$(1)),$(TOP_DIR),build/$(1))

# $(call gate,KEY,COMMAND): run COMMAND, and let its failure pass only while signoff/pending lists KEY
gate = if $(2); then echo "ci: $(1) passed"; \
	elif grep -qE '^$(1)([[:space:]]|$$)' signoff/pending 2>/dev/null; then echo "ci: $(1) failed, listed in signoff/pending"; \
	else echo "ci: $(1) failed"; exit 1; fi

# $(call no_negative,LOG,max|min): the last setup (max) or hold (min) slack that LOG reports is not negative;
# a log without one fails
no_negative = { slack=$$(sed -n 's/^worst slack $(2) //p' $(1) | tail -1); \
	echo "worst slack $(2) $${slack:-missing} ps in $(1)"; [ -n "$$slack" ] && awk -v s="$$slack" 'BEGIN { exit !(s >= 0) }'; }

# $(call no_negative_at,LOG,setup|hold,slow|fast): the last 'slack: CHECK CORNER' line of LOG is not negative; a log
# without one fails
no_negative_at = { slack=$$(sed -n 's/^slack: $(2) $(3) \([^ ]*\) ps$$/\1/p' $(1) | tail -1); \
	echo "worst $(2) slack at $(3) $${slack:-missing} ps in $(1)"; [ -n "$$slack" ] && awk -v s="$$slack" 'BEGIN { exit !(s >= 0) }'; }

# $(call no_violations,REPORT): REPORT exists and lists nothing, or its first lines are shown
no_violations = { [ -f $(1) ] || { echo "no report $(1)"; false; }; } && { ! grep -q . $(1) || { head -20 $(1); false; }; }

# $(call no_markers,LOG): the router's last count of violations in LOG is 0; a log without one fails
no_markers = { count=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(1) | tail -1); \
	echo "$${count:-missing} router violations in $(1)"; [ "$$count" = 0 ]; }

# $(call routed_if_changed,LOG): a stage that routes only when it changed something left LOG, and if it routed,
# the router's last count is 0
routed_if_changed = { [ -f $(1) ] || { echo "no log $(1)"; false; }; } && { ! grep -q 'Number of violations' $(1) || $(call no_markers,$(1)); }

# sources: design.json, the RTL's portable forms, the benches, coverage and the mutants, two cores a level,
# since the three levels run beside the partitions' flows
ci-design-%:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/$*.design > $(CI_LOG)/design-$*.log 2>&1 \
		|| { tail -40 $(CI_LOG)/design-$*.log; false; }
	@tail -1 $(CI_LOG)/design-$*.log

# flow: each partition to its GDS and hand-off views, then the top on the partitions' views to its GDS
$(foreach part,$(CI_PARTITIONS),ci-flow-$(part)): ci-flow-%:
	$(MAKE) gds-$* views-$*
ci-flow-$(TOP):
	$(MAKE) $(TOP)

# the late change: the patched copy, the ECO on the frozen lane's routed layout, its views, and the top's GDS with it
ci-flow-$(ECO_LEVEL):
	$(MAKE) $(ECO_LEVEL) gds-$(TOP)_eco

# the ECO lane's routed layout against the frozen lane it starts from, and its count of changed instances
ci-eco-layout:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$(ECO_LEVEL).toml --only placement,macros,grid,routing,frozen --out build/signoff/$(ECO_LEVEL).layout \
		> $(CI_LOG)/layout-$(ECO_LEVEL).log 2>&1 || { tail -40 $(CI_LOG)/layout-$(ECO_LEVEL).log; false; }
	@tail -1 $(CI_LOG)/layout-$(ECO_LEVEL).log
	@$(MAKE) --no-print-directory eco-count

# the ECO's own figures: router violations in its route and repair stages, its final slack and electrical report,
# the count of changed instances with its bad input, and scan shift through the lane's chains
ci-eco-figures:
	@$(call gate,eco_route_drc,$(call no_markers,$(LANE_ECO_DIR)/logs/3_route.log))
	@$(call gate,eco_repair_drc,$(call routed_if_changed,$(LANE_ECO_DIR)/logs/4_repair.log))
	@$(call gate,eco_setup,$(call no_negative,$(LANE_ECO_DIR)/logs/6_final.log,max))
	@$(call gate,eco_hold,$(call no_negative,$(LANE_ECO_DIR)/logs/6_final.log,min))
	@$(call gate,eco_electrical,$(call no_violations,$(LANE_ECO_DIR)/reports/final_electrical.txt))
	@$(MAKE) --no-print-directory eco-count-bad
	@$(call gate,scan_shift_vtf_lane_eco,$(MAKE) --no-print-directory scan-shift-vtf_lane_eco)

# sign-off's early check of constraints and taps on each placed layout, or on the layout of a level that places
# nothing of its own
ci-early-%:
	@mkdir -p $(CI_LOG)
	@$(call gate,early_$*,$(MAKE) early-$* > $(CI_LOG)/early-$*.log 2>&1 || { tail -40 $(CI_LOG)/early-$*.log; false; })
	@tail -1 $(CI_LOG)/early-$*.log

# a routed level: legal placement and macros, a supply grid in one piece, every net routed without a short
ci-layout-%:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$*.toml --only placement,macros,grid,routing --out build/signoff/$*.layout > $(CI_LOG)/layout-$*.log 2>&1 \
		|| { tail -40 $(CI_LOG)/layout-$*.log; false; }
	@tail -1 $(CI_LOG)/layout-$*.log

# the flow's own figures: slack and electrical violations at placement, a partition's routed slack and
# router violations, and at the top the strip at global routing, the router's violations in routing and in the
# ECO stage (which routes only when it changed something) and the final slack at both corners
ci-figures-%:
	@$(call gate,place_slack_$*,$(call no_negative,$(call level_dir,$*)/logs/2_place.log,max))
	@$(call gate,place_electrical_$*,$(call no_violations,$(call level_dir,$*)/reports/place_electrical.txt))
	@$(if $(filter $(TOP),$*),$(MAKE) --no-print-directory ci-top-figures,$(MAKE) --no-print-directory ci-route-figures-$*)
ci-route-figures-%:
	@$(call gate,route_setup_$*,$(call no_negative,build/$*/logs/4_route.log,max))
	@$(call gate,route_hold_$*,$(call no_negative,build/$*/logs/4_route.log,min))
	@$(call gate,route_drc_$*,$(call no_markers,build/$*/logs/4_route.log))
ci-top-figures:
	@$(call gate,strip_overflow_$(TOP),grep -q 'congestion: .* 0 of them in the south strip' $(TOP_DIR)/logs/3_groute.log)
	@$(call gate,route_drc_$(TOP),$(call no_markers,$(TOP_DIR)/logs/4_route.log))
	@$(call gate,eco_drc_$(TOP),$(call routed_if_changed,$(TOP_DIR)/logs/5_eco.log))
	@$(call gate,final_setup_$(TOP),$(call no_negative,$(TOP_DIR)/logs/6_final.log,max))
	@$(call gate,final_hold_$(TOP),$(call no_negative,$(TOP_DIR)/logs/6_final.log,min))
	@$(call gate,final_electrical_$(TOP),$(call no_violations,$(TOP_DIR)/reports/final_electrical.txt))

# SLVT share of each final layout, and with the lane's also the check's bad input
ci-slvt-%:
	@$(call gate,slvt_$*,$(MAKE) -s slvt-$*)
	@$(if $(filter vtf_lane,$*),$(MAKE) --no-print-directory slvt-bad)

# floorplan and scan targets, and at the top also the check's own bad input
ci-floorplan-%:
	@$(call gate,floorplan_$*,$(MAKE) -s check-$*)
	@$(if $(filter $(TOP),$*),$(MAKE) --no-print-directory check-floorplan-bad)

# equivalence of each level's last netlist with its RTL, the partitions' memories and the top's
# partitions compared at their pins
equivalence_rtl_vtf_lane = $(RTL)
equivalence_libs_vtf_lane = $(vtf_lane_SS_LIBS) $(call macro_libs,$(vtf_lane_MACROS))
equivalence_clocks_vtf_lane = core_clk
equivalence_rtl_vtf_dedupe = $(RTL)
equivalence_libs_vtf_dedupe = $(vtf_dedupe_SS_LIBS) $(call macro_libs,$(vtf_dedupe_MACROS))
equivalence_clocks_vtf_dedupe = core_clk
equivalence_rtl_chiffon_vtf = $(TOP_RTL)
equivalence_libs_chiffon_vtf = $(TOP_SS_LIBS) $(TOP_ABSTRACT_LIBS)
equivalence_clocks_chiffon_vtf = core_clk reg_clk
equivalence_dir = $(or $(EQUIVALENCE_DIR),$(call level_dir,$(1)))/equivalence
last_netlist = $(call level_dir,$(1))/6_final.v

# The dedupe's lane queues read past entry 11 only from a power-up state, never after reset, so the reference's
# x there may take any value.
equivalence_x_vtf_dedupe = dont_care
equivalence-%:
	EQUIVALENCE_RESETS='$(equivalence_resets_$*)' EQUIVALENCE_X='$(or $(equivalence_x_$*),free)' tools/equivalence.sh $* $(call last_netlist,$*) $(call level_dir,$*)/synth/stages \
		$(call equivalence_dir,$*) '$(equivalence_clocks_$*)' '$(equivalence_libs_$*)' $(equivalence_rtl_$*)
ci-equivalence-%:
	@$(call gate,equivalence_$*,$(MAKE) --no-print-directory equivalence-$*)

# Every step runs, so that one run shows every failure. The partitions' flows run side by side. A level's
# layout steps run only once its flow has passed, and the top's only once both partitions' have, and
# count as failed otherwise.
ci_layout_steps = ci-early ci-figures ci-floorplan ci-slvt ci-layout ci-equivalence
ci:
	@$(MAKE) --no-print-directory prerequisites
	@passed=0; failed=0; failures=; \
	record() { if [ "$$2" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$1"; fi; }; \
	$(MAKE) --no-print-directory eco-src > /dev/null; record eco-src $$?; \
	$(MAKE) --no-print-directory metal-eco-src > /dev/null; record metal-eco-src $$?; \
	designs=; for level in $(CI_DESIGN_LEVELS); do $(MAKE) --no-print-directory ci-design-$$level & designs="$$designs $$!"; done; \
	set --; for part in $(CI_PARTITIONS); do $(MAKE) --no-print-directory ci-flow-$$part & set -- "$$@" $$!; done; \
	for part in $(CI_PARTITIONS); do wait $$1; record ci-flow-$$part $$?; shift; done; \
	if [[ "$$failures" == *ci-flow-* ]]; then echo "ci: ci-flow-$(TOP) not run, a partition's flow failed"; \
	  record ci-flow-$(TOP) 1; else $(MAKE) --no-print-directory ci-flow-$(TOP); record ci-flow-$(TOP) $$?; fi; \
	for step in $(foreach level,$(LEVELS),$(addsuffix -$(level),$(call ci_layout_steps,$(level)))); do \
	  level=$${step##*-}; \
	  if [[ " $$failures " == *" ci-flow-$$level "* ]]; then echo "ci: $$step not run, its flow failed"; \
	    record $$step 1; \
	  else $(MAKE) --no-print-directory $$step; record $$step $$?; fi; \
	done; \
	if [[ "$$failures" == *ci-flow-$(TOP)* ]]; then echo "ci: the late change's steps not run, the top's flow failed"; \
	  record ci-flow-$(ECO_LEVEL) 1; else $(MAKE) --no-print-directory ci-flow-$(ECO_LEVEL); record ci-flow-$(ECO_LEVEL) $$?; fi; \
	for step in ci-early-$(ECO_LEVEL) ci-early-$(TOP)_eco ci-eco-layout ci-eco-figures ci-slvt-$(ECO_LEVEL) \
	  ci-equivalence-$(ECO_LEVEL); do \
	  if [[ " $$failures " == *" ci-flow-$(ECO_LEVEL) "* ]]; then echo "ci: $$step not run, its flow failed"; record $$step 1; \
	  else $(MAKE) --no-print-directory $$step; record $$step $$?; fi; \
	done; \
	if [[ "$$failures" == *ci-flow-$(ECO_LEVEL)* || "$$failures" == *metal-eco-src* ]]; then \
	  echo "ci: the metal-only change's steps not run, the late change's flow or the patched copy failed"; \
	  record ci-flow-$(METAL_LEVEL) 1; else $(MAKE) --no-print-directory ci-flow-$(METAL_LEVEL); record ci-flow-$(METAL_LEVEL) $$?; fi; \
	for step in ci-early-$(METAL_LEVEL) ci-metal-eco-layout ci-metal-eco-figures ci-slvt-$(METAL_LEVEL) \
	  ci-equivalence-$(METAL_LEVEL) bench-top-stop; do \
	  if [[ " $$failures " == *" ci-flow-$(METAL_LEVEL) "* ]]; then echo "ci: $$step not run, its flow failed"; record $$step 1; \
	  else $(MAKE) --no-print-directory $$step; record $$step $$?; fi; \
	done; \
	$(MAKE) --no-print-directory partition-benches; record partition-benches $$?; \
	set -- $$designs; for level in $(CI_DESIGN_LEVELS); do wait $$1; record ci-design-$$level $$?; shift; done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ "$$failed" = 0 ]

.PHONY: ci ci-flow-$(TOP) ci-top-figures ci-flow-$(ECO_LEVEL) ci-eco-layout ci-eco-figures ci-flow-$(METAL_LEVEL) \
	ci-metal-eco-layout ci-metal-eco-figures

# the metal-only change: its synthesis and the change on the top's routed layout to GDS, then its layout against
# the routed top that it starts from (legal placement, grid, routing, and the base layers, pins and upper metals kept)
CI_DESIGN_LEVELS = $(LEVELS) $(ECO_LEVEL) $(METAL_LEVEL)
ci-flow-$(METAL_LEVEL):
	$(MAKE) $(METAL_LEVEL)
ci-metal-eco-layout:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$(METAL_LEVEL).toml --only placement,macros,grid,routing,frozen --out build/signoff/$(METAL_LEVEL).layout \
		> $(CI_LOG)/layout-$(METAL_LEVEL).log 2>&1 || { tail -40 $(CI_LOG)/layout-$(METAL_LEVEL).log; false; }
	@tail -1 $(CI_LOG)/layout-$(METAL_LEVEL).log

# the metal-only change's own figures: the worst setup and hold at each corner on its extracted wires, and its
# slew, capacitance and fanout report
ci-metal-eco-figures:
	@$(call gate,metal_eco_setup_slow,$(call no_negative_at,$(METAL_ECO_DIR)/logs/6_metal_eco.log,setup,slow))
	@$(call gate,metal_eco_setup_fast,$(call no_negative_at,$(METAL_ECO_DIR)/logs/6_metal_eco.log,setup,fast))
	@$(call gate,metal_eco_hold_slow,$(call no_negative_at,$(METAL_ECO_DIR)/logs/6_metal_eco.log,hold,slow))
	@$(call gate,metal_eco_hold_fast,$(call no_negative_at,$(METAL_ECO_DIR)/logs/6_metal_eco.log,hold,fast))
	@$(call gate,metal_eco_electrical,$(call no_violations,$(METAL_ECO_DIR)/reports/metal_eco_electrical.txt))
