# Chiffon-VTF build: every level from synthesis to GDS, the abstracts for the top and the hand-off views
#
#   make vtf_lane             the lane partition to its GDS and its abstract (and vtf_dedupe alike)
#   make synth-vtf_lane       one stage: synth, floorplan, place, cts, route, final, gds, abstract
#   make views                hand-off views of every level in build/LEVEL/views (views-vtf_lane for one)
#   make signoff              every level to GDS, then sign-off of each level in turn and the project's checks
#   make pictures             pictures of the final layouts in doc/
#   make early-vtf_lane       sign-off's early check of constraints and taps on the placed layout
#   make check-vtf_lane       the floorplan and scan check on the placed layout
#   make slvt-vtf_lane        the SLVT share of the final layout
#   make view-arcs-vtf_lane   the scan ports' arcs in the level's Liberty views
#   make lint                 the RTL of every level

SHELL := /bin/bash
.DEFAULT_GOAL := partitions

include tools/tools.mk
include tools/open.mk
include flow/common/kit.mk
include flow/common/partition.mk

$(eval $(call partition,vtf_lane,LANE_SCAN_CHAINS))
$(eval $(call partition,vtf_dedupe,DEDUPE_SCAN_CHAINS))

partitions: vtf_lane vtf_dedupe

# The top's flow builds on the partitions' abstracts.
-include flow/chiffon_vtf/top.mk
-include flow/vtf_lane_eco/eco.mk
include flow/checks.mk
include flow/top_bench_faults.mk
-include flow/chiffon_vtf_metal_eco/metal_eco.mk
-include model/murphi/model.mk
-include eco/eco.mk

# lint, against empty models of the kit cells that the RTL instantiates
build/lint/cells.sv:
	@mkdir -p $(@D)
	printf 'module ICGx2_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);\nendmodule\n' > $@
lint: build/lint/cells.sv
	for top in $(LINT_TOPS); do $(call run_lint,$$top,build/lint/cells.sv $(wildcard sim/fakeram*.sv),$(RTL)) || exit 1; done

LINT_TOPS ?= vtf_lane vtf_dedupe $(if $(wildcard rtl/chiffon_vtf.sv),chiffon_vtf)

# hand-off views and pictures; the top's flow adds its level to VIEW_LEVELS
VIEW_LEVELS += vtf_lane vtf_dedupe
views: $(addprefix views-,$(VIEW_LEVELS))
pictures: $(addprefix picture-,$(VIEW_LEVELS))

# Sign-off of every level on layouts built from this checkout. The partitions run side by side, then the tops,
# whose check of the levels reads the partitions' runs. Each level runs whole even when another fails, and the
# project's own checks follow. RECORD=1 also writes each run's figures to runs/signoff.csv. The late change's
# flow adds its levels to both lists, its builds to SIGNOFF_BUILDS and its own checks to SIGNOFF_CHECKS.
SIGNOFF_PARTITIONS += vtf_lane vtf_dedupe
SIGNOFF_TOPS += chiffon_vtf
SIGNOFF_JOBS ?= 4
signoff:
	@$(MAKE) --no-print-directory prerequisites
	@mkdir -p build/signoff_logs
	@$(MAKE) --no-print-directory eco-src metal-eco-src
	@$(MAKE) --no-print-directory views $(SIGNOFF_BUILDS)
	@failed=; \
	for group in "$(SIGNOFF_PARTITIONS)" "$(SIGNOFF_TOPS)"; do \
	  set --; for level in $$group; do echo "signoff: $$level"; \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) > build/signoff_logs/$$level.log 2>&1 & \
	    set -- "$$@" $$!; done; \
	  for level in $$group; do wait $$1 || true; shift; \
	    echo "$$level: $$(tail -1 build/signoff_logs/$$level.log)"; \
	    tail -1 build/signoff_logs/$$level.log | grep -q '^SIGNOFF \(PASS\|OPEN\)' || failed="$$failed $$level"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory checks checks-bad partition-benches || failed="$$failed checks"; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) --no-print-directory $(SIGNOFF_CHECKS) || failed="$$failed late-change-checks";) \
	for level in $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS); do \
	  $(MAKE) --no-print-directory equivalence-$$level || failed="$$failed equivalence-$$level"; done; \
	[ -z "$$failed" ] || { echo "signoff: failed:$$failed"; exit 1; }
	@echo "signoff: every level ran, and the project's checks passed"

FORCE:
.PHONY: partitions lint views pictures signoff FORCE
