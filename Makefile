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

OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

# ORFS runs synthesis only. The platform sets DONT_USE_CELLS itself, so the list
# is passed on the command line, where it wins.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  RESULTS_DIR=$(RESULTS_DIR) \
  REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(abspath $(LOGS)) \
  OBJECTS_DIR=$(abspath $(FLOW_DIR)/objects) \
  NUM_CORES=$(FLOW_THREADS) \
  $(if $(LIST_SIZE),LIST_SIZE=$(LIST_SIZE)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# INPUT STAMPS
# A stage depends on a stamp of its inputs' content, not on their dates: its
# scripts with what they source and read from the checkout, its settings, and
# the stamp of the stage before it. scripts/stage_inputs.py rewrites a stamp
# only when that content changes. The stamp rules run under make -n as well, so
# that a dry run lists the stages that would run.
# $(call stamp,name,results,upstream name,scripts,files,settings), where a
# setting is the name of a variable or NAME=VALUE
quote = '$(subst ','\'',$(1))'

define stamp
$(RESULTS)/$(1).inputs: $(if $(3),$(RESULTS)/$(3).inputs) FORCE
	+@python3 scripts/stage_inputs.py $$@ $(addprefix --result ,$(2)) \
	  $(if $(3),--upstream $(RESULTS)/$(3).inputs) $(addprefix --script ,$(4)) $(addprefix --file ,$(5)) \
	  $(foreach setting,$(6),--setting $(if $(findstring =,$(setting)),$(setting),$(setting)=$$(call quote,$$($(setting)))))
endef

.PHONY: FORCE
FORCE:

# One OpenROAD stage: script, input database, output database.
define stage
$(call stamp,$(basename $(3)),$(RESULTS)/$(3),$(basename $(2)),flow/$(1).tcl,,FLOW_THREADS)
$(RESULTS)/$(3): $(RESULTS)/$(basename $(3)).inputs | $(RESULTS)/$(2)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $(3)).log
	@test -f $$@
endef

.PHONY: synth floorplan place cts global-route-trial global-route ci-flow check-floorplan signoff-early layout-image clean-flow

# SYNTHESIS
# Synthesis is stamped with the settings that it reads, and with every other
# setting of flow/config.mk that none of our own stages reads.
SYNTH_READS := DESIGN_NAME DESIGN_NICKNAME PLATFORM VERILOG_FILES VERILOG_TOP_PARAMS SDC_FILE \
  ADDITIONAL_LEFS ADDITIONAL_LIBS CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS \
  ABC_CLOCK_PERIOD_IN_PS SYNTH_MEMORY_MAX_BITS FLOW_DONT_USE
