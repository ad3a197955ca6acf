# Top level ntw_top: synthesis with gatesyn, layout through global placement with laypnr

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG := $(TOP_ROOT)/flow/ntw_top/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/ntw_top
TOP_THREADS ?= 4
TOP_SDC ?= $(TOP_ROOT)/constraints/ntw_top.sdc
TOP_LAYOUT_SDC ?= $(TOP_ROOT)/constraints/ntw_top_layout.sdc
TOP_NETLIST := $(TOP_WORK)/synth/ntw_top.v
FLOW_HOME ?= /opt/orfs/flow

# Sources
# The slice is a black box from its Liberty view, so its RTL stays out of this list.
TOP_RTL ?= $(TOP_ROOT)/rtl/ntw_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
	$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))

# Libraries for synthesis: slow corner, LVT then RVT, macros last
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_SYNTH_VT ?= L R
TOP_SYNTH_LIBERTY = $(foreach vt,$(TOP_SYNTH_VT), \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
TOP_SYNTH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Slice views other than the slice's own build, such as a stand-in abstract
TOP_SLICE_VIEWS ?=

TOP_FLOW = $(MAKE) -j 1 --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) PNR_AIM=1 \
	SDC_FILE=$(TOP_LAYOUT_SDC) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	$(if $(TOP_SLICE_VIEWS),SLICE_VIEWS=$(TOP_SLICE_VIEWS))
TOP_RESULTS := $(TOP_WORK)/results/asap7/ntw_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/ntw_top/base
top_flow_var = $(shell mkdir -p $(TOP_WORK) && $(TOP_FLOW) -s print-$(1) | sed -n 's/^$(1): //p')

.PHONY: top-synth top-floorplan top-place top-grt top-route top-cts top-route-only top-eco top-defs top-image top-check top-bumps

# Synthesis
top-synth:
	mkdir -p $(TOP_WORK)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_WORK)/synth/rtl.list
	cd $(TOP_ROOT) && \
	SYNTH_RTL_LIST=$(TOP_WORK)/synth/rtl.list \
	SYNTH_LIBERTY="$(TOP_SYNTH_LIBERTY)" \
	SYNTH_MACRO_LIBERTY="$(call top_flow_var,ADDITIONAL_LIBS)" \
	SYNTH_LEF="$(TOP_SYNTH_LEF) $(call top_flow_var,ADDITIONAL_LEFS)" \
	SYNTH_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_NETLIST=$(TOP_NETLIST) \
	SYNTH_REPORTS=$(TOP_WORK)/synth/reports \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	NUM_CORES=$(TOP_THREADS) \
	gatesyn --run-record $(TOP_WORK)/synth/synth_run.json tools/synth.tcl ntw_top > $(TOP_WORK)/synth/synth.log 2>&1 || \
	{ tail -40 $(TOP_WORK)/synth/synth.log; exit 1; }
	grep -q '^module ntw_top' $(TOP_NETLIST)

# Layout
# The do- steps run each stage again whatever make's dates say, so a new netlist
# always reaches placement.
top-floorplan:
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) top-defs

# Global placement, then repair and legalisation, so that the checks see cells on rows,
# and timing repair of the placed top.
top-place:
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_FLOW) do-3_6_place_repair_timing
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) top-defs

# Clock tree and global route, for a congestion estimate only
# Repair is left out, because the port budgets are not yet rebased on the built tree.
top-grt:
	$(TOP_FLOW) SKIP_CTS_REPAIR_TIMING=1 SKIP_INCREMENTAL_REPAIR=1 do-cts do-5_1_grt
	$(MAKE) -j 1 -f $(firstword $(MAKEFILE_LIST)) top-defs

# Clock tree, global and detailed routing, fill, final database and merged GDS
top-route: top-cts top-route-only

top-cts:
	$(TOP_FLOW) do-cts

top-route-only:
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) do-finish do-gds

# Timing ECO on the routed top, as a flow variant of its own (tools/eco.tcl)
# It aims at 12 ps of setup: its extraction leaves out the vias' resistance, and
# at 5 ps sign-off read -1.0 ps on one path from drd_addr that the ECO had met
# (run T10). Port registers more than 40 ps after the port registers' mean get
# faster clock buffers ahead of them (sign-off's bound is 47.2 ps; run T16 had
# three at 48.5 ps). Ports left without a buffer get one (run T25).
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/ntw_top/eco
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_routed.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_routed.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/tools/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SETUP_MARGIN=12 ECO_HOLD_MARGIN=2 ECO_ARGS="-all_gains -design_args {-slew_margin 8 -cap_margin 8}" \
	    ECO_PORT_SKEW_PS=40 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R \
	    ECO_EXTRA_SDC=$(TOP_ROOT)/constraints/ntw_top_eco.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

top-defs:
	$(TOP_FLOW) all_defs

# Pictures and checks read the DEF in OpenROAD.
TOP_LEFS = $(call top_flow_var,TECH_LEF) $(call top_flow_var,SC_LEF) $(call top_flow_var,ADDITIONAL_LEFS)
TOP_STAGE ?= 3_6_place_repair_timing

top-image:
	printf '%s\n' 'foreach lef $$env(TOP_LEFS) { read_lef $$lef }' 'read_def $$env(TOP_DEF)' \
		'save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$env(TOP_IMAGE)' \
		'exit' > $(TOP_WORK)/image.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_RESULTS)/$(TOP_STAGE).odb.def \
	TOP_IMAGE=$(TOP_WORK)/$(TOP_STAGE).png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) $(TOP_WORK)/image.tcl

top-check:
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_RESULTS)/$(TOP_STAGE).odb.def \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/ntw_top/check_top.tcl

top-bumps:
	mkdir -p $(TOP_WORK)
	tclsh $(TOP_ROOT)/flow/ntw_top/bumps.tcl > $(TOP_WORK)/bumps.toml
