# Feed partition

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/asap7.mk

export DESIGN_NAME = ncs_feed
export DESIGN_NICKNAME = feed

export VERILOG_FILES = $(NCS_ROOT)/rtl/pkg/ncs_pkg.sv \
                       $(wildcard $(NCS_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(NCS_ROOT)/rtl/feed/*.sv)
export SDC_FILE = $(NCS_ROOT)/constraints/ncs_feed_func.sdc

# Synthesis
# The IFFT's twiddle table is a 128 x 42 constant array, which maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export DIE_AREA = 0 0 138.24 140.4
export CORE_AREA = 1.08 1.08 137.16 139.32
export FOOTPRINT_TCL = $(NCS_FLOW)/feed/pins.tcl
export MACRO_PLACEMENT_TCL = $(NCS_FLOW)/feed/macros.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(NCS_FLOW)/lib/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(NCS_FLOW)/feed/post_global_place.tcl

# Clock tree
# The feed and the slice clock their registers at the same mean delay after
# the clk pin (slow corner), so that the top balances all five pins alike.
export NCS_CLOCK_INSERTION_PS = 265

# Hold margin
# The margin covers the estimated wires (doc/budgets.rst). Behind the clock
# gates, three capture registers on a slow branch read 9.2 ps less hold at
# sign-off than at repair, so the margin is 11.
export HOLD_SLACK_MARGIN = 11
