# Simulator runs of the project's own checks (flow/checks.mk). poppy simulates in four states and exits 1 on
# $error, $fatal or a failed assertion.

# $(call run_scan_shift,LOG,CHAINS,MODULE,REG_CLK or empty,FILES,CLOCK,EXPECT)
# Gate-level netlists run without their cells' timing, from unknown flops.
run_scan_shift = poppy sim --top scan_shift_tb -nospecify --threads $(THREADS) -DCHAINS=$(2) -DDESIGN=$(3) \
	$(if $(4),-DREG_CLK) $(5) +clock=$(6) +expect=$(7) > $(1) 2>&1

# $(call run_xcheck,LOG,FILES)
# The RTL's own assertions are left out: before the registered reset reaches them it is unknown, so their
# disable iff does not hold them off, and they fire in the first cycles. The benches run them.
run_xcheck = poppy sim --top xcheck_tb --no-assert --threads $(THREADS) $(2) > $(1) 2>&1

# equivalence proofs of the dedupe's surviving mutants
include tools/mutant_proofs/proofs.mk
