# hit_partition views for the top
# Each corner is written in an OpenROAD session of its own, because with
# several corners loaded every view gets the slow clock-to-output. Views are
# written at three stages of the partition, each to a folder of its own, so
# that the top's build runs beside the partition's:
#   early   from the tree (5_cts, estimated parasitics): the top's floorplan
#           to route
#   routed  from the routed block (6_route, extracted): the top's ECO
#   abstract from the finished block (6_final and its SPEF): the top's
#           balance, finish, views and sign-off
# The LEF holds the die outline and the pins, which the floorplan alone sets,
# so the three LEFs must be equal; the balance rule compares them.
PART_VIEWS := $(PART)/abstract
PART_EARLY_VIEWS := $(PART)/early
PART_ROUTED_VIEWS := $(PART)/routed
PART_abstract_INPUTS := flow/common/kit.tcl flow/common/timing_corners.tcl flow/hit_partition/settings.tcl flow/hit_partition/abstract.tcl constraints/hit_partition.func.sdc

# $(1) folder, $(2) source database, $(3) parasitics, $(4) log prefix
# Each corner's session is marked done by a file of its own. A view whose
# content did not change keeps its file and date (abstract.tcl), and the view
# files themselves have empty rules, so that make runs the stages that read a
# view again only when the view changed. In the closure run r09 the views'
# rule had the stamp of its inputs as a prerequisite and so ran again at
# every make; the routed slow view came out different at the second run, and
# the top's ECO started again.
define partition_views
$(1)/slow.done: $(PART)/abstract.inputs $(2)
	$$(call stage,hit_partition,$(4)_slow,CORNER=slow VIEWS=$(1) PARASITICS=$(3) ABSTRACT_SOURCE=$(2) $$(OPENROAD) flow/hit_partition/abstract.tcl)
	@touch $$@

$(1)/typical.done: $(PART)/abstract.inputs $(2)
	$$(call stage,hit_partition,$(4)_typical,CORNER=typical VIEWS=$(1) PARASITICS=$(3) ABSTRACT_SOURCE=$(2) $$(OPENROAD) flow/hit_partition/abstract.tcl)
	@touch $$@

$(1)/fast.done: $(PART)/abstract.inputs $(2)
	$$(call stage,hit_partition,$(4)_fast,CORNER=fast VIEWS=$(1) PARASITICS=$(3) ABSTRACT_SOURCE=$(2) $$(OPENROAD) flow/hit_partition/abstract.tcl)
	@touch $$@

$(1)/hit_partition.lef $(1)/hit_partition_slow.lib: $(1)/slow.done ;
$(1)/hit_partition_typ.lib: $(1)/typical.done ;
$(1)/hit_partition_fast.lib: $(1)/fast.done ;
endef
$(eval $(call partition_views,$(PART_VIEWS),$(PART)/6_final.odb,spef,abstract))
$(eval $(call partition_views,$(PART_EARLY_VIEWS),$(PART)/5_cts.odb,estimate,early))
$(eval $(call partition_views,$(PART_ROUTED_VIEWS),$(PART)/6_route.odb,extract,routed))

view_files = $(1)/hit_partition.lef $(1)/hit_partition_slow.lib $(1)/hit_partition_typ.lib $(1)/hit_partition_fast.lib
PART_VIEW_FILES := $(call view_files,$(PART_VIEWS))
PART_EARLY_VIEW_FILES := $(call view_files,$(PART_EARLY_VIEWS))
PART_ROUTED_VIEW_FILES := $(call view_files,$(PART_ROUTED_VIEWS))

.PHONY: hit_partition-abstract hit_partition-early-views hit_partition-routed-views
hit_partition-abstract: $(PART_VIEW_FILES)
hit_partition-early-views: $(PART_EARLY_VIEW_FILES)
hit_partition-routed-views: $(PART_ROUTED_VIEW_FILES)

