# Project checks beside sign-off, each with the bad input that it must fail on

include tools/checks.mk

CHECKS_DIR := build/checks
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(KIT_SEQ_MODEL) $(KIT_MODELS)/empty.v
CHECK_RTL := rtl/vtf_pkg.sv $(filter-out rtl/vtf_pkg.sv,$(RTL))
MEMORY_MODELS := $(wildcard sim/fakeram*.sv)

# the kit's cell models under the design's suffixes, made here and never committed
$(CHECKS_DIR)/cells.v: scripts/scan_shift/cell_models.py
	@mkdir -p $(@D)
	python3 $< --suffix L --suffix SL --output $@ $(KIT_CELL_MODELS)
$(CHECKS_DIR)/icg.v: scripts/scan_shift/cell_models.py
	@mkdir -p $(@D)
	python3 $< --suffix L --cell ICGx2_ --output $@ $(KIT_SEQ_MODEL)

# unit testbenches in Verilator
UNIT_DIR := $(CHECKS_DIR)/unit
UNIT_SEED ?= 1
unit_pass_lane := ^1 passed, 0 failed$$
unit_pass_dedupe := ^PASS$$
unit_pass_top := ^PASS vtf_top_unit_tb$$
unit_options_lane = +stimulus=$(UNIT_DIR)/lane/stimulus.txt +expected=$(UNIT_DIR)/lane/expected.txt +seed=$(UNIT_SEED)
unit_options_dedupe = +seed=$(UNIT_SEED) +tiles=200
unit_options_top = +seed=$(UNIT_SEED)

$(UNIT_DIR)/%/sim: $(CHECKS_DIR)/icg.v $(CHECK_RTL) $(MEMORY_MODELS) tb/unit/vtf_%_unit_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
		--top-module vtf_$*_unit_tb --Mdir $(@D)/obj -o ../sim $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

$(UNIT_DIR)/lane/stimulus.txt: tests/cases/lane_unit/generate.py model/vtf_model.py
	@mkdir -p $(@D)
	python3 $< --seed $(UNIT_SEED) --tiles 200 $@ $(@D)/expected.txt

unit-lane: $(UNIT_DIR)/lane/stimulus.txt
unit-lane unit-dedupe unit-top: unit-%: $(UNIT_DIR)/%/sim
	@$< $(unit_options_$*) > $(UNIT_DIR)/$*/run.log 2>&1 && grep -qE '$(unit_pass_$*)' $(UNIT_DIR)/$*/run.log \
		&& ! grep -q '%Error' $(UNIT_DIR)/$*/run.log || { tail -20 $(UNIT_DIR)/$*/run.log; echo "unit-$*: FAIL"; false; }
	@echo "unit-$*: passed"
unit: unit-lane unit-dedupe unit-top

# The lane bench must fail on an expected file whose first key beat has its keys changed.
unit-lane-bad: $(UNIT_DIR)/lane/sim $(UNIT_DIR)/lane/stimulus.txt
	@python3 -c "import sys; lines = open(sys.argv[1]).read().split('\n'); fields = lines[1].split(); \
		fields[2:4] = ['%011x' % (int(key, 16) ^ 1) for key in fields[2:4]]; lines[1] = ' '.join(fields); \
		open(sys.argv[2], 'w').write('\n'.join(lines))" $(UNIT_DIR)/lane/expected.txt $(UNIT_DIR)/lane/expected_bad.txt
	@! cmp -s $(UNIT_DIR)/lane/expected.txt $(UNIT_DIR)/lane/expected_bad.txt || { echo "unit-lane-bad: nothing changed"; false; }
	@$< $(subst expected.txt,expected_bad.txt,$(unit_options_lane)) > $(UNIT_DIR)/lane/bad.log 2>&1; \
		if grep -qE '$(unit_pass_lane)' $(UNIT_DIR)/lane/bad.log; then echo "unit-lane-bad: the bench passed a wrong key"; false; fi
	@grep -m 2 -E '^ERROR|failed' $(UNIT_DIR)/lane/bad.log
	@echo "unit-lane-bad: the bench fails on the changed keys as expected"

# no unknown control output after reset, on the RTL of the whole block
XCHECK_DIR := $(CHECKS_DIR)/xcheck
xcheck_files = $(CHECKS_DIR)/icg.v $(1) $(MEMORY_MODELS) scripts/xcheck/xcheck_tb.sv

xcheck: $(CHECKS_DIR)/icg.v
	@mkdir -p $(XCHECK_DIR)
	@$(call run_xcheck,$(XCHECK_DIR)/run.log,$(call xcheck_files,$(CHECK_RTL))) && grep -q '^xcheck: PASS' $(XCHECK_DIR)/run.log \
		|| { tail -25 $(XCHECK_DIR)/run.log; echo "xcheck: FAIL"; false; }
	@grep -E '^xcheck: [0-9]+ cycles' $(XCHECK_DIR)/run.log

# The check must fail on a copy of the RTL whose AXI4-Lite slave leaves address_held out of its reset.
XCHECK_BAD_LINE := ^      address_held <= 1'b0;$$
xcheck-bad: $(CHECKS_DIR)/icg.v
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad && cp $(CHECK_RTL) $(XCHECK_DIR)/bad/
	@[ "$$(grep -c "$(XCHECK_BAD_LINE)" rtl/vtf_top_axil_slave.sv)" = 1 ] || { echo "xcheck-bad: the reset line to remove is not in rtl/vtf_top_axil_slave.sv"; false; }
	@sed -i "/$(XCHECK_BAD_LINE)/d" $(XCHECK_DIR)/bad/vtf_top_axil_slave.sv
	@if $(call run_xcheck,$(XCHECK_DIR)/bad.log,$(call xcheck_files,$(addprefix $(XCHECK_DIR)/bad/,$(notdir $(CHECK_RTL))))); then \
		echo "xcheck-bad: the check passed without the reset"; false; fi
	@grep -q '^xcheck: cycle [0-9]*: s_axil_.* is ' $(XCHECK_DIR)/bad.log || { tail -10 $(XCHECK_DIR)/bad.log; echo "xcheck-bad: failed for another reason"; false; }
	@grep -m 2 '^xcheck: cycle' $(XCHECK_DIR)/bad.log
	@echo "xcheck-bad: the check fails without the reset as expected"

