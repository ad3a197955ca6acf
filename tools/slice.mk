# Slice synthesis and flow targets: gatesyn synthesizes, laypnr places and routes.
# Include from the project's Makefile, or run as make -f tools/slice.mk TARGET.

ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

# Tools
FLOW_HOME   ?= /opt/orfs/flow
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
NUM_CORES   ?= 4
ASAP7_DIR   ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES

# Slice build
SLICE_CONFIG  = $(PROJECT_ROOT)/flow/ntw_slice/config.mk
SLICE_WORK   ?= $(PROJECT_ROOT)/build/ntw_slice
SLICE_SDC    ?= $(PROJECT_ROOT)/constraints/ntw_slice.sdc
SLICE_LAYOUT_SDC ?= $(PROJECT_ROOT)/constraints/ntw_slice_layout.sdc
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/ntw_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/ntw_slice/base
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/ntw_slice/base
SLICE_NETLIST = $(SLICE_RESULTS)/1_2_yosys.v
SLICE_NETLIST_SDC = $(SLICE_RESULTS)/1_2_yosys.sdc

# Sources, in dependency order: package, library wrappers, slice units
SLICE_RTL ?= $(PROJECT_ROOT)/rtl/ntw_pkg.sv \
             $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
             $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))

# Libraries for synthesis: slow corner, flavours LVT then RVT, macros last
SYNTH_VT ?= L R
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VT), \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SLICE_MACRO_LIBERTY = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                      $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
SLICE_MACRO_LEF = $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# Flow: laypnr runs every stage; the -o options keep make from redoing synthesis.
SLICE_FLOW = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
    WORK_HOME=$(SLICE_WORK) SDC_FILE=$(SLICE_LAYOUT_SDC) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) PNR_AIM=1 \
    -o $(SLICE_NETLIST) -o $(SLICE_NETLIST_SDC)

SLICE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
               3_1_place_gp_skip_io 3_3_place_gp

.PHONY: slice-route slice-eco slice-synth slice-floorplan slice-place slice-def slice-check slice-check-broken slice-picture slice-clean

slice-synth: $(SLICE_NETLIST) $(SLICE_NETLIST_SDC)