# ishim_hf
TOP := build/ishim_hf
# the partition's views that a stage reads (see above)
EARLY := PARTITION_VIEWS=$(PART_EARLY_VIEWS)
ROUTED := PARTITION_VIEWS=$(PART_ROUTED_VIEWS)
TOP_FILES ?= rtl/top/files.f
TOP_RTL := $(shell cat $(TOP_FILES) $(PART_FILES) 2>/dev/null)
TOP_COMMON := flow/common/kit.tcl flow/ishim_hf/settings.tcl
TOP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

$(TOP)/%.inputs: FORCE
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@$(call stamp,$@,$(TOP_$*_INPUTS))

TOP_synth_INPUTS := $(TOP_COMMON) flow/common/abc.script flow/ishim_hf/synth.tcl $(TOP_FILES) $(PART_FILES) $(TOP_RTL)
TOP_floorplan_INPUTS := $(TOP_COMMON) flow/ishim_hf/floorplan.tcl constraints/ishim_hf.func.sdc
TOP_pdn_INPUTS := $(TOP_COMMON) flow/ishim_hf/pdn.tcl
TOP_place_INPUTS := $(TOP_COMMON) flow/common/scan_stitch.tcl flow/ishim_hf/place.tcl constraints/ishim_hf.func.sdc
TOP_constraints_INPUTS := $(TOP_COMMON) flow/ishim_hf/constraints.tcl constraints/ishim_hf.func.sdc constraints/ishim_hf.shift.sdc
TOP_image_INPUTS := scripts/layout_boxes.tcl scripts/layout_image.py

