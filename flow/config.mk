export DESIGN_NAME     = bratsk_psu
export DESIGN_NICKNAME = bratsk_psu
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
# The file list is the one that sign-off reads, so that both see the same RTL.
DESIGN_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# The RTL's own LIST_SIZE is the design. A trial of another list size overrides
# it from the command line (make synth LIST_SIZE=12 FLOW_DIR=build/flow_12).
ifdef LIST_SIZE
export VERILOG_TOP_PARAMS = LIST_SIZE $(LIST_SIZE)
endif

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Map at the slow corner with LVT first, so that flops and clock buffers are LVT.
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1162.57

# The interleaver table is a constant case statement of 164 entries, which
# synthesis infers as a 256 x 32 read-only memory and maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform overwrites
# DONT_USE_CELLS, so the top Makefile passes this list on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# FLOORPLAN
# The pin channel width is the narrowest that global routing has carried without
# overflow (runs/r01_global_route.rst). The survivor memories' channels hold
# 14.5 um of cell rows between their halos (runs/r08_global_route.rst). The port
# strip (30 rows) holds the engine port registers above the north bank row, and
# the crossbar rows (100 rows) lie between the two bank rows. With 75 rows the
# crossbar band was the first place where detailed routing failed (run r10),
# and its global route needed 15 extra iterations against 6 (run r12).
export CORE_UTILIZATION  = 48
export CORE_ASPECT_RATIO = 1.3
export MACRO_HALO        = 1.0
export PIN_CHANNEL_WIDTH = 4.0
export SURVIVOR_CHANNEL_WIDTH = 16.5
export SURVIVOR_CHANNEL_DENSITY ?= 100
export PORT_STRIP_HEIGHT = 8.1
export CROSSBAR_HEIGHT   = 27.0

# CLOCK TREE
# Lead of the memories' clock over the median register, in ps at SS, so that
# their inputs meet the memories' 50 ps hold time with few buffers.
export MACRO_CLOCK_ADVANCE ?= 40

# Lead of the input port registers' clock over the median register, in ps at
# SS, as the ports hold their data for no time after the mean clock arrival.
export PORT_CLOCK_ADVANCE ?= 30

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_CHAINS           = 8

# The placer raises the density to the lowest that the rows allow.
export PLACE_DENSITY         = 0.62
export DETAIL_PLACE_PADDING ?= 0

# ROUTING AND FINISH
# Capacity taken off each layer in global routing. The lower layers lose the
# most, because the detailed router spends M2 and M3 on pin access in dense rows,
# where a flat 0.25 showed no overflow but the router failed (run r10).
export ROUTE_LAYER_ADJUSTMENTS ?= M2 0.55 M3 0.45 M4 0.3 M5 0.25 M6 0.2 M7 0.2
export ROUTE_ANTENNA_ROUNDS = 3

# The detailed router's result depends on its thread count, and so may other
# stages' results, so every layout stage runs on a pinned count, whatever
# NUM_CORES the checks run with: the detailed router and the route ECO on
# ROUTE_THREADS, synthesis and every other OpenROAD stage on FLOW_THREADS.
export FLOW_THREADS = 8
export ROUTE_THREADS = 12
export EXTRACTION_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules

# Cell views of every threshold voltage that synthesis may use, for the GDS
VT_TAGS        = $(patsubst %VT,%,$(ASAP7_USE_VT))
STREAM_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(ADDITIONAL_LEFS)
CELL_GDS_FILES = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
