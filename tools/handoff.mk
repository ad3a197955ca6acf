# Hand-off views of both levels (make handoff): laypnr writes the top's timing
# views and abstract, OpenSTA expands and reads back the SDCs, KLayout checks
# the GDS. Every step runs again on each call, since the whole takes minutes.

HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS ?= 2
# The project's name for the build, recorded in the manifests (make handoff HANDOFF_RUN=S15)
HANDOFF_RUN ?=

# Routed databases after the ECO stage, the slice's views, and the sign-off
# runs on them. The netlists and SPEF are sign-off's own: its extraction counts
# the vias' resistance, which the router's leaves out, and its netlists carry
# the names that its parasitics and reference registers use.
HANDOFF_SLICE_VIEWS ?= $(SLICE_ECO_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_SLICE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/ntw_slice
HANDOFF_TOP_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/ntw_top

# Mode SDCs, as in signoff/NAME.toml [[mode]]
HANDOFF_SLICE_MODES = func=constraints/ntw_slice.sdc shift=constraints/ntw_slice_shift.sdc
HANDOFF_TOP_MODES = func=constraints/ntw_top.sdc shift=constraints/ntw_top_shift.sdc
HANDOFF_CORNERS = slow typical fast

# Liberty of each corner, as the flow of each level reads it
handoff_flow_var = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
    WORK_HOME=$(HANDOFF_WORK)/flow SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) print-$(2) | sed -n 's/^$(2): //p')
HANDOFF_SLICE_LIBS_slow = $(call handoff_flow_var,$(SLICE_CONFIG),SLOW_LIB_FILES)
HANDOFF_SLICE_LIBS_typical = $(call handoff_flow_var,$(SLICE_CONFIG),TC_NLDM_LIB_FILES) \
    $(call handoff_flow_var,$(SLICE_CONFIG),MACRO_LIBS)
HANDOFF_SLICE_LIBS_fast = $(call handoff_flow_var,$(SLICE_CONFIG),FAST_LIB_FILES)
HANDOFF_TOP_LIBS_slow = $(call handoff_flow_var,$(TOP_CONFIG),SLOW_LIB_FILES)
HANDOFF_TOP_LIBS_typical = $(call handoff_flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES) \
    $(HANDOFF_SLICE_VIEWS)/ntw_slice_typical.lib $(PROJECT_ROOT)/views/thermal_sensor_tt.lib
HANDOFF_TOP_LIBS_fast = $(call handoff_flow_var,$(TOP_CONFIG),FAST_LIB_FILES)