$(TOP)/1_synth.v: $(TOP)/synth.inputs
	$(call stage,ishim_hf,synth,$(YOSYS) -c flow/ishim_hf/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs $(TOP)/1_synth.v $(PART_EARLY_VIEW_FILES)
	$(call stage,ishim_hf,floorplan,$(EARLY) $(OPENROAD) flow/ishim_hf/floorplan.tcl)

$(TOP)/3_pdn.odb: $(TOP)/pdn.inputs $(TOP)/2_floorplan.odb
	$(call stage,ishim_hf,pdn,$(EARLY) $(OPENROAD) flow/ishim_hf/pdn.tcl)

$(TOP)/4_place.odb: $(TOP)/place.inputs $(TOP)/3_pdn.odb
	$(call stage,ishim_hf,place,$(EARLY) $(OPENROAD) flow/ishim_hf/place.tcl)

$(TOP)/reports/constraints_%.txt: $(TOP)/constraints.inputs $(TOP)/4_place.odb
	$(call stage,ishim_hf,constraints_$*,MODE=$* $(EARLY) $(OPENROAD) flow/ishim_hf/constraints.tcl)

$(TOP)/reports/4_place.png: $(TOP)/image.inputs $(TOP)/4_place.odb
	$(call stage,ishim_hf,image,DB=$(TOP)/4_place.odb BOXES=$(TOP)/reports/4_place.boxes $(OPENROAD) scripts/layout_boxes.tcl && python3 scripts/layout_image.py $(TOP)/reports/4_place.boxes $@)

.PHONY: ishim_hf-synth ishim_hf-floorplan ishim_hf-pdn ishim_hf-place ishim_hf-constraints ishim_hf-image
ishim_hf-synth: $(TOP)/1_synth.v
ishim_hf-floorplan: $(TOP)/2_floorplan.odb
ishim_hf-pdn: $(TOP)/3_pdn.odb
ishim_hf-place: $(TOP)/4_place.odb
ishim_hf-constraints: $(TOP)/reports/constraints_func.txt $(TOP)/reports/constraints_shift.txt
ishim_hf-image: $(TOP)/reports/4_place.png

TOP_cts_INPUTS := $(TOP_COMMON) flow/ishim_hf/cts.tcl constraints/ishim_hf.func.sdc
TOP_route_INPUTS := $(TOP_COMMON) flow/ishim_hf/route.tcl constraints/ishim_hf.func.sdc
TOP_eco_INPUTS := $(TOP_COMMON) flow/common/eco.tcl flow/common/timing_corners.tcl flow/ishim_hf/eco.tcl constraints/ishim_hf.func.sdc
TOP_balance_INPUTS := $(TOP_COMMON) flow/common/timing_corners.tcl flow/ishim_hf/balance.tcl constraints/ishim_hf.func.sdc
TOP_finish_INPUTS := $(TOP_COMMON) flow/common/timing_corners.tcl flow/common/pin_diodes.tcl flow/ishim_hf/finish.tcl constraints/ishim_hf.func.sdc
TOP_gds_INPUTS := flow/common/stream_gds.py

$(TOP)/5_cts.odb: $(TOP)/cts.inputs $(TOP)/4_place.odb
	$(call stage,ishim_hf,cts,$(EARLY) $(OPENROAD) flow/ishim_hf/cts.tcl)

$(TOP)/6_route.odb: $(TOP)/route.inputs $(TOP)/5_cts.odb
	$(call stage,ishim_hf,route,$(EARLY) $(OPENROAD) flow/ishim_hf/route.tcl)

# The ECO repairs on the routed partition's views. The partition clock pins
# are balanced on the rerouted ECO database, because the ECO routes every wire
# again, and on the finished partition's views, whose LEF must equal the one
# that the top was built with.
$(TOP)/6_eco.odb: $(TOP)/eco.inputs $(TOP)/6_route.odb $(PART_ROUTED_VIEW_FILES)
	$(call stage,ishim_hf,eco,$(ROUTED) $(OPENROAD) flow/ishim_hf/eco.tcl)

$(TOP)/6_balance.odb: $(TOP)/balance.inputs $(TOP)/6_eco.odb $(PART_VIEW_FILES) $(PART_EARLY_VIEW_FILES) $(PART_ROUTED_VIEW_FILES)
	cmp $(PART_EARLY_VIEWS)/hit_partition.lef $(PART_VIEWS)/hit_partition.lef
	cmp $(PART_ROUTED_VIEWS)/hit_partition.lef $(PART_VIEWS)/hit_partition.lef
	$(call stage,ishim_hf,balance,BALANCE_INPUT=$(TOP)/6_eco.odb BALANCE_OUTPUT=$@ $(OPENROAD) flow/ishim_hf/balance.tcl)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final_slow.spef $(TOP)/6_final_fast.spef &: $(TOP)/finish.inputs $(TOP)/6_balance.odb $(PART_VIEW_FILES)
	$(call stage,ishim_hf,finish,$(OPENROAD) flow/ishim_hf/finish.tcl)

# The partitions come from their own GDS, streamed beside the kit's SRAMs.
$(TOP)/6_final.gds: $(TOP)/gds.inputs $(TOP)/6_final.def $(PART)/6_final.gds
	$(call stage,ishim_hf,gds,$(KLAYOUT) -zz -rd design=ishim_hf -rd layout_def=$(TOP)/6_final.def -rd gds=$@ \
	  -rd "macros=$(TOP_MACROS)" -rd "blocks=$(PART)/6_final.gds" -r flow/common/stream_gds.py)

.PHONY: ishim_hf-cts ishim_hf-route ishim_hf-eco ishim_hf-balance ishim_hf-finish ishim_hf-gds clock-report clock-report-selftest
ishim_hf-cts: $(TOP)/5_cts.odb
ishim_hf-route: $(TOP)/6_route.odb
ishim_hf-eco: $(TOP)/6_eco.odb
ishim_hf-balance: $(TOP)/6_balance.odb
ishim_hf-finish: $(TOP)/6_final.odb
ishim_hf-gds: $(TOP)/6_final.gds

# Clock figures through the hierarchy, at the slow and the fast corner, one
# corner a session. The partition's leaves are measured in a session of their own.
CLOCK_CORNERS := slow fast
$(TOP)/reports/clock_partition_%.tcl: scripts/clock_report.tcl $(PART)/6_final.odb
	CORNER=$* PARTITION_DB=$(PART)/6_final.odb PARTITION_SPEF=$(PART)/6_final.spef LEAVES=$@ \
	  $(OPENROAD) scripts/clock_report.tcl > $(TOP)/logs/clock_partition_$*.log 2>&1

# The routed database is read with its extracted parasitics; CLOCK_DB=$(TOP)/5_cts.odb reads the tree before routing.
CLOCK_DB ?= $(TOP)/6_final.odb
clock-report: $(CLOCK_DB) $(foreach corner,$(CLOCK_CORNERS),$(TOP)/reports/clock_partition_$(corner).tcl)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner DB=$(CLOCK_DB) SPEF=$(basename $(CLOCK_DB)).spef LEAVES=$(TOP)/reports/clock_partition_$$corner.tcl \
	    $(OPENROAD) scripts/clock_report.tcl > $(TOP)/logs/clock_report_$$corner.log 2>&1 || failed=1; \
	  grep -v '^\[' $(TOP)/logs/clock_report_$$corner.log | tee $(TOP)/reports/clock_report_$$corner.txt; \
	done; exit $$failed

# The report must fail on a limits file that holds the skew to 50 ps.
clock-report-selftest: $(CLOCK_DB) $(TOP)/reports/clock_partition_slow.tcl
	@if LIMITS=tests/cases/clock_report_tight_skew.tcl DB=$(CLOCK_DB) SPEF=$(basename $(CLOCK_DB)).spef LEAVES=$(TOP)/reports/clock_partition_slow.tcl \
	  $(OPENROAD) scripts/clock_report.tcl > $(TOP)/logs/clock_report_selftest.log 2>&1; then \
	  echo "clock_report passed a skew limit of 50 ps"; exit 1; \
	fi
	@grep "^FAIL core skew through the hierarchy" $(TOP)/logs/clock_report_selftest.log
	@if EDIT=tests/cases/clock_report_macro_latency.tcl DB=$(CLOCK_DB) SPEF=$(basename $(CLOCK_DB)).spef LEAVES=$(TOP)/reports/clock_partition_slow.tcl \
	  $(OPENROAD) scripts/clock_report.tcl > $(TOP)/logs/clock_report_selftest_macro.log 2>&1; then \
	  echo "clock_report passed an SRAM clock pin 3 ns late"; exit 1; \
	fi
	@grep "^FAIL insertion at the leaves" $(TOP)/logs/clock_report_selftest_macro.log
	@echo "clock_report failed as expected"

# ishim_hf views for chip integration, one corner a session
TOP_VIEWS := $(TOP)/abstract
TOP_abstract_INPUTS := flow/common/kit.tcl flow/common/timing_corners.tcl flow/ishim_hf/settings.tcl flow/ishim_hf/abstract.tcl constraints/ishim_hf.func.sdc

$(TOP_VIEWS)/ishim_hf.lef $(TOP_VIEWS)/ishim_hf_slow.lib &: $(TOP)/abstract.inputs $(TOP)/6_final.odb $(PART_VIEW_FILES)
	$(call stage,ishim_hf,abstract_slow,CORNER=slow $(OPENROAD) flow/ishim_hf/abstract.tcl)

$(TOP_VIEWS)/ishim_hf_typ.lib: $(TOP)/abstract.inputs $(TOP)/6_final.odb $(PART_VIEW_FILES)
	$(call stage,ishim_hf,abstract_typical,CORNER=typical $(OPENROAD) flow/ishim_hf/abstract.tcl)

$(TOP_VIEWS)/ishim_hf_fast.lib: $(TOP)/abstract.inputs $(TOP)/6_final.odb $(PART_VIEW_FILES)
	$(call stage,ishim_hf,abstract_fast,CORNER=fast $(OPENROAD) flow/ishim_hf/abstract.tcl)

TOP_VIEW_FILES := $(TOP_VIEWS)/ishim_hf.lef $(TOP_VIEWS)/ishim_hf_slow.lib $(TOP_VIEWS)/ishim_hf_typ.lib $(TOP_VIEWS)/ishim_hf_fast.lib

# netlists with supply pins, from the finished database and without fill like the plain netlist
build/%/6_final.pg.v: build/%/6_final.odb
	@printf '%s\n' 'source flow/common/kit.tcl' 'source flow/$*/settings.tcl' 'read_db $<' \
	  'write_verilog -include_pwr_gnd -remove_cells $$fill_cells $@' > build/$*/logs/powered_netlist.tcl
	$(call stage,$*,powered_netlist,$(OPENROAD) build/$*/logs/powered_netlist.tcl)

# Constraints as the timer reads them on the finished layout, every port budget
# referred to a register clock pin. The sources call the sign-off kit's
# at_mean_arrival and cannot be read without it.
SDC_LIBERTY_ishim_hf := $(PART_VIEWS)/hit_partition_slow.lib
SDC_LIBERTY_hit_partition :=

define resolved_sdc
build/$(1)/6_final.$(2).sdc: build/$(1)/6_final.odb build/$(1)/6_final_slow.spef flow/common/timing_corners.tcl constraints/$(1).$(2).sdc $$(SDC_LIBERTY_$(1))
	@printf '%s\n' 'source flow/common/kit.tcl' 'source flow/common/timing_corners.tcl' 'source flow/$(1)/settings.tcl' 'read_db build/$(1)/6_final.odb' \
	  'read_liberty [cell_liberty slow]' 'foreach master $$$$sram_masters {read_liberty [sram_liberty $$$$master slow]}' \
	  'foreach view {$$(SDC_LIBERTY_$(1))} {read_liberty $$$$view}' 'source $$$$kit_rc' 'read_spef build/$(1)/6_final_slow.spef' \
	  'set ::clock_tree_built 1' 'read_constraints constraints/$(1).$(2).sdc' 'write_sdc -no_timestamp $$@' \
	  > build/$(1)/logs/sdc_$(2).tcl
	$$(call stage,$(1),sdc_$(2),$$(OPENROAD) build/$(1)/logs/sdc_$(2).tcl)
	@# write_sdc leaves out the timer variable that times the clear and preset arcs
	@if grep -q "sta_preset_clear_arcs_enabled 1" constraints/$(1).$(2).sdc; then echo "set sta_preset_clear_arcs_enabled 1" >> $$@; fi
endef
$(foreach level,ishim_hf hit_partition,$(foreach mode,func shift,$(eval $(call resolved_sdc,$(level),$(mode)))))
VIEW_SDC := $(foreach level,ishim_hf hit_partition,$(foreach mode,func shift,build/$(level)/6_final.$(mode).sdc))

# hand-off: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in one folder
# The kit's OpenRCX rules hold the nominal capacitance; the slow and fast SPEF
# differ from it by their C_UNIT line alone, as sign-off's do (flow/common/timing_corners.tcl).
VIEWS := build/views
.PHONY: views
views: $(TOP)/6_final.gds $(PART)/6_final.gds $(TOP_VIEW_FILES) $(PART_VIEW_FILES) $(TOP)/6_final.pg.v $(PART)/6_final.pg.v \
  $(VIEW_SDC)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(TOP)/6_final.gds $(VIEWS)/ishim_hf.gds
	cp $(PART)/6_final.gds $(VIEWS)/hit_partition.gds
	cp $(TOP)/6_final.v $(VIEWS)/ishim_hf.v
	cp $(PART)/6_final.v $(VIEWS)/hit_partition.v
	cp $(TOP)/6_final.pg.v $(VIEWS)/ishim_hf.pg.v
	cp $(PART)/6_final.pg.v $(VIEWS)/hit_partition.pg.v
	cp $(TOP)/6_final_slow.spef $(VIEWS)/ishim_hf_slow.spef
	cp $(TOP)/6_final.spef $(VIEWS)/ishim_hf_typ.spef
	cp $(TOP)/6_final_fast.spef $(VIEWS)/ishim_hf_fast.spef
	cp $(PART)/6_final_slow.spef $(VIEWS)/hit_partition_slow.spef
	cp $(PART)/6_final.spef $(VIEWS)/hit_partition_typ.spef
	cp $(PART)/6_final_fast.spef $(VIEWS)/hit_partition_fast.spef
	cp $(TOP_VIEW_FILES) $(PART_VIEW_FILES) $(VIEWS)/
	for level in ishim_hf hit_partition; do for mode in func shift; do \
	  cp build/$$level/6_final.$$mode.sdc $(VIEWS)/$$level.$$mode.sdc; done; done
	@ls -l $(VIEWS)

# Every level from the committed files to GDS, then the sign-off command and
# the project's own checks. The top is built beside the partition: its
# floorplan to route on the partition's early views, while the partition
# routes and, without waiting for the top, runs its ECO and finish; the top's
# ECO on the routed views, once the partition has written them, while the
# partition's finished views are written and then signed off; its balance and
# finish on the finished views. The top's sign-off starts once the
# partition's has ended, since its
# level check reads that report, and the project's own checks run beside it,
# except idle power, which reads its full-load figure from that sign-off.
# The stricter antenna deck runs on both GDS files once the views are
# written, beside both sign-offs.
# Two makes never build the same file: each parallel pair asks for targets
# whose prerequisites the other has finished. Each step runs even when an
# earlier one failed, and the target fails if any did. The stages run on
# SIGNOFF_THREADS threads and each detailed route on its level's pinned count.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_CORES ?= 6
SIGNOFF_TOP_CORES ?= 11
# A release records its figures in the whole run, make signoff
# SIGNOFF_FLAGS=--record, and then runs signoff run signoff/NAME.toml
# --release at each level by hand: the command refuses --release and
# --record in one run ("write it in a run of your own").
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS)
.PHONY: signoff
signoff:
	@failed=""; \
	$(SIGNOFF_MAKE) hit_partition-cts hit_partition-early-views ishim_hf-synth || failed="$$failed early"; \
	rm -f build/partition_routed.done build/partition_made.done; \
	( ( $(SIGNOFF_MAKE) hit_partition-routed-views && touch build/partition_routed.done && \
	    $(SIGNOFF_MAKE) hit_partition-gds hit_partition-abstract && touch build/partition_made.done ) > build/make_partition.log 2>&1; \
	  signoff run signoff/hit_partition.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/hit_partition > build/signoff_hit_partition.log 2>&1 ) & \
	partition=$$!; \
	$(SIGNOFF_MAKE) ishim_hf-route || failed="$$failed ishim_hf-route"; \
	while [ ! -e build/partition_routed.done ] && kill -0 $$partition 2>/dev/null; do sleep 20; done; \
	if [ -e build/partition_routed.done ]; then \
	  $(SIGNOFF_MAKE) ishim_hf-eco || failed="$$failed ishim_hf-eco"; \
	else failed="$$failed hit_partition-route ishim_hf-eco"; fi; \
	while [ ! -e build/partition_made.done ] && kill -0 $$partition 2>/dev/null; do sleep 20; done; \
	[ -e build/partition_made.done ] || failed="$$failed hit_partition"; \
	$(SIGNOFF_MAKE) views || failed="$$failed views"; \
	( $(MAKE) --no-print-directory -j2 antenna-strict antenna-strict-selftest ) > build/signoff_antenna.log 2>&1 & antenna=$$!; \
	wait $$partition || true; \
	cat build/make_partition.log; \
	cat build/signoff_hit_partition.log; \
	grep -q "^SIGNOFF PASS" build/signoff_hit_partition.log || failed="$$failed signoff_hit_partition"; \
	rm -f build/signoff_checks.failed; \
	( for step in checks clock-report clock-report-selftest flat-timing flat-timing-selftest check-views check-views-selftest; do \
	    $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) $$step || echo "$$step" >> build/signoff_checks.failed; \
	  done ) > build/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ishim_hf.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/ishim_hf 2>&1 | tee build/signoff_ishim_hf.log || true; \
	grep -q "^SIGNOFF PASS" build/signoff_ishim_hf.log || failed="$$failed signoff_ishim_hf"; \
	wait $$checks || true; \
	cat build/signoff_checks.log; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	cat build/signoff_antenna.log; \
	[ ! -e build/signoff_checks.failed ] || failed="$$failed $$(tr '\n' ' ' < build/signoff_checks.failed)"; \
	for step in idle-power idle-power-selftest; do \
	  $(SIGNOFF_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff failed steps:$${failed:- none}"; \
	[ -z "$$failed" ]
