# REVISION bratsk_psu_eco
ECO_BUILD := build/eco
ECO_PATCH := patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO_BUILD)

.PHONY: eco-rtl eco-function eco-reset-check eco-synth eco-early eco

# The copies are made afresh from rtl/ and tb/ every time. A patch that does
# not apply exactly, without fuzz, stops the rule and removes both copies, so
# that no later check reads a copy that is patched in part.
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	$(ECO_PATCH) -i $(CURDIR)/eco/rtl.patch && $(ECO_PATCH) -i $(CURDIR)/eco/tb.patch || \
	  { rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb; exit 1; }

eco-function: eco-rtl
	signoff run signoff/bratsk_psu_eco.toml --only lock,design,bench,coverage,mutants $(if $(NUM_CORES),-j $(NUM_CORES))

eco-reset-check: eco-rtl
	scripts/reset_check.sh $(ECO_BUILD)/rtl

# SYNTHESIS
# The patched RTL is synthesized by ORFS with the base's settings, in a work
# folder of its own.
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_OBJECTS := $(ECO_BUILD)/objects
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_FILES="$(ECO_FILES)" \
  WORK_HOME=$(abspath $(ECO_BUILD)) \
  RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
  REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
  LOG_DIR=$(abspath $(ECO_LOGS)) \
  OBJECTS_DIR=$(abspath $(ECO_OBJECTS)) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(ECO_RESULTS)/1_2_yosys.v: $(DESIGN_FILES) eco/rtl.patch eco/design.json flow/config.mk constraints/func.sdc
	$(MAKE) --no-print-directory eco-rtl
	rm -f $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt
	$(ECO_ORFS) synth
	@test -f $@

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# CI has no placed database of the revision, which is an ECO on the routed
# base, so its early run reads the synthesized netlist, where no tap is
# judged. The whole run judges the taps of the routed revision.
eco-early: $(ECO_RESULTS)/1_2_yosys.v
	signoff run signoff/bratsk_psu_eco.toml --early $< -j $(NUM_CORES)

# PATCH
# The halving lanes, cut out of the patched RTL and mapped alone, and the
# next-state cone of the new flop, taken from the revision's netlist.
ECO_FLOP := u_channel_input.read_halve_q$$_DFFE_PP_
ECO_PATCH_FILES := $(addprefix $(ECO_OBJECTS)/,halving_patch.blif flag_cone.blif)

$(ECO_PATCH_FILES) &: $(ECO_RESULTS)/1_2_yosys.v eco/patch.tcl eco/halving_patch.v
	@mkdir -p $(ECO_OBJECTS) $(ECO_LOGS)
	ECO_FILES="$(ECO_FILES)" ECO_OBJECTS=$(abspath $(ECO_OBJECTS)) ECO_NETLIST=$(abspath $<) \
	  ECO_FLOP='$(ECO_FLOP)' SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	  yosys -c eco/patch.tcl > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	@test -f $(ECO_OBJECTS)/halving_patch.blif && test -f $(ECO_OBJECTS)/flag_cone.blif

# LAYOUT
# The revision starts from the base's routed database before fill, and the
# fill is placed again around the new cells. Placement, route, the routing
# check and the final stage each run in a session of their own and save their
# results, and each is stamped with its inputs' content as the base's stages
# are. The placement also takes the global route of the changed nets.
ECO_BASE ?= $(RESULTS)/5_4_route_eco.odb
ECO_SESSION = RESULTS_DIR=$(abspath $(ECO_RESULTS)) REPORTS_DIR=$(abspath $(ECO_REPORTS))
ECO_STAMP = python3 scripts/stage_inputs.py

$(ECO_RESULTS)/6_1_eco_place.inputs: $(RESULTS)/5_4_route_eco.inputs $(ECO_PATCH_FILES) FORCE
	+@$(ECO_STAMP) $@ --result $(ECO_RESULTS)/6_1_eco_place.odb --upstream $(RESULTS)/5_4_route_eco.inputs \
	  --script flow/eco_place.tcl $(addprefix --file ,$(ECO_PATCH_FILES)) \
	  --setting ECO_BASE=$(ECO_BASE) --setting ECO_FLOP='$(ECO_FLOP)' --setting ECO_RESULTS=$(ECO_RESULTS) \
	  --setting ECO_REPORTS=$(ECO_REPORTS) --setting ECO_OBJECTS=$(ECO_OBJECTS)