# scan shift through every chain of each level's last netlist
SCAN_DIR := $(CHECKS_DIR)/scan_shift
repeat = $(shell awk 'BEGIN { for (i = 0; i < $(2); i++) printf "$(1)" }')
last_netlist_in = $(firstword $(wildcard $(1)/6_final.v $(1)/4_route.v $(1)/2_place.v) $(1)/2_place.v)
LANE_COUNT := $(call chain_count,LANES)
TOP_CORE_CHAINS := $(call chain_count,TOP_CORE_SCAN_CHAINS)
TOP_REG_CHAINS := $(call chain_count,TOP_REG_SCAN_CHAINS)
TOP_PARTITION_CHAINS := $(shell echo $$(( $(LANE_COUNT) * $(vtf_lane_CHAINS) + $(vtf_dedupe_CHAINS) )))

scan_netlists_vtf_lane = $(call last_netlist_in,$(vtf_lane_DIR))
scan_netlists_vtf_dedupe = $(call last_netlist_in,$(vtf_dedupe_DIR))
scan_netlists_chiffon_vtf = $(call last_netlist_in,$(TOP_DIR)) $(scan_netlists_vtf_lane) $(scan_netlists_vtf_dedupe)
scan_copies_vtf_lane = 1
scan_copies_vtf_dedupe = 1
scan_copies_chiffon_vtf = 1 $(LANE_COUNT) 1
scan_macros_vtf_lane = sim/fakeram7_64x256.sv
scan_macros_vtf_dedupe = sim/fakeram7_128x64.sv sim/fakeram_256x64.sv
scan_macros_chiffon_vtf = $(MEMORY_MODELS)
scan_chains_vtf_lane = $(vtf_lane_CHAINS)
scan_chains_vtf_dedupe = $(vtf_dedupe_CHAINS)
scan_chains_chiffon_vtf = $(shell echo $$(( $(TOP_CORE_CHAINS) + $(TOP_REG_CHAINS) + $(TOP_PARTITION_CHAINS) )))

# Each run names its clock and, chain 0 first, the chains that must shift on it.
scan_runs_vtf_lane = core_clk:$(call repeat,1,$(vtf_lane_CHAINS))
scan_runs_vtf_dedupe = core_clk:$(call repeat,1,$(vtf_dedupe_CHAINS))
scan_runs_chiffon_vtf = \
	core_clk:$(call repeat,1,$(TOP_CORE_CHAINS))$(call repeat,0,$(TOP_REG_CHAINS))$(call repeat,1,$(TOP_PARTITION_CHAINS)) \
	reg_clk:$(call repeat,0,$(TOP_CORE_CHAINS))$(call repeat,1,$(TOP_REG_CHAINS))$(call repeat,0,$(TOP_PARTITION_CHAINS))

