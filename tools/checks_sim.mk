# Gate-level simulation checks in Poppy: scan shift, known controls after reset, pass-through latency

CHECKS_SIM_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_SIM_TARGETS = check-sim check-scan check-xprop check-passthrough \
                     check-scan-broken check-xprop-broken check-passthrough-broken checks-sim-netlists

.PHONY: $(CHECKS_SIM_TARGETS)

ifndef CHECKS_SIM_INNER

# The project's Makefile already gives SLICE_NETLIST and TOP_NETLIST to the synthesized
# netlists, so the checks run in a make of their own, where both default to the routed ones.
$(CHECKS_SIM_TARGETS):
	@$(MAKE) --no-print-directory -f $(CHECKS_SIM_MK) CHECKS_SIM_INNER=1 $@

else

PROJECT_ROOT ?= $(abspath $(dir $(CHECKS_SIM_MK))/..)
FLOW_HOME    ?= /opt/orfs/flow
POPPY        ?= poppy
LAYPNR       ?= laypnr
CHECKS_SIM   ?= $(PROJECT_ROOT)/build/checks_sim

# Netlists and the stitched chain lengths of each level
SLICE_FLOW_RESULTS = $(PROJECT_ROOT)/build/ntw_slice/results/asap7/ntw_slice/base
TOP_FLOW_RESULTS   = $(PROJECT_ROOT)/build/ntw_top/results/asap7/ntw_top/base
# The final netlists are those of each level's ECO variant, whose chains were
# stitched in the base flow.
SLICE_NETLIST     ?= $(PROJECT_ROOT)/build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v
TOP_NETLIST       ?= $(PROJECT_ROOT)/build/ntw_top/results/asap7/ntw_top/eco/6_final.v
ifeq ($(findstring /eco/,$(SLICE_NETLIST)),/eco/)
SLICE_SCAN_CHAINS ?= $(PROJECT_ROOT)/build/ntw_slice/reports/asap7/ntw_slice/base/scan_chains.txt
endif
ifeq ($(findstring /eco/,$(TOP_NETLIST)),/eco/)
TOP_SCAN_CHAINS   ?= $(PROJECT_ROOT)/build/ntw_top/reports/asap7/ntw_top/base/scan_chains.txt
endif

# A flow netlist has the stitch report in the flow's reports folder, and a netlist
# written by checks-sim-netlists has a copy beside it.
chain_report = $(if $(findstring /results/,$(1)),$(dir $(subst /results/,/reports/,$(1)))scan_chains.txt,$\
                 $(basename $(1)).scan_chains.txt)
SLICE_SCAN_CHAINS ?= $(call chain_report,$(SLICE_NETLIST))
TOP_SCAN_CHAINS   ?= $(call chain_report,$(TOP_NETLIST))

# Databases for netlists ahead of the routed ones
SLICE_PLACED_DB ?= $(SLICE_FLOW_RESULTS)/3_3_place_gp.odb
TOP_PLACED_DB   ?= $(TOP_FLOW_RESULTS)/3_6_place_repair_timing.odb

# Simulator
# Poppy runs the flat top, about 216,000 cells, through a full scan shift in seconds, so no run needs Verilator.
SIM_THREADS    ?= 4
SIM_TIME_LIMIT ?= 1800
KIT_MODELS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS    = $(PROJECT_ROOT)/rtl/models/fakeram_256x64.sv $(PROJECT_ROOT)/rtl/models/fakeregfile_64x64.sv
SENSOR_MODEL    = $(PROJECT_ROOT)/rtl/models/thermal_sensor.sv
POPPY_SIM       = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --timescale 1ns/1ps -nospecify
RUN             = python3 $(PROJECT_ROOT)/scripts/run_logged.py
SCRIPTS         = $(PROJECT_ROOT)/scripts
CASES           = $(PROJECT_ROOT)/tests/cases

# The RTL's wrappers instantiate the clock gate, inverter and AO22 cells, so the kit's
# libraries of those go in as libraries.
RTL_KIT_MODELS = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 -v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v

