# Chiffon-VTF build: synthesis, floorplan, placement and abstracts of every level
#
#   make vtf_lane             synthesis to placed abstract of the lane partition (and vtf_dedupe alike)
#   make synth-vtf_lane       one stage: synth, floorplan, place, abstract
#   make early-vtf_lane       sign-off's early check of constraints and taps on the placed layout
#   make check-vtf_lane       the floorplan and scan check on the placed layout
#   make lint                 the RTL of every level

SHELL := /bin/bash
.DEFAULT_GOAL := partitions

include tools/tools.mk
include flow/common/kit.mk
include flow/common/partition.mk

$(eval $(call partition,vtf_lane,LANE_SCAN_CHAINS))
$(eval $(call partition,vtf_dedupe,DEDUPE_SCAN_CHAINS))

partitions: vtf_lane vtf_dedupe

# The top's flow builds on the partitions' abstracts.
-include flow/chiffon_vtf/top.mk
include flow/checks.mk
-include model/murphi/model.mk

# lint, against empty models of the kit cells that the RTL instantiates
build/lint/cells.sv:
	@mkdir -p $(@D)
	printf 'module ICGx2_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);\nendmodule\n' > $@
lint: build/lint/cells.sv
	for top in $(LINT_TOPS); do $(call run_lint,$$top,build/lint/cells.sv $(wildcard sim/fakeram*.sv),$(RTL)) || exit 1; done

LINT_TOPS ?= vtf_lane vtf_dedupe $(if $(wildcard rtl/chiffon_vtf.sv),chiffon_vtf)

FORCE:
.PHONY: partitions lint FORCE
