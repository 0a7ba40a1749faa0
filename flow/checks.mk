# project checks outside sign-off
# They read the databases that the flow has written and never rerun a stage.
.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest checks
CHECKS := build/checks

scan-shift:
	scripts/scan_shift.sh

# The check must fail on a partition netlist whose first scan flop in file order is cut from its chain.
scan-shift-selftest:
	@mkdir -p $(CHECKS)
	@if LEVELS=hit_partition OUT=$(CHECKS)/scan_shift_case NETLIST_EDIT=tests/cases/scan_shift_cut_chain.sed \
	  scripts/scan_shift.sh > $(CHECKS)/scan_shift_selftest.log 2>&1; then \
	  echo "scan_shift passed a netlist with a cut chain"; exit 1; \
	fi
	@grep "^FAIL hit_partition chain" $(CHECKS)/scan_shift_selftest.log
	@echo "scan_shift failed as expected"

reset-x:
	scripts/reset_x.sh

# The check must fail on RTL whose lane head valid register has lost its reset.
reset-x-selftest:
	@rm -rf $(CHECKS)/reset_x_case
	@mkdir -p $(CHECKS)/reset_x_case
	@cp -r rtl $(CHECKS)/reset_x_case/
	@patch -s -p1 -d $(CHECKS)/reset_x_case < tests/cases/reset_x_lane_head_valid.patch
	@if RTL_ROOT=$(CHECKS)/reset_x_case OUT=$(CHECKS)/reset_x_case/sim \
	  scripts/reset_x.sh > $(CHECKS)/reset_x_selftest.log 2>&1; then \
	  echo "reset_x passed RTL with a register out of reset"; exit 1; \
	fi
	@grep "^FAIL partition mx0_ready" $(CHECKS)/reset_x_selftest.log
	@echo "reset_x failed as expected"

checks: scan-shift scan-shift-selftest reset-x reset-x-selftest

# Timing across the hierarchy: both levels' final netlists and parasitics in one
# sta session, for each mode and corner.
FLAT := $(CHECKS)/flat_timing
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@mkdir -p $(FLAT)
	@failed=0; for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} OUT=$(FLAT) sta -no_init -exit scripts/flat_timing.tcl \
	    > $(FLAT)/$$run.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL) |^flat_timing" $(FLAT)/$$run.log || { echo "FAIL $$run: no result, see $(FLAT)/$$run.log"; failed=1; }; \
	done; exit $$failed

# The check must fail on constraints that run the core clock at 5 ns.
flat-timing-selftest:
	@mkdir -p $(FLAT)/case
	@if MODE=func CORNER=slow OUT=$(FLAT)/case SDC=tests/cases/flat_timing_fast_core.sdc \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/selftest.log 2>&1; then \
	  echo "flat_timing passed a 5 ns core clock"; exit 1; \
	fi
	@grep "^FAIL func slow setup worst" $(FLAT)/selftest.log
	@if MODE=func CORNER=slow OUT=$(FLAT)/case SDC=tests/cases/flat_timing_arcs_off.sdc \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/selftest_arcs.log 2>&1; then \
	  echo "flat_timing passed constraints with the clear and preset arcs off"; exit 1; \
	fi
	@grep "^FAIL func slow reset assertion: the constraints leave the clear and preset arcs off" $(FLAT)/selftest_arcs.log
	@echo "flat_timing failed as expected"

# Idle against full-load standard-cell power. Idle is the bench's idle run on
# the flat final netlists, traced and read by OpenSTA; full load is read from
# the sign-off workload runs of both levels.
IDLE := $(CHECKS)/idle_power
.PHONY: idle-power idle-power-selftest
idle-power:
	@OUT=$(IDLE) scripts/idle_power.sh | tee $(IDLE).txt

# The check must fail on the activity of an idle run with every clock gate held open.
idle-power-selftest:
	@mkdir -p $(IDLE)/open_gates
	@if OUT=$(IDLE)/open_gates scripts/idle_power.sh +open_clock_gates > $(IDLE)/selftest.log 2>&1; then \
	  cat $(IDLE)/selftest.log; echo "idle_power passed with every gate open"; exit 1; \
	fi
	@grep "^FAIL idle to full-load ratio" $(IDLE)/selftest.log
	@echo "idle_power failed as expected"

