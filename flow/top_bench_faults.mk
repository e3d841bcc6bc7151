# Faults of the write master that only wready holds reach, each a copy of the RTL with one text replaced

TOP_FAULT_DIR := $(CHECKS_DIR)/top_bench_faults
TOP_FAULT_LIST ?= tests/top_bench_faults.tsv
TOP_FAULT_TIMEOUT ?= 600

# $(call top_fault_verdict,LOG): caught, passed or none (the run ended without the bench's last line)
top_fault_verdict = if grep -qx 'BENCH FAIL' $(1) && grep -q '^ERROR' $(1); then echo caught; \
	elif grep -qx 'BENCH PASS' $(1) && ! grep -q '%Error' $(1); then echo passed; else echo none; fi

# Every case named in the list must pass on the RTL itself, and fail on each of its faulty copies.
top-bench-faults: $(TOP_BENCH_DIR)/sim
	@rm -rf $(TOP_FAULT_DIR) && mkdir -p $(TOP_FAULT_DIR)
	@grep -v '^#' $(TOP_FAULT_LIST) > $(TOP_FAULT_DIR)/list.tsv || { echo "top-bench-faults: no faults in $(TOP_FAULT_LIST)"; false; }
	@awk -F '\t' 'NF != 5 { print "top-bench-faults: line " NR " has " NF " fields, not 5"; bad = 1 } END { exit bad }' \
		$(TOP_FAULT_DIR)/list.tsv
	@for test in $$(cut -f 4 $(TOP_FAULT_DIR)/list.tsv | sort -u); do \
	  log=$(TOP_FAULT_DIR)/rtl_$$test.log; \
	  timeout $(TOP_FAULT_TIMEOUT) $(TOP_BENCH_DIR)/sim +test=$$test > $$log 2>&1; verdict=$$($(call top_fault_verdict,$$log)); \
	  [ $$verdict = passed ] || { tail -10 $$log; echo "top-bench-faults: +test=$$test does not pass on the RTL"; exit 1; }; \
	  echo "top-bench-faults: +test=$$test passes on the RTL: $$(grep -m 1 '^checked' $$log)"; \
	done
	@number=0; missed=0; \
	while IFS=$$'\t' read -r file text replacement test change; do \
	  number=$$((number + 1)); folder=$(TOP_FAULT_DIR)/$$number; mkdir -p $$folder; cp -a rtl $$folder/rtl; \
	  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    sys.exit("top-bench-faults: %s holds the text %d times" % (path, text.count(old))) if text.count(old) != 1 else None; \
	    open(path, "w").write(text.replace(old, new))' $$folder/rtl/$$file "$$text" "$$replacement" || exit 1; \
	  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O1 -j $(THREADS) \
	    -Itests/cases --top-module chiffon_vtf_tb --Mdir $$folder/obj -o ../sim $(CHECKS_DIR)/icg.v \
	    $(addprefix $$folder/,$(CHECK_RTL)) $(MEMORY_MODELS) tb/chiffon_vtf_tb.sv < /dev/null > $$folder/build.log 2>&1 \
	    || { tail -20 $$folder/build.log; echo "top-bench-faults: fault $$number does not build"; exit 1; }; \
	  log=$$folder/$$test.log; \
	  timeout $(TOP_FAULT_TIMEOUT) $$folder/sim +test=$$test < /dev/null > $$log 2>&1; verdict=$$($(call top_fault_verdict,$$log)); \
	  case $$verdict in \
	    caught) echo "top-bench-faults: $$number caught by +test=$$test: $$change"; \
	      grep -m 1 '^ERROR' $$log | sed 's/^/top-bench-faults:   /';; \
	    passed) missed=$$((missed + 1)); echo "top-bench-faults: $$number SURVIVED +test=$$test: $$change";; \
	    *) tail -10 $$log; echo "top-bench-faults: $$number: +test=$$test ended without the bench's verdict"; exit 1;; \
	  esac; \
	  rm -rf $$folder/obj; \
	done < $(TOP_FAULT_DIR)/list.tsv; \
	echo "top-bench-faults: $$((number - missed)) of $$number caught"; [ $$missed = 0 ]

# The check must fail when a fault is named against a case without holds: the queue check one too loose, which
# the sustained workload never fills.
top-bench-faults-bad: $(TOP_BENCH_DIR)/sim
	@mkdir -p $(TOP_FAULT_DIR)_bad
	@grep -P '\tthe queue check one too loose$$' $(TOP_FAULT_LIST) | awk -F '\t' -v OFS='\t' '{ $$4 = "workload"; print }' \
		> $(TOP_FAULT_DIR)_bad.tsv
	@[ -s $(TOP_FAULT_DIR)_bad.tsv ] || { echo "top-bench-faults-bad: the fault is not in $(TOP_FAULT_LIST)"; false; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-bench-faults TOP_FAULT_LIST=$(TOP_FAULT_DIR)_bad.tsv \
		TOP_FAULT_DIR=$(TOP_FAULT_DIR)_bad > $(TOP_FAULT_DIR)_bad.log 2>&1; then \
		cat $(TOP_FAULT_DIR)_bad.log; echo "top-bench-faults-bad: the check passed a fault that the case misses"; false; fi
	@grep -q '^top-bench-faults: 1 SURVIVED +test=workload' $(TOP_FAULT_DIR)_bad.log \
		|| { tail -10 $(TOP_FAULT_DIR)_bad.log; echo "top-bench-faults-bad: not the expected failure"; false; }
	@grep '^top-bench-faults: ' $(TOP_FAULT_DIR)_bad.log
	@echo "top-bench-faults-bad: the check fails on the missed fault as expected"

checks: top-bench-faults
checks-bad: top-bench-faults-bad
.PHONY: top-bench-faults top-bench-faults-bad
