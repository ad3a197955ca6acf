# Flow settings of the top, ntw_top

# Design
export DESIGN_NAME = ntw_top
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/ntw_top
export WORK_HOME ?= $(PROJECT_ROOT)/build/ntw_top

# Slice views
# The slice's own build writes its abstract, one Liberty view a corner and its
# GDS, from the routed slice after its ECO.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/ntw_slice/results/asap7/ntw_slice/eco

# Sensor views
export SENSOR_VIEWS = $(PROJECT_ROOT)/views

export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ntw_slice.lef $(SENSOR_VIEWS)/thermal_sensor.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ntw_slice_slow.lib $(SENSOR_VIEWS)/thermal_sensor_ss.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
# The sensor is a black box with no layout of its own, and the SRAMs inside the
# slices have none either.
export GDS_ALLOW_EMPTY = thermal_sensor|fake.*

# Libraries
# Flops and clock buffers take the first flavour. Synthesis reads the first two,
# and repair may add SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The platform assigns DONT_USE_CELLS after this file, so override keeps the two
# Q-output flops out, which have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ntw_slice_slow.lib $(SENSOR_VIEWS)/thermal_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ntw_slice_fast.lib $(SENSOR_VIEWS)/thermal_sensor_ff.lib

# Synthesis
# The netlist comes from the project's own synthesis step.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ntw_top_layout.sdc
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/ntw_top.v

# Floorplan
export DIE_AREA = 0 0 634.176 309.96
export CORE_AREA = 0 0 634.176 309.96
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
# The slices' side edges carry no pins, so the rows in the channels come close.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# The spine's M5 straps stop short of the slices' inner edges, then the port register regions
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export STRAP_EDGE_CLEARANCE = 0.54

# Scan
# Four chains of the top's own flops; the slices' chains pass through the
# top's scan_slice ports in the RTL. The chains are stitched after the
# timing-driven placement: stitched after a first placement, a chain that
# crossed the die pulled port registers with it (pt_in_data to the west
# pass-through register ended 634 um from its pin, -321.7 ps).
export SCAN_CHAIN_COUNT = 4
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ntw_top/post_global_place.tcl
# Clock nets bounded near their span in global routing, as in the slice: in
# the top's rebuild on the slice's first rebuilt views, leaf nets of the core
# tree were routed up to 5.5 times their span (clknet_15_1__f_clk_core 244 um
# for 72 um), and the routed tree had up to 93 ps of skew on paths 62 um long.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/clock_net_lengths.tcl

# Placement
# Every port gets a buffer. Left to itself, the router buffers no port whose
# outside the constraints give, which left 32 control ports without one.
export BUFFER_PORTS_ARGS = -inputs -outputs
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# The top's own cells fill only a few percent of the rows, so a low target
# keeps the column-pair and port registers from piling up beside the slices.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Repair margins
# Flat timing read the top's own hold 2.2 ps better than the top's sign-off did
# (run T12), so the top needs no margin for the slices' views. At 15 ps, inputs
# whose register is clocked after the ports' reference took delay cells that
# cost three times their fast-corner delay at the slow corner: ing_data[107]
# carried 120 ps of them and kept 0.3 ps of setup flat (run T12). The 5 ps left
# cover the difference between the flow's and sign-off's extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Clock tree
# The tree balances the slices' clock pins against the insertion delay that
# their timing views give. Port delays follow the built tree, so repair waits
# for post_cts.tcl, which reads the constraints again with the tree in place.
export FLOW_SDC = $(PROJECT_ROOT)/constraints/ntw_top_layout.sdc
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# About 21 ps at the slow corner into a slice's clock pin
export SLICE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export SLICE_CLOCK_LEVEL_PS = 8
# The pins aim this much ahead of the top's registers' mean. The slice alone
# takes its clock 343 ps after its pin on average at the slow corner (slice run
# S21 behind the BUFx4 that its constraints put on the clock port), and 325 ps
# in the flat timing of run T22 (804.8 - 479.3 ps on the router's
# parasitics). The write readys run from the top's pins straight into the
# slices, and their hold decides the aim: at 325 (run T23) the ECO padded
# mc2_wr_ready with 158 ps of buffers and ended at -48.4 ps; at 343 on the
# same placement and tree (run T24) it ended at -17.5 ps.
export SLICE_CLOCK_INSERTION_PS = 343
export SLICE_CLOCK_FINE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The control clock's divider moves up the core tree and gets buffers of about
# 15 ps each until the control registers' mean clock lies within 10 ps of the
# core registers' at the slow corner.
export CTRL_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export CTRL_CLOCK_LEVEL_PS = 10
export CTRL_CLOCK_MAX_BUFFERS = 24
# The divider's data loads then get buffers of about 12 ps at the fast corner until
# their hold slack there is 15 ps.
export CTRL_DATA_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CTRL_DATA_HOLD_PS = 15
# About 10 ps at the fast corner each, three ahead of each register input that
# crosses the sensor clock, for shift-mode hold
export SYNC_PAD_BUFFER = BUFx2_ASAP7_75t_R
export SENSOR_CROSSING_PADS = 3
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves stay small and compact: with clusters of up to 64 flops the pass-through
# stages in the margins saw 60 ps of leaf wire and 130 ps of spread.
export CTS_ARGS = -repair_clock_nets -max_skew 35 -sink_clustering_size 24 -sink_clustering_max_diameter 20

# Global routing
# Repair after global routing is left out. The tree step has closed setup and
# hold on placement estimates, and the ECO stage repairs on extracted wires.
# Run at the top, it took 5,149 nets for long wires, added 33,984 buffers and
# left 424,612 tracks of overflow.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final.tcl
export SKIP_REPORT_METRICS = 1