handoff_path = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
handoff_mode_sdcs = $(foreach item,$(1),$(PROJECT_ROOT)/$(lastword $(subst =, ,$(item))))

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# Slice
HANDOFF_SLICE = $(HANDOFF_DIR)/ntw_slice
HANDOFF_SLICE_WORK = $(HANDOFF_WORK)/ntw_slice
handoff-slice:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_SLICE_WORK)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_SLICE_WORK)
	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py check-run --run $(HANDOFF_SLICE_SIGNOFF) \
	    $(HANDOFF_SLICE_VIEWS)/6_final.def $(HANDOFF_SLICE_VIEWS)/6_final.gds $(call handoff_mode_sdcs,$(HANDOFF_SLICE_MODES))

	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_SLICE_VIEWS)/6_final.gds --top ntw_slice \
	    --black-box fakeram_256x64 fakeregfile_64x64 --out $(HANDOFF_SLICE)/ntw_slice.gds

	cp $(HANDOFF_SLICE_VIEWS)/ntw_slice.lef $(HANDOFF_SLICE)/ntw_slice.lef
	python3 $(PROJECT_ROOT)/scripts/check_handoff_lef.py --lef $(HANDOFF_SLICE)/ntw_slice.lef --design ntw_slice \
	    --netlist $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_SLICE_LEF_RULES) --report $(HANDOFF_SLICE_WORK)/lef.txt
	! python3 $(PROJECT_ROOT)/scripts/check_handoff_lef.py --lef $(HANDOFF_SLICE)/ntw_slice.lef --design ntw_slice \
	    --netlist $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_SLICE_LEF_RULES) --break obstruction \
	    > $(HANDOFF_SLICE_WORK)/lef_broken.txt
	grep -q '^FAULT no obstruction on M1$$' $(HANDOFF_SLICE_WORK)/lef_broken.txt

	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SLICE_VIEWS)/ntw_slice_$$corner.lib $(HANDOFF_SLICE)/ || exit 1; \
	done
	cp $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_SLICE)/ntw_slice.v
	cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SLICE)/ntw_slice_slow.spef
	cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/FF.spef $(HANDOFF_SLICE)/ntw_slice_fast.spef

	set -e; $(foreach corner,$(HANDOFF_CORNERS),$(foreach item,$(HANDOFF_SLICE_MODES), \
	    HANDOFF_LIBS="$(HANDOFF_SLICE_LIBS_$(corner))" HANDOFF_SELF_TEST=$(if $(filter slow-func=%,$(corner)-$(item)),1,0) \
	    $(PROJECT_ROOT)/scripts/handoff_sdc.sh ntw_slice $(firstword $(subst =, ,$(item))) $(corner) \
	    $(PROJECT_ROOT)/$(lastword $(subst =, ,$(item))) $(HANDOFF_SLICE_SIGNOFF) $(HANDOFF_SLICE) $(HANDOFF_SLICE_WORK);))

	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py write --dir $(HANDOFF_SLICE) --level ntw_slice \
	    --run $(HANDOFF_SLICE_SIGNOFF) --run-name "$(HANDOFF_RUN)" --root $(PROJECT_ROOT) \
	    --database $(HANDOFF_SLICE_VIEWS)/6_final.odb --database $(HANDOFF_SLICE_VIEWS)/6_final.def \
	    --source "ntw_slice.gds=copy of $(call handoff_path,$(HANDOFF_SLICE_VIEWS)/6_final.gds)" \
	    --source "ntw_slice.lef=copy of $(call handoff_path,$(HANDOFF_SLICE_VIEWS)/ntw_slice.lef) (slice build, write_views.tcl)" \
	    $(foreach corner,$(HANDOFF_CORNERS),--source "ntw_slice_$(corner).lib=copy of $(call handoff_path,$(HANDOFF_SLICE_VIEWS)/ntw_slice_$(corner).lib) (slice build, write_views.tcl)") \
	    --source "ntw_slice.v=copy of $(call handoff_path,$(HANDOFF_SLICE_SIGNOFF)/layout/final.v) (sign-off's netlist)" \
	    --source "ntw_slice_slow.spef=copy of $(call handoff_path,$(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef) (sign-off's extraction)" \
	    --source "ntw_slice_fast.spef=copy of $(call handoff_path,$(HANDOFF_SLICE_SIGNOFF)/parasitics/FF.spef) (sign-off's extraction)" \
	    $(foreach corner,$(HANDOFF_CORNERS),$(foreach item,$(HANDOFF_SLICE_MODES), \
	        --source "ntw_slice_$(firstword $(subst =, ,$(item)))_$(corner).sdc=$(lastword $(subst =, ,$(item))) written out with sign-off's $(corner) reference registers"))