# The kit's antenna deck made stricter, on each level's GDS. It takes over half
# an hour on the top, so run the levels side by side with make -j2.
ANTENNA := $(CHECKS)/antenna_strict
ANTENNA_LEVELS := hit_partition ishim_hf
.PHONY: antenna-strict antenna-strict-selftest $(addprefix antenna-strict-,$(ANTENNA_LEVELS))
antenna-strict: $(addprefix antenna-strict-,$(ANTENNA_LEVELS))

$(addprefix antenna-strict-,$(ANTENNA_LEVELS)): antenna-strict-%:
	@OUT=$(ANTENNA)/$* scripts/antenna_strict.sh $* build/$*/6_final.gds

# The check must fail on a gate whose metal1 wire is 500 times its area.
antenna-strict-selftest:
	@mkdir -p $(ANTENNA)/case
	@python3 tests/cases/antenna_long_wire.py $(ANTENNA)/case/case.gds
	@if OUT=$(ANTENNA)/case scripts/antenna_strict.sh antenna_case $(ANTENNA)/case/case.gds \
	  > $(ANTENNA)/selftest.log 2>&1; then \
	  cat $(ANTENNA)/selftest.log; echo "antenna_strict passed a gate with a long wire"; exit 1; \
	fi
	@grep "^FAIL antenna_case Ant.b_Metal1 ratio 500.5" $(ANTENNA)/selftest.log
	@if grep -q "ratio 210" $(ANTENNA)/selftest.log; then echo "antenna_strict failed the ratio of 210"; exit 1; fi
	@echo "antenna_strict failed as expected"

# Hand-off views of both levels, after make views: LEF, Liberty of the three
# corners, the netlist with supply pins and the SDC against the netlist and
# the DEF (scripts/check_views.py).
.PHONY: check-views check-views-selftest
check-views:
	@mkdir -p $(CHECKS)
	@failed=0; for level in ishim_hf hit_partition; do \
	  python3 scripts/check_views.py $$level $(VIEWS) build/$$level/6_final.def | tee $(CHECKS)/views_$$level.txt || failed=1; \
	done; exit $$failed
# The check must fail on a fast Liberty view that carries the slow delays, as
# a view written with several corners loaded does.
check-views-selftest:
	@rm -rf $(CHECKS)/views_case && mkdir -p $(CHECKS)/views_case
	@cp $(VIEWS)/hit_partition_slow.lib $(VIEWS)/hit_partition_typ.lib $(CHECKS)/views_case/
	@sed 's/hit_partition_slow/hit_partition_fast/' $(VIEWS)/hit_partition_slow.lib > $(CHECKS)/views_case/hit_partition_fast.lib
	@if python3 scripts/check_views.py hit_partition $(VIEWS) build/hit_partition/6_final.def --liberty-dir $(CHECKS)/views_case \
	  > $(CHECKS)/views_selftest.log 2>&1; then \
	  echo "check_views passed a fast view with the slow delays"; exit 1; \
	fi
	@grep "^FAIL Liberty delays slower at slow than typical than fast" $(CHECKS)/views_selftest.log
	@echo "check_views failed as expected"
# It must also fail on a slow SPEF left at the nominal capacitance.
	@rm -rf $(CHECKS)/spef_case && mkdir -p $(CHECKS)/spef_case
	@cp $(VIEWS)/hit_partition_typ.spef $(VIEWS)/hit_partition_fast.spef $(CHECKS)/spef_case/
	@cp $(VIEWS)/hit_partition_typ.spef $(CHECKS)/spef_case/hit_partition_slow.spef
	@if python3 scripts/check_views.py hit_partition $(VIEWS) build/hit_partition/6_final.def --spef-dir $(CHECKS)/spef_case \
	  > $(CHECKS)/spef_selftest.log 2>&1; then \
	  echo "check_views passed a slow SPEF at the nominal capacitance"; exit 1; \
	fi
	@grep "^FAIL SPEF slow" $(CHECKS)/spef_selftest.log
	@rm -rf $(CHECKS)/spef_case
	@echo "check_views failed as expected on the SPEF"
