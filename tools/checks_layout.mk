# Layout and timing checks that sign-off does not make; laypnr runs the Tcl and python3 the DEF checks.
# Run as make -f tools/checks_layout.mk TARGET, or include after tools/slice.mk and tools/top.mk.

CHECKS_LAYOUT_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifndef SLICE_FLOW
include $(CHECKS_LAYOUT_TOOLS)/slice.mk
endif
ifndef TOP_FLOW
include $(CHECKS_LAYOUT_TOOLS)/top.mk
endif

# Folders and threads
CHECKS_LAYOUT_WORK    ?= $(PROJECT_ROOT)/build/checks_layout
CHECKS_LAYOUT_BROKEN   = $(CHECKS_LAYOUT_WORK)/broken
CHECKS_LAYOUT_THREADS ?= 4
CHECKS_LAYPNR = $(LAYPNR) -no_init -threads $(CHECKS_LAYOUT_THREADS) -exit

# Settings of a level's flow, read from the flow's own Makefile
checks_flow_var = $(shell MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(1) print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

# Libraries: each level's own corners, and for flat timing the cells, SRAMs and sensor without the slice's view
CHECKS_SLICE_LIBS_slow = $(call checks_flow_var,$(SLICE_CONFIG),SLOW_LIB_FILES)
CHECKS_SLICE_LIBS_fast = $(call checks_flow_var,$(SLICE_CONFIG),FAST_LIB_FILES)
CHECKS_TOP_LIBS_slow   = $(call checks_flow_var,$(TOP_CONFIG),SLOW_LIB_FILES)
CHECKS_TOP_LIBS_fast   = $(call checks_flow_var,$(TOP_CONFIG),FAST_LIB_FILES)
CHECKS_FLAT_LIBS_slow  = $(call checks_flow_var,$(TOP_CONFIG),WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBERTY) \
                         $(PROJECT_ROOT)/views/thermal_sensor_ss.lib
CHECKS_FLAT_LIBS_fast  = $(call checks_flow_var,$(TOP_CONFIG),BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBERTY) \
                         $(PROJECT_ROOT)/views/thermal_sensor_ff.lib

# The slice's final results are those whose views the top reads.
CHECKS_SLICE_RESULTS ?= $(call checks_flow_var,$(TOP_CONFIG),SLICE_VIEWS)

# The summary line of a check, or the last line of its log where it could not run
checks_summary = { grep -h -e '^$(2): ' $(1) | tail -1 | grep . || echo "$(2): FAIL, could not run: $$(tail -1 $(1))"; }

# Copy of an input with a fault of tests/cases planted: case, input, copy, the level's flow configuration
checks_plant = python3 $(PROJECT_ROOT)/scripts/make_broken.py $(PROJECT_ROOT)/tests/cases/$(1) --input $(2) --output $(3) \
    $(if $(4),--config $(4)) > $(3).log 2>&1 || { echo "$(1): could not plant: $$(tail -1 $(3).log)"; exit 1; }

# A broken copy passes only when the check exits 1 on it and names the planted fault.
define checks_expect_fault
$(2) > $(CHECKS_LAYOUT_BROKEN)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 1 ]; then echo "$(1): exited $$status on the broken copy, not 1"; exit 1; fi; \
grep -q -e '$(3)' $(CHECKS_LAYOUT_BROKEN)/$(1).log || { echo "$(1): failed, but not on the planted fault ($(3))"; exit 1; }; \
echo "$(1): failed on the broken copy as it should: $$(grep -m1 -e '$(3)' $(CHECKS_LAYOUT_BROKEN)/$(1).log | sed 's/^[^:]*: //')"
endef

.PHONY: check-layout check-floorplan-routed check-floorplan-routed-broken check-sensor check-sensor-broken \
        clock-report clock-report-broken flat-timing flat-timing-broken flat-timing-estimate