# Every flop must sit on a chain: the lengths add up to the flops of the netlists, each counted once an instance.
scan-shift-vtf_lane scan-shift-vtf_dedupe scan-shift-chiffon_vtf: scan-shift-%: $(CHECKS_DIR)/cells.v FORCE
	@rm -rf $(SCAN_DIR)/$* && mkdir -p $(SCAN_DIR)/$*
	@for netlist in $(scan_netlists_$*); do \
		[ -f $$netlist ] || { echo "scan-shift-$*: FAIL: $$netlist is missing, so the flow has not placed that level"; exit 1; }; done
	@echo "scan-shift-$*: $(scan_netlists_$*)"
	@for run in $(scan_runs_$*); do \
		clock=$${run%%:*}; expect=$${run#*:}; log=$(SCAN_DIR)/$*/$$clock.log; \
		$(call run_scan_shift,$$log,$(scan_chains_$*),$*,$(filter chiffon_vtf,$*),$(CHECKS_DIR)/cells.v \
			$(scan_macros_$*) $(scan_netlists_$*) scripts/scan_shift/scan_shift_tb.sv,$$clock,$$expect) \
			&& grep -q '^scan_shift: PASS' $$log || { grep -v ', ok$$' $$log | tail -20; echo "scan-shift-$*: FAIL"; exit 1; }; \
		grep '^scan_shift: .* chains shifted' $$log; done
	@set -- $(scan_copies_$*); flops=0; for netlist in $(scan_netlists_$*); do \
		flops=$$(( flops + $$1 * $$(grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7' $$netlist) )); shift; done; \
	chained=$$(cat $(SCAN_DIR)/$*/*.log | awk '/^scan_shift: chain/ && !/idle/ { sum += $$7 } END { print sum + 0 }'); \
	echo "scan-shift-$*: $$chained flops on chains, $$flops flops in the netlists"; \
	[ "$$chained" = "$$flops" ] || { echo "scan-shift-$*: FAIL: some flops are on no chain"; exit 1; }
	@echo "scan-shift-$*: passed"
scan-shift: scan-shift-vtf_lane scan-shift-vtf_dedupe scan-shift-chiffon_vtf

# The check must fail on tests/cases/checks/scan_broken.v at chains 1, 2 and 3 alone.
scan-shift-bad: $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	@if $(call run_scan_shift,$(SCAN_DIR)/bad.log,4,scan_broken,reg,$(CHECKS_DIR)/cells.v tests/cases/checks/scan_broken.v \
		scripts/scan_shift/scan_shift_tb.sv,core_clk,1111); then echo "scan-shift-bad: the check passed the broken chains"; false; fi
	@grep '^scan_shift: chain' $(SCAN_DIR)/bad.log
	@grep -q '^scan_shift: 3 chains shifted on core_clk, longest 2001 flops, 3 failed' $(SCAN_DIR)/bad.log \
		&& grep -q 'chain 0 on core_clk: length 4, ok' $(SCAN_DIR)/bad.log || { echo "scan-shift-bad: not the expected failures"; false; }
	@echo "scan-shift-bad: the check fails on the broken chains as expected"

# flat timing across the levels, each level from its last layout
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_dir_vtf_lane = $(vtf_lane_DIR)
flat_dir_vtf_dedupe = $(vtf_dedupe_DIR)
flat_dir_chiffon_vtf = $(TOP_DIR)
flat_env_vtf_lane = $(vtf_lane_PNR_ENV) CELL_LIBS='$(vtf_lane_SS_LIBS)' SDC=constraints/vtf_lane.func.sdc
flat_env_vtf_dedupe = $(vtf_dedupe_PNR_ENV) CELL_LIBS='$(vtf_dedupe_SS_LIBS)' SDC=constraints/vtf_dedupe.func.sdc
flat_env_chiffon_vtf = $(TOP_PNR_ENV)
FLAT_VT := LVT SLVT
flat_libs = $(call corner_libs,$(FLAT_VT),$(if $(filter slow,$(1)),SS,FF)) $(call macro_libs,$(vtf_lane_MACROS) $(vtf_dedupe_MACROS))

# A level's netlist and parasitics come from its last layout (final, route, clock tree or placement) and are
# written again only when that changes.
flat-parasitics-vtf_lane flat-parasitics-vtf_dedupe flat-parasitics-chiffon_vtf: flat-parasitics-%: FORCE
	@mkdir -p $(FLAT_DIR)/$*
	@db=$$(for stage in 6_final 4_route 3_cts 2_place; do [ -f $(flat_dir_$*)/$$stage.odb ] && echo $(flat_dir_$*)/$$stage.odb && break; done); \
	[ -n "$$db" ] || { echo "flat-timing: FAIL: $(flat_dir_$*) holds no layout of $*"; exit 1; }; \
	stage=$$(basename $$db .odb | sed 's/^[0-9]_//'); \
	if [ $(FLAT_DIR)/$*/$*.spef -nt $$db ] && [ "$$(cat $(FLAT_DIR)/$*/stage 2>/dev/null)" = "$$db" ]; then \
		echo "flat-timing: $* from $$db, as before"; exit 0; fi; \
	rm -f $(FLAT_DIR)/$*/stage; echo "flat-timing: $* from $$db"; \
	$(call run_pnr,scripts/flat_timing/parasitics.tcl,$(FLAT_DIR)/$*/parasitics.log,$(flat_env_$*) \
		INPUT_DB=$$db STAGE=$$stage $$([ $$stage = place ] || echo CLOCK_TREE_BUILT=1) \
		OUTPUT_SPEF=$(FLAT_DIR)/$*/$*.spef OUTPUT_NETLIST=$(FLAT_DIR)/$*/$*.v) && echo $$db > $(FLAT_DIR)/$*/stage

flat_timing_env = TOP=$(TOP) LIBS='$(call flat_libs,$(2))' PENDING=signoff/pending MODE=$(1) CORNER=$(2) \
	NETLISTS='$(foreach level,vtf_lane vtf_dedupe chiffon_vtf,$(FLAT_DIR)/$(level)/$(level).v)' \
	PARTITION_SPEFS='$(foreach part,vtf_lane vtf_dedupe,$(part) $(FLAT_DIR)/$(part)/$(part).spef)' \
	TOP_SPEF=$(FLAT_DIR)/chiffon_vtf/chiffon_vtf.spef SDC=constraints/$(TOP).$(1).sdc REPORTS=$(FLAT_DIR)/$(1)_$(2)

# $(call flat_run,MODE,CORNER): one session, whose misses are added to the shell's failed
flat_run = mkdir -p $(FLAT_DIR)/$(1)_$(2); \
	$(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2)/flat_timing.log, \
		$(call flat_timing_env,$(1),$(2)) CLOCK_TREE_BUILT=$$tree) > /dev/null || failed="$$failed $(1)_$(2)"; \
	grep -h '^flat_timing: \(flat_\|FAIL\|port_\|scan_en_\|crossing_\|reg_clk_\)' $(FLAT_DIR)/$(1)_$(2)/flat_timing.log;

# One session a mode and corner. Clocks are propagated once the top has its tree.
flat-timing: flat-parasitics-vtf_lane flat-parasitics-vtf_dedupe flat-parasitics-chiffon_vtf
	@grep -H . $(FLAT_DIR)/*/stage
	@tree=$$(grep -qE '(3_cts|4_route|6_final)\.odb$$' $(FLAT_DIR)/chiffon_vtf/stage && echo 1 || echo 0); failed=; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	[ -z "$$failed" ] || { echo "flat-timing: FAIL in$$failed"; exit 1; }
	@echo "flat-timing: passed"

# The check must fail on the lane alone with its clock at 100 ps, and pass once signoff/pending lists the misses.
FLAT_BAD_ENV = TOP=vtf_lane LIBS='$(call flat_libs,slow)' MODE=func CORNER=slow NETLISTS=$(FLAT_DIR)/vtf_lane/vtf_lane.v \
	PARTITION_SPEFS= TOP_SPEF=$(FLAT_DIR)/vtf_lane/vtf_lane.spef SDC=$(FLAT_DIR)/bad/vtf_lane.sdc
flat-timing-bad: flat-parasitics-vtf_lane
	@mkdir -p $(FLAT_DIR)/bad/unlisted $(FLAT_DIR)/bad/listed
	@sed 's/-period 740.7/-period 100/' constraints/vtf_lane.func.sdc > $(FLAT_DIR)/bad/vtf_lane.sdc
	@grep -q 'period 100 ' $(FLAT_DIR)/bad/vtf_lane.sdc || { echo "flat-timing-bad: no clock period to change"; false; }
	@printf 'flat_setup_func_slow made-up miss of this bad input\nflat_hold_func_slow made-up miss of this bad input\n' \
		> $(FLAT_DIR)/bad/pending
	@tree=$$(grep -qE '(3_cts|4_route|6_final)\.odb$$' $(FLAT_DIR)/vtf_lane/stage && echo 1 || echo 0); \
	if $(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(FLAT_DIR)/bad/unlisted/flat_timing.log,$(FLAT_BAD_ENV) \
		CLOCK_TREE_BUILT=$$tree PENDING=/dev/null REPORTS=$(FLAT_DIR)/bad/unlisted); then \
		echo "flat-timing-bad: negative slack passed"; false; fi; \
	grep -h '^flat_timing: \(flat_\|FAIL\)' $(FLAT_DIR)/bad/unlisted/flat_timing.log; \
	$(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(FLAT_DIR)/bad/listed/flat_timing.log,$(FLAT_BAD_ENV) \
		CLOCK_TREE_BUILT=$$tree PENDING=$(FLAT_DIR)/bad/pending REPORTS=$(FLAT_DIR)/bad/listed) \
		|| { echo "flat-timing-bad: a listed miss still failed"; false; }; \
	grep -h '^flat_timing: flat_' $(FLAT_DIR)/bad/listed/flat_timing.log
	@echo "flat-timing-bad: the check fails on negative slack and passes once it is listed, as expected"

# The port budgets must count from a top register: the whole block with core_clk's reference moved onto a pin
# inside u_lane0 must fail.
FLAT_BAD_REFERENCE := [list -clock core_clk -reference_pin [lindex [get_pins {u_lane0/*/CLK}] 0]]
flat-timing-bad: flat-reference-bad
flat-reference-bad: flat-parasitics-vtf_lane flat-parasitics-vtf_dedupe flat-parasitics-chiffon_vtf
	@mkdir -p $(FLAT_DIR)/bad/reference
	@sed 's|\[at_mean_arrival core_clk\]|$(FLAT_BAD_REFERENCE)|' constraints/$(TOP).func.sdc > $(FLAT_DIR)/bad/reference/$(TOP).sdc
	@grep -q 'u_lane0/\*/CLK' $(FLAT_DIR)/bad/reference/$(TOP).sdc || { echo "flat-timing-bad: no reference to move"; false; }
	@tree=$$(grep -qE '(3_cts|4_route|6_final)\.odb$$' $(FLAT_DIR)/chiffon_vtf/stage && echo 1 || echo 0); \
	if $(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(FLAT_DIR)/bad/reference/flat_timing.log, \
		$(call flat_timing_env,func,fast) SDC=$(FLAT_DIR)/bad/reference/$(TOP).sdc REPORTS=$(FLAT_DIR)/bad/reference \
		CLOCK_TREE_BUILT=$$tree) > /dev/null; then echo "flat-timing-bad: a port reference inside a lane passed"; false; fi
	@grep -h '^flat_timing: FAIL: the port budgets on core_clk count from u_lane0/' $(FLAT_DIR)/bad/reference/flat_timing.log \
		|| { echo "flat-timing-bad: not the expected failure"; false; }
	@echo "flat-timing-bad: the check fails on a port reference inside a lane, as expected"

