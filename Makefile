SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
KLAYOUT ?= klayout
export THREADS

.PHONY: all ci-flow check-floorplan check-floorplan-selftest FORCE
all: hit_partition-place

FORCE:

# Each stage reruns when the content of its inputs changes, not their dates:
# the stamp is rewritten only when the md5 of its inputs changes.
stamp = scripts/stamp.sh $(1) THREADS=$(THREADS) -- $(2)

# one stage: $(1) level, $(2) stage, $(3) command
define stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	$(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -40 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# hit_partition
PART := build/hit_partition
PART_FILES ?= rtl/partition/files.f
PART_RTL := $(shell cat $(PART_FILES) 2>/dev/null)
PART_COMMON := flow/common/kit.tcl flow/hit_partition/settings.tcl
PART_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

$(PART)/%.inputs: FORCE
	@mkdir -p $(PART)/logs $(PART)/reports
	@$(call stamp,$@,$(PART_$*_INPUTS))

PART_synth_INPUTS := $(PART_COMMON) flow/common/abc.script flow/hit_partition/synth.tcl $(PART_FILES) $(PART_RTL)
PART_floorplan_INPUTS := $(PART_COMMON) flow/hit_partition/floorplan.tcl constraints/hit_partition.func.sdc
PART_pdn_INPUTS := $(PART_COMMON) flow/hit_partition/pdn.tcl
PART_place_INPUTS := $(PART_COMMON) flow/common/scan_stitch.tcl flow/hit_partition/place.tcl constraints/hit_partition.func.sdc
PART_constraints_INPUTS := $(PART_COMMON) flow/hit_partition/constraints.tcl constraints/hit_partition.func.sdc constraints/hit_partition.shift.sdc
PART_image_INPUTS := scripts/layout_boxes.tcl scripts/layout_image.py
PART_cts_INPUTS := $(PART_COMMON) flow/hit_partition/cts.tcl constraints/hit_partition.func.sdc
PART_route_INPUTS := $(PART_COMMON) flow/hit_partition/route.tcl constraints/hit_partition.func.sdc
PART_eco_INPUTS := $(PART_COMMON) flow/common/eco.tcl flow/common/timing_corners.tcl flow/hit_partition/eco.tcl constraints/hit_partition.func.sdc
PART_finish_INPUTS := $(PART_COMMON) flow/common/timing_corners.tcl flow/common/pin_diodes.tcl flow/hit_partition/finish.tcl constraints/hit_partition.func.sdc
PART_gds_INPUTS := flow/common/stream_gds.py

$(PART)/1_synth.v: $(PART)/synth.inputs
	$(call stage,hit_partition,synth,RTL_FILES=$(PART_FILES) $(YOSYS) -c flow/hit_partition/synth.tcl)

$(PART)/2_floorplan.odb: $(PART)/floorplan.inputs $(PART)/1_synth.v
	$(call stage,hit_partition,floorplan,$(OPENROAD) flow/hit_partition/floorplan.tcl)

$(PART)/3_pdn.odb: $(PART)/pdn.inputs $(PART)/2_floorplan.odb
	$(call stage,hit_partition,pdn,$(OPENROAD) flow/hit_partition/pdn.tcl)

$(PART)/4_place.odb: $(PART)/place.inputs $(PART)/3_pdn.odb
	$(call stage,hit_partition,place,$(OPENROAD) flow/hit_partition/place.tcl)

$(PART)/5_cts.odb: $(PART)/cts.inputs $(PART)/4_place.odb
	$(call stage,hit_partition,cts,$(OPENROAD) flow/hit_partition/cts.tcl)

$(PART)/6_route.odb: $(PART)/route.inputs $(PART)/5_cts.odb
	$(call stage,hit_partition,route,$(OPENROAD) flow/hit_partition/route.tcl)

$(PART)/6_eco.odb: $(PART)/eco.inputs $(PART)/6_route.odb
	$(call stage,hit_partition,eco,$(OPENROAD) flow/hit_partition/eco.tcl)

$(PART)/6_final.odb $(PART)/6_final.def $(PART)/6_final.v $(PART)/6_final.spef $(PART)/6_final_slow.spef $(PART)/6_final_fast.spef &: $(PART)/finish.inputs $(PART)/6_eco.odb
	$(call stage,hit_partition,finish,$(OPENROAD) flow/hit_partition/finish.tcl)

$(PART)/6_final.gds: $(PART)/gds.inputs $(PART)/6_final.def
	$(call stage,hit_partition,gds,$(KLAYOUT) -zz -rd design=hit_partition -rd layout_def=$(PART)/6_final.def -rd gds=$@ \
	  -rd "macros=$(PART_MACROS)" -r flow/common/stream_gds.py)

$(PART)/reports/constraints_%.txt: $(PART)/constraints.inputs $(PART)/4_place.odb
	$(call stage,hit_partition,constraints_$*,MODE=$* $(OPENROAD) flow/hit_partition/constraints.tcl)

$(PART)/reports/4_place.png: $(PART)/image.inputs $(PART)/4_place.odb
	$(call stage,hit_partition,image,DB=$(PART)/4_place.odb BOXES=$(PART)/reports/4_place.boxes $(OPENROAD) scripts/layout_boxes.tcl && python3 scripts/layout_image.py $(PART)/reports/4_place.boxes $@)

.PHONY: hit_partition-synth hit_partition-floorplan hit_partition-pdn hit_partition-place hit_partition-constraints hit_partition-image
.PHONY: hit_partition-cts hit_partition-route hit_partition-eco hit_partition-finish hit_partition-gds
hit_partition-synth: $(PART)/1_synth.v
hit_partition-floorplan: $(PART)/2_floorplan.odb
hit_partition-pdn: $(PART)/3_pdn.odb
hit_partition-place: $(PART)/4_place.odb
hit_partition-constraints: $(PART)/reports/constraints_func.txt $(PART)/reports/constraints_shift.txt
hit_partition-image: $(PART)/reports/4_place.png
hit_partition-cts: $(PART)/5_cts.odb
hit_partition-route: $(PART)/6_route.odb
hit_partition-eco: $(PART)/6_eco.odb
hit_partition-finish: $(PART)/6_final.odb
hit_partition-gds: $(PART)/6_final.gds

# floorplan and scan targets on the placed partition; the items that the
# partition is known to miss are listed, with their reasons, in
# scripts/check_floorplan_misses.tcl
FLOORPLAN_SETTINGS := flow/hit_partition/settings.tcl scripts/check_floorplan_misses.tcl
check-floorplan: $(PART)/4_place.odb
	DB=$(PART)/4_place.odb SETTINGS="$(FLOORPLAN_SETTINGS)" \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file that routes signals above Metal5, with
# the listed misses read as well, and on a listed miss that passes.
check-floorplan-selftest: $(PART)/4_place.odb
	@if DB=$(PART)/4_place.odb SETTINGS="$(FLOORPLAN_SETTINGS) tests/cases/check_floorplan_signal_layer.tcl" \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PART)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed a settings file with signals on TopMetal1"; exit 1; \
	fi
	@grep "^FAIL routing layers" $(PART)/logs/check_floorplan_selftest.log
	@if DB=$(PART)/4_place.odb SETTINGS="$(FLOORPLAN_SETTINGS) tests/cases/check_floorplan_listed_pass.tcl" \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PART)/logs/check_floorplan_selftest_listed.log 2>&1; then \
	  echo "check_floorplan passed with a passing item listed as a miss"; exit 1; \
	fi
	@grep "^FAIL lane pins: .*listed as a miss" $(PART)/logs/check_floorplan_selftest_listed.log
	@echo "check_floorplan failed as expected"

ci-flow: hit_partition-place hit_partition-constraints hit_partition-image check-floorplan check-floorplan-selftest

include flow/ishim_hf.mk
include flow/checks.mk

# the test command that CI runs
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