# Floorplan figures of the routed slice and the assembled top
SLICE_FINAL_DEF ?= $(CHECKS_SLICE_RESULTS)/6_final.def
TOP_FINAL_DEF   ?= $(TOP_ECO_RESULTS)/6_final.def
FLOORPLAN_ROUTED = python3 $(PROJECT_ROOT)/scripts/check_floorplan_routed.py

check-floorplan-routed:
	mkdir -p $(CHECKS_LAYOUT_WORK)
	status=0; \
	$(FLOORPLAN_ROUTED) --level slice --config $(SLICE_CONFIG) --def $(SLICE_FINAL_DEF) \
	    --report $(CHECKS_LAYOUT_WORK)/floorplan_slice.txt > $(CHECKS_LAYOUT_WORK)/floorplan_slice.log 2>&1 || status=1; \
	$(call checks_summary,$(CHECKS_LAYOUT_WORK)/floorplan_slice.log,check_floorplan_routed slice); \
	$(FLOORPLAN_ROUTED) --level top --config $(TOP_CONFIG) --def $(TOP_FINAL_DEF) \
	    --report $(CHECKS_LAYOUT_WORK)/floorplan_top.txt > $(CHECKS_LAYOUT_WORK)/floorplan_top.log 2>&1 || status=1; \
	$(call checks_summary,$(CHECKS_LAYOUT_WORK)/floorplan_top.log,check_floorplan_routed top); \
	exit $$status

check-floorplan-routed-broken:
	mkdir -p $(CHECKS_LAYOUT_BROKEN)
	$(call checks_plant,floorplan_routed_slvt.py,$(SLICE_FINAL_DEF),$(CHECKS_LAYOUT_BROKEN)/floorplan_slice_slvt.def,$(SLICE_CONFIG))
	$(call checks_expect_fault,floorplan_slice_slvt,$(FLOORPLAN_ROUTED) --level slice --config $(SLICE_CONFIG) \
	    --def $(CHECKS_LAYOUT_BROKEN)/floorplan_slice_slvt.def,FAULT SLVT share)
	$(call checks_plant,floorplan_routed_channel.py,$(TOP_FINAL_DEF),$(CHECKS_LAYOUT_BROKEN)/floorplan_top_channel.def)
	$(call checks_expect_fault,floorplan_top_channel,$(FLOORPLAN_ROUTED) --level top --config $(TOP_CONFIG) \
	    --def $(CHECKS_LAYOUT_BROKEN)/floorplan_top_channel.def,FAULT channel .* over the limit)
	$(call checks_plant,floorplan_routed_slvt.py,$(TOP_FINAL_DEF),$(CHECKS_LAYOUT_BROKEN)/floorplan_top_slvt.def,$(TOP_CONFIG))
	$(call checks_expect_fault,floorplan_top_slvt,$(FLOORPLAN_ROUTED) --level top --config $(TOP_CONFIG) \
	    --def $(CHECKS_LAYOUT_BROKEN)/floorplan_top_slvt.def,FAULT SLVT share)

# Sensor keep-out, routing blockage and own supply in the assembled top
# The flow's final DEF leaves out routing obstructions, so the sensor check reads
# a DEF that laypnr writes from the final database, which keeps them.
CHECK_SENSOR = python3 $(PROJECT_ROOT)/scripts/check_sensor.py --config $(TOP_CONFIG)
TOP_SENSOR_DATABASE ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_SENSOR_DEF = $(CHECKS_LAYOUT_WORK)/top_final_obstructions.def

$(TOP_SENSOR_DEF): $(TOP_SENSOR_DATABASE)
	mkdir -p $(CHECKS_LAYOUT_WORK)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(CHECKS_LAYOUT_WORK)/write_obstructions_def.tcl
	$(CHECKS_LAYPNR) $(CHECKS_LAYOUT_WORK)/write_obstructions_def.tcl > $(CHECKS_LAYOUT_WORK)/write_obstructions_def.log 2>&1