# Each level alone, as its own sign-off times it: the lane and the dedupe in the shift mode, and the top with
# the partitions' views in both modes, at both corners. The lines give scan_en's worst setup and hold (to every
# pin it reaches, and to the clock gates' SE pins), and at the top the crossings between core_clk and reg_clk
# with the lead and lag of reg_clk that they allow. flat-timing gives the same lines across the levels.
LEVEL_TIMING_DIR := $(CHECKS_DIR)/level_timing
level_views = $(foreach part,vtf_lane vtf_dedupe,$(call abstract_dir,$(part))/$(part)_$(if $(filter slow,$(1)),ss,ff).lib)
level_timing_env_vtf_lane = NETLISTS=$(FLAT_DIR)/vtf_lane/vtf_lane.v TOP_SPEF=$(FLAT_DIR)/vtf_lane/vtf_lane.spef \
	LIBS='$(call flat_libs,$(2))'
level_timing_env_vtf_dedupe = NETLISTS=$(FLAT_DIR)/vtf_dedupe/vtf_dedupe.v TOP_SPEF=$(FLAT_DIR)/vtf_dedupe/vtf_dedupe.spef \
	LIBS='$(call flat_libs,$(2))'
level_timing_env_chiffon_vtf = NETLISTS=$(FLAT_DIR)/chiffon_vtf/chiffon_vtf.v TOP_SPEF=$(FLAT_DIR)/chiffon_vtf/chiffon_vtf.spef \
	LIBS='$(call flat_libs,$(2)) $(call level_views,$(2))'
level_timing_modes_vtf_lane := shift
level_timing_modes_vtf_dedupe := shift
level_timing_modes_chiffon_vtf := func shift
# $(call level_run,LEVEL,MODE,CORNER)
level_run = mkdir -p $(LEVEL_TIMING_DIR)/$(1)_$(2)_$(3); \
	$(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(LEVEL_TIMING_DIR)/$(1)_$(2)_$(3)/flat_timing.log, \
		TOP=$(1) MODE=$(2) CORNER=$(3) PARTITION_SPEFS= SDC=constraints/$(1).$(2).sdc PENDING=signoff/pending \
		CLOCK_TREE_BUILT=1 REPORTS=$(LEVEL_TIMING_DIR)/$(1)_$(2)_$(3) $(call level_timing_env_$(1),$(2),$(3))) > /dev/null \
		|| failed="$$failed $(1)_$(2)_$(3)"; \
	grep -h '^flat_timing: ' $(LEVEL_TIMING_DIR)/$(1)_$(2)_$(3)/flat_timing.log | grep -v ' takes ' | sed 's/^flat_timing: /$(1): /';
level-timing: flat-parasitics-vtf_lane flat-parasitics-vtf_dedupe flat-parasitics-chiffon_vtf
	@failed=; \
	$(foreach level,vtf_lane vtf_dedupe chiffon_vtf,$(foreach mode,$(level_timing_modes_$(level)),$(foreach corner,$(FLAT_CORNERS),\
		$(call level_run,$(level),$(mode),$(corner))))) \
	[ -z "$$failed" ] || { echo "level-timing: FAIL in$$failed"; exit 1; }
	@echo "level-timing: passed"

