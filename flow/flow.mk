FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_OUT ?= $(BUILD_DIR)/flow
STAGE_DEPTH ?=

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_ODB = $(SYNTH_DIR)/results/asap7/p2pr/base/1_synth.odb

STAGE := $(PROJECT_DIR)/flow/stage.sh
OPENROAD := openroad -threads 8 -no_init -exit
CHECK_TIMEOUT := timeout 1200
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) SYNTH_ODB=$(SYNTH_ODB) QT_QPA_PLATFORM=offscreen
TCL_COMMON := $(PROJECT_DIR)/flow/load.tcl $(PROJECT_DIR)/flow/settings.tcl $(PROJECT_DIR)/constraints/p2pr.sdc
FLOORPLAN_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/floorplan_*.tcl))

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL

.PHONY: synth floorplan pdn place grt ci-place touchup check-floorplan check-floorplan-selftest check-floorplan-cases

synth:
	@$(STAGE) $(SYNTH_DIR)/synth.key $(SYNTH_ODB) $(SYNTH_DIR)/synth.log \
	  -- $(RTL_FILES) $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/synth.tcl $(PROJECT_DIR)/flow/abc_light.script \
	  -- sh -c 'rm -rf $(SYNTH_DIR)/results $(SYNTH_DIR)/logs $(SYNTH_DIR)/reports $(SYNTH_DIR)/objects && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	      WORK_HOME=$(SYNTH_DIR) NUM_CORES=8 TMPDIR=/tmp STAGE_DEPTH=$(STAGE_DEPTH) \
	      DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth'

floorplan: synth
	@$(STAGE) $(FLOW_OUT)/2_floorplan.key $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/logs/2_floorplan.log \
	  -- $(SYNTH_DIR)/synth.key $(TCL_COMMON) $(PROJECT_DIR)/flow/floorplan.tcl $(PROJECT_DIR)/flow/scan_replace.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(FLOW_OUT)/3_pdn.key $(FLOW_OUT)/3_pdn.odb $(FLOW_OUT)/logs/3_pdn.log \
	  -- $(FLOW_OUT)/2_floorplan.key $(TCL_COMMON) $(PROJECT_DIR)/flow/pdn.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/pdn.tcl

place: pdn
	@$(STAGE) $(FLOW_OUT)/4_place.key $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/logs/4_place.log \
	  -- $(FLOW_OUT)/3_pdn.key $(TCL_COMMON) $(PROJECT_DIR)/flow/place.tcl $(PROJECT_DIR)/flow/scan_stitch.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/place.tcl

grt: place
	@$(STAGE) $(FLOW_OUT)/5_grt.key $(FLOW_OUT)/5_grt.odb $(FLOW_OUT)/logs/5_grt.log \
	  -- $(FLOW_OUT)/4_place.key $(TCL_COMMON) $(PROJECT_DIR)/flow/grt.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/grt.tcl

# through global placement and scan stitching, then the landing checks
ci-place: pdn
	@$(STAGE) $(FLOW_OUT)/4_1_global_place.key $(FLOW_OUT)/4_1_global_place.odb $(FLOW_OUT)/logs/4_1_global_place.log \
	  -- $(FLOW_OUT)/3_pdn.key $(TCL_COMMON) $(PROJECT_DIR)/flow/place.tcl $(PROJECT_DIR)/flow/scan_stitch.tcl \
	  -- env $(FLOW_ENV) STOP_AFTER=global_place $(OPENROAD) $(PROJECT_DIR)/flow/place.tcl
	env $(FLOW_ENV) CHECK_ODB=$(FLOW_OUT)/4_1_global_place.odb CHECK_MODE=func $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/flow/ci_place.tcl
	env $(FLOW_ENV) CHECK_ODB=$(FLOW_OUT)/4_1_global_place.odb CHECK_MODE=shift $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/flow/ci_place.tcl
	env $(FLOW_ENV) CHECK_ODB=$(FLOW_OUT)/4_1_global_place.odb $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

check-floorplan: place
	env $(FLOW_ENV) CHECK_ODB=$(FLOW_OUT)/4_place.odb $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# the placed database passes, and each case must make the check fail with its own message
check-floorplan-selftest: check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-cases

CASE_ODB ?= $(FLOW_OUT)/4_place.odb

check-floorplan-cases:
	@[ -f "$(CASE_ODB)" ] || { echo "no database $(CASE_ODB)"; exit 1; }
	@[ -n "$(FLOORPLAN_CASES)" ] || { echo "no floorplan cases in tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$case: no '# expect:' line"; exit 1; fi; \
	  env $(FLOW_ENV) CHECK_ODB=$(CASE_ODB) CHECK_CASE=$$case \
	    $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_OUT)/logs/$$(basename $$case .tcl).log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$(basename $$case): check passed a bad input"; exit 1; fi; \
	  if ! grep -q "^FAIL $$expect" $(FLOW_OUT)/logs/$$(basename $$case .tcl).log; then \
	    echo "$$(basename $$case): failed, but not on $$expect"; exit 1; fi; \
	  echo "$$(basename $$case): failed on $$expect as expected"; \
	done

