SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# SETTINGS
NUM_CORES ?= 8
FLOW_DIR  ?= build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/config.mk

RESULTS := $(FLOW_DIR)/results
LOGS    := $(FLOW_DIR)/logs
export RESULTS_DIR  := $(abspath $(RESULTS))
export REPORTS_DIR  := $(abspath $(FLOW_DIR)/reports)
export PROJECT_ROOT := $(CURDIR)
export FLOW_SCRIPTS := $(CURDIR)/flow
export PLATFORM_DIR FLOW_DONT_USE
export TMPDIR := /tmp

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# ORFS runs synthesis only. The platform sets DONT_USE_CELLS itself, so the list
# is passed on the command line, where it wins.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  RESULTS_DIR=$(RESULTS_DIR) \
  REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(abspath $(LOGS)) \
  OBJECTS_DIR=$(abspath $(FLOW_DIR)/objects) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(LIST_SIZE),LIST_SIZE=$(LIST_SIZE)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

STAGE_DEPENDENCIES = flow/open.tcl flow/config.mk constraints/func.sdc

# One OpenROAD stage: script, input database, output database.
define stage
$(RESULTS)/$(3): $(RESULTS)/$(2) flow/$(1).tcl $(STAGE_DEPENDENCIES)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $(3)).log
	@test -f $$@
endef

.PHONY: synth floorplan place global-route ci-flow check-floorplan signoff-early layout-image clean-flow

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(DESIGN_FILES) constraints/func.sdc flow/config.mk
	$(ORFS) synth
	@touch $@

# FLOORPLAN
$(eval $(call stage,scan_replace,1_synth.odb,2_1_scan.odb))
$(eval $(call stage,floorplan,2_1_scan.odb,2_2_floorplan.odb))
$(eval $(call stage,macros,2_2_floorplan.odb,2_3_macros.odb))
$(eval $(call stage,pins,2_3_macros.odb,2_4_pins.odb))
$(eval $(call stage,tapcells,2_4_pins.odb,2_5_tapcells.odb))
$(eval $(call stage,power_grid,2_5_tapcells.odb,2_6_power_grid.odb))

floorplan: $(RESULTS)/2_6_power_grid.odb

# PLACEMENT
$(eval $(call stage,global_place,2_6_power_grid.odb,3_1_global_place.odb))
$(eval $(call stage,scan_chains,3_1_global_place.odb,3_2_scan_chains.odb))
$(eval $(call stage,repair,3_2_scan_chains.odb,3_3_repair.odb))
$(eval $(call stage,detail_place,3_3_repair.odb,3_4_detail_place.odb))

place: $(RESULTS)/3_4_detail_place.odb

# GLOBAL ROUTE
$(eval $(call stage,global_route,3_4_detail_place.odb,5_1_global_route.odb))

global-route: $(RESULTS)/5_1_global_route.odb

# CHECKS
check-floorplan: $(RESULTS)/3_4_detail_place.odb
	CHECK_INPUT=$(RESULTS)/3_4_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

signoff-early: $(RESULTS)/3_4_detail_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS)/3_4_detail_place.odb

ci-flow: place check-floorplan signoff-early

# PICTURES
layout-image: $(RESULTS)/3_4_detail_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_INPUT=3_4_detail_place.odb IMAGE_WIDTH=1000 \
	  IMAGE_OUTPUT=$(REPORTS_DIR)/placed.png $(OPENROAD) flow/layout_image.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# VERIFICATION
.PHONY: ci model-test function reset-check

model-test:
	python3 model/test_model.py

function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants

reset-check:
	scripts/reset_check.sh

# Continuous integration: the model, sign-off's function checks, the reset
# check and the flow through placement with the early sign-off.
ci:
	scripts/ci.sh

# Slack of the selection stages and of the channel read path at placement
stage-slack: $(RESULTS)/3_4_detail_place.odb
	STAGE_INPUT=3_4_detail_place.odb $(OPENROAD) scripts/stage_slack.tcl 2>&1 | tee $(LOGS)/stage_slack.log
