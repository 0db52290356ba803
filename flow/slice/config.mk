# Correlator slice

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/asap7.mk

export DESIGN_NAME = ncs_slice
export DESIGN_NICKNAME = slice

export VERILOG_FILES = $(NCS_ROOT)/rtl/pkg/ncs_pkg.sv \
                       $(wildcard $(NCS_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(NCS_ROOT)/rtl/slice/*.sv)
export SDC_FILE = $(NCS_ROOT)/constraints/ncs_slice_func.sdc

# Floorplan
export DIE_AREA = 0 0 122.04 95.04
export CORE_AREA = 1.08 1.08 120.96 93.96
export FOOTPRINT_TCL = $(NCS_FLOW)/slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(NCS_FLOW)/slice/macros.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(NCS_FLOW)/lib/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(NCS_FLOW)/slice/post_global_place.tcl

# Clock tree
# The feed and the slice clock their registers at the same mean delay after
# the clk pin (slow corner), so that the top balances all five pins alike.
export NCS_CLOCK_INSERTION_PS = 265

# Hold margin
# The margin covers the estimated wires (doc/budgets.rst).
export HOLD_SLACK_MARGIN = 5