# The scan_en lines must fail where the shift mode holds scan_en by case analysis, as it did before release 1.2.
scan-enable-bad: flat-parasitics-vtf_lane
	@mkdir -p $(LEVEL_TIMING_DIR)/bad
	@{ cat constraints/vtf_lane.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(LEVEL_TIMING_DIR)/bad/vtf_lane.shift.sdc
	@if $(call run_pnr,scripts/flat_timing/flat_timing.tcl,$(LEVEL_TIMING_DIR)/bad/flat_timing.log,TOP=vtf_lane MODE=shift \
		CORNER=slow PARTITION_SPEFS= SDC=$(LEVEL_TIMING_DIR)/bad/vtf_lane.shift.sdc PENDING=signoff/pending CLOCK_TREE_BUILT=1 \
		REPORTS=$(LEVEL_TIMING_DIR)/bad $(call level_timing_env_vtf_lane,shift,slow)); then \
		echo "scan-enable-bad: a shift mode with scan_en held passed"; false; fi
	@grep -h '^flat_timing: FAIL: no setup path from scan_en is timed' $(LEVEL_TIMING_DIR)/bad/flat_timing.log \
		|| { echo "scan-enable-bad: not the expected failure"; false; }
	@echo "scan-enable-bad: the check fails where scan_en is held, as expected"

# The SLVT share must fail on the lane's final DEF with every second LVT cell swapped to its SLVT twin.
SLVT_BAD_DIR := $(CHECKS_DIR)/slvt_bad
slvt-bad: $(vtf_lane_DIR)/6_final.odb
	@mkdir -p $(SLVT_BAD_DIR)
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && swapped++ % 2 == 0 { sub(/_L$$/, "_SL", $$3) } { print }' \
		$(vtf_lane_DIR)/6_final.def > $(SLVT_BAD_DIR)/vtf_lane.def
	@if python3 scripts/slvt_share.py --level vtf_lane --def $(SLVT_BAD_DIR)/vtf_lane.def \
		$(foreach lef,$(call corner_lefs,$(vtf_lane_VT)) $(call macro_lefs,$(vtf_lane_MACROS)),--lef $(lef)) \
		> $(SLVT_BAD_DIR)/run.txt; then cat $(SLVT_BAD_DIR)/run.txt; echo "slvt-bad: the check passed the swapped cells"; false; fi
	@rm -f $(SLVT_BAD_DIR)/vtf_lane.def
	@grep '^FAIL SLVT share: [0-9.]* % of [0-9]* cells' $(SLVT_BAD_DIR)/run.txt \
		|| { cat $(SLVT_BAD_DIR)/run.txt; echo "slvt-bad: not the expected failure"; false; }
	@echo "slvt-bad: the check fails on the swapped cells as expected"

# Every scan port has its arcs in each level's Liberty views at every corner: setup and hold at scan_en and each
# scan_in, and clock to output at each scan_out, so that the level above can time the 4 ns scan budgets through them.
# Each level names its views' folder, its cell and its number of chains.
view_arcs_vtf_lane = $(vtf_lane_VIEWS) vtf_lane $(vtf_lane_CHAINS)
view_arcs_vtf_dedupe = $(vtf_dedupe_VIEWS) vtf_dedupe $(vtf_dedupe_CHAINS)
view_arcs_chiffon_vtf = $(TOP_VIEWS) $(TOP) $(scan_chains_chiffon_vtf)
view_arcs_vtf_lane_eco = $(LANE_ECO_VIEWS) vtf_lane $(vtf_lane_CHAINS)
view_arcs_chiffon_vtf_metal_eco = $(METAL_ECO_VIEWS) $(TOP) $(scan_chains_chiffon_vtf)
view_arcs_libs = $(foreach corner,ss tt ff,$(word 1,$(view_arcs_$(1)))/$(word 2,$(view_arcs_$(1)))_$(corner).lib)
VIEW_ARC_LEVELS := vtf_lane vtf_dedupe chiffon_vtf vtf_lane_eco chiffon_vtf_metal_eco
$(addprefix view-arcs-,$(VIEW_ARC_LEVELS)): view-arcs-%: views-%
	python3 scripts/scan_arcs.py --chains $(word 3,$(view_arcs_$*)) $(call view_arcs_libs,$*)

# The check must fail on the top's slow view written from the functional constraints less set_driving_cell alone,
# which hold scan_en and take setup off the top's own chain inputs: no arc at scan_en, and only hold at scan_in[0].
# The Liberty writer leaves out exceptions with -to, so that view still has the other chain ports' arcs.
VIEW_ARCS_BAD := $(CHECKS_DIR)/view_arcs_bad
view-arcs-bad: $(TOP_VIEWS)/$(TOP).spef
	@mkdir -p $(VIEW_ARCS_BAD)
	@grep -v set_driving_cell $(TOP_SDC) > $(VIEW_ARCS_BAD)/$(TOP).sdc
	@$(call run_pnr,flow/common/views.tcl,$(VIEW_ARCS_BAD)/views_ss.log,$(TOP_VIEW_ENV) SDC=$(VIEW_ARCS_BAD)/$(TOP).sdc \
		CORNER=ss INPUT_SPEF=$< CELL_LIBS='$(TOP_SS_LIBS)' MACRO_LIBS='$(call top_macro_libs,ss)' \
		OUTPUT_LIB=$(VIEW_ARCS_BAD)/$(TOP)_ss.lib)
	@if python3 scripts/scan_arcs.py --chains $(scan_chains_chiffon_vtf) $(VIEW_ARCS_BAD)/$(TOP)_ss.lib > $(VIEW_ARCS_BAD)/run.txt; then \
		cat $(VIEW_ARCS_BAD)/run.txt; echo "view-arcs-bad: the check passed the held and cut scan ports"; false; fi
	@for expected in 'scan_en: no setup and no hold arc' 'scan_in\[0\]: no setup arc'; do \
		grep -q ": $$expected$$" $(VIEW_ARCS_BAD)/run.txt || { cat $(VIEW_ARCS_BAD)/run.txt; \
		echo "view-arcs-bad: nothing says $$expected"; exit 1; }; done
	@grep '^FAIL' $(VIEW_ARCS_BAD)/run.txt
	@echo "view-arcs-bad: the check fails on the view with scan_en held and no setup at the top's chain inputs, as expected"

checks-bad: unit-lane-bad xcheck-bad scan-shift-bad flat-timing-bad ir-top-bad prerequisites-bad scan-enable-bad slvt-bad \
	view-arcs-bad
checks: unit xcheck scan-shift flat-timing ir-top level-timing slvt-vtf_lane slvt-vtf_dedupe slvt-chiffon_vtf \
	view-arcs-vtf_lane view-arcs-vtf_dedupe view-arcs-chiffon_vtf

.PHONY: unit unit-lane unit-dedupe unit-top unit-lane-bad xcheck xcheck-bad scan-shift scan-shift-bad flat-timing \
	flat-timing-bad flat-reference-bad level-timing scan-enable-bad slvt-bad view-arcs-bad \
	$(addprefix view-arcs-,$(VIEW_ARC_LEVELS)) checks checks-bad

# partition benches at their own ports: lane latency (at most 14) and dedupe lookup (at most 7)
PARTITION_BENCH_DIR := $(CHECKS_DIR)/partition
bench_runs_lane := +test=lane
bench_runs_dedupe := +test=latency +test=random +test=collisions +test=full +test=epoch +test=reset +test=sizes \
	+test=handoff +test=back_to_back

# the lane and top benches include the vectors' declarations, so new vectors build the benches again
$(PARTITION_BENCH_DIR)/%/sim: $(CHECKS_DIR)/icg.v $(CHECK_RTL) $(MEMORY_MODELS) tb/vtf_tb_%.sv tests/cases/vtf_cases.svh
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
		-Itests/cases --top-module vtf_tb_$* --Mdir $(@D)/obj -o ../sim $(filter-out %.svh,$^) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

bench-lane bench-dedupe: bench-%: $(PARTITION_BENCH_DIR)/%/sim
	@for run in $(bench_runs_$*); do \
	  $< $$run > $(PARTITION_BENCH_DIR)/$*/run.log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $(PARTITION_BENCH_DIR)/$*/run.log || grep -qE 'BENCH FAIL|%Error' $(PARTITION_BENCH_DIR)/$*/run.log; then \
	    tail -20 $(PARTITION_BENCH_DIR)/$*/run.log; echo "bench-$* $$run: FAIL"; exit 1; fi; \
	  grep -h '^FIGURE' $(PARTITION_BENCH_DIR)/$*/run.log | sort -u | sed "s/^/bench-$* $$run: /"; \
	done
	@echo "bench-$*: passed"
partition-benches: bench-lane bench-dedupe

# Full 128-key lists with write responses 100 cycles late, from the top's bench, which must keep 128 cycles a tile.
# RESPONSE_DELAY runs it at another latency.
TOP_BENCH_DIR := $(CHECKS_DIR)/top_bench
RESPONSE_DELAY ?= 100
$(TOP_BENCH_DIR)/sim: $(CHECKS_DIR)/icg.v $(CHECK_RTL) $(MEMORY_MODELS) tb/chiffon_vtf_tb.sv tests/cases/vtf_cases.svh
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O1 -j $(THREADS) \
		-Itests/cases --top-module chiffon_vtf_tb --Mdir $(@D)/obj -o ../sim $(filter-out %.svh,$^) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }
