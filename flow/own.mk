# OWN SIGN-OFF CHECKS
# The checks that the sign-off command doesn't make, on every level's final netlist. REQUIRE_FINAL=0 lets them
# run on placed netlists while the levels are not routed, and each then says so.
OWN_DIR := $(BUILD_DIR)/own
OWN_CHECKS := flat_timing check_slvt scan_shift scan_inputs four_state update_loop
REQUIRE_FINAL ?= 1
OWN_ENV = BUILD_DIR=$(BUILD_DIR) REQUIRE_FINAL=$(REQUIRE_FINAL)

OWN_COMMAND_flat_timing = scripts/flat_timing.sh
OWN_COMMAND_check_slvt = openroad -no_init -exit scripts/check_slvt.tcl
OWN_COMMAND_scan_shift = scripts/scan_shift.sh
OWN_COMMAND_scan_inputs = scripts/scan_inputs.sh
OWN_COMMAND_four_state = scripts/four_state.sh
OWN_COMMAND_update_loop = scripts/update_loop.sh
closing := )
OWN_CASES = $(foreach check,$(OWN_CHECKS),$(check)$(closing) command="$(OWN_COMMAND_$(check))" ;;)

# One check, named by the shell variable check. The last verdict line of its log is printed with its time.
define own_run
	command=""; \
	case $$check in $(OWN_CASES) esac; \
	mkdir -p $(OWN_DIR)/$$check; \
	rm -f $(OWN_DIR)/$$check/passed; \
	start=$$(date +%s); \
	env $(OWN_ENV) $$command > $(OWN_DIR)/$$check.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E "^$$check: (PASS|FAIL)" $(OWN_DIR)/$$check.log | tail -n 1); \
	echo "$${verdict:-$$check: FAIL no verdict (see $(OWN_DIR)/$$check.log)} [$$(( $$(date +%s) - start )) s]"; \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': PASS'; then touch $(OWN_DIR)/$$check/passed; fi
endef

.PHONY: signoff-own own-bad-cases $(addprefix own-,$(OWN_CHECKS))

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@check=$*; \
	$(own_run); \
	[ -f $(OWN_DIR)/$*/passed ]

# The checks run one after another, since the simulators and sta each take the four threads.
signoff-own:
	@for check in $(OWN_CHECKS); do \
	  $(own_run); \
	done; \
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  [ -f $(OWN_DIR)/$$check/passed ] || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD CASES
# Each check runs once on the small bad input in tests/cases/<case>_bad and must fail with the lines of its
# expected.txt. The flat timing cases time the levels' current netlists against one replaced slice budget, and
# against slice pin limits that no driver meets.
OWN_BAD_DIR := $(OWN_DIR)/bad_cases
UPDATE_LOOP_BAD_RTL := $(OWN_BAD_DIR)/update_loop/rtl

BAD_COMMAND_flat_timing = env FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUDGET_DIR=tests/cases/flat_timing_bad \
  scripts/flat_timing.sh
BAD_COMMAND_check_slvt = env SLVT_LEVELS=slvt_heavy SLVT_slvt_heavy=tests/cases/check_slvt_bad/slvt_heavy.v \
  openroad -no_init -exit scripts/check_slvt.tcl
BAD_COMMAND_scan_shift = scripts/scan_shift.sh scan_shift_bad scan_sample 2 tests/cases/scan_shift_bad/scan_sample.v
BAD_COMMAND_scan_inputs = scripts/scan_inputs.sh scan_sample scan_sample tests/cases/scan_inputs_bad/scan_sample.sdc \
  tests/cases/scan_inputs_bad/scan_sample.v
BAD_COMMAND_four_state = scripts/four_state.sh four_state_bad tests/cases/four_state_bad/llrc.sv
BAD_COMMAND_update_loop = scripts/update_loop.sh $$(ls $(UPDATE_LOOP_BAD_RTL)/rtl/*.sv | grep -v '/llrc_pkg\.sv$$')
BAD_COMMAND_flat_timing_slew = env FLAT_MODES=func FLAT_CORNERS=SS \
  LIMITS_llrc_slice=tests/cases/flat_timing_slew_bad/llrc_slice_limits.lib scripts/flat_timing.sh
BAD_CHECK_flat_timing_slew = flat_timing
BAD_CASE_NAMES := $(OWN_CHECKS) flat_timing_slew
BAD_CASES = $(foreach case,$(BAD_CASE_NAMES),$(case)$(closing) command="$(BAD_COMMAND_$(case))" \
  check=$(or $(BAD_CHECK_$(case)),$(case)) ;;)

# The update loop case is a patched copy of the RTL.
own-bad-cases:
	@rm -rf $(OWN_BAD_DIR)
	@mkdir -p $(UPDATE_LOOP_BAD_RTL)/rtl
	@cp rtl/*.sv $(UPDATE_LOOP_BAD_RTL)/rtl/
	@patch -s -p1 -d $(UPDATE_LOOP_BAD_RTL) < tests/cases/update_loop_bad/longer_broadcast.patch
	@for name in $(BAD_CASE_NAMES); do \
	  command=""; \
	  check=""; \
	  case $$name in $(BAD_CASES) esac; \
	  log=$(OWN_BAD_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  if env BUILD_DIR=$(BUILD_DIR) REQUIRE_FINAL=0 OUT_DIR=$(OWN_BAD_DIR)/$$name $$command > $$log 2>&1; then \
	    echo "$${name}_bad: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^$$check: FAIL" $$log || { echo "$${name}_bad: no FAIL verdict"; tail -n 5 $$log; exit 1; }; \
	  [ -s tests/cases/$${name}_bad/expected.txt ] || { echo "$${name}_bad: no expected.txt"; exit 1; }; \
	  while read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$${name}_bad: missing '$$line'"; tail -n 3 $$log; exit 1; }; \
	  done < tests/cases/$${name}_bad/expected.txt; \
	  echo "$${name}_bad: failed as expected [$$(( $$(date +%s) - start )) s]: $$(grep "^$$check: FAIL" $$log | cut -c1-160)"; \
	done
