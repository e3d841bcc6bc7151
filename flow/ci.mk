# Continuous integration: make ci
# Sign-off's source checks at every level, the flow at full size as far as it goes, sign-off's early check
# on each placed layout, the floorplan check and the equivalence of each level's last netlist with its RTL.
# A project check that fails passes here only while signoff/pending lists its key.

LEVELS := vtf_lane vtf_dedupe chiffon_vtf
CI_LOG := build/ci

# $(call gate,KEY,COMMAND): run COMMAND, and let its failure pass only while signoff/pending lists KEY
gate = if $(2); then echo "ci: $(1) passed"; \
	elif grep -qE '^$(1)([[:space:]]|$$)' signoff/pending 2>/dev/null; then echo "ci: $(1) failed, listed in signoff/pending"; \
	else echo "ci: $(1) failed"; exit 1; fi

# $(call no_negative,LOG,max|min): the last setup (max) or hold (min) slack that LOG reports is not negative;
# a log without one fails
no_negative = { slack=$$(sed -n 's/^worst slack $(2) //p' $(1) | tail -1); \
	echo "worst slack $(2) $${slack:-missing} ps in $(1)"; [ -n "$$slack" ] && awk -v s="$$slack" 'BEGIN { exit !(s >= 0) }'; }

# $(call no_markers,REPORT): the router's DRC report exists and lists no violation
no_markers = { [ -f $(1) ] && count=$$(grep -c 'violation type' $(1)); echo "$${count:-missing} router violations in $(1)"; \
	[ "$$count" = 0 ]; }

# sources: design.json, the RTL's portable forms and the benches
ci-design-%:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$*.toml --only lock,design,bench > $(CI_LOG)/design-$*.log 2>&1 \
		|| { tail -40 $(CI_LOG)/design-$*.log; false; }
	@tail -1 $(CI_LOG)/design-$*.log

# flow: the partitions' abstracts side by side, then their routing beside the top, which needs only the
# abstracts
CI_PARTITIONS := vtf_lane vtf_dedupe
ci-flow:
	$(MAKE) -j2 $(CI_PARTITIONS)
	$(MAKE) -j2 $(foreach part,$(CI_PARTITIONS),route-$(part)) $(TOP)

# sign-off's early check of constraints and taps on each placed layout
ci-early-%:
	@mkdir -p $(CI_LOG)
	$(MAKE) early-$* > $(CI_LOG)/early-$*.log 2>&1 || { tail -40 $(CI_LOG)/early-$*.log; false; }
	@tail -1 $(CI_LOG)/early-$*.log

# the flow's own figures: slack and electrical violations at placement, the partitions' routed slack and
# router violations, the top's slack at global routing and its strip
ci-figures:
	@$(foreach level,$(LEVELS),$(call gate,place_slack_$(level),$(call no_negative,$(call level_dir,$(level))/logs/2_place.log,max));)
	@$(foreach level,$(LEVELS),$(call gate,place_electrical_$(level),! grep -q . $(call level_dir,$(level))/reports/place_electrical.txt);)
	@$(foreach part,$(CI_PARTITIONS),$(call gate,route_setup_$(part),$(call no_negative,build/$(part)/logs/4_route.log,max));)
	@$(foreach part,$(CI_PARTITIONS),$(call gate,route_hold_$(part),$(call no_negative,build/$(part)/logs/4_route.log,min));)
	@$(foreach part,$(CI_PARTITIONS),$(call gate,route_drc_$(part),$(call no_markers,build/$(part)/reports/route_drc.rpt));)
	@$(call gate,groute_slack_$(TOP),$(call no_negative,$(TOP_DIR)/logs/3_groute.log,max))
	@$(call gate,strip_overflow_$(TOP),grep -q 'congestion: .* 0 of them in the south strip' $(TOP_DIR)/logs/3_groute.log)

# floorplan and scan targets at every level, and the check's own bad input
ci-floorplan: check-floorplan-bad
	@$(foreach level,$(LEVELS),$(call gate,floorplan_$(level),$(MAKE) -s check-$(level));)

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
level_dir = $(if $(filter $(TOP),$(1)),$(TOP_DIR),build/$(1))
equivalence_dir = $(or $(EQUIVALENCE_DIR),$(call level_dir,$(1)))/equivalence

last_netlist = $(if $(filter $(TOP),$(1)),$(TOP_DIR)/2_place.v,build/$(1)/4_route.v)

equivalence-%:
	tools/equivalence.sh $* $(call last_netlist,$*) $(call level_dir,$*)/synth/stages \
		$(call equivalence_dir,$*) '$(equivalence_clocks_$*)' '$(equivalence_libs_$*)' $(equivalence_rtl_$*)

ci-equivalence:
	$(MAKE) $(foreach level,$(LEVELS),equivalence-$(level))

# Every step runs, so that one run shows every failure. Steps on the layouts run only once the flow has
# built them, and count as failed otherwise.
CI_SOURCE_STEPS := $(foreach level,$(LEVELS),ci-design-$(level))
CI_LAYOUT_STEPS := $(foreach level,$(LEVELS),ci-early-$(level)) ci-figures ci-floorplan ci-equivalence
ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_SOURCE_STEPS) ci-flow; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $(CI_LAYOUT_STEPS); do \
	  if [[ " $$failures " == *" ci-flow "* ]]; then echo "ci: $$step not run, the flow failed"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  elif $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ "$$failed" = 0 ]

.PHONY: ci ci-flow ci-figures ci-floorplan ci-equivalence