check-sensor: $(TOP_SENSOR_DEF)
	mkdir -p $(CHECKS_LAYOUT_WORK)
	status=0; \
	$(CHECK_SENSOR) --def $(TOP_SENSOR_DEF) --report $(CHECKS_LAYOUT_WORK)/sensor.txt \
	    > $(CHECKS_LAYOUT_WORK)/sensor.log 2>&1 || status=1; \
	$(call checks_summary,$(CHECKS_LAYOUT_WORK)/sensor.log,check_sensor); \
	exit $$status

sensor_broken = $(call checks_plant,sensor_$(1).py,$(TOP_SENSOR_DEF),$(CHECKS_LAYOUT_BROKEN)/sensor_$(1).def,$(TOP_CONFIG)) && \
    $(call checks_expect_fault,sensor_$(1),$(CHECK_SENSOR) --def $(CHECKS_LAYOUT_BROKEN)/sensor_$(1).def,$(2))

check-sensor-broken: $(TOP_SENSOR_DEF)
	mkdir -p $(CHECKS_LAYOUT_BROKEN)
	$(call sensor_broken,keepout,FAULT 1 cells within)
	$(call sensor_broken,wire,FAULT .* signal wire or via shapes)
	$(call sensor_broken,vdda,FAULT the VDDA strap .* does not reach)
	$(call sensor_broken,blockage,FAULT no M5 routing blockage)

# Clock trees of each level at each corner
# An empty SPEF variable has the report estimate parasitics from the placement.
CLOCK_SLICE_DATABASE ?= $(CHECKS_SLICE_RESULTS)/6_final.odb
CLOCK_SLICE_SPEF     ?= $(CHECKS_SLICE_RESULTS)/6_final.spef
CLOCK_TOP_DATABASE   ?= $(TOP_ECO_RESULTS)/6_final.odb
CLOCK_TOP_SPEF       ?= $(TOP_ECO_RESULTS)/6_final.spef
CLOCK_BROKEN_DATABASE ?= $(SLICE_RESULTS)/$(shell sed -n 's/^database //p' $(PROJECT_ROOT)/tests/cases/clock_before_tree.txt)
# Clock skew between the levels that the slice's port budgets allow
CLOCK_LEVEL_SKEW ?= 85

# level, corner, database, SPEF, liberty, SDC, name of the report
clock_run = rm -f $(CHECKS_LAYOUT_WORK)/$(7).figures; \
    CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_DATABASE=$(3) CLOCK_SPEF=$(4) CLOCK_LIBS="$(5)" CLOCK_SDC=$(6) \
    CLOCK_REPORT=$(CHECKS_LAYOUT_WORK)/$(7).txt CLOCK_FIGURES=$(CHECKS_LAYOUT_WORK)/$(7).figures \
    CLOCK_SLICE_FIGURES=$(CHECKS_LAYOUT_WORK)/clock_slice_$(2).figures CLOCK_LEVEL_SKEW=$(CLOCK_LEVEL_SKEW) \
    PLATFORM_DIR=$(ASAP7_DIR) $(CHECKS_LAYPNR) $(PROJECT_ROOT)/flow/common/clock_report.tcl \
    > $(CHECKS_LAYOUT_WORK)/$(7).log 2>&1

clock-report:
	mkdir -p $(CHECKS_LAYOUT_WORK)
	status=0; \
	for corner in slow fast; do rm -f $(CHECKS_LAYOUT_WORK)/clock_slice_$$corner.figures; done; \
	$(call clock_run,slice,slow,$(CLOCK_SLICE_DATABASE),$(CLOCK_SLICE_SPEF),$(CHECKS_SLICE_LIBS_slow),$(SLICE_SDC),clock_slice_slow) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/clock_slice_slow.log,clock_report slice slow); \
	$(call clock_run,slice,fast,$(CLOCK_SLICE_DATABASE),$(CLOCK_SLICE_SPEF),$(CHECKS_SLICE_LIBS_fast),$(SLICE_SDC),clock_slice_fast) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/clock_slice_fast.log,clock_report slice fast); \
	$(call clock_run,top,slow,$(CLOCK_TOP_DATABASE),$(CLOCK_TOP_SPEF),$(CHECKS_TOP_LIBS_slow),$(TOP_SDC),clock_top_slow) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/clock_top_slow.log,clock_report top slow); \
	$(call clock_run,top,fast,$(CLOCK_TOP_DATABASE),$(CLOCK_TOP_SPEF),$(CHECKS_TOP_LIBS_fast),$(TOP_SDC),clock_top_fast) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/clock_top_fast.log,clock_report top fast); \
	exit $$status