# Globs are left to the shell, since a bad copy of the RTL is made in the same recipe.
rtl_sources = $(1)/ntw_pkg.sv $(1)/lib/*.sv $(1)/models/*.sv $(1)/slice/*.sv $(1)/top/*.sv
RTL_SOURCES = $(call rtl_sources,$(PROJECT_ROOT)/rtl)

TOP_BENCH   = $(PROJECT_ROOT)/tb/gate/ntw_scan_shifter.sv $(PROJECT_ROOT)/tb/gate/ntw_top_gate_tb.sv
SLICE_BENCH = $(PROJECT_ROOT)/tb/gate/ntw_scan_shifter.sv $(PROJECT_ROOT)/tb/gate/ntw_slice_scan_tb.sv
top_gate    = $(1)/cells_top.v $(MACRO_MODELS) $(SENSOR_MODEL) $(PROJECT_ROOT)/rtl/ntw_pkg.sv $(SLICE_NETLIST) $(2)

# Each target works in a folder of its own, emptied first so that no result of an
# earlier run is read, and ends in one summary line from the report script, whose
# status is the target's.
fresh = rm -rf $(CHECKS_SIM)/$(1) && mkdir -p $(CHECKS_SIM)/$(1)
need_files = for file in $(2); do test -f $$file || { echo "$(1): FAIL, no file $$file"; exit 1; }; done
NETLIST_NOTES = --note "slice netlist $(SLICE_NETLIST)" --note "top netlist $(TOP_NETLIST)" \
                --note "simulator $$($(POPPY) --version 2>&1 | head -1)"

# Longest stitched chain, with a margin, bounds the flush and the pattern.
longest_chain = awk '/^chain/ { if ($$3 + 0 > longest) longest = $$3 + 0 } END { print longest + 64 }' $(1)

# Cell models of some netlists, into a work folder
define cell_models
python3 $(SCRIPTS)/cell_models.py --kit $(KIT_MODELS) --output $(1)/$(2) \
    $(foreach model,$(MACRO_MODELS) $(SENSOR_MODEL),--defined $(model)) $(3) >> $(1)/scripts.log 2>&1 || true
endef

# Scan shift through every chain, the slice alone and the top with its slices
SCAN = $(CHECKS_SIM)/scan

check-scan:
	@$(call fresh,scan)
	@$(call need_files,check-scan,$(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_SCAN_CHAINS) $(TOP_SCAN_CHAINS))
	@$(call cell_models,$(SCAN),cells_slice.v,$(SLICE_NETLIST))
	@$(call cell_models,$(SCAN),cells_top.v,$(SLICE_NETLIST) $(TOP_NETLIST))
	@python3 $(SCRIPTS)/scan_chains.py --top ntw_slice --output $(SCAN)/slice_chains.txt \
	    $(SLICE_NETLIST) >> $(SCAN)/scripts.log 2>&1 || true
	@python3 $(SCRIPTS)/scan_chains.py --top ntw_top --output $(SCAN)/top_chains.txt \
	    $(SLICE_NETLIST) $(TOP_NETLIST) >> $(SCAN)/scripts.log 2>&1 || true
	@longest=$$($(call longest_chain,$(SLICE_SCAN_CHAINS))); \
	$(RUN) $(SCAN)/slice.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_slice_scan_tb \
	    $(SCAN)/cells_slice.v $(MACRO_MODELS) $(SLICE_NETLIST) $(SLICE_BENCH) \
	    +max_length=$$longest +cycle_limit=$$((4 * longest + 1000))
	@longest=$$($(call longest_chain,$(SLICE_SCAN_CHAINS) $(TOP_SCAN_CHAINS))); \
	$(RUN) $(SCAN)/top.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(call top_gate,$(SCAN),$(TOP_NETLIST)) $(TOP_BENCH) \
	    +test=scan +max_length=$$longest +cycle_limit=$$((4 * longest + 1000))
	@python3 $(SCRIPTS)/sim_report.py scan --name check-scan --report $(CHECKS_SIM)/check_scan.txt $(NETLIST_NOTES) \
	    --slice-stitch $(SLICE_SCAN_CHAINS) --top-stitch $(TOP_SCAN_CHAINS) \
	    --run slice $(SCAN)/slice.log $(SCAN)/slice_chains.txt --run top $(SCAN)/top.log $(SCAN)/top_chains.txt

# Known controls after the three resets, on the RTL and on the top with its slices
XPROP = $(CHECKS_SIM)/xprop

check-xprop:
	@$(call fresh,xprop)
	@$(call need_files,check-xprop,$(SLICE_NETLIST) $(TOP_NETLIST))
	@$(call cell_models,$(XPROP),cells_top.v,$(SLICE_NETLIST) $(TOP_NETLIST))
	@$(RUN) $(XPROP)/rtl.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(RTL_KIT_MODELS) $(RTL_SOURCES) $(TOP_BENCH) +test=reset
	@$(RUN) $(XPROP)/gate.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(call top_gate,$(XPROP),$(TOP_NETLIST)) $(TOP_BENCH) +test=reset
	@python3 $(SCRIPTS)/sim_report.py xprop --name check-xprop --report $(CHECKS_SIM)/check_xprop.txt $(NETLIST_NOTES) \
	    --run rtl $(XPROP)/rtl.log --run gate $(XPROP)/gate.log

# Pass-through latency of every bit, on the RTL and on the top with its slices
PASSTHROUGH = $(CHECKS_SIM)/passthrough

check-passthrough:
	@$(call fresh,passthrough)
	@$(call need_files,check-passthrough,$(SLICE_NETLIST) $(TOP_NETLIST))
	@$(call cell_models,$(PASSTHROUGH),cells_top.v,$(SLICE_NETLIST) $(TOP_NETLIST))
	@$(RUN) $(PASSTHROUGH)/rtl.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(RTL_KIT_MODELS) $(RTL_SOURCES) $(TOP_BENCH) +test=passthrough
	@$(RUN) $(PASSTHROUGH)/gate.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(call top_gate,$(PASSTHROUGH),$(TOP_NETLIST)) $(TOP_BENCH) +test=passthrough
	@python3 $(SCRIPTS)/sim_report.py passthrough --name check-passthrough \
	    --report $(CHECKS_SIM)/check_passthrough.txt $(NETLIST_NOTES) \
	    --run rtl $(PASSTHROUGH)/rtl.log --run gate $(PASSTHROUGH)/gate.log

# All three and their bad copies, each reported even when one before it fails
check-sim:
	@status=0; \
	for check in check-scan check-xprop check-passthrough check-scan-broken check-xprop-broken check-passthrough-broken; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_SIM_MK) $$check || status=1; \
	done; \
	exit $$status

# Bad copies
# Each broken target plants faults from tests/cases in copies, passes only when
# its check fails on each fault, and fails if a copy cannot be made or simulated.
SCAN_BROKEN = $(CHECKS_SIM)/scan_broken

check-scan-broken:
	@$(call fresh,scan_broken)
	@$(call need_files,check-scan-broken,$(SLICE_NETLIST) $(SLICE_SCAN_CHAINS))
	@$(call cell_models,$(SCAN_BROKEN),cells_slice.v,$(SLICE_NETLIST))
	@for copy in cut exchange; do \
	    python3 $(SCRIPTS)/make_broken.py $(CASES)/scan_$$copy.py --input $(SLICE_NETLIST) \
	        --output $(SCAN_BROKEN)/$$copy.v --note $(SCAN_BROKEN)/$$copy.fault >> $(SCAN_BROKEN)/scripts.log 2>&1 || true; \
	done
	@longest=$$($(call longest_chain,$(SLICE_SCAN_CHAINS))); \
	for copy in cut exchange; do \
	    python3 $(SCRIPTS)/scan_chains.py --top ntw_slice --output $(SCAN_BROKEN)/$$copy.chains \
	        $(SCAN_BROKEN)/$$copy.v >> $(SCAN_BROKEN)/scripts.log 2>&1; \
	    $(RUN) $(SCAN_BROKEN)/$$copy.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_slice_scan_tb \
	        $(SCAN_BROKEN)/cells_slice.v $(MACRO_MODELS) $(SCAN_BROKEN)/$$copy.v $(SLICE_BENCH) \
	        +max_length=$$longest +cycle_limit=$$((4 * longest + 1000)); \
	done
	@python3 $(SCRIPTS)/sim_report.py scan --name check-scan-broken --report $(CHECKS_SIM)/check_scan_broken.txt \
	    --note "copies of $(SLICE_NETLIST)" --slice-stitch $(SLICE_SCAN_CHAINS) \
	    --run slice $(SCAN_BROKEN)/cut.log $(SCAN_BROKEN)/cut.chains --expect $(SCAN_BROKEN)/cut.fault \
	    --run slice $(SCAN_BROKEN)/exchange.log $(SCAN_BROKEN)/exchange.chains --expect $(SCAN_BROKEN)/exchange.fault

# The missing reset is put into the RTL, and into the top netlist as a flop that
# keeps its start state.
XPROP_BROKEN = $(CHECKS_SIM)/xprop_broken

check-xprop-broken:
	@$(call fresh,xprop_broken)
	@$(call need_files,check-xprop-broken,$(SLICE_NETLIST) $(TOP_NETLIST))
	@python3 $(SCRIPTS)/make_broken.py $(CASES)/xprop_reset_removed.patch --input $(PROJECT_ROOT)/rtl \
	    --output $(XPROP_BROKEN)/rtl --note $(XPROP_BROKEN)/rtl.fault >> $(XPROP_BROKEN)/scripts.log 2>&1 || true
	@python3 $(SCRIPTS)/make_broken.py $(CASES)/xprop_output_held.py --input $(TOP_NETLIST) \
	    --output $(XPROP_BROKEN)/ntw_top.v --note $(XPROP_BROKEN)/gate.fault >> $(XPROP_BROKEN)/scripts.log 2>&1 || true
	@$(call cell_models,$(XPROP_BROKEN),cells_top.v,$(SLICE_NETLIST) $(XPROP_BROKEN)/ntw_top.v)
	@$(RUN) $(XPROP_BROKEN)/rtl.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(RTL_KIT_MODELS) $(call rtl_sources,$(XPROP_BROKEN)/rtl) $(TOP_BENCH) +test=reset
	@$(RUN) $(XPROP_BROKEN)/gate.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(call top_gate,$(XPROP_BROKEN),$(XPROP_BROKEN)/ntw_top.v) $(TOP_BENCH) +test=reset
	@python3 $(SCRIPTS)/sim_report.py xprop --name check-xprop-broken --report $(CHECKS_SIM)/check_xprop_broken.txt \
	    --note "RTL copy $(XPROP_BROKEN)/rtl" --note "copy $(XPROP_BROKEN)/ntw_top.v of $(TOP_NETLIST)" \
	    --run rtl $(XPROP_BROKEN)/rtl.log --expect $(XPROP_BROKEN)/rtl.fault \
	    --run gate $(XPROP_BROKEN)/gate.log --expect $(XPROP_BROKEN)/gate.fault

# The extra stage is put into the RTL and into the top netlist.
PASSTHROUGH_BROKEN = $(CHECKS_SIM)/passthrough_broken

check-passthrough-broken:
	@$(call fresh,passthrough_broken)
	@$(call need_files,check-passthrough-broken,$(SLICE_NETLIST) $(TOP_NETLIST))
	@python3 $(SCRIPTS)/make_broken.py $(CASES)/passthrough_stage_added.patch --input $(PROJECT_ROOT)/rtl \
	    --output $(PASSTHROUGH_BROKEN)/rtl --note $(PASSTHROUGH_BROKEN)/rtl.fault \
	    >> $(PASSTHROUGH_BROKEN)/scripts.log 2>&1 || true
	@python3 $(SCRIPTS)/make_broken.py $(CASES)/passthrough_stage_added_netlist.py --input $(TOP_NETLIST) \
	    --output $(PASSTHROUGH_BROKEN)/ntw_top.v --note $(PASSTHROUGH_BROKEN)/gate.fault \
	    >> $(PASSTHROUGH_BROKEN)/scripts.log 2>&1 || true
	@$(call cell_models,$(PASSTHROUGH_BROKEN),cells_top.v,$(SLICE_NETLIST) $(PASSTHROUGH_BROKEN)/ntw_top.v)
	@$(RUN) $(PASSTHROUGH_BROKEN)/rtl.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(RTL_KIT_MODELS) $(call rtl_sources,$(PASSTHROUGH_BROKEN)/rtl) $(TOP_BENCH) +test=passthrough
	@$(RUN) $(PASSTHROUGH_BROKEN)/gate.log $(SIM_TIME_LIMIT) $(POPPY_SIM) --top ntw_top_gate_tb \
	    $(call top_gate,$(PASSTHROUGH_BROKEN),$(PASSTHROUGH_BROKEN)/ntw_top.v) $(TOP_BENCH) +test=passthrough
	@python3 $(SCRIPTS)/sim_report.py passthrough --name check-passthrough-broken \
	    --report $(CHECKS_SIM)/check_passthrough_broken.txt \
	    --note "RTL copy $(PASSTHROUGH_BROKEN)/rtl" --note "copy $(PASSTHROUGH_BROKEN)/ntw_top.v of $(TOP_NETLIST)" \
	    --run rtl $(PASSTHROUGH_BROKEN)/rtl.log --expect $(PASSTHROUGH_BROKEN)/rtl.fault \
	    --run gate $(PASSTHROUGH_BROKEN)/gate.log --expect $(PASSTHROUGH_BROKEN)/gate.fault

# Netlists of the placed levels, for the checks before the routed ones exist:
# make check-sim SLICE_NETLIST=build/checks_sim/netlists/ntw_slice.v TOP_NETLIST=build/checks_sim/netlists/ntw_top.v
NETLISTS = $(CHECKS_SIM)/netlists

placed_netlist = rm -f $(NETLISTS)/$(2).* && \
    printf 'read_db %s\nwrite_verilog %s\n' $(1) $(NETLISTS)/$(2).v > $(NETLISTS)/$(2).tcl && \
    $(LAYPNR) -exit $(NETLISTS)/$(2).tcl > $(NETLISTS)/$(2).log 2>&1 && \
    cp $(dir $(subst /results/,/reports/,$(1)))scan_chains.txt $(NETLISTS)/$(2).scan_chains.txt \
    || { echo "checks-sim-netlists: FAIL, no netlist or stitch report of $(1)"; exit 1; }

checks-sim-netlists:
	@mkdir -p $(NETLISTS)
	@$(call placed_netlist,$(SLICE_PLACED_DB),ntw_slice)
	@$(call placed_netlist,$(TOP_PLACED_DB),ntw_top)
	@echo "checks-sim-netlists: PASS, $(NETLISTS)/ntw_slice.v and $(NETLISTS)/ntw_top.v"

endif
