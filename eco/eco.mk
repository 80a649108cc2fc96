# kit update and ECO on the closed database
.PHONY: kit eco eco-touchup-groute check-banned check-banned-selftest eco-clock eco-scan-shift eco-cells eco-checks updated-rc-timing

KIT_DIR ?= $(BUILD_DIR)/kit
ECO_OUT ?= $(BUILD_DIR)/eco
ECO_INPUT ?= $(FLOW_OUT)/6_final.odb
ECO_ODB ?= $(ECO_OUT)/6_eco_hold.odb
ECO_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
ECO_OPENROAD = openroad -threads $(THREADS) -no_init -exit
ECO_ENV = $(FLOW_ENV) P2PR_THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) ECO_INPUT=$(ECO_INPUT) ECO_OUT=$(ECO_OUT)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# the updated layer RC, extraction rules and banned-cell list, from the installed kit
kit:
	@$(STAGE) $(KIT_DIR)/kit.key $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/kit.log \
	  -- $(PROJECT_DIR)/eco/kit.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  -- env FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) tclsh $(PROJECT_DIR)/eco/kit.tcl
	@grep '^kit:' $(KIT_DIR)/kit.log

# The ECO starts from the finishing stage's database as it stands, and never rebuilds it.
eco: kit
	@[ -f $(ECO_INPUT) ] || { echo "eco: no closed database $(ECO_INPUT), which make finish builds"; exit 1; }
	@$(STAGE) $(ECO_OUT)/6_eco_input.key $(ECO_OUT)/6_eco_input.spef $(ECO_OUT)/logs/6_eco_input.log \
	  -- $(ECO_INPUT) $(KIT_DIR)/kit.key $(PROJECT_DIR)/eco/extract.tcl \
	  -- env $(ECO_ENV) EXTRACT_ODB=$(ECO_INPUT) EXTRACT_RULES=$(KIT_DIR)/rcx_patterns.rules \
	     EXTRACT_SPEF=$(ECO_OUT)/6_eco_input.spef $(ECO_OPENROAD) $(PROJECT_DIR)/eco/extract.tcl
	@$(STAGE) $(ECO_OUT)/6_eco_groute.key $(ECO_OUT)/6_eco_groute.odb $(ECO_OUT)/logs/6_eco_groute.log \
	  -- $(ECO_OUT)/6_eco_input.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/eco/eco.tcl \
	  -- env $(ECO_ENV) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/eco.tcl
	@$(STAGE) $(ECO_OUT)/6_eco.key $(ECO_OUT)/6_eco.odb $(ECO_OUT)/logs/6_eco.log \
	  -- $(ECO_OUT)/6_eco_groute.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/eco/route.tcl \
	     $(PROJECT_DIR)/flow/stream_gds.py \
	  -- env $(ECO_ENV) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/route.tcl
	$(eco_touchup_groute)
	@$(STAGE) $(ECO_OUT)/6_eco_final.key $(ECO_OUT)/6_eco_final.odb $(ECO_OUT)/logs/6_eco_final.log \
	  -- $(ECO_OUT)/6_eco_touchup_groute.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl \
	     $(PROJECT_DIR)/eco/touchup_route.tcl $(PROJECT_DIR)/eco/touchup_route.sh $(PROJECT_DIR)/flow/stream_gds.py \
	  -- env $(ECO_ENV) $(PROJECT_DIR)/eco/touchup_route.sh $(ECO_OPENROAD) $(PROJECT_DIR)/eco/touchup_route.tcl
	@$(STAGE) $(ECO_OUT)/6_eco_slew.key $(ECO_OUT)/6_eco_slew.odb $(ECO_OUT)/logs/6_eco_slew.log \
	  -- $(ECO_OUT)/6_eco_final.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/eco/slew_pass.tcl \
	     $(PROJECT_DIR)/flow/stream_gds.py \
	  -- env $(ECO_ENV) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/slew_pass.tcl
	@$(STAGE) $(ECO_OUT)/6_eco_hold.key $(ECO_OUT)/6_eco_hold.odb $(ECO_OUT)/logs/6_eco_hold.log \
	  -- $(ECO_OUT)/6_eco_slew.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/eco/hold_vt.tcl \
	     $(PROJECT_DIR)/flow/stream_gds.py \
	  -- env $(ECO_ENV) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/hold_vt.tcl