# The database that tests/cases names, from before the tree, must fail for want of a tree.
clock-report-broken:
	mkdir -p $(CHECKS_LAYOUT_BROKEN)
	$(call checks_expect_fault,clock_slice_before_tree,$(call clock_run,slice,slow,$(CLOCK_BROKEN_DATABASE),,$(CHECKS_SLICE_LIBS_slow),$(SLICE_SDC),broken/clock_slice_before_tree),FAULT .* tree is not built)

# Flat timing of the top with the eight slices' netlists and parasitics
# FLAT_FROM=flow reads each level's final netlist and SPEF, FLAT_FROM=signoff those of the
# sign-off runs in FLAT_TOP_RUN and FLAT_SLICE_RUN (and their figures for the comparison), and
# FLAT_FROM=estimate those that flat-timing-estimate writes from databases before routing.
MODE      ?= func
FLAT_FROM ?= flow
FLAT_ESTIMATE = $(CHECKS_LAYOUT_WORK)/estimate
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST      ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_NETLIST    ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_SPEF_slow    ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_fast    ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_SLICE_SPEF_slow  ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_fast  ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef
FLAT_LEVEL_FIGURES     = --signoff $(FLAT_TOP_RUN)/report.json $(FLAT_SLICE_RUN)/report.json
endif
ifeq ($(FLAT_FROM),estimate)
FLAT_TOP_NETLIST      ?= $(FLAT_ESTIMATE)/ntw_top.v
FLAT_SLICE_NETLIST    ?= $(FLAT_ESTIMATE)/ntw_slice.v
FLAT_TOP_SPEF_slow    ?= $(FLAT_ESTIMATE)/ntw_top.spef
FLAT_TOP_SPEF_fast    ?= $(FLAT_ESTIMATE)/ntw_top.spef
FLAT_SLICE_SPEF_slow  ?= $(FLAT_ESTIMATE)/ntw_slice.spef
FLAT_SLICE_SPEF_fast  ?= $(FLAT_ESTIMATE)/ntw_slice.spef
endif
FLAT_TOP_NETLIST      ?= $(TOP_ECO_RESULTS)/6_final.v
FLAT_SLICE_NETLIST    ?= $(CHECKS_SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF_slow    ?= $(TOP_ECO_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast    ?= $(TOP_ECO_RESULTS)/6_final.spef
FLAT_SLICE_SPEF_slow  ?= $(CHECKS_SLICE_RESULTS)/6_final.spef
FLAT_SLICE_SPEF_fast  ?= $(CHECKS_SLICE_RESULTS)/6_final.spef
FLAT_TOP_SDC_func      = $(PROJECT_ROOT)/constraints/ntw_top.sdc
FLAT_TOP_SDC_shift     = $(PROJECT_ROOT)/constraints/ntw_top_shift.sdc
FLAT_SLICE_SDC_func    = $(PROJECT_ROOT)/constraints/ntw_slice.sdc
FLAT_SLICE_SDC_shift   = $(PROJECT_ROOT)/constraints/ntw_slice_shift.sdc
# Port budgets count from the register nearest each clock's mean arrival. With
# both netlists read, the slices' registers (nine in ten) are among those, and
# the register found can lie inside a slice's clock tree (behind a clock gate
# in slice 7 for run T25) instead of among the top's registers that sign-off
# chose from. The budgets handed over count from the top register that
# sign-off took, so with FLAT_FROM=signoff the flat runs read the hand-off SDC
# of each corner, which names that register, after checking that it was
# written from the same sign-off run.
# The check that the hand-off SDC comes from the top's run: the top netlist of that run, and the run.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
flat_sdc_check = cmp -s $(HANDOFF_DIR)/ntw_top/ntw_top.v $(1) \
                 || { echo "flat_timing: the hand-off views are not from $(2); run make handoff"; exit 1; }; \
                 test -s $(FLAT_SDC_slow) && test -s $(FLAT_SDC_fast) \
                 || { echo "flat_timing: no hand-off SDC of $(MODE)"; exit 1; }
ifeq ($(FLAT_FROM),signoff)
FLAT_SDC_slow          = $(HANDOFF_DIR)/ntw_top/ntw_top_$(MODE)_slow.sdc
FLAT_SDC_fast          = $(HANDOFF_DIR)/ntw_top/ntw_top_$(MODE)_fast.sdc
FLAT_SDC_CHECK         = $(call flat_sdc_check,$(FLAT_TOP_RUN)/layout/final.v,$(FLAT_TOP_RUN))
else
FLAT_SDC_slow          = $(FLAT_TOP_SDC_$(MODE))
FLAT_SDC_fast          = $(FLAT_TOP_SDC_$(MODE))
FLAT_SDC_CHECK         = true
endif
FLAT_LEVEL_FIGURES    ?= --top $(CHECKS_LAYOUT_WORK)/top_$(MODE)_setup.figures $(CHECKS_LAYOUT_WORK)/top_$(MODE)_hold.figures \
                         --slice $(CHECKS_LAYOUT_WORK)/slice_$(MODE)_setup.figures $(CHECKS_LAYOUT_WORK)/slice_$(MODE)_hold.figures

# label, max or min, liberty, netlists, design, SPEF, the slices' SPEF, SDC, name of the report
flat_run = rm -f $(CHECKS_LAYOUT_WORK)/$(9).figures; \
    FLAT_LABEL="$(1)" FLAT_CHECK=$(2) FLAT_LIBS="$(3)" FLAT_NETLISTS="$(4)" FLAT_DESIGN=$(5) \
    FLAT_SPEF=$(6) FLAT_BLOCK=ntw_slice FLAT_BLOCK_SPEF=$(7) FLAT_SDC=$(8) \
    FLAT_REPORT=$(CHECKS_LAYOUT_WORK)/$(9).txt FLAT_FIGURES=$(CHECKS_LAYOUT_WORK)/$(9).figures \
    $(CHECKS_LAYPNR) $(PROJECT_ROOT)/flow/common/flat_timing.tcl > $(CHECKS_LAYOUT_WORK)/$(9).log 2>&1

# Each level alone, on the same netlists and parasitics, when no sign-off figures are given;
# its slack is only compared, so its exit status is not the target's.
flat-timing:
	@test "$(MODE)" = func || test "$(MODE)" = shift || { echo "MODE is func or shift, not $(MODE)"; exit 1; }
	mkdir -p $(CHECKS_LAYOUT_WORK)
	$(FLAT_SDC_CHECK)
	status=0; \
	$(call flat_run,$(MODE) flat setup,max,$(CHECKS_FLAT_LIBS_slow),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),ntw_top,$(FLAT_TOP_SPEF_slow),$(FLAT_SLICE_SPEF_slow),$(FLAT_SDC_slow),flat_$(MODE)_setup) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/flat_$(MODE)_setup.log,flat_timing $(MODE) flat setup); \
	$(call flat_run,$(MODE) flat hold,min,$(CHECKS_FLAT_LIBS_fast),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),ntw_top,$(FLAT_TOP_SPEF_fast),$(FLAT_SLICE_SPEF_fast),$(FLAT_SDC_fast),flat_$(MODE)_hold) \
	    || status=1; $(call checks_summary,$(CHECKS_LAYOUT_WORK)/flat_$(MODE)_hold.log,flat_timing $(MODE) flat hold); \
	if [ "$(FLAT_FROM)" != signoff ]; then \
	    $(call flat_run,$(MODE) top setup,max,$(CHECKS_TOP_LIBS_slow),$(FLAT_TOP_NETLIST),ntw_top,$(FLAT_TOP_SPEF_slow),,$(FLAT_TOP_SDC_$(MODE)),top_$(MODE)_setup); \
	    $(call flat_run,$(MODE) top hold,min,$(CHECKS_TOP_LIBS_fast),$(FLAT_TOP_NETLIST),ntw_top,$(FLAT_TOP_SPEF_fast),,$(FLAT_TOP_SDC_$(MODE)),top_$(MODE)_hold); \
	    $(call flat_run,$(MODE) slice setup,max,$(CHECKS_SLICE_LIBS_slow),$(FLAT_SLICE_NETLIST),ntw_slice,$(FLAT_SLICE_SPEF_slow),,$(FLAT_SLICE_SDC_$(MODE)),slice_$(MODE)_setup); \
	    $(call flat_run,$(MODE) slice hold,min,$(CHECKS_SLICE_LIBS_fast),$(FLAT_SLICE_NETLIST),ntw_slice,$(FLAT_SLICE_SPEF_fast),,$(FLAT_SLICE_SDC_$(MODE)),slice_$(MODE)_hold); \
	fi; \
	python3 $(PROJECT_ROOT)/scripts/flat_timing_table.py --mode $(MODE) \
	    --flat $(CHECKS_LAYOUT_WORK)/flat_$(MODE)_setup.figures $(CHECKS_LAYOUT_WORK)/flat_$(MODE)_hold.figures \
	    $(FLAT_LEVEL_FIGURES) --report $(CHECKS_LAYOUT_WORK)/flat_timing_$(MODE).txt \
	    > $(CHECKS_LAYOUT_WORK)/flat_timing_$(MODE).log 2>&1 || status=1; \
	$(call checks_summary,$(CHECKS_LAYOUT_WORK)/flat_timing_$(MODE).log,flat_timing $(MODE)); \
	exit $$status

