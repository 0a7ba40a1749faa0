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