late-fabric-full: $(TOP_BENCH_DIR)/sim
	@$< +test=workload_late_full +response_delay=$(RESPONSE_DELAY) > $(TOP_BENCH_DIR)/late_full.log 2>&1; \
	grep -h '^FIGURE' $(TOP_BENCH_DIR)/late_full.log | sed 's/^/late-fabric-full: /'; \
	if grep -qx 'BENCH PASS' $(TOP_BENCH_DIR)/late_full.log && ! grep -qE 'BENCH FAIL|%Error' $(TOP_BENCH_DIR)/late_full.log; then \
	  echo "late-fabric-full: passed"; \
	else tail -20 $(TOP_BENCH_DIR)/late_full.log; echo "late-fabric-full: FAIL"; false; fi
checks: late-fabric-full

# Responses 250 cycles late need more than the eight outstanding bursts, so the run must miss 128 cycles a tile.
late-fabric-full-bad: $(TOP_BENCH_DIR)/sim
	@$< +test=workload_late_full +response_delay=250 > $(TOP_BENCH_DIR)/late_full_bad.log 2>&1; \
	grep -h '^FIGURE' $(TOP_BENCH_DIR)/late_full_bad.log | sed 's/^/late-fabric-full-bad: /'; \
	if grep -qx 'BENCH PASS' $(TOP_BENCH_DIR)/late_full_bad.log; then \
	  echo "late-fabric-full-bad: the run kept 128 cycles a tile with responses 250 cycles late"; false; fi; \
	grep -q '^FIGURE tile_cycles_late_fabric_full_lists' $(TOP_BENCH_DIR)/late_full_bad.log \
	  || { tail -10 $(TOP_BENCH_DIR)/late_full_bad.log; echo "late-fabric-full-bad: no figure"; false; }
	@echo "late-fabric-full-bad: the run misses 128 cycles a tile as expected"
checks-bad: late-fabric-full-bad
.PHONY: late-fabric-full late-fabric-full-bad

# Each bad input of the lane bench breaks one rule of the top and must stop on the assertion that guards it.
bench_bad_lane := store_clash:read_write_apart fifo_overrun:no_overflow

