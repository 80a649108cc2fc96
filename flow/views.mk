# hand-off views of the closed and the ECO database

.PHONY: views eco-views views-selftest

VIEWS_OUT ?= $(BUILD_DIR)/views
VIEWS_ODB ?= $(FLOW_OUT)/6_final.odb
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

ECO_OUT ?= $(BUILD_DIR)/eco
# the ECO's last database, after its touch-up and the hold stage (eco/eco.mk reads the same default)
ECO_ODB ?= $(ECO_OUT)/6_eco_hold.odb
ECO_VIEWS_OUT ?= $(BUILD_DIR)/eco-views
# the kit update's extraction rules once the kit is built
KIT_DIR ?= $(BUILD_DIR)/kit
ECO_RCX_RULES ?= $(firstword $(wildcard $(KIT_DIR)/rcx_patterns.rules) $(RCX_RULES))

VIEWS_FILES := p2pr.gds p2pr.v p2pr.pg.v p2pr.lef p2pr.spef p2pr_slow.lib p2pr_fast.lib p2pr_func.sdc p2pr_shift.sdc
VIEWS_THREADS ?= 4
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) P2PR_THREADS=$(VIEWS_THREADS) QT_QPA_PLATFORM=offscreen
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_CHECK := python3 $(PROJECT_DIR)/flow/views_check.py
VIEWS_CASES := $(sort $(wildcard $(PROJECT_DIR)/tests/cases/views_*.sh))

# one rule a view, so that they can run in parallel
# The timing models and the SDCs are timed on the SPEF view.
# views_rules OUT ODB RULES
define views_rules
$(1)/p2pr.v: $(2) $(PROJECT_DIR)/flow/views_netlist.tcl
	@mkdir -p $(1)/logs
	@$(STAGE) $(1)/logs/netlist.key $$@ $(1)/logs/netlist.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_NETLIST=$$@ VIEWS_SUPPLY=0 $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_netlist.tcl

$(1)/p2pr.pg.v: $(2) $(PROJECT_DIR)/flow/views_netlist.tcl
	@mkdir -p $(1)/logs
	@$(STAGE) $(1)/logs/pg_netlist.key $$@ $(1)/logs/pg_netlist.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_NETLIST=$$@ VIEWS_SUPPLY=1 $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_netlist.tcl

$(1)/p2pr.lef: $(2) $(PROJECT_DIR)/flow/views_lef.tcl
	@mkdir -p $(1)/logs
	@$(STAGE) $(1)/logs/lef.key $$@ $(1)/logs/lef.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_LEF=$$@ $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_lef.tcl

$(1)/p2pr.gds: $(2) $(PROJECT_DIR)/flow/views_gds.tcl $(PROJECT_DIR)/flow/stream_gds.py $(PROJECT_DIR)/flow/settings.tcl
	@mkdir -p $(1)/logs
	@$(STAGE) $(1)/logs/gds.key $$@ $(1)/logs/gds.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_WORK=$(1)/logs VIEWS_GDS=$$@ $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_gds.tcl

$(1)/p2pr.spef: $(2) $(3) $(PROJECT_DIR)/flow/views_spef.tcl
	@mkdir -p $(1)/logs
	@echo "p2pr.spef: extraction rules $(3)"
	@$(STAGE) $(1)/logs/spef.key $$@ $(1)/logs/spef.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_RCX_RULES=$(3) VIEWS_SPEF=$$@ $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_spef.tcl

$(1)/p2pr_slow.lib $(1)/p2pr_fast.lib: $(1)/p2pr_%.lib: $(2) $(1)/p2pr.spef $(TCL_COMMON) $(PROJECT_DIR)/flow/views_liberty.tcl
	@$(STAGE) $(1)/logs/liberty_$$*.key $$@ $(1)/logs/liberty_$$*.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_SPEF=$(1)/p2pr.spef VIEWS_CORNER=$$* VIEWS_WORK=$(1)/logs VIEWS_LIBERTY=$$@ \
	    $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_liberty.tcl

$(1)/p2pr_func.sdc $(1)/p2pr_shift.sdc: $(1)/p2pr_%.sdc: $(2) $(1)/p2pr.spef $(TCL_COMMON) $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/views_sdc.tcl
	@$(STAGE) $(1)/logs/sdc_$$*.key $$@ $(1)/logs/sdc_$$*.log -- $$^ -- \
	  env $(VIEWS_ENV) VIEWS_ODB=$(2) VIEWS_SPEF=$(1)/p2pr.spef VIEWS_MODE=$$* VIEWS_SDC=$$@ \
	    $(VIEWS_OPENROAD) $(PROJECT_DIR)/flow/views_sdc.tcl
endef

$(eval $(call views_rules,$(VIEWS_OUT),$(VIEWS_ODB),$(RCX_RULES)))
$(eval $(call views_rules,$(ECO_VIEWS_OUT),$(ECO_ODB),$(ECO_RCX_RULES)))

views: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	$(VIEWS_CHECK) $(VIEWS_OUT)

eco-views: $(addprefix $(ECO_VIEWS_OUT)/,$(VIEWS_FILES))
	$(VIEWS_CHECK) $(ECO_VIEWS_OUT)

# each case spoils one view in a folder of links to the closed database's views, and the check must fail on it
views-selftest: views
	@[ -n "$(VIEWS_CASES)" ] || { echo "no views cases in tests/cases"; exit 1; }
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .sh); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no '# expect:' line"; exit 1; fi; \
	  scratch=$(VIEWS_OUT)/cases/$$name; \
	  rm -rf $$scratch && mkdir -p $$scratch && ln -s $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $$scratch/; \
	  $$case $(VIEWS_OUT) $$scratch || { echo "$$name: the case could not be made"; exit 1; }; \
	  if $(VIEWS_CHECK) $$scratch > $$scratch.log 2>&1; then echo "$$name: check passed a bad input"; exit 1; fi; \
	  if ! grep -qxF "FAIL $$expect" $$scratch.log; then echo "$$name: failed, but not on $$expect"; exit 1; fi; \
	  echo "$$name: failed on $$expect as expected"; \
	done