# A copy of the functional SDC with the shorter period of tests/cases must fail setup, worse than
# the SDC as written. On sign-off's runs, the check of the hand-off SDC's origin must also refuse a
# top netlist with one cell changed.
FLAT_TIGHT_CASE   = flat_timing_tight_period.patch
FLAT_TIGHT_PERIOD = $(shell sed -n 's/^+set core_period \([0-9.]*\)$$/\1/p' $(PROJECT_ROOT)/tests/cases/$(FLAT_TIGHT_CASE))

flat-timing-broken:
	mkdir -p $(CHECKS_LAYOUT_BROKEN)
	$(call checks_plant,$(FLAT_TIGHT_CASE),$(FLAT_TOP_SDC_func),$(CHECKS_LAYOUT_BROKEN)/ntw_top_tight.sdc)
	grep -q '^set core_period $(FLAT_TIGHT_PERIOD)$$' $(CHECKS_LAYOUT_BROKEN)/ntw_top_tight.sdc
	$(call flat_run,func flat setup,max,$(CHECKS_FLAT_LIBS_slow),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),ntw_top,$(FLAT_TOP_SPEF_slow),$(FLAT_SLICE_SPEF_slow),$(FLAT_TOP_SDC_func),broken/flat_as_written) \
	    || test -s $(CHECKS_LAYOUT_BROKEN)/flat_as_written.figures
	$(call checks_expect_fault,flat_tight,$(call flat_run,func tight setup,max,$(CHECKS_FLAT_LIBS_slow),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),ntw_top,$(FLAT_TOP_SPEF_slow),$(FLAT_SLICE_SPEF_slow),$(CHECKS_LAYOUT_BROKEN)/ntw_top_tight.sdc,broken/flat_tight),tight setup: FAIL)
	grep -q '^period_clk_core $(FLAT_TIGHT_PERIOD)\.0*$$' $(CHECKS_LAYOUT_BROKEN)/flat_tight.figures
	awk 'FNR == 1 {file++} $$1 == "worst" {worst[file] = $$2} END {exit !(worst[2] < worst[1])}' \
	    $(CHECKS_LAYOUT_BROKEN)/flat_as_written.figures $(CHECKS_LAYOUT_BROKEN)/flat_tight.figures
	echo "flat_tight: worst setup slack $$(awk '$$1 == "worst" {print $$2}' $(CHECKS_LAYOUT_BROKEN)/flat_tight.figures) ps at $(FLAT_TIGHT_PERIOD) ps, against $$(awk '$$1 == "worst" {print $$2}' $(CHECKS_LAYOUT_BROKEN)/flat_as_written.figures) ps as written"
