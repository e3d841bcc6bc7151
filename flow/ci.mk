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

# $(call no_negative,LOG): the last worst slack that LOG reports is not negative; a log without one fails
no_negative = { slack=$$(sed -n 's/^worst slack max //p' $(1) | tail -1); echo "worst slack $${slack:-missing} ps in $(1)"; \
	[ -n "$$slack" ] && awk -v s="$$slack" 'BEGIN { exit !(s >= 0) }'; }

# sources: design.json, the RTL's portable forms and the benches
ci-design-%:
	@mkdir -p $(CI_LOG)
	signoff run signoff/$*.toml --only lock,design,bench > $(CI_LOG)/design-$*.log 2>&1 \
		|| { tail -40 $(CI_LOG)/design-$*.log; false; }
	@tail -1 $(CI_LOG)/design-$*.log

# flow: the partitions side by side, then the top on their abstracts
ci-flow:
	$(MAKE) -j2 vtf_lane vtf_dedupe
	$(MAKE) chiffon_vtf

# sign-off's early check of constraints and taps on each placed layout
ci-early-%: ci-flow
	@mkdir -p $(CI_LOG)
	$(MAKE) early-$* > $(CI_LOG)/early-$*.log 2>&1 || { tail -40 $(CI_LOG)/early-$*.log; false; }
	@tail -1 $(CI_LOG)/early-$*.log

# the flow's own figures: slack at placement, electrical violations, the top's strip
ci-figures: ci-flow
	@$(foreach level,$(LEVELS),$(call gate,place_slack_$(level),$(call no_negative,build/$(level)/logs/2_place.log));)
	@$(foreach level,$(LEVELS),$(call gate,place_electrical_$(level),! grep -q . build/$(level)/reports/place_electrical.txt);)
	@$(call gate,groute_slack_chiffon_vtf,$(call no_negative,build/chiffon_vtf/logs/3_groute.log))
	@$(call gate,strip_overflow_chiffon_vtf,grep -q 'congestion: .* 0 of them in the south strip' build/chiffon_vtf/logs/3_groute.log)

# floorplan and scan targets at every level, and the check's own bad input
ci-floorplan: ci-flow check-floorplan-bad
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

equivalence-%:
	tools/equivalence.sh $* $(call level_dir,$*)/2_place.v $(call level_dir,$*)/synth/stages \
		$(call equivalence_dir,$*) '$(equivalence_clocks_$*)' '$(equivalence_libs_$*)' $(equivalence_rtl_$*)

ci-equivalence: ci-flow
	$(MAKE) $(foreach level,$(LEVELS),equivalence-$(level))

ci: $(foreach level,$(LEVELS),ci-design-$(level)) ci-flow $(foreach level,$(LEVELS),ci-early-$(level)) ci-figures \
	ci-floorplan ci-equivalence
	@echo "ci: every step passed"

.PHONY: ci ci-flow ci-figures ci-floorplan ci-equivalence
