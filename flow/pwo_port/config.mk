export DESIGN_NAME     = pwo_port
export DESIGN_NICKNAME = pwo_port
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/pwo_port.json))
export SDC_FILE      = $(PROJECT_DIR)/constraints/pwo_port_func.sdc

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND      = slang

# The stock adder map (FAx1, HAxp5) and ABC's own pass inside synth give slow
# carry chains at SS, so both are left out and the flow's ABC speed script maps.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# FLOORPLAN
export CORE_UTILIZATION = 56
export CORE_ASPECT      = 0.5
export CORE_MARGIN      = 1.08

# Outline fixed at RTL freeze (65a702e) from the utilization above.
export CORE_WIDTH       = 121.824
export CORE_HEIGHT      = 61.020
export TAP_DISTANCE     = 25
export MACRO_HALO       = 2

# PINS
export PINS_INPUT = floorplan.odb
export PIN_LAYER_WEST_EAST   = M4
export PIN_LAYER_NORTH_SOUTH = M5

# POWER GRID
export STRAP_LAYER = M5
export STRAP_PITCH = 5.4

# PLACEMENT
export PLACE_DENSITY    = 0.68
export PLACE_TIMING_DRIVEN = 1

# With the default 1.04 the region outside the queue and tracker bands
# converged long before the bands and then diverged (GPL-0307) in five of six
# trials of the age-row RTL, so its density penalty grows more slowly.
export PLACE_MAX_PHI_COEF = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLOCK_LAYER   = M4

# SCAN
export SCAN_CHAINS = pclk:3 fclk:5
export SCAN_CHAIN_LIMIT = 1000
