# Late change (per-primitive mip clamp): the frozen sources copied to build/eco/src with the patches of eco/ applied,
# and the lane's benches, lint and synthesis on that copy. The checkout's own files stay as they are.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/lane_rtl.patch eco/model.patch eco/benches.patch
ECO_COPIED := rtl sim tb tests model designs

# The generated vectors are written again from the patched model and generator, and name their own folder,
# because the benches run from the project's root and read them from there.
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -a $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -F 0 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply cleanly"; exit 1; }; \
	  ! grep -q 'offset\|fuzz' $(ECO_DIR)/patch.log || grep 'offset\|fuzz' $(ECO_DIR)/patch.log; \
	  echo "eco-src: $$patch applied"; \
	done
	@python3 $(ECO_SRC)/model/vtf_model.py
	@python3 $(ECO_SRC)/tests/cases/generate.py --cases-dir $(ECO_SRC)/tests/cases
	@echo "eco-src: $(ECO_SRC)/tests/cases written"

ECO_RTL = $(ECO_SRC)/rtl/vtf_pkg.sv $(filter-out $(ECO_SRC)/rtl/vtf_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_MEMORY_MODELS = $(wildcard $(ECO_SRC)/sim/fakeram*.sv)

# lint as for the frozen RTL, against an empty model of the clock gate cell
$(ECO_DIR)/lint_cells.sv:
	@mkdir -p $(@D)
	printf 'module ICGx2_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);\nendmodule\n' > $@

eco-lint: $(ECO_DIR)/lint_cells.sv
	@[ -d $(ECO_SRC)/rtl ] || { echo "eco-lint: run make eco-src first"; false; }
	@for top in vtf_lane chiffon_vtf; do $(call run_lint,$$top,$(ECO_DIR)/lint_cells.sv $(ECO_MEMORY_MODELS),$(ECO_RTL)) || exit 1; done

# synthesis of the patched lane with the frozen lane's settings, for the cell count and the physical ECO
eco-synth:
	@[ -d $(ECO_SRC)/rtl ] || { echo "eco-synth: run make eco-src first"; false; }
	@mkdir -p $(ECO_DIR)/synth
	@echo "synthesis: vtf_lane with the late change"
	@$(call run_synth,vtf_lane,$(ECO_DIR)/synth,$(ECO_RTL),constraints/vtf_lane.func.sdc,$(vtf_lane_SYNTH_LIBS),$(call macro_libs,$(vtf_lane_MACROS)))
	@$(call run_counts,vtf_lane,$(ECO_DIR)/synth/synth.v,$(vtf_lane_SYNTH_LIBS),$(call macro_libs,$(vtf_lane_MACROS)),$(ECO_DIR)/synth/counts.txt)
	@echo "eco-synth: $(ECO_DIR)/synth/synth.v"

# benches on the copy, built as the partition benches are
ECO_BENCH_DIR := $(ECO_DIR)/bench
$(ECO_DIR)/icg.v: scripts/scan_shift/cell_models.py
	@mkdir -p $(@D)
	python3 $< --suffix L --cell ICGx2_ --output $@ $(KIT_SEQ_MODEL)

eco_bench_files_lane = $(ECO_DIR)/icg.v $(ECO_RTL) $(ECO_MEMORY_MODELS) $(ECO_SRC)/tb/vtf_tb_lane.sv
eco_bench_files_top = $(ECO_DIR)/icg.v $(ECO_RTL) $(ECO_MEMORY_MODELS) $(ECO_SRC)/tb/chiffon_vtf_tb.sv
eco_bench_top_lane = vtf_tb_lane
eco_bench_top_top = chiffon_vtf_tb
eco_bench_runs_lane := +test=workload +test=lane
eco_bench_runs_top := +test=workload +test=mip_clamp

$(ECO_BENCH_DIR)/lane/sim $(ECO_BENCH_DIR)/top/sim: $(ECO_BENCH_DIR)/%/sim: $(ECO_DIR)/icg.v FORCE
	@[ -d $(ECO_SRC)/rtl ] || { echo "bench-$*-eco: run make eco-src first"; false; }
	@mkdir -p $(@D)
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
		-I$(ECO_SRC)/tests/cases --top-module $(eco_bench_top_$*) --Mdir $(@D)/obj -o ../sim $(eco_bench_files_$*) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

bench-lane-eco bench-top-eco: bench-%-eco: $(ECO_BENCH_DIR)/%/sim
	@for run in $(eco_bench_runs_$*); do \
	  log=$(ECO_BENCH_DIR)/$*/$${run#+test=}.log; \
	  $< $$run > $$log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $$log || grep -qE 'BENCH FAIL|%Error' $$log; then \
	    tail -20 $$log; echo "bench-$*-eco $$run: FAIL"; exit 1; fi; \
	  grep -h '^FIGURE' $$log | sort -u | sed "s/^/bench-$*-eco $$run: /"; \
	done
	@echo "bench-$*-eco: passed"

.PHONY: eco-src eco-lint eco-synth bench-lane-eco bench-top-eco unit-lane-eco

# the lane's unit bench on the copy: random records, spare bytes included, against the patched model
ECO_UNIT_DIR := $(ECO_DIR)/unit_lane
ECO_UNIT_SEED ?= 1

unit-lane-eco: $(ECO_DIR)/icg.v
	@[ -d $(ECO_SRC)/rtl ] || { echo "unit-lane-eco: run make eco-src first"; false; }
	@mkdir -p $(ECO_UNIT_DIR)
	@python3 $(ECO_SRC)/tests/cases/lane_unit/generate.py --seed $(ECO_UNIT_SEED) --tiles 200 \
		$(ECO_UNIT_DIR)/stimulus.txt $(ECO_UNIT_DIR)/expected.txt
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
		--top-module vtf_lane_unit_tb --Mdir $(ECO_UNIT_DIR)/obj -o ../sim $(ECO_DIR)/icg.v $(ECO_RTL) $(ECO_MEMORY_MODELS) \
		$(ECO_SRC)/tb/unit/vtf_lane_unit_tb.sv > $(ECO_UNIT_DIR)/build.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/build.log; false; }
	@$(ECO_UNIT_DIR)/sim +stimulus=$(ECO_UNIT_DIR)/stimulus.txt +expected=$(ECO_UNIT_DIR)/expected.txt \
		+seed=$(ECO_UNIT_SEED) > $(ECO_UNIT_DIR)/run.log 2>&1 && grep -qE '$(unit_pass_lane)' $(ECO_UNIT_DIR)/run.log \
		&& ! grep -q '%Error' $(ECO_UNIT_DIR)/run.log || { tail -20 $(ECO_UNIT_DIR)/run.log; echo "unit-lane-eco: FAIL"; false; }
	@echo "unit-lane-eco: passed"

# The benches must fail on the frozen RTL, which does not read the byte: the patched benches and vectors are built
# with rtl/ of the checkout, and each run has to end in BENCH FAIL.
eco_bad_runs := lane:+test=lane top:+test=mip_clamp top:+test=workload
ECO_FROZEN_RTL = rtl/vtf_pkg.sv $(filter-out rtl/vtf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(ECO_BENCH_DIR)/frozen_lane/sim $(ECO_BENCH_DIR)/frozen_top/sim: $(ECO_BENCH_DIR)/frozen_%/sim: $(ECO_DIR)/icg.v FORCE
	@[ -d $(ECO_SRC)/tb ] || { echo "bench-eco-bad: run make eco-src first"; false; }
	@mkdir -p $(@D)
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
		-I$(ECO_SRC)/tests/cases --top-module $(eco_bench_top_$*) --Mdir $(@D)/obj -o ../sim \
		$(subst $(ECO_RTL),$(ECO_FROZEN_RTL),$(eco_bench_files_$*)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

bench-eco-bad: $(ECO_BENCH_DIR)/frozen_lane/sim $(ECO_BENCH_DIR)/frozen_top/sim
	@for run in $(eco_bad_runs); do \
	  bench=$${run%%:*}; plusarg=$${run#*:}; log=$(ECO_BENCH_DIR)/frozen_$$bench/$${plusarg#+test=}.log; \
	  $(ECO_BENCH_DIR)/frozen_$$bench/sim $$plusarg > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log || ! grep -qx 'BENCH FAIL' $$log; then \
	    tail -5 $$log; echo "bench-eco-bad: the $$bench bench $$plusarg did not fail on the frozen RTL"; exit 1; fi; \
	  echo "bench-eco-bad: $$bench $$plusarg fails on the frozen RTL: $$(grep -m 1 '^ERROR' $$log)"; \
	done
	@echo "bench-eco-bad: the benches fail on the frozen RTL as expected"

.PHONY: bench-eco-bad

# Hand-made mutants of the new logic (eco/clamp_mutants.tsv), each a copy of the patched RTL with one text replaced,
# which the lane bench must catch in one of its runs.
ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_MUTANT_LIST ?= eco/clamp_mutants.tsv

eco-mutants: $(ECO_DIR)/icg.v
	@[ -d $(ECO_SRC)/rtl ] || { echo "eco-mutants: run make eco-src first"; false; }
	@rm -rf $(ECO_MUTANT_DIR) && mkdir -p $(ECO_MUTANT_DIR)
	@number=0; survivors=0; grep -v '^#' $(ECO_MUTANT_LIST) > $(ECO_MUTANT_DIR)/list.tsv; \
	while IFS=$$'\t' read -r file text replacement change; do \
	  number=$$((number + 1)); folder=$(ECO_MUTANT_DIR)/$$number; mkdir -p $$folder; cp -a $(ECO_SRC)/rtl $$folder/rtl; \
	  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    sys.exit("eco-mutants: %s holds the text %d times" % (path, text.count(old))) if text.count(old) != 1 else None; \
	    open(path, "w").write(text.replace(old, new))' $$folder/rtl/$$file "$$text" "$$replacement" || exit 1; \
	  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
	    -I$(ECO_SRC)/tests/cases --top-module vtf_tb_lane --Mdir $$folder/obj -o ../sim $(ECO_DIR)/icg.v \
	    $$folder/rtl/vtf_pkg.sv $$(ls $$folder/rtl/*.sv | grep -v vtf_pkg.sv) $(ECO_MEMORY_MODELS) $(ECO_SRC)/tb/vtf_tb_lane.sv \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; echo "eco-mutants: mutant $$number does not build"; exit 1; }; \
	  caught=; for run in $(eco_bench_runs_lane); do \
	    $$folder/sim $$run > $$folder/$${run#+test=}.log 2>&1; \
	    grep -qx 'BENCH PASS' $$folder/$${run#+test=}.log || caught="$$caught $$run"; done; \
	  if [ -n "$$caught" ]; then echo "eco-mutants: $$number caught by$$caught: $$change"; \
	  else survivors=$$((survivors + 1)); echo "eco-mutants: $$number SURVIVED: $$change"; fi; \
	  rm -rf $$folder/obj; \
	done < $(ECO_MUTANT_DIR)/list.tsv; \
	echo "eco-mutants: $$((number - survivors)) of $$number caught"; [ $$survivors = 0 ]

.PHONY: eco-mutants

include eco/stop.mk
