# Equivalence proofs of the dedupe's surviving mutants, each beside a bad input that must differ.
# A proof passes on exit 0 alone, a bad input on exit 1 alone.

MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_LIBS = $(vtf_dedupe_SYNTH_LIBS) $(call macro_libs,fakeram_256x64 fakeram7_128x64)
mutant_bank_files := rtl/vtf_pkg.sv rtl/vtf_sram_256x64.sv rtl/vtf_dedupe_bank.sv

# proof: patch, top, reset, parameters, files, bad input
mutant_m101_issue := m101_bank_taken vtf_proof_issue_lanes reset_request_n
mutant_files_m101_issue := rtl/vtf_pkg.sv rtl/vtf_dedupe_issue.sv tb/mutant_proofs/vtf_proof_issue_lanes.sv
mutant_bad_m101_issue := bad101_retry_lane

mutant_m101_bank := l101_idle_lane vtf_proof_bank_lanes reset_request_n
mutant_files_m101_bank := $(mutant_bank_files) tb/mutant_proofs/vtf_proof_bank_lanes.sv
mutant_bad_m101_bank := bad_l101_valid_lane

# Mutants 26 and 24 end undecided (exit 2) here; the model checker proves 26.
mutant_m26_bank := m26_take_victim vtf_dedupe_bank rst_n
mutant_files_m26_bank := $(mutant_bank_files)
mutant_bad_m26_bank := bad26_victim_index

mutant_m24_pair := m24_retry_reset vtf_proof_issue_bank reset_request_n
mutant_parameters_m24_pair := -G BANK=2
mutant_files_m24_pair := $(mutant_bank_files) rtl/vtf_dedupe_issue.sv tb/mutant_proofs/vtf_proof_issue_bank.sv
mutant_bad_m24_pair := bad24_first_reset

# Mutant 7 of release 1.3, on the whole dedupe: a list transfer always leaves the append queue non-empty, so the
# close already waits for it. The whole dedupe ended undecided (exit 2, budget spent after 1,058 s); the open
# synthesis suite's equivalence passes prove it (make mutant-structural-m7).
mutant_m7_dedupe := m7_list_take vtf_dedupe core_rst_n
mutant_files_m7_dedupe := rtl/vtf_pkg.sv rtl/vtf_clock_gate.sv rtl/vtf_sram_128x64.sv rtl/vtf_sram_256x64.sv \
	$(filter rtl/vtf_dedupe%,$(RTL))
mutant_bad_m7_dedupe := bad7_packing_ignored
mutant_clock_m7_dedupe := core_clk

MUTANT_PROOFS := m101_issue m101_bank

# $(call mutant_proof,PROOF,PATCH)
mutant_proof = PARAMETERS='$(mutant_parameters_$(1))' THREADS=$(THREADS) tools/mutant_proofs/prove.sh \
	tools/mutant_proofs/$(2).patch $(MUTANT_PROOF_DIR)/$(2) $(word 2,$(mutant_$(1))) $(or $(mutant_clock_$(1)),clk) $(word 3,$(mutant_$(1))) \
	'$(MUTANT_LIBS)' $(mutant_files_$(1))

mutant-equivalence-%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,$*,$(word 1,$(mutant_$*)))

mutant-equivalence-bad-%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@status=0; $(call mutant_proof,$*,$(mutant_bad_$*)) || status=$$?; \
	[ $$status = 1 ] || { echo "mutant-equivalence-bad-$*: exit $$status where a difference was due"; false; }

mutant-equivalence: $(addprefix mutant-equivalence-,$(MUTANT_PROOFS))
mutant-equivalence-bad: $(addprefix mutant-equivalence-bad-,$(MUTANT_PROOFS))
.PHONY: mutant-equivalence mutant-equivalence-bad