ifeq ($(FLAT_FROM),signoff)
	$(call checks_plant,flat_timing_other_run.py,$(FLAT_TOP_RUN)/layout/final.v,$(CHECKS_LAYOUT_BROKEN)/flat_other_run.v)
	$(call checks_expect_fault,flat_sdc_origin,( $(call flat_sdc_check,$(CHECKS_LAYOUT_BROKEN)/flat_other_run.v,another run) ),hand-off views are not from another run)
endif

# Netlists and estimated parasitics of databases before routing, for FLAT_FROM=estimate
FLAT_ESTIMATE_SLICE_DATABASE ?= $(SLICE_RESULTS)/4_1_cts.odb
FLAT_ESTIMATE_TOP_DATABASE   ?= $(TOP_RESULTS)/4_1_cts.odb

flat-timing-estimate:
	mkdir -p $(FLAT_ESTIMATE)
	for level in slice top; do \
	    if [ $$level = slice ]; then database=$(FLAT_ESTIMATE_SLICE_DATABASE); else database=$(FLAT_ESTIMATE_TOP_DATABASE); fi; \
	    printf '%s\n' 'foreach lib {$(CHECKS_FLAT_LIBS_slow)} { read_liberty $$lib }' "read_db $$database" \
	        'source $(ASAP7_DIR)/setRC.tcl' "estimate_parasitics -placement -spef_file $(FLAT_ESTIMATE)/ntw_$$level.spef" \
	        "write_verilog $(FLAT_ESTIMATE)/ntw_$$level.v" > $(FLAT_ESTIMATE)/write_$$level.tcl; \
	    $(CHECKS_LAYPNR) $(FLAT_ESTIMATE)/write_$$level.tcl > $(FLAT_ESTIMATE)/write_$$level.log 2>&1 \
	        || { tail -20 $(FLAT_ESTIMATE)/write_$$level.log; exit 1; }; \
	done