# Top
HANDOFF_TOP = $(HANDOFF_DIR)/ntw_top
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/ntw_top
HANDOFF_SUPPLY_NETS = VDD VSS VDDA VSSA
handoff-top:
	rm -rf $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py check-run --run $(HANDOFF_TOP_SIGNOFF) \
	    $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_TOP_RESULTS)/6_final.gds \
	    $(HANDOFF_SLICE_VIEWS)/ntw_slice.lef $(HANDOFF_SLICE_VIEWS)/6_final.gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/ntw_slice_$(corner).lib) \
	    $(call handoff_mode_sdcs,$(HANDOFF_TOP_MODES))

	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_TOP_RESULTS)/6_final.gds --top ntw_top \
	    --block ntw_slice=$(HANDOFF_SLICE_VIEWS)/6_final.gds --black-box thermal_sensor --out $(HANDOFF_TOP)/ntw_top.gds

	grep -v set_driving_cell $(call handoff_mode_sdcs,$(filter func=%,$(HANDOFF_TOP_MODES))) > $(HANDOFF_TOP_WORK)/views.sdc
	set -e; $(foreach corner,$(HANDOFF_CORNERS), \
	    HANDOFF_DESIGN=ntw_top HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_TOP_WORK) \
	    HANDOFF_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    HANDOFF_SDC=$(HANDOFF_TOP_WORK)/views.sdc HANDOFF_LIBS="$(HANDOFF_TOP_LIBS_$(corner))" \
	    HANDOFF_SUPPLY_NETS="$(HANDOFF_SUPPLY_NETS)" HANDOFF_SUPPLY_LAYERS="M8 M9" \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(PROJECT_ROOT)/flow/common/write_handoff_views.tcl \
	    > $(HANDOFF_TOP_WORK)/views_$(corner).log 2>&1 || { tail -20 $(HANDOFF_TOP_WORK)/views_$(corner).log; exit 1; }; \
	    cp $(HANDOFF_TOP_WORK)/ntw_top_$(corner).lib $(HANDOFF_TOP)/;)

	python3 $(PROJECT_ROOT)/scripts/handoff_lef.py --abstract $(HANDOFF_TOP_WORK)/ntw_top_abstract.lef \
	    --supply $(HANDOFF_TOP_WORK)/ntw_top_supply.txt --supply-layers M8 M9 --out $(HANDOFF_TOP)/ntw_top.lef
	python3 $(PROJECT_ROOT)/scripts/check_handoff_lef.py --lef $(HANDOFF_TOP)/ntw_top.lef --design ntw_top \
	    --netlist $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_LEF_RULES) --report $(HANDOFF_TOP_WORK)/lef.txt
	! python3 $(PROJECT_ROOT)/scripts/check_handoff_lef.py --lef $(HANDOFF_TOP)/ntw_top.lef --design ntw_top \
	    --netlist $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_LEF_RULES) --break supply > $(HANDOFF_TOP_WORK)/lef_broken.txt
	grep -q '^FAULT supply pin VDD is missing$$' $(HANDOFF_TOP_WORK)/lef_broken.txt

	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP)/ntw_top.v
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP)/ntw_top_slow.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef $(HANDOFF_TOP)/ntw_top_fast.spef
	cp $(addprefix $(PROJECT_ROOT)/views/,$(HANDOFF_SENSOR_VIEWS)) $(HANDOFF_TOP)/

	set -e; $(foreach corner,$(HANDOFF_CORNERS),$(foreach item,$(HANDOFF_TOP_MODES), \
	    HANDOFF_LIBS="$(HANDOFF_TOP_LIBS_$(corner))" HANDOFF_SELF_TEST=$(if $(filter slow-func=%,$(corner)-$(item)),1,0) \
	    $(PROJECT_ROOT)/scripts/handoff_sdc.sh ntw_top $(firstword $(subst =, ,$(item))) $(corner) \
	    $(PROJECT_ROOT)/$(lastword $(subst =, ,$(item))) $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP) $(HANDOFF_TOP_WORK);))

	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py write --dir $(HANDOFF_TOP) --level ntw_top \
	    --run $(HANDOFF_TOP_SIGNOFF) --run-name "$(HANDOFF_RUN)" --root $(PROJECT_ROOT) \
	    --database $(HANDOFF_TOP_RESULTS)/6_final.odb --database $(HANDOFF_TOP_RESULTS)/6_final.def \
	    --source "ntw_top.gds=$(call handoff_path,$(HANDOFF_TOP_RESULTS)/6_final.gds), its slices checked against $(call handoff_path,$(HANDOFF_SLICE_VIEWS)/6_final.gds)" \
	    --source "ntw_top.lef=write_abstract_lef on $(call handoff_path,$(HANDOFF_TOP_RESULTS)/6_final.odb), supply pins from its M8 and M9 straps (handoff_lef.py)" \
	    $(foreach corner,$(HANDOFF_CORNERS),--source "ntw_top_$(corner).lib=write_timing_model on $(call handoff_path,$(HANDOFF_TOP_RESULTS)/6_final.odb) and 6_final.spef, the func SDC without set_driving_cell") \
	    --source "ntw_top.v=copy of $(call handoff_path,$(HANDOFF_TOP_SIGNOFF)/layout/final.v) (sign-off's netlist)" \
	    --source "ntw_top_slow.spef=copy of $(call handoff_path,$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef) (sign-off's extraction)" \
	    --source "ntw_top_fast.spef=copy of $(call handoff_path,$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef) (sign-off's extraction)" \
	    $(foreach view,$(HANDOFF_SENSOR_VIEWS),--source "$(view)=copy of views/$(view) (sensor, from its data sheet)") \
	    $(foreach corner,$(HANDOFF_CORNERS),$(foreach item,$(HANDOFF_TOP_MODES), \
	        --source "ntw_top_$(firstword $(subst =, ,$(item)))_$(corner).sdc=$(lastword $(subst =, ,$(item))) written out with sign-off's $(corner) reference registers"))

# Pins of the slice on its inner (north) and outer (south) edges on M3 and M5,
# and its supply on M5, where the top's grid joins it. The rows' rails end at
# the side edges as M1 and M2 pieces of the supply pins.
HANDOFF_SLICE_LEF_RULES = --edge north=M3,M5 --edge south=M3,M5 --supply VDD=M1,M2,M5 --supply VSS=M1,M2,M5 \
    --obstructions M1-M5

# Pins of the top by edge: ports on the west and east edges on M4 and M6, on
# the north and south edges (memory controllers, slice scan chains) on M5 and
# M7; the supply on the top layers, with the sensor's own VDDA and VSSA.
HANDOFF_TOP_LEF_RULES = --edge west=M4,M6 --edge east=M4,M6 --edge north=M5,M7 --edge south=M5,M7 \
    --supply VDD=M8,M9 --supply VSS=M8,M9 --supply VDDA=M8,M9 --supply VSSA=M8,M9 --obstructions M1-M7
HANDOFF_SENSOR_VIEWS = thermal_sensor.lef thermal_sensor_ss.lib thermal_sensor_tt.lib thermal_sensor_ff.lib
