# Write-buffer slice, one hardened partition placed eight times

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_ROOT

export DESIGN_NAME     = ntw_slice
export DESIGN_NICKNAME = ntw_slice
export PLATFORM        = asap7

export WORK_HOME    ?= $(PROJECT_ROOT)/build/ntw_slice
export FLOW_VARIANT ?= base

# Libraries
# Flops and clock buffers take the first flavour. The synthesis script reads the
# slow corner of the first two only, and repair may add SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The SRAM views have one corner only, so both corners read the same one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so override keeps its list
# together with the two Q-output flops, which have no scan twin. SDF* is freed
# because scan flops come only from our own swap and may then be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Synthesis
# The netlist comes from the project's own synthesis step into RESULTS_DIR.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ntw_slice_layout.sdc
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ntw_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))

# Floorplan
# Outline on the site grid of 0.054 by 0.27 um and on the macro grid of 0.432 by
# 2.16 um. Run S14 held 8,598 um2 of cells and SRAMs, which at 52% of the rows
# needs 16,535 um2; with two empty rows at the north and south edges that is
# 145.584 x 114.48 um (337 by 53 steps of the macro grid), aspect 1.272.
export DIE_AREA  = 0 0 145.584 114.48
# The rows stop two rows short of the north and south edges. The M5 straps end
# 0.288 um short of those edges, clear of the pins there, and the rails of rows
# at the edge were then joined to no strap (20.4% drop on VSS, run S06).
export CORE_AREA = 0 0.54 145.584 113.94
export SLICE_ASPECT_LIMIT = 1.3

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/ntw_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ntw_slice/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(PROJECT_ROOT)/flow/ntw_slice/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# Placement
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
export SCAN_CHAIN_COUNT = 8

# Hooks
export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/port_buffers.tcl
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/clock_net_lengths.tcl

# Repair margins
# Hold inside a block reads a few ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# Clock tree
# Port delays follow the built tree, so repair waits for post_cts.tcl, which
# reads the constraints again with the tree in place.
export FLOW_SDC               = $(PROJECT_ROOT)/constraints/ntw_slice_layout.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off wants registers on port paths within 5% of the period of their mean arrival.
export CTS_ARGS               = -repair_clock_nets -max_skew 35 -clone_clock_gates

# Routing and GDS
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/pre_final.tcl