# Every check in both modes, then every broken copy; a miss of either kind fails.
CHECKS_LAYOUT_RUNS = check-floorplan-routed check-sensor clock-report flat-timing:func flat-timing:shift \
                     check-floorplan-routed-broken check-sensor-broken clock-report-broken flat-timing-broken

check-layout:
	mkdir -p $(CHECKS_LAYOUT_WORK)
	rm -f $(CHECKS_LAYOUT_WORK)/check_layout.txt
	status=0; \
	for run in $(CHECKS_LAYOUT_RUNS); do \
	    target=$${run%%:*}; mode=$${run#*:}; test "$$mode" = "$$run" && mode=func; \
	    if $(MAKE) --no-print-directory -f $(CHECKS_LAYOUT_TOOLS)/checks_layout.mk $$target MODE=$$mode; then \
	        echo "$$run passed" >> $(CHECKS_LAYOUT_WORK)/check_layout.txt; \
	    else \
	        echo "$$run FAILED" >> $(CHECKS_LAYOUT_WORK)/check_layout.txt; status=1; \
	    fi; \
	done; \
	echo "check-layout: $$(grep -c 'passed$$' $(CHECKS_LAYOUT_WORK)/check_layout.txt) of $(words $(CHECKS_LAYOUT_RUNS)) passed;" \
	    "failed: $$(grep FAILED $(CHECKS_LAYOUT_WORK)/check_layout.txt | cut -d' ' -f1 | tr '\n' ' ')"; \
	exit $$status
