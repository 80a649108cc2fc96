SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: lint bench ci model xcheck xcheck-selftest signoff depth-sweep depth-sweep-selftest scan-en-paths

lint:
	verilator --lint-only -Wall --top-module p2pr $(RTL) tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv

bench:
	signoff run signoff/p2pr.toml --only lock,design,bench

model:
	$(MAKE) -C model model

xcheck:
	scripts/reset_xcheck.sh

ci:
	scripts/ci.sh

# the line-rate stream at every staging depth
depth-sweep:
	scripts/depth_sweep.sh

depth-sweep-selftest: depth-sweep
	scripts/depth_sweep_selftest.sh

# the whole build to GDS, the project's checks and the sign-off run, then the ECO with its checks and sign-off run,
# which all run even when one fails
SIGNOFF_CHECKS := xcheck xcheck-selftest check-floorplan-selftest check-clock check-clock-selftest \
  check-port-reference-selftest check-cells-selftest scan-shift-selftest depth-sweep-selftest views-selftest

xcheck-selftest:
	scripts/reset_xcheck_selftest.sh

signoff: finish
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== signoff run"; \
	signoff run signoff/p2pr.toml || failed="$$failed signoff"; \
	echo "== eco"; \
	if $(MAKE) --no-print-directory eco; then \
	  $(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	  $(MAKE) --no-print-directory eco-views || failed="$$failed eco-views"; \
	  echo "== signoff run, ECO"; \
	  signoff run signoff/p2pr_eco.toml || failed="$$failed signoff-eco"; \
	else failed="$$failed eco"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# paths from scan_en in shift mode, setup at SS and hold at FF, for the run records; PATHS_SDC reads other
# constraints, and an empty PATHS_SPEF estimates the wires from placement
PATHS_ODB ?= $(BUILD_DIR)/flow/6_final.odb
PATHS_SPEF ?= $(basename $(PATHS_ODB)).spef
PATHS_SDC ?= $(PROJECT_DIR)/constraints/p2pr.sdc

scan-en-paths:
	@for corner in SS FF; do \
	  env FLOW_HOME=$(FLOW_HOME) PATHS_THREADS=4 PATHS_CORNER=$$corner PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) \
	    PATHS_SDC=$(abspath $(PATHS_SDC)) openroad -threads 4 -no_init -exit scripts/scan_en_paths.tcl || exit 1; \
	done

include flow/flow.mk
include flow/views.mk
include eco/eco.mk

# the README's picture, reduced from the finishing stage's
doc/layout.png: build/flow/reports/6_final.png
	convert $< -colors 32 -resize 640x $@

# the README's picture of the ECO database
build/eco/reports/6_eco.png: build/eco/6_eco_hold.odb eco/picture.tcl
	mkdir -p $(dir $@)
	env PICTURE_ODB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit eco/picture.tcl

doc/layout_eco.png: build/eco/reports/6_eco.png
	convert $< -colors 32 -resize 640x $@