bench-lane-bad: $(PARTITION_BENCH_DIR)/lane/sim
	@for run in $(bench_bad_lane); do \
	  test=$${run%%:*}; assertion=$${run#*:}; log=$(PARTITION_BENCH_DIR)/lane/$$test.log; \
	  if $< +test=$$test > $$log 2>&1; then tail -5 $$log; echo "bench-lane-bad: +test=$$test ended without an assertion"; exit 1; fi; \
	  grep -q "Assertion failed in .*\.$$assertion:" $$log \
	    || { tail -10 $$log; echo "bench-lane-bad: +test=$$test did not stop on $$assertion"; exit 1; }; \
	  grep -m 1 "Assertion failed" $$log | sed "s/^/bench-lane-bad +test=$$test: /"; \
	done
	@echo "bench-lane-bad: the bench stops on both assertions as expected"
checks-bad: bench-lane-bad
.PHONY: bench-lane bench-dedupe partition-benches bench-lane-bad

# Static drop of the top's grid under the whole block's current: each partition's own run gives the current
# on its M6 pins, the top's run its cells' power, and the grid is fed at sign-off's M9 points. It needs
# NumPy and SciPy in Debian's python3.
IR_DIR := $(CHECKS_DIR)/ir_top
IR_PYTHON ?= /usr/bin/python3
IR_RUNS ?= build/signoff
IR_TOP_DEF ?= $(TOP_DIR)/6_final.def
ir_top = $(IR_PYTHON) scripts/ir_top/ir_top.py --def $(1) --config signoff/$(TOP).toml --top-run $(IR_RUNS)/$(TOP) \
	$(foreach part,vtf_lane vtf_dedupe,--partition $(part)=build/$(part)/views/$(part).lef=$(IR_RUNS)/$(part)) \
	$(foreach lef,$(call corner_lefs,LVT RVT SLVT),--cell-lef $(lef)) --top-limit 2.0 --total-limit 3.0 --pins $(2)

ir-top:
	@mkdir -p $(IR_DIR)
	@$(call ir_top,$(IR_TOP_DEF),$(IR_DIR)/pins.tsv) > $(IR_DIR)/run.log 2>&1; status=$$?; \
		grep -E '^ir_top: (pass|FAIL|ERROR|PASS)' $(IR_DIR)/run.log || tail -5 $(IR_DIR)/run.log; exit $$status

# The check must fail on the top's DEF with three of every four M8 straps of each net taken out, both on the
# top's grid and at the partitions' pins.
ir-top-bad:
	@mkdir -p $(IR_DIR)
	@$(IR_PYTHON) scripts/ir_top/thin_straps.py --layer M8 --keep 4 $(IR_TOP_DEF) $(IR_DIR)/thin_m8.def
	@if $(call ir_top,$(IR_DIR)/thin_m8.def,$(IR_DIR)/bad_pins.tsv) > $(IR_DIR)/bad.log 2>&1; then \
		grep '^ir_top:' $(IR_DIR)/bad.log; echo "ir-top-bad: the check passed the thinned grid"; false; fi
	@! grep -q '^ir_top: ERROR' $(IR_DIR)/bad.log && grep -q '^ir_top: FAIL top VDD' $(IR_DIR)/bad.log \
		&& grep -qE '^ir_top: FAIL u_(lane|dedupe)[0-9]* V(DD|SS) .* own = ' $(IR_DIR)/bad.log \
		|| { tail -20 $(IR_DIR)/bad.log; echo "ir-top-bad: not the expected failures"; false; }
	@grep -E '^ir_top: FAIL' $(IR_DIR)/bad.log
	@echo "ir-top-bad: the check fails on the thinned grid as expected"
.PHONY: ir-top ir-top-bad

# The same analysis on the late change's version: the ECO lane's LEF and own run in every lane's place, and the
# run of the top on the ECO lanes for the top's cells.
ir-top-eco:
	@mkdir -p $(IR_DIR)_eco
	@$(IR_PYTHON) scripts/ir_top/ir_top.py --def $(IR_TOP_DEF) --config signoff/$(TOP)_eco.toml --top-run $(IR_RUNS)/$(TOP)_eco \
		--partition vtf_lane=build/vtf_lane_eco/views/vtf_lane.lef=$(IR_RUNS)/vtf_lane_eco \
		--partition vtf_dedupe=build/vtf_dedupe/views/vtf_dedupe.lef=$(IR_RUNS)/vtf_dedupe \
		$(foreach lef,$(call corner_lefs,LVT RVT SLVT),--cell-lef $(lef)) --top-limit 2.0 --total-limit 3.0 \
		--pins $(IR_DIR)_eco/pins.tsv > $(IR_DIR)_eco/run.log 2>&1; status=$$?; \
		grep -E '^ir_top: (pass|FAIL|ERROR|PASS)' $(IR_DIR)_eco/run.log || tail -5 $(IR_DIR)_eco/run.log; exit $$status
.PHONY: ir-top-eco
SIGNOFF_CHECKS += ir-top-eco

# Commands, interpreters, Python modules and kit files of make signoff, checked in a few seconds before the first
# synthesis. Verilator's builds call perl, c++ and make, and the sign-off command calls cc, prlimit, yosys and
# yosys-abc besides the machine's tools, the mutant proof of 26 calls sby, and that of 7 yosys. Each interpreter is
# tried for the modules of the scripts it runs.
PREREQUISITE_COMMANDS := bash=bash awk=gawk sed=sed grep=grep patch=patch cmp=diffutils sha256sum=coreutils \
	realpath=coreutils timeout=coreutils perl=perl c++=g++ cc=gcc prlimit=util-linux yosys=machine yosys-abc=machine \
	sby=machine
PATH_MODULES := argparse collections fnmatch gzip hashlib math os random re sys
IR_MODULES := argparse csv re sys time numpy scipy.sparse scipy.sparse.csgraph scipy.sparse.linalg
GDS_MODULES := fnmatch sys klayout.db

# kit files of every level's flavours and memories
KIT_VT = $(sort $(vtf_lane_VT) $(vtf_dedupe_VT) $(TOP_VT))
KIT_MACROS = $(sort $(vtf_lane_MACROS) $(vtf_dedupe_MACROS))
KIT_FILES = $(TECH_LEF) $(KLAYOUT_TECH) $(KIT_CELL_MODELS) $(call corner_lefs,LVT RVT SLVT) $(call corner_gds,$(KIT_VT)) \
	$(foreach corner,SS TT FF,$(call corner_libs,$(KIT_VT),$(corner))) $(call macro_lefs,$(KIT_MACROS)) \
	$(call macro_libs,$(KIT_MACROS))
# A Liberty group that the kit lacks drops out of cell_libs without a word, so every flavour and corner must
# give all five files.
LIBERTY_GAPS = $(foreach vt,$(KIT_VT),$(foreach corner,SS TT FF,\
	$(if $(filter 5,$(words $(call cell_libs,$(vt),$(corner)))),,$(vt)/$(corner))))

prerequisites:
	@PREREQUISITE_COMMANDS='$(PREREQUISITE_COMMANDS)' PATH_MODULES='$(PATH_MODULES)' IR_PYTHON='$(IR_PYTHON)' \
		IR_MODULES='$(IR_MODULES)' GDS_MODULES='$(GDS_MODULES)' FLOW_HOME='$(FLOW_HOME)' PLATFORM_DIR='$(PLATFORM_DIR)' \
		KIT_FILES='$(KIT_FILES)' LIBERTY_GAPS='$(LIBERTY_GAPS)' scripts/prerequisites/check.sh

# The check must fail on a python3 without its site packages, first on the PATH and as IR_PYTHON, a sign-off
# command whose Python lacks NumPy, a command that does not exist and a FLOW_HOME without the platform. It has to
# name each of them, and leave the python3 on the PATH alone, whose scripts need the standard library only.
PREREQUISITES_BAD_DIR = $(abspath $(CHECKS_DIR)/prerequisites_bad)
prerequisites_bad_expected := 'Python module numpy in IR_PYTHON ' 'Python module scipy.sparse.linalg in IR_PYTHON ' \
	'command vtf-absent-tool, ' "Python module numpy in the sign-off command's own Python" \
	'the ASAP7 platform, since FLOW_HOME '
prerequisites-bad:
	@rm -rf $(PREREQUISITES_BAD_DIR) && mkdir -p $(PREREQUISITES_BAD_DIR)/bin $(PREREQUISITES_BAD_DIR)/flow
	@python=$$(command -v $(IR_PYTHON)) || { echo "prerequisites-bad: no $(IR_PYTHON) to wrap"; exit 1; }; \
		printf '#!/bin/sh\nexec %s -S "$$@"\n' "$$python" > $(PREREQUISITES_BAD_DIR)/bin/python3
	@printf '#!/bin/sh\nexec %s -c "import numpy, klayout.db"\n' $(PREREQUISITES_BAD_DIR)/bin/python3 \
		> $(PREREQUISITES_BAD_DIR)/bin/signoff
	@chmod +x $(PREREQUISITES_BAD_DIR)/bin/python3 $(PREREQUISITES_BAD_DIR)/bin/signoff
	@if PATH=$(PREREQUISITES_BAD_DIR)/bin:$$PATH $(MAKE) --no-print-directory prerequisites \
		IR_PYTHON=$(PREREQUISITES_BAD_DIR)/bin/python3 FLOW_HOME=$(PREREQUISITES_BAD_DIR)/flow \
		PREREQUISITE_COMMANDS='$(PREREQUISITE_COMMANDS) vtf-absent-tool=machine' > $(PREREQUISITES_BAD_DIR)/run.log 2>&1; then \
		cat $(PREREQUISITES_BAD_DIR)/run.log; echo "prerequisites-bad: the check passed the broken environment"; false; fi
	@for expected in $(prerequisites_bad_expected); do \
		grep -qF "prerequisites: missing $$expected" $(PREREQUISITES_BAD_DIR)/run.log \
			|| { cat $(PREREQUISITES_BAD_DIR)/run.log; echo "prerequisites-bad: nothing names $$expected"; exit 1; }; done
	@! grep -q 'in python3 on the PATH' $(PREREQUISITES_BAD_DIR)/run.log && grep -q '^prerequisites: FAIL' $(PREREQUISITES_BAD_DIR)/run.log \
		|| { cat $(PREREQUISITES_BAD_DIR)/run.log; echo "prerequisites-bad: not the expected failures"; false; }
	@grep '^prerequisites:' $(PREREQUISITES_BAD_DIR)/run.log
	@echo "prerequisites-bad: the check names every broken item as expected"
.PHONY: prerequisites prerequisites-bad

# Surviving mutants of the dedupe: the equivalence checker's proof of 101, and the model checker's proof of 26,
# where the equivalence checker ends undecided. Each beside a bad input that must differ.
checks: mutant-equivalence
checks-bad: mutant-equivalence-bad

MODEL_CHECK_DIR := $(CHECKS_DIR)/mutant_models
model_check_bank := tb/mutant_proofs/fakeram_256x64_box.sv rtl/vtf_pkg.sv rtl/vtf_sram_256x64.sv rtl/vtf_dedupe_bank.sv \
	tb/mutant_proofs/vtf_proof_bank.sv
mutant-model-m26:
	@mkdir -p $(MODEL_CHECK_DIR)
	@scripts/mutant_proofs/model_check.sh tools/mutant_proofs/m26_take_victim.patch $(MODEL_CHECK_DIR)/m26 vtf_proof_bank '' \
		$(model_check_bank)
	@echo "mutant-model-m26: proved"
mutant-model-m26-bad:
	@mkdir -p $(MODEL_CHECK_DIR)
	@if scripts/mutant_proofs/model_check.sh tools/mutant_proofs/bad26_victim_index.patch $(MODEL_CHECK_DIR)/bad26 vtf_proof_bank '' \
	  $(model_check_bank); then echo "mutant-model-m26-bad: the bad input was proved"; false; fi
	@grep -q 'DONE (FAIL' $(MODEL_CHECK_DIR)/bad26/sby.log || { echo "mutant-model-m26-bad: no counterexample"; false; }
	@echo "mutant-model-m26-bad: the bad input differs as expected"
checks: mutant-model-m26
checks-bad: mutant-model-m26-bad
.PHONY: mutant-model-m26 mutant-model-m26-bad

# Mutant 7 of the dedupe (list_take[1] left out of the list's busy term at the tile close): the whole dedupe, its
# registers and outputs paired by name with those of the mutant, by the open synthesis suite's equivalence passes,
# where the equivalence checker ended undecided. The bad input leaves the packing register out of the same term.
structural_m7 := tb/mutant_proofs/fakeram_256x64_box.sv tb/mutant_proofs/fakeram7_128x64_box.sv \
	tb/mutant_proofs/clock_gate_box.sv rtl/vtf_pkg.sv rtl/vtf_clock_gate.sv rtl/vtf_sram_128x64.sv rtl/vtf_sram_256x64.sv \
	$(filter rtl/vtf_dedupe%,$(RTL))
mutant-structural-m7:
	@mkdir -p $(MODEL_CHECK_DIR)
	@scripts/mutant_proofs/structural_check.sh tools/mutant_proofs/m7_list_take.patch $(MODEL_CHECK_DIR)/m7 vtf_dedupe \
		tb/mutant_proofs/m7_changed_nets.txt $(structural_m7)
	@echo "mutant-structural-m7: proved"
mutant-structural-m7-bad:
	@mkdir -p $(MODEL_CHECK_DIR)
	@if scripts/mutant_proofs/structural_check.sh tools/mutant_proofs/bad7_packing_ignored.patch $(MODEL_CHECK_DIR)/bad7 \
	  vtf_dedupe tb/mutant_proofs/m7_changed_nets.txt $(structural_m7); then \
	  echo "mutant-structural-m7-bad: the bad input was proved"; false; fi
	@grep -q 'Unproven .*tile_close' $(MODEL_CHECK_DIR)/bad7/proof.log \
		|| { echo "mutant-structural-m7-bad: the tile close is not among the unproved pairs"; false; }
	@echo "mutant-structural-m7-bad: the bad input leaves the tile close unproved as expected"
checks: mutant-structural-m7
checks-bad: mutant-structural-m7-bad
.PHONY: mutant-structural-m7 mutant-structural-m7-bad
