# Equivalence of the netlists with the RTL, proved by eqcheck
# Run as make -f tools/equivalence.mk TARGET, or include after tools/slice.mk and tools/top.mk.

EQCHECK_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifndef SLICE_FLOW
include $(EQCHECK_TOOLS)/slice.mk
endif
ifndef TOP_FLOW
include $(EQCHECK_TOOLS)/top.mk
endif

# Tools
EQCHECK         ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL    ?= 600
EQCHECK_WORK    ?= $(PROJECT_ROOT)/build/eqcheck

# Libraries: every flavour that placement repair may pick, slow corner
EQCHECK_VT ?= L R SL
EQCHECK_LIBERTY = $(foreach vt,$(EQCHECK_VT), \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

# Job files
eqcheck_comma := ,
eqcheck_space := $(subst x,,x x)
eqcheck_list = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(foreach item,$(1),'$(item)')))
eqcheck_job = sed -e "s|@LIBERTY@|$(call eqcheck_list,$(2))|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
    -e 's|@WALL@|$(EQCHECK_WALL)|' $(EQCHECK_TOOLS)/eqcheck/$(1).yaml

# Only exit 0 is a pass. 1 is a difference, 2 no answer within the budget (which a real
# fault can also give), 3 to 5 a refused input or a tool that could not run.
define eqcheck_run
status=none; cd -P $(1) && { status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; }; \
grep -h 'Verdict' $(1)/eqcheck.out || tail -20 $(1)/eqcheck.out; \
echo "eqcheck in $(1) exited $$status, expected $(2)"; \
test "$$status" = $(2)
endef

# A netlist older than a source was not built from it, and its proof would say nothing.
define eqcheck_fresh
test -f $(1) || { echo "no $(1)"; exit 1; }; \
for source in $(2); do \
    test $(1) -nt $$source || { echo "$(1) is older than $$source"; exit 1; }; \
done
endef

.PHONY: slice-equiv-inputs slice-equiv slice-equiv-broken top-equiv-inputs top-equiv

# Slice
# The placed database holds scan flops and stitched chains, so scan_en is held at 0 and
# scan_out, which the RTL ties to 0, is taken off both sides.
SLICE_PLACED  = $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_EQCHECK = $(EQCHECK_WORK)/ntw_slice

# eqcheck refuses a path through a symbolic link and inputs in its own folder. build/ is
# a link, so each check runs in the real folder (cd -P) with its inputs in in/ below it.
slice-equiv-inputs:
	$(call eqcheck_fresh,$(SLICE_PLACED),$(SLICE_RTL) $(SLICE_NETLIST))
	rm -rf $(SLICE_EQCHECK)
	mkdir -p $(SLICE_EQCHECK)/in
	cp -r $(SLICE_REPORTS)/stages $(SLICE_EQCHECK)/in/stages
	cd -P $(SLICE_EQCHECK) && EQCHECK_DB=$(SLICE_PLACED) EQCHECK_NETLIST=placed.v \
	    $(LAYPNR) -no_init -threads $(EQCHECK_THREADS) -exit $(EQCHECK_TOOLS)/eqcheck/write_netlist.tcl \
	    > write_netlist.log 2>&1 || { tail -20 write_netlist.log; exit 1; }
	cd -P $(SLICE_EQCHECK) && python3 $(EQCHECK_TOOLS)/eqcheck/remove_ports.py placed.v in/net.v \
	    --top ntw_slice --port scan_out
	cd -P $(SLICE_EQCHECK) && $(GATESYN) ref --top ntw_slice \
	    $(addprefix --lib ,$(EQCHECK_LIBERTY) $(SLICE_MACRO_LIBERTY)) \
	    --remove-port scan_out --threads $(EQCHECK_THREADS) --findings in/ref.findings -o in/ref.v \
	    $(SLICE_RTL) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	$(call eqcheck_job,ntw_slice,$(EQCHECK_LIBERTY) $(SLICE_MACRO_LIBERTY)) > $(SLICE_EQCHECK)/job.yaml

slice-equiv: slice-equiv-inputs
	$(call eqcheck_run,$(SLICE_EQCHECK),0)

# The check must find a fault put into a copy of the netlist. The nets on D and SI of the
# drd_credit flop are exchanged there, so that with scan_en at 0 the flop takes its chain
# neighbour's value, and only exit 1 (a difference) passes.
slice-equiv-broken: slice-equiv-inputs
	rm -rf $(SLICE_EQCHECK)_broken
	mkdir -p $(SLICE_EQCHECK)_broken
	cp -r $(SLICE_EQCHECK)/in $(SLICE_EQCHECK)/job.yaml $(SLICE_EQCHECK)_broken/
	python3 $(EQCHECK_TOOLS)/eqcheck/swap_pins.py $(SLICE_EQCHECK)/in/net.v $(SLICE_EQCHECK)_broken/in/net.v \
	    --cell 'SDFH\w+' --instance 'drd_credit$$_DFF_P_' --pins D SI
	$(call eqcheck_run,$(SLICE_EQCHECK)_broken,1)

# Top
# The slices and the sensor are compared at their pins, from the views that synthesis
# read. test_mode is held at 0 with scan_en, because it switches the control and sensor
# clocks over to clk_core.
TOP_EQCHECK = $(EQCHECK_WORK)/ntw_top

top-equiv-inputs:
	$(call eqcheck_fresh,$(TOP_NETLIST),$(TOP_RTL))
	rm -rf $(TOP_EQCHECK)
	mkdir -p $(TOP_EQCHECK)/in
	cp -r $(TOP_WORK)/synth/reports/stages $(TOP_EQCHECK)/in/stages
	cd -P $(TOP_EQCHECK) && python3 $(EQCHECK_TOOLS)/eqcheck/remove_ports.py $(TOP_NETLIST) in/net.v \
	    --top ntw_top --port scan_out
	cd -P $(TOP_EQCHECK) && $(GATESYN) ref --top ntw_top \
	    $(addprefix --lib ,$(EQCHECK_LIBERTY) $(call top_flow_var,ADDITIONAL_LIBS)) \
	    --remove-port scan_out --threads $(EQCHECK_THREADS) --findings in/ref.findings -o in/ref.v \
	    $(TOP_RTL) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	$(call eqcheck_job,ntw_top,$(EQCHECK_LIBERTY) $(call top_flow_var,ADDITIONAL_LIBS)) > $(TOP_EQCHECK)/job.yaml

top-equiv: top-equiv-inputs
	$(call eqcheck_run,$(TOP_EQCHECK),0)