.PHONY: cts groute route repair finish check-clock check-clock-selftest check-port-reference check-port-reference-selftest

CLOCK_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/clock_*.tcl))
CLOCK_TIMEOUT := timeout 3600

cts: place
	@$(STAGE) $(FLOW_OUT)/5_cts.key $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/logs/5_cts.log \
	  -- $(FLOW_OUT)/4_place.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/cts.tcl $(PROJECT_DIR)/flow/clock_top.tcl \
	     $(PROJECT_DIR)/flow/clock_clone.tcl $(PROJECT_DIR)/flow/clock_split.tcl $(PROJECT_DIR)/flow/scan_reorder.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/cts.tcl

groute: cts
	@$(STAGE) $(FLOW_OUT)/6_1_grt.key $(FLOW_OUT)/6_1_grt.odb $(FLOW_OUT)/logs/6_1_grt.log \
	  -- $(FLOW_OUT)/5_cts.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/groute.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/groute.tcl

route: groute
	@$(STAGE) $(FLOW_OUT)/6_route.key $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/logs/6_route.log \
	  -- $(FLOW_OUT)/6_1_grt.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/route.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/route.tcl

# The routed database repaired on its extracted parasitics: large clock buffers out of the strips beside the SRAMs,
# slow leaf nets split, slew, load and hold repaired, then every net routed again from its guide.
repair: route
	@$(STAGE) $(FLOW_OUT)/6_repair_groute.key $(FLOW_OUT)/6_repair_groute.odb $(FLOW_OUT)/logs/6_repair_groute.log \
	  -- $(FLOW_OUT)/6_route.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/extract.tcl \
	     $(PROJECT_DIR)/flow/repair.tcl \
	  -- sh -c 'env $(FLOW_ENV) EXTRACT_ODB=$(FLOW_OUT)/6_route.odb EXTRACT_SPEF=$(FLOW_OUT)/6_route.spef \
	       $(OPENROAD) $(PROJECT_DIR)/flow/extract.tcl && \
	     env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/repair.tcl'
	@$(STAGE) $(FLOW_OUT)/6_repair.key $(FLOW_OUT)/6_repair.odb $(FLOW_OUT)/logs/6_repair.log \
	  -- $(FLOW_OUT)/6_repair_groute.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/repair_route.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/repair_route.tcl

# The repaired and routed database's residual hold misses, repaired on its own extraction; only the changed nets are
# routed again.
touchup: repair
	@$(STAGE) $(FLOW_OUT)/6_touchup_groute.key $(FLOW_OUT)/6_touchup_groute.odb $(FLOW_OUT)/logs/6_touchup_groute.log \
	  -- $(FLOW_OUT)/6_repair.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/extract.tcl \
	     $(PROJECT_DIR)/flow/touchup.tcl \
	  -- sh -c 'env $(FLOW_ENV) EXTRACT_ODB=$(FLOW_OUT)/6_repair.odb EXTRACT_SPEF=$(FLOW_OUT)/6_repair.spef \
	       $(OPENROAD) $(PROJECT_DIR)/flow/extract.tcl && \
	     env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/touchup.tcl'
	@$(STAGE) $(FLOW_OUT)/6_touchup.key $(FLOW_OUT)/6_touchup.odb $(FLOW_OUT)/logs/6_touchup.log \
	  -- $(FLOW_OUT)/6_touchup_groute.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/touchup_route.tcl \
	     $(PROJECT_DIR)/flow/touchup_route.sh \
	  -- env $(FLOW_ENV) $(PROJECT_DIR)/flow/touchup_route.sh $(OPENROAD) $(PROJECT_DIR)/flow/touchup_route.tcl

finish: touchup
	@$(STAGE) $(FLOW_OUT)/6_final.key $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/logs/6_final.log \
	  -- $(FLOW_OUT)/6_touchup.key $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/finish.tcl \
	     $(PROJECT_DIR)/flow/stream_gds.py \
	  -- env $(FLOW_ENV) $(OPENROAD) $(PROJECT_DIR)/flow/finish.tcl