$(ECO_RESULTS)/6_1_eco_place.odb: $(ECO_RESULTS)/6_1_eco_place.inputs | $(ECO_BASE)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	ECO_BASE=$(abspath $(ECO_BASE)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  ECO_OBJECTS=$(abspath $(ECO_OBJECTS)) ECO_FLOP='$(ECO_FLOP)' \
	  $(OPENROAD) flow/eco_place.tcl 2>&1 | tee $(ECO_LOGS)/6_1_eco_place.log || { touch -c -d @0 $@; exit 1; }
	@test -f $@

# A route that leaves violations keeps its database for inspection, dated back
# so that make runs it again.
$(ECO_RESULTS)/6_2_eco_route.inputs: $(ECO_RESULTS)/6_1_eco_place.inputs FORCE
	+@$(ECO_STAMP) $@ --result $(ECO_RESULTS)/6_2_eco_route.odb --upstream $< \
	  --script flow/eco_route.tcl --setting ROUTE_THREADS=$(ROUTE_THREADS)

# An attempt that ends with exit code 3 stopped on a pin without an access
# point, and the next one starts from the database it wrote (flow/eco_route.tcl).
$(ECO_RESULTS)/6_2_eco_route.odb: $(ECO_RESULTS)/6_2_eco_route.inputs | $(ECO_RESULTS)/6_1_eco_place.odb
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_1_eco_retry.odb $(ECO_REPORTS)/eco_access_nets.txt
	status=3; for attempt in 1 2 3; do \
	  [ $$status -eq 3 ] || break; status=0; \
	  $(ECO_SESSION) ECO_ROUTE_ATTEMPT=$$attempt openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | \
	    tee $(ECO_LOGS)/6_2_eco_route_$$attempt.log || status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then \
	  if grep -q '^bratsk_psu_eco:routing[[:space:]]' signoff/pending 2>/dev/null; then \
	    echo "eco route: violations remain, listed in signoff/pending"; \
	  else touch -c -d @0 $@; exit 1; fi; \
	fi
	@test -f $@

# The router's checker on the base before the ECO and on the routed revision,
# each in a session that has not routed. On the base it reports markers
# that neither the router nor sign-off's routing check counts (905 in run
# r20), so the revision's markers are compared with the base's, and the
# report lists those that only the revision has.
$(ECO_RESULTS)/6_3_eco_check.inputs: $(ECO_RESULTS)/6_2_eco_route.inputs FORCE
	+@$(ECO_STAMP) $@ --result $(ECO_REPORTS)/eco_check.txt --upstream $< --script flow/eco_check.tcl \
	  --file scripts/compare_markers.py

$(ECO_REPORTS)/eco_check.txt: $(ECO_RESULTS)/6_3_eco_check.inputs | $(ECO_RESULTS)/6_2_eco_route.odb
	ECO_CHECK_DATABASE=$(abspath $(ECO_BASE)) ECO_CHECK_REPORT=$(abspath $(ECO_REPORTS))/eco_check_base_drc.rpt \
	  $(OPENROAD) flow/eco_check.tcl 2>&1 | tee $(ECO_LOGS)/6_3_eco_check_base.log
	ECO_CHECK_DATABASE=$(abspath $(ECO_RESULTS))/6_2_eco_route.odb ECO_CHECK_REPORT=$(abspath $(ECO_REPORTS))/eco_check_drc.rpt \
	  $(OPENROAD) flow/eco_check.tcl 2>&1 | tee $(ECO_LOGS)/6_3_eco_check.log
	python3 scripts/compare_markers.py $(ECO_REPORTS)/eco_check_base_drc.rpt $(ECO_REPORTS)/eco_check_drc.rpt \
	  --changed $(ECO_REPORTS)/eco_nets.txt > $@.new
	mv $@.new $@

# Fill, results and timing, then the routed nets compared with the base's,
# which stops the stage where a clock net changed without a change of pins.
ECO_FINAL_FILES := $(addprefix $(ECO_RESULTS)/6_final,.odb .def .v _pg.v .sdc)

$(ECO_RESULTS)/6_final.inputs: $(ECO_RESULTS)/6_3_eco_check.inputs FORCE
	+@$(ECO_STAMP) $@ $(addprefix --result ,$(ECO_FINAL_FILES)) --upstream $< \
	  --script flow/eco_final.tcl --file scripts/net_changes.py

$(ECO_FINAL_FILES) &: $(ECO_RESULTS)/6_final.inputs | $(ECO_REPORTS)/eco_check.txt $(RESULTS)/6_final.def
	$(ECO_SESSION) $(OPENROAD) flow/eco_final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log || { touch -c -d @0 $(ECO_FINAL_FILES); exit 1; }
	python3 scripts/net_changes.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO_REPORTS)/eco_nets.txt --report $(ECO_REPORTS)/eco_net_changes.txt || \
	  { touch -c -d @0 $(ECO_FINAL_FILES); exit 1; }
	@test -f $(ECO_RESULTS)/6_final.odb

# GDS
# As for the base, with the technology naming the LEFs from the revision's
# results.
ECO_KLAYOUT_TECH := $(ECO_OBJECTS)/klayout.lyt

$(ECO_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(abspath $(ECO_RESULTS))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(ECO_KLAYOUT_TECH)
	@mkdir -p $(ECO_LOGS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_RESULTS)/6_final.def \
	  -rd in_files="$(CELL_GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_KLAYOUT_TECH) -rd out_file=$(ECO_RESULTS)/6_1_merged.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_gds.log
	@if grep '^Warning:' $(ECO_LOGS)/6_gds.log | grep -v 'DEF UNITS does not match'; then \
	  echo "GDS: KLayout did not find every cell and via in the LEFs"; exit 1; fi
	mv $(ECO_RESULTS)/6_1_merged.gds $@

eco: $(ECO_RESULTS)/6_final.gds

# SIGN-OFF
# The revision's sign-off run and our own checks on its final database, where
# the scan shift simulation reads the revision's own chain report and the
# reset check its freshly patched RTL. The revision starts from the base's
# floorplan, so its starting utilization is the base's.
.PHONY: eco-signoff

eco-signoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/bratsk_psu_eco.toml -j $(NUM_CORES)
	START_INPUT=$(RESULTS)/2_1_scan.odb scripts/own_checks.sh $(ECO_BUILD) $(ECO_BUILD)/rtl