CONFIG_SETTINGS := $(shell sed -n 's/^export  *\([A-Za-z0-9_]*\).*/\1/p' flow/config.mk)
STAGE_SETTINGS := $(sort $(patsubst env(%),%,$(shell grep -ho 'env([A-Za-z0-9_]*)' flow/*.tcl)))
RECIPE_SETTINGS := ROUTE_THREADS FLOW_THREADS
SYNTH_SETTINGS := $(sort $(SYNTH_READS) $(filter-out $(STAGE_SETTINGS) $(RECIPE_SETTINGS),$(CONFIG_SETTINGS)))

synth: $(RESULTS)/1_synth.odb

$(eval $(call stamp,1_synth,$(RESULTS)/1_synth.odb,,,$(DESIGN_FILES) constraints/func.sdc,$(SYNTH_SETTINGS) FLOW_THREADS))

# ORFS decides by date, so its own stamp is removed to make it run.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_synth.inputs
	rm -f $(RESULTS)/clock_period.txt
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

# CLOCK TREE
$(eval $(call stage,cts,3_4_detail_place.odb,4_1_cts.odb))
$(eval $(call stage,hold_shift,4_1_cts.odb,4_2_hold_shift.odb))

cts: $(RESULTS)/4_2_hold_shift.odb

# ROUTING
# A trial global route of the placed design, with ideal clocks, judges a
# floorplan before the clock tree is built.
$(eval $(call stamp,5_0_global_route_trial,$(RESULTS)/5_0_global_route_trial.odb,3_4_detail_place,flow/global_route.tcl,, \
  ROUTE_INPUT=3_4_detail_place.odb ROUTE_OUTPUT=5_0_global_route_trial.odb FLOW_THREADS))

$(RESULTS)/5_0_global_route_trial.odb: $(RESULTS)/5_0_global_route_trial.inputs | $(RESULTS)/3_4_detail_place.odb
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	ROUTE_INPUT=3_4_detail_place.odb ROUTE_OUTPUT=5_0_global_route_trial.odb \
	  $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_0_global_route_trial.log
	@test -f $@

global-route-trial: $(RESULTS)/5_0_global_route_trial.odb

$(eval $(call stamp,5_1_global_route,$(RESULTS)/5_1_global_route.odb,4_2_hold_shift,flow/global_route.tcl,, \
  ROUTE_INPUT=4_2_hold_shift.odb ROUTE_OUTPUT=5_1_global_route.odb FLOW_THREADS))

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/5_1_global_route.inputs | $(RESULTS)/4_2_hold_shift.odb
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	ROUTE_INPUT=4_2_hold_shift.odb ROUTE_OUTPUT=5_1_global_route.odb \
	  $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log
	@test -f $@

global-route: $(RESULTS)/5_1_global_route.odb

# A failed route keeps its database for inspection. While routing stands in
# signoff/pending the flow goes on from it, so that sign-off judges the rest;
# otherwise the file is dated back so that make runs the stage again.
$(eval $(call stamp,5_2_route,$(RESULTS)/5_2_route.odb,5_1_global_route,flow/detail_route.tcl,,ROUTE_THREADS))

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_route.inputs | $(RESULTS)/5_1_global_route.odb
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log || \
	  if grep -q '^$(DESIGN_NAME):routing[[:space:]]' signoff/pending 2>/dev/null; then \
	    echo "route: violations remain, listed in signoff/pending"; \
	  else touch -c -d @0 $@; exit 1; fi
	@test -f $@

route: $(RESULTS)/5_2_route.odb

# FINISH
# The last hold and slew misses are repaired on the routed database, with
# extracted parasitics, first in shift mode and then in functional mode, and
# the design is routed again on the updated guides.
$(eval $(call stage,route_shift,5_2_route.odb,5_3_route_shift.odb))
$(eval $(call stamp,5_4_route_eco,$(RESULTS)/5_4_route_eco.odb,5_3_route_shift,flow/route_eco.tcl,,ROUTE_THREADS))

$(RESULTS)/5_4_route_eco.odb: $(RESULTS)/5_4_route_eco.inputs | $(RESULTS)/5_3_route_shift.odb
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route_eco.tcl 2>&1 | tee $(LOGS)/5_4_route_eco.log
	@test -f $@

$(eval $(call stage,fill,5_4_route_eco.odb,5_5_fill.odb))

FINAL_FILES := $(addprefix $(RESULTS)/6_final,.odb .def .v _pg.v .sdc)

$(eval $(call stamp,6_final,$(FINAL_FILES),5_5_fill,flow/final.tcl,,FLOW_THREADS))

$(FINAL_FILES) &: $(RESULTS)/6_final.inputs | $(RESULTS)/5_5_fill.odb
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	@test -f $(RESULTS)/6_final.odb

final: $(RESULTS)/6_final.odb

# GDS
# KLayout reads the LEFs that its technology names relative to the DEF's folder,
# and streams without vias, with a warning only, where one is missing. The run's
# copy of the technology therefore names them from $(RESULTS), and any KLayout
# warning but the one on DEF units stops the rule.
KLAYOUT_TECH := $(FLOW_DIR)/objects/klayout.lyt

$(eval $(call stamp,6_gds,$(RESULTS)/6_final.gds,6_final,,,DESIGN_NAME GDS_ALLOW_EMPTY STREAM_LEFS CELL_GDS_FILES))

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt $(RESULTS)/6_gds.inputs
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(RESULTS)

# The fake memories have no layout, so they stay empty cells (GDS_ALLOW_EMPTY).
$(RESULTS)/6_final.gds: $(RESULTS)/6_gds.inputs | $(RESULTS)/6_final.def $(KLAYOUT_TECH)
	@mkdir -p $(LOGS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(CELL_GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(KLAYOUT_TECH) -rd out_file=$(RESULTS)/6_1_merged.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	@if grep '^Warning:' $(LOGS)/6_gds.log | grep -v 'DEF UNITS does not match'; then \
	  echo "GDS: KLayout did not find every cell and via in the LEFs"; exit 1; fi
	mv $(RESULTS)/6_1_merged.gds $@

gds: $(RESULTS)/6_final.gds

# VIEWS
# Models, parasitics and hand-off constraints, one corner a session, then the
# timing, power and supply-drop reports of every mode and corner. A trial on a
# database that is routed only globally sets VIEW_PARASITICS=global_route.
# The views of the revision come from its own results and go beside them
# (make views VIEW_SOURCE=build/eco/results). That database is then stamped by
# its content, under stamps of its own.
VIEW_SOURCE ?= $(RESULTS)
VIEW_HOME := $(patsubst %/,%,$(dir $(patsubst %/,%,$(VIEW_SOURCE))))
VIEW_UPSTREAM := $(if $(filter $(RESULTS),$(VIEW_SOURCE)),6_final)
VIEW_DATABASE := $(if $(VIEW_UPSTREAM),,$(VIEW_SOURCE)/6_final.odb)
VIEW_TAG := $(if $(VIEW_UPSTREAM),,_$(notdir $(VIEW_HOME)))
VIEWS := $(VIEW_HOME)/views
VIEW_REPORTS := $(VIEW_HOME)/reports/views
VIEW_LOGS := $(VIEW_HOME)/logs
export VIEWS_DIR := $(abspath $(VIEWS))
export VIEW_PARASITICS ?= extracted
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v _pg.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_SUMMARIES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/$(mode)_$(corner)_summary.txt))

# write_timing_model counts an input's driving cell into every arc, the clock's
# too, so the timing models are written from constraints without it.
$(FLOW_DIR)/objects/views.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@
	@! grep -n set_driving_cell $@

$(eval $(call stamp,6_views$(VIEW_TAG),$(filter %.lib %.spef,$(VIEW_FILES)),$(VIEW_UPSTREAM),flow/views.tcl,constraints/func.sdc $(VIEW_DATABASE)))

# One corner a session. With both loaded, the fast model gets the slow corner's
# clock-to-output.
$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(RESULTS)/6_views$(VIEW_TAG).inputs | $(VIEW_SOURCE)/6_final.odb $(FLOW_DIR)/objects/views.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	RESULTS_DIR=$(abspath $(VIEW_SOURCE)) VIEW_CORNER=$* VIEW_SDC=$(abspath $(FLOW_DIR)/objects/views.sdc) \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/6_views_$*.log

# Each mode and corner in a session of its own, from the corner's SPEF and the
# mode's constraints. The slow session also writes the mode's hand-off SDC.
VIEW_REPORT_FILES := $(VIEW_SUMMARIES) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)
$(eval $(call stamp,6_view_reports$(VIEW_TAG),$(VIEW_REPORT_FILES),6_views$(VIEW_TAG),scripts/view_reports.tcl,$(VIEW_MODES:%=constraints/%.sdc)))

define view_report
$(VIEW_REPORTS)/$(1)_$(2)_summary.txt $(if $(filter ss,$(2)),$(VIEWS)/$(DESIGN_NAME)_$(1).sdc) &: $(RESULTS)/6_view_reports$(VIEW_TAG).inputs | $(VIEWS)/$(DESIGN_NAME)_$(2).spef
	@mkdir -p $(VIEW_LOGS)
	RESULTS_DIR=$(abspath $(VIEW_SOURCE)) VIEW_REPORTS=$(abspath $(VIEW_REPORTS)) \
	  VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(CURDIR)/constraints/$(1).sdc QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/view_reports.tcl 2>&1 | tee $(VIEW_LOGS)/6_views_$(1)_$(2).log
	@test -f $(VIEW_REPORTS)/$(1)_$(2)_summary.txt
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_report,$(mode),$(corner)))))

$(eval $(call stamp,6_abstract$(VIEW_TAG),$(VIEWS)/$(DESIGN_NAME).lef,$(VIEW_UPSTREAM),flow/abstract.tcl,$(VIEW_DATABASE)))

$(VIEWS)/$(DESIGN_NAME).lef: $(RESULTS)/6_abstract$(VIEW_TAG).inputs | $(VIEW_SOURCE)/6_final.odb
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	RESULTS_DIR=$(abspath $(VIEW_SOURCE)) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(VIEW_LOGS)/6_abstract.log

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEW_SOURCE)/6_final.gds
$(VIEWS)/$(DESIGN_NAME).v: $(VIEW_SOURCE)/6_final.v
$(VIEWS)/$(DESIGN_NAME)_pg.v: $(VIEW_SOURCE)/6_final_pg.v
$(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .v _pg.v):
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES) $(VIEW_SUMMARIES)

# The pin map of doc/integration.rst, by edge, with the pin layers' tracks and
# the supply straps
pin-map: $(VIEW_SOURCE)/6_final.odb
	@mkdir -p $(VIEW_REPORTS)
	PIN_MAP_INPUT=$< PIN_MAP_OUTPUT=$(abspath $(VIEW_REPORTS))/pin_map.rst $(OPENROAD) scripts/pin_map.tcl

.PHONY: route final gds views pin-map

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

# Placement by unit, and the detailed router's violations in 10 um tiles
PICTURES := $(FLOW_DIR)/pictures

unit-picture: $(RESULTS)/3_4_detail_place.odb
	@mkdir -p $(PICTURES)
	$(OPENROAD) -python scripts/unit_picture.py $< $(PICTURES)/units_placed.png

violation-map: $(RESULTS)/5_2_route.odb
	@mkdir -p $(PICTURES)
	$(OPENROAD) -python scripts/violation_map.py $(REPORTS_DIR)/5_2_route_drc.rpt --database $< \
	  --log $(LOGS)/5_2_route.log --picture $(PICTURES)/route_violations.png --table $(PICTURES)/route_violations.txt

# Cell density by region and hold buffers by endpoint class
region-density: $(RESULTS)/3_4_detail_place.odb
	CHECK_INPUT=$< $(OPENROAD) scripts/region_density.tcl

hold-buffers: $(RESULTS)/4_2_hold_shift.odb
	CHECK_INPUT=$< $(OPENROAD) scripts/hold_buffers.tcl

# The routed picture of a revision's final database (VIEW_SOURCE, as for the
# views), and the revision's new cells on its routed database
ROUTED_PICTURE_WIDTH ?= 1200

routed-picture: $(VIEW_SOURCE)/6_final.odb
	@mkdir -p $(VIEW_HOME)/pictures
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(abspath $(VIEW_SOURCE)) IMAGE_INPUT=6_final.odb IMAGE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  IMAGE_OUTPUT=$(abspath $(VIEW_HOME))/pictures/routed.png $(OPENROAD) flow/layout_image.tcl
	@test -f $(VIEW_HOME)/pictures/routed.png

eco-picture: build/eco/results/6_final.odb
	@mkdir -p build/eco/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_INPUT=$< PICTURE_OUTPUT=build/eco/pictures/eco_cells.png \
	  $(OPENROAD) scripts/eco_picture.tcl

.PHONY: unit-picture violation-map region-density hold-buffers routed-picture eco-picture

clean-flow:
	rm -rf $(FLOW_DIR)

# VERIFICATION
.PHONY: ci model-test function reset-check

model-test:
	python3 model/test_model.py

function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants

reset-check:
	scripts/reset_check.sh rtl

# Continuous integration: the model, sign-off's function checks, the reset
# check and the flow through placement with the early sign-off for the base,
# then the revision's patches, function checks, reset check and early sign-off.
ci:
	scripts/ci.sh

# Slack of the selection stages and of the channel read path at placement
stage-slack: $(RESULTS)/3_4_detail_place.odb
	STAGE_INPUT=3_4_detail_place.odb $(OPENROAD) scripts/stage_slack.tcl 2>&1 | tee $(LOGS)/stage_slack.log

# OWN CHECKS
# Reset, SLVT share, utilization, clock tree and scan shift on the final
# database of FLOW_DIR, for the targets that sign-off does not measure.
.PHONY: own-checks

own-checks:
	scripts/own_checks.sh $(FLOW_DIR)

# SIGN-OFF
# Both levels from a clean checkout: the base from synthesis to GDS, the
# sign-off command and our own checks, and then the same for the revision,
# whose ECO starts from the base's routed database. The command exits 0 when
# all that fails is listed in signoff/pending, and so does own_checks.sh for
# its own keys, so make stops only on a failure that nobody has listed.
.PHONY: signoff base-signoff

base-signoff: $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES)
	scripts/own_checks.sh $(FLOW_DIR)

signoff: base-signoff
	$(MAKE) --no-print-directory eco-signoff

# REVISION
include eco/eco.mk