check-clock: finish
	env $(FLOW_ENV) CLOCK_ODB=$(FLOW_OUT)/6_final.odb CLOCK_WORK=$(FLOW_OUT)/clock \
	  $(CLOCK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/clock_report.tcl

# each case must make the check fail with its own message, whether or not the final database passes
check-clock-selftest: finish
	@[ -n "$(CLOCK_CASES)" ] || { echo "no clock cases in tests/cases"; exit 1; }
	@for case in $(CLOCK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no '# expect:' line"; exit 1; fi; \
	  env $(FLOW_ENV) CLOCK_ODB=$(FLOW_OUT)/6_final.odb CLOCK_WORK=$(FLOW_OUT)/clock-$$name CLOCK_CASE=$$case \
	    $(CLOCK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/clock_report.tcl > $(FLOW_OUT)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: check passed a bad input"; exit 1; fi; \
	  if ! grep -q "^FAIL .*$$expect" $(FLOW_OUT)/logs/$$name.log; then \
	    echo "$$name: failed, but not on $$expect"; exit 1; fi; \
	  echo "$$name: failed on $$expect as expected"; \
	done

# port budgets count from the mean clock arrival once the tree is built, and the bare-clock case fails
PORT_ODB ?= $(FLOW_OUT)/5_cts.odb

check-port-reference:
	env $(FLOW_ENV) CHECK_ODB=$(PORT_ODB) $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/port_reference_check.tcl

check-port-reference-selftest: check-port-reference
	@mkdir -p $(FLOW_OUT)/logs
	@$(PROJECT_DIR)/tests/cases/port_reference_plain_clock.sh $(FLOW_OUT)/plain_clock.sdc
	@if env $(FLOW_ENV) CHECK_ODB=$(PORT_ODB) CHECK_SDC=$(FLOW_OUT)/plain_clock.sdc $(CHECK_TIMEOUT) $(OPENROAD) \
	    $(PROJECT_DIR)/scripts/port_reference_check.tcl > $(FLOW_OUT)/logs/port_reference_plain_clock.log 2>&1; then \
	  echo "port_reference_plain_clock: check passed a bad input"; exit 1; fi
	@grep -q "^FAIL .*not at the mean clock arrival" $(FLOW_OUT)/logs/port_reference_plain_clock.log || \
	  { echo "port_reference_plain_clock: failed, but not on the reference"; exit 1; }
	@echo "port_reference_plain_clock: failed on the reference as expected"

.PHONY: check-cells check-cells-selftest

# threshold-voltage shares on the final database, and each case must make the check fail with its own message
CELLS_ODB ?= $(FLOW_OUT)/6_final.odb
CELLS_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/cells_*.tcl))
CELLS_LOGS := $(BUILD_DIR)/check-cells

check-cells:
	env $(FLOW_ENV) CHECK_ODB=$(CELLS_ODB) $(CHECK_TIMEOUT) openroad -threads 4 -no_init -exit $(PROJECT_DIR)/scripts/check_cells.tcl

check-cells-selftest: check-cells
	@[ -n "$(CELLS_CASES)" ] || { echo "no cell cases in tests/cases"; exit 1; }
	@mkdir -p $(CELLS_LOGS)
	@for case in $(CELLS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no '# expect:' line"; exit 1; fi; \
	  env $(FLOW_ENV) CHECK_ODB=$(CELLS_ODB) CHECK_CASE=$$case \
	    $(CHECK_TIMEOUT) openroad -threads 4 -no_init -exit $(PROJECT_DIR)/scripts/check_cells.tcl > $(CELLS_LOGS)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: check passed a bad input"; exit 1; fi; \
	  if ! grep -q "^FAIL $$expect" $(CELLS_LOGS)/$$name.log; then \
	    echo "$$name: failed, but not on $$expect"; exit 1; fi; \
	  echo "$$name: failed on $$expect as expected"; \
	done

.PHONY: power-sources

# the bump feed points that sign-off's drop analysis reads, from the grid's M9 straps
power-sources: pdn
	env $(FLOW_ENV) POWER_ODB=$(FLOW_OUT)/3_pdn.odb POWER_OUT=$(PROJECT_DIR)/signoff/p2pr.power.toml \
	  $(CHECK_TIMEOUT) $(OPENROAD) $(PROJECT_DIR)/scripts/power_sources.tcl

.PHONY: scan-shift scan-shift-selftest

SCAN_ENV = FLOW_HOME=$(FLOW_HOME) SCAN_THREADS=8 SCAN_NETLIST=$(FLOW_OUT)/6_final.v SCAN_CHAINS=$(FLOW_OUT)/scan_chains.txt

# every chain shifted through the final netlist, against the list that stitching and reordering wrote
scan-shift: finish
	env $(SCAN_ENV) SCAN_WORK=$(BUILD_DIR)/scan-shift $(PROJECT_DIR)/scripts/scan_shift_check.sh

# each case must make the check fail with its own message
scan-shift-selftest: scan-shift
	env $(SCAN_ENV) SCAN_CASES_WORK=$(BUILD_DIR)/scan-shift-cases $(PROJECT_DIR)/scripts/scan_shift_selftest.sh
