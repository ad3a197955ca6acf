# Non-temporal write path: build, checks and sign-off
#
# The tool-specific recipes live in the make includes under tools/. build/ may
# be a link to a cache folder; every stage below reruns when the content of its
# inputs changes (see scripts/stamp.sh).

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: all ci ci-function ci-function-slice ci-function-top ci-flow ci-early model check-lock clean

all: ci

include tools/slice.mk
include tools/top.mk
include tools/equivalence.mk
include tools/checks_sim.mk
include tools/checks_layout.mk
include tools/handoff.mk
-include mk/model.mk

# Checks on every landing
ci: check-lock ci-function ci-flow ci-early

check-lock:
	$(SIGNOFF) lock

# Bench and mutants of each level on the RTL. The three groups of checks are
# independent, so CI runs them side by side (make -j 3 ci).
ci-function: ci-function-slice ci-function-top

ci-function-slice:
	$(SIGNOFF) run signoff/ntw_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function

ci-function-top:
	$(SIGNOFF) run signoff/ntw_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# The slice through global placement, its own checks, and equivalence of the
# placed netlist with the RTL
ci-flow: slice-place
	$(MAKE) -j 1 slice-equiv

# Constraints and taps of every level before routing
ci-early: slice-place
	$(MAKE) -j 1 slice-views SLICE_VIEW_DIR=$(SLICE_RESULTS) SLICE_VIEW_DATABASE=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_VIEW_SPEF=
	$(MAKE) -j 1 top-synth TOP_SLICE_VIEWS=$(SLICE_RESULTS)
	$(SIGNOFF) run signoff/ntw_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_3_place_gp.def --out build/signoff/ci_slice_early
	$(SIGNOFF) run signoff/ntw_top.toml -j $(SIGNOFF_CORES) --early $(TOP_NETLIST) -D slice_views=$(SLICE_RESULTS) --out build/signoff/ci_top_early

clean:
	rm -rf build/*

# Every level from a clean checkout to GDS, the whole sign-off of each, and the
# project's own checks. Each step runs even when an earlier check failed, so
# that one run shows every miss; the target fails if any step did.
# Thread counts of the builds: a run repeats exactly only at the same count, and
# the release's slice (run S20) was built on 6 threads, its top on 8.
SIGNOFF_FLOW_CORES ?= 8
SIGNOFF_SLICE_CORES ?= 6
.PHONY: signoff signoff-build signoff-runs signoff-checks
signoff:
	status=0; \
	$(MAKE) -j 1 signoff-build || exit 1; \
	$(MAKE) -j 1 signoff-runs || status=1; \
	$(MAKE) -j 1 handoff || status=1; \
	$(MAKE) -j 1 signoff-checks || status=1; \
	exit $$status

signoff-build:
	$(MAKE) -j 1 slice-eco NUM_CORES=$(SIGNOFF_SLICE_CORES)
	$(MAKE) -j 1 slice-views NUM_CORES=$(SIGNOFF_SLICE_CORES)
	$(MAKE) -j 1 top-synth TOP_THREADS=$(SIGNOFF_FLOW_CORES)
	$(MAKE) -j 1 top-floorplan top-place top-route top-eco TOP_THREADS=$(SIGNOFF_FLOW_CORES)

# The slice first, since the top's check of levels reads the slice's run. The
# release bars apply; sign-off compares the figures with runs/signoff.csv then,
# so a run with --record alone renews that file after a change.
SIGNOFF_RUN_FLAGS ?= --release
signoff-runs:
	status=0; \
	$(SIGNOFF) run signoff/ntw_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/ntw_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	$(MAKE) -j 1 check-sim || status=1; \
	$(MAKE) -j 1 check-layout FLAT_FROM=signoff FLAT_TOP_RUN=build/signoff/ntw_top \
	    FLAT_SLICE_RUN=build/signoff/ntw_slice || status=1; \
	exit $$status

# Layout pictures of each level for the repository (doc/images, generated here).
# PICTURE_DIR=build/pictures draws them without touching the committed ones.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_64x64.lef \
    $(SLICE_ECO_RESULTS)/ntw_slice.lef views/thermal_sensor.lef
SLICE_PICTURE_DEF ?= $(SLICE_ECO_RESULTS)/6_final.def
TOP_PICTURE_DEF ?= $(TOP_ECO_RESULTS)/6_final.def
PICTURE_DIR ?= doc/images
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" \
    openroad -gui -no_init -no_splash -exit flow/common/picture.tcl

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(SLICE_PICTURE_DEF) PICTURE_WIDTH=600 PICTURE_FILE=$(PICTURE_DIR)/ntw_slice.png \
	    $(PICTURE) > build/ntw_slice_picture.log 2>&1 || { tail -5 build/ntw_slice_picture.log; exit 1; }
	PICTURE_DEF=$(TOP_PICTURE_DEF) PICTURE_WIDTH=1000 PICTURE_FILE=$(PICTURE_DIR)/ntw_top.png \
	    $(PICTURE) > build/ntw_top_picture.log 2>&1 || { tail -5 build/ntw_top_picture.log; exit 1; }

# Local runs of the testbenches in Verilator: make bench TEST=flip [SEED=2]
# (sign-off runs the same benches through its own bench check)
ASAP7_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
BENCH_RTL = rtl/ntw_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/models/*.sv)) \
    $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_FILES = tb/ntw_ref_model.sv tb/ntw_mc_model.sv tb/ntw_device_cache.sv tb/ntw_tb.sv
TEST ?= workload
SEED ?= 1

.PHONY: bench
bench: build/bench_top/Vntw_tb
	build/bench_top/Vntw_tb +test=$(TEST) +seed=$(SEED) +period_ns=0.9434

build/bench_top/Vntw_tb: $(BENCH_RTL) $(BENCH_FILES)
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module ntw_tb \
	    --timescale 1ns/1ps --Mdir build/bench_top -o Vntw_tb \
	    $(addprefix -v ,$(ASAP7_CELL_MODELS)) $(BENCH_RTL) $(BENCH_FILES) > build/bench_top.log 2>&1 \
	    || { tail -20 build/bench_top.log; exit 1; }