# Stamps change only with the content of their inputs, so stages redo on content, not dates.
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_FLOW_INPUTS = $(SLICE_CONFIG) $(SLICE_SDC) $(SLICE_LAYOUT_SDC) $(sort $(wildcard $(PROJECT_ROOT)/flow/ntw_slice/*.tcl)) \
                    $(addprefix $(PROJECT_ROOT)/flow/common/, \
                        scan_swap.tcl scan_stitch.tcl scan_leaf_order.tcl port_buffers.tcl pre_cts.tcl post_cts.tcl pre_final.tcl \
                        clock_net_lengths.tcl)

$(SLICE_STAMPS)/synth.sha: FORCE
	$(PROJECT_ROOT)/scripts/stamp.sh $@ $(SLICE_RTL) $(SLICE_SDC) $(PROJECT_ROOT)/tools/synth.tcl

$(SLICE_STAMPS)/flow.sha: FORCE
	$(PROJECT_ROOT)/scripts/stamp.sh $@ $(SLICE_FLOW_INPUTS)

FORCE:

# A new netlist drops every later stage, since the flow is told (-o) not to look at its date.
$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sha
	mkdir -p $(SLICE_RESULTS) $(SLICE_REPORTS) $(SLICE_LOGS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	printf '%s\n' $(SLICE_RTL) > $(SLICE_REPORTS)/synth_sources.txt
	SYNTH_RTL_LIST=$(SLICE_REPORTS)/synth_sources.txt \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	SYNTH_MACRO_LIBERTY="$(SLICE_MACRO_LIBERTY)" \
	SYNTH_LEF="$(SYNTH_LEF) $(SLICE_MACRO_LEF)" \
	SYNTH_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(SLICE_REPORTS) \
	$(GATESYN) --run-record $(SLICE_REPORTS)/synth_run.json \
	    $(PROJECT_ROOT)/tools/synth.tcl ntw_slice > $(SLICE_LOGS)/1_2_synth.log 2>&1 \
	    || { tail -40 $(SLICE_LOGS)/1_2_synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SLICE_LOGS)/1_2_synth.log || true

$(SLICE_NETLIST_SDC): $(SLICE_NETLIST) $(SLICE_STAMPS)/flow.sha
	cp $(SLICE_LAYOUT_SDC) $@

slice-floorplan: slice-synth
	$(SLICE_FLOW) $(SLICE_RESULTS)/2_floorplan.odb

slice-place: slice-synth $(SLICE_STAMPS)/flow.sha
	if [ $(SLICE_STAMPS)/flow.sha -nt $(SLICE_RESULTS)/2_1_floorplan.odb ]; then rm -f $(SLICE_RESULTS)/[2-6]_*; fi
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) -j 1 -f $(PROJECT_ROOT)/tools/slice.mk slice-def slice-check

# Clock tree, routing, fill and the final database, GDS, netlist and SPEF
slice-route: slice-place
	$(SLICE_FLOW) finish
	$(MAKE) -j 1 -f $(PROJECT_ROOT)/tools/slice.mk slice-def SLICE_STAGES="4_1_cts 5_1_grt 5_2_route"

# Timing ECO on the routed slice, as a flow variant of its own
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/ntw_slice/eco
slice-eco: slice-route
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_0_routed.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_0_routed.sdc
	$(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/tools/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_ARGS=-all_gains ECO_CLOCK_SLEW=55 ECO_CLOCK_SKEW=35 ECO_SCAN_INPUTS='scan_in*'
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# A DEF beside each saved database, since other tools cannot read laypnr's .odb.
# The channel blockages, soft and partial, stay out: OpenROAD's DEF reader
# refuses them.
slice-def:
	for stage in $(SLICE_STAGES); do \
	    test -f $(SLICE_RESULTS)/$$stage.odb || continue; \
	    printf '%s\n' "read_db $(SLICE_RESULTS)/$$stage.odb" \
	        'foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $$blockage }' \
	        "write_def $(SLICE_RESULTS)/$$stage.def" > $(SLICE_WORK)/write_def.tcl; \
	    $(LAYPNR) -exit $(SLICE_WORK)/write_def.tcl > $(SLICE_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done

# Both checks run, so that one report shows every fault.
slice-check:
	status=0; \
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_9_check_placed \
	    || status=1; \
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	    --def $(SLICE_RESULTS)/3_3_place_gp.def --report $(SLICE_REPORTS)/3_9_check_floorplan.txt \
	    || status=1; \
	exit $$status

# The floorplan check must fail on copies with one fault of tests/cases each, and name
# the fault; a crash also exits 1, so the status alone would not do.
SLICE_BROKEN ?= $(SLICE_RESULTS)/broken
slice-check-broken:
	mkdir -p $(SLICE_BROKEN)
	for pair in 'orientation=is turned E' 'pin_side=is not on the outer' 'chain=forks or stops'; do \
	    fault=$${pair%%=*}; message="FAULT .*$${pair#*=}"; \
	    python3 $(PROJECT_ROOT)/scripts/make_broken.py $(PROJECT_ROOT)/tests/cases/floorplan_$$fault.py \
	        --input $(SLICE_RESULTS)/3_3_place_gp.def --output $(SLICE_BROKEN)/$$fault.def || exit 1; \
	    python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	        --def $(SLICE_BROKEN)/$$fault.def > $(SLICE_BROKEN)/$$fault.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q -e "$$message" $(SLICE_BROKEN)/$$fault.log; then \
	        echo "check_floorplan exited $$status on the $$fault fault, without $$message"; exit 1; \
	    fi; \
	    echo "check_floorplan failed on the $$fault fault as it should: $$(grep -m1 -e "$$message" $(SLICE_BROKEN)/$$fault.log)"; \
	done

# Picture of the placed slice (openroad draws it; laypnr draws none)
slice-picture:
	printf '%s\n' \
	    'read_lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef' \
	    $(foreach lef,$(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(SLICE_MACRO_LEF),'read_lef $(lef)') \
	    'read_def $(SLICE_RESULTS)/3_3_place_gp.def' \
	    'save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(SLICE_REPORTS)/3_3_place_gp.png' \
	    > $(SLICE_WORK)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(SLICE_WORK)/picture.tcl > $(SLICE_LOGS)/picture.log 2>&1

slice-clean:
	rm -rf $(SLICE_WORK)

# Abstract and timing views of the slice for the top, one corner a session.
# They come from the routed slice after its ECO, with its parasitics; CI writes
# them from the placed slice (SLICE_VIEW_DATABASE, SLICE_VIEW_DIR, no SPEF).
SLICE_VIEW_DIR ?= $(SLICE_ECO_RESULTS)
SLICE_VIEW_DATABASE ?= $(SLICE_ECO_RESULTS)/6_final.odb
SLICE_VIEW_SPEF ?= $(SLICE_ECO_RESULTS)/6_final.spef
slice-views:
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEW_DIR)/views.sdc
	for corner in slow typical fast; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEW_DIR) \
	        VIEW_DATABASE=$(SLICE_VIEW_DATABASE) VIEW_SDC=$(SLICE_VIEW_DIR)/views.sdc \
	        VIEW_SPEF=$(SLICE_VIEW_SPEF) || exit 1; \
	done
