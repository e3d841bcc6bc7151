# STOP_ON_ERROR, the metal-only change at the top: the late change's copy with the patches below applied in
# build/metal_eco/src, and the top bench, the check on the RTL without the change, and hand-made mutants on that copy.

METAL_DIR := build/metal_eco
METAL_SRC := $(METAL_DIR)/src
STOP_PATCHES := eco/stop_rtl.patch eco/stop_model.patch eco/stop_benches.patch

# The vectors are written again, so that CASES_DIR names the copy's own folder.
metal-eco-src: eco-src
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -a $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	@for patch in $(STOP_PATCHES); do \
	  patch -p1 -F 0 --forward --no-backup-if-mismatch -r - -d $(METAL_SRC) < $$patch > $(METAL_DIR)/patch.log 2>&1 \
	    || { cat $(METAL_DIR)/patch.log; echo "metal-eco-src: $$patch does not apply cleanly"; exit 1; }; \
	  ! grep -q 'offset\|fuzz' $(METAL_DIR)/patch.log || grep 'offset\|fuzz' $(METAL_DIR)/patch.log; \
	  echo "metal-eco-src: $$patch applied"; \
	done
	@python3 $(METAL_SRC)/model/vtf_model.py
	@python3 $(METAL_SRC)/tests/cases/generate.py --cases-dir $(METAL_SRC)/tests/cases
	@echo "metal-eco-src: $(METAL_SRC)/tests/cases written"

METAL_RTL = $(METAL_SRC)/rtl/vtf_pkg.sv $(filter-out $(METAL_SRC)/rtl/vtf_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))
METAL_MEMORY_MODELS = $(wildcard $(METAL_SRC)/sim/fakeram*.sv)
METAL_BENCH_DIR := $(METAL_DIR)/bench

stop_cases := +test=stop_readback +test=stop_lists +test=stop_timing +test=stop_during_list +test=stop_resets
stop_runs := $(stop_cases) +test=stop_on_error +test=control_stop

# $(call stop_bench,FOLDER,RTL): the patched top bench built on the given RTL
stop_bench = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j $(THREADS) \
	-I$(METAL_SRC)/tests/cases --top-module chiffon_vtf_tb --Mdir $(1)/obj -o ../sim $(ECO_DIR)/icg.v $(2) \
	$(METAL_MEMORY_MODELS) $(METAL_SRC)/tb/chiffon_vtf_tb.sv > $(1)/build.log 2>&1

$(METAL_BENCH_DIR)/top/sim: $(ECO_DIR)/icg.v FORCE
	@[ -d $(METAL_SRC)/rtl ] || { echo "bench-top-stop: run make metal-eco-src first"; false; }
	@mkdir -p $(@D)
	@$(call stop_bench,$(@D),$(METAL_RTL)) || { tail -20 $(@D)/build.log; false; }

bench-top-stop: $(METAL_BENCH_DIR)/top/sim
	@for run in $(stop_runs) +test=workload; do \
	  log=$(METAL_BENCH_DIR)/top/$${run#+test=}.log; \
	  $< $$run > $$log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $$log || grep -qE 'BENCH FAIL|%Error' $$log; then \
	    tail -20 $$log; echo "bench-top-stop $$run: FAIL"; exit 1; fi; \
	  echo "bench-top-stop $$run: $$(grep -m 1 '^checked' $$log)"; \
	  grep -h '^FIGURE\|^CTRL writes at' $$log | sort -u | sed "s/^/bench-top-stop $$run: /"; \
	done
	@echo "bench-top-stop: passed"

# The patched bench on the late change's RTL, which has no STOP_ON_ERROR: every STOP run has to end in BENCH FAIL.
$(METAL_BENCH_DIR)/old_rtl/sim: $(ECO_DIR)/icg.v FORCE
	@[ -d $(METAL_SRC)/tb ] && [ -d $(ECO_SRC)/rtl ] || { echo "bench-stop-bad: run make metal-eco-src first"; false; }
	@mkdir -p $(@D)
	@$(call stop_bench,$(@D),$(ECO_RTL)) || { tail -20 $(@D)/build.log; false; }

bench-stop-bad: $(METAL_BENCH_DIR)/old_rtl/sim
	@for run in $(stop_runs); do \
	  log=$(METAL_BENCH_DIR)/old_rtl/$${run#+test=}.log; \
	  $< $$run > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log || ! grep -qx 'BENCH FAIL' $$log; then \
	    tail -5 $$log; echo "bench-stop-bad: $$run did not fail without the change"; exit 1; fi; \
	  echo "bench-stop-bad: $$run fails without the change: $$(grep -m 1 '^ERROR' $$log)"; \
	done
	@echo "bench-stop-bad: the STOP runs fail without the change as expected"

# Hand-made mutants of the new logic (eco/stop_mutants.tsv), each a copy of the patched RTL with one text replaced,
# which one of the STOP cases must catch. Every case runs on every mutant, to show which cases catch it.
STOP_MUTANT_DIR := $(METAL_DIR)/mutants
STOP_MUTANT_LIST ?= eco/stop_mutants.tsv

stop-mutants: $(ECO_DIR)/icg.v
	@[ -d $(METAL_SRC)/rtl ] || { echo "stop-mutants: run make metal-eco-src first"; false; }
	@rm -rf $(STOP_MUTANT_DIR) && mkdir -p $(STOP_MUTANT_DIR)
	@number=0; survivors=0; grep -v '^#' $(STOP_MUTANT_LIST) > $(STOP_MUTANT_DIR)/list.tsv; \
	while IFS=$$'\t' read -r file text replacement change; do \
	  number=$$((number + 1)); folder=$(STOP_MUTANT_DIR)/$$number; mkdir -p $$folder; cp -a $(METAL_SRC)/rtl $$folder/rtl; \
	  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    sys.exit("stop-mutants: %s holds the text %d times" % (path, text.count(old))) if text.count(old) != 1 else None; \
	    open(path, "w").write(text.replace(old, new))' $$folder/rtl/$$file "$$text" "$$replacement" || exit 1; \
	  $(call stop_bench,$$folder,$$folder/rtl/vtf_pkg.sv $$(ls $$folder/rtl/*.sv | grep -v vtf_pkg.sv)) \
	    || { tail -20 $$folder/build.log; echo "stop-mutants: mutant $$number does not build"; exit 1; }; \
	  caught=; for run in $(stop_cases); do \
	    $$folder/sim $$run > $$folder/$${run#+test=}.log 2>&1; \
	    grep -qx 'BENCH PASS' $$folder/$${run#+test=}.log || caught="$$caught $$run"; done; \
	  if [ -n "$$caught" ]; then echo "stop-mutants: $$number caught by$$caught: $$change"; \
	  else survivors=$$((survivors + 1)); echo "stop-mutants: $$number SURVIVED: $$change"; fi; \
	  rm -rf $$folder/obj; \
	done < $(STOP_MUTANT_DIR)/list.tsv; \
	echo "stop-mutants: $$((number - survivors)) of $$number caught"; [ $$survivors = 0 ]

.PHONY: metal-eco-src bench-top-stop bench-stop-bad stop-mutants