# the touch-up of the routed ECO database (from run 022): load-pin slew and hold on its own extraction, then only
# the changed nets routed again, fill, views and extraction as 6_eco_final
define eco_touchup_groute
@$(STAGE) $(ECO_OUT)/6_eco_touchup_groute.key $(ECO_OUT)/6_eco_touchup_groute.odb \
  $(ECO_OUT)/logs/6_eco_touchup_groute.log \
  -- $(ECO_OUT)/6_eco.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/eco/touchup.tcl \
  -- env $(ECO_ENV) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/touchup.tcl
endef

# its first step alone, on an ECO database that is already routed
eco-touchup-groute:
	@[ -f $(ECO_OUT)/6_eco.key ] || { echo "eco-touchup-groute: no routed ECO database in $(ECO_OUT)"; exit 1; }
	$(eco_touchup_groute)

# banned instances on the ECO database, and each case must make the check fail with its own message
BANNED_ODB ?= $(ECO_ODB)
BANNED_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/banned_*.tcl))
BANNED_ENV = $(FLOW_ENV) CHECK_ODB=$(BANNED_ODB) BANNED_CELLS=$(KIT_DIR)/banned_cells.txt

check-banned: kit
	env $(BANNED_ENV) $(CHECK_TIMEOUT) openroad -threads 4 -no_init -exit $(PROJECT_DIR)/scripts/check_banned.tcl

check-banned-selftest: check-banned
	@[ -n "$(BANNED_CASES)" ] || { echo "no banned-cell cases in tests/cases"; exit 1; }
	@mkdir -p $(ECO_OUT)/logs
	@for case in $(BANNED_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no '# expect:' line"; exit 1; fi; \
	  env $(BANNED_ENV) CHECK_CASE=$$case \
	    $(CHECK_TIMEOUT) openroad -threads 4 -no_init -exit $(PROJECT_DIR)/scripts/check_banned.tcl > $(ECO_OUT)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: check passed a bad input"; exit 1; fi; \
	  if ! grep -q "^FAIL $$expect" $(ECO_OUT)/logs/$$name.log; then \
	    echo "$$name: failed, but not on $$expect"; exit 1; fi; \
	  echo "$$name: failed on $$expect as expected"; \
	done

# clock targets at every corner on the updated extraction rules
eco-clock:
	env $(FLOW_ENV) P2PR_THREADS=$(THREADS) CLOCK_ODB=$(ECO_ODB) CLOCK_WORK=$(ECO_OUT)/clock \
	  CLOCK_RULES=$(KIT_DIR)/rcx_patterns.rules $(CLOCK_TIMEOUT) $(ECO_OPENROAD) $(PROJECT_DIR)/scripts/clock_report.tcl

# every chain shifted through the ECO netlist, against the closed database's chain list
eco-scan-shift:
	env FLOW_HOME=$(FLOW_HOME) SCAN_THREADS=$(THREADS) SCAN_NETLIST=$(ECO_OUT)/6_eco_hold.v SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_WORK=$(ECO_OUT)/scan-shift $(PROJECT_DIR)/scripts/scan_shift_check.sh

eco-cells:
	env $(FLOW_ENV) CHECK_ODB=$(ECO_ODB) $(CHECK_TIMEOUT) openroad -threads 4 -no_init -exit $(PROJECT_DIR)/scripts/check_cells.tcl

# the project's checks on the ECO database, which all run even when one fails
ECO_CHECKS := check-banned-selftest eco-clock eco-scan-shift eco-cells

eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco-checks: every check passed"

# setup, hold and clock figures of any routed database on the updated extraction rules, which it leaves unchanged
UPDATED_ODB ?= $(ECO_ODB)
UPDATED_RULES ?= $(KIT_DIR)/rcx_patterns.rules
UPDATED_WORK ?= $(ECO_OUT)/rc-timing

updated-rc-timing: kit
	env $(FLOW_ENV) P2PR_THREADS=$(THREADS) TIMING_ODB=$(UPDATED_ODB) TIMING_RULES=$(UPDATED_RULES) \
	  TIMING_WORK=$(UPDATED_WORK) $(CLOCK_TIMEOUT) $(ECO_OPENROAD) $(PROJECT_DIR)/eco/rc_timing.tcl
