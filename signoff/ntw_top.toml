include = ["signoff/ntw_top.limits.toml", "signoff/ntw_top.power.toml"]
design = "designs/ntw_top.json"
# The routed top takes sign-off's timing audit and DRC over an hour each.
patience = 6

# Views of the routed slice; CI gives the placed slice's views (-D slice_views=...).
[vars]
slice_views = "build/ntw_slice/results/asap7/ntw_slice/eco"

[files]
synth = "build/ntw_top/synth/ntw_top.v"
def = "build/ntw_top/results/asap7/ntw_top/eco/6_final.def"
gds = "build/ntw_top/results/asap7/ntw_top/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ntw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntw_top_shift.sdc"]

# Hardened slice
[[macro]]
name = "ntw_slice"
lef = "$slice_views/ntw_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/ntw_slice_slow.lib", typical = "$slice_views/ntw_slice_typical.lib", fast = "$slice_views/ntw_slice_fast.lib" }

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Thermal and droop sensor, a black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["rtl/models/thermal_sensor.sv"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice*.rst_core_n"]
reason = "the raw core reset passes to each slice, whose own reset synchronizer is judged at the slice's level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_sens_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each taken by reset synchronizers in its own domain"

# Slices' scan inputs
[[crossing]]
scheme = "other"
from = ["scan_slice_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs of the slices' chains, not timed in functional mode: they reach only scan inputs of flops whose scan enable is held at 0 there, which the project's flat timing checks on both netlists; shift mode times them at the scan clock"

# Sensor interface
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.sensor_enable"]
reason = "sensor enable from the control registers into the sensor clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.sensor_en"]
reason = "the sensor side's enable returned to the control clock, which moves its own enable only when the two match"

[[crossing]]
scheme = "qualified"
from = ["u_registers.sensor_select"]
reason = "the select toward the sensor is loaded only as the enable toward it rises, which needs the sensor side's enable returned as 0, and holds until that enable has been returned as 1 and then as 0 again; the sensor side takes it one sensor cycle after its synchronized enable rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.code_toggle"]
reason = "toggle that announces a new sensor code to the control clock"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_hold"]
reason = "the held code is copied by the control side only after its toggle has passed the synchronizer"

# Control port
[[allow]]
what = "constant_output"
names = ["ctl_bresp", "ctl_rresp"]
reason = "every register access completes, so both AXI4-Lite responses are always OKAY (0)"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits of the control port select nothing"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_slice_*"]
stage = "layout"
reason = "scan flops and the top's chains are inserted and stitched after placement"

# Port budgets
# Default for every port in both modes. The specification's budgets tighten it in functional mode.
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Planted faults of the project's own checks, each defined in tests/cases
# The checks' makes are given this copy as PROJECT_ROOT, since make signoff exports the checkout's own.
[[fault]]
name = "scan_cut"
build = "python3 scripts/make_broken.py tests/cases/scan_cut.py --input build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v --output build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v"
command = "make -f tools/checks_sim.mk check-scan PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "slice 1 of 8 chains failing"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "scan_exchange"
build = "python3 scripts/make_broken.py tests/cases/scan_exchange.py --input build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v --output build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v"
command = "make -f tools/checks_sim.mk check-scan PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "slice 1 of 8 chains failing"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "xprop_reset_removed"
patch = "tests/cases/xprop_reset_removed.patch"
command = "make -f tools/checks_sim.mk check-xprop PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "ctl_rvalid"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "xprop_output_held"
build = "python3 scripts/make_broken.py tests/cases/xprop_output_held.py --input build/ntw_top/results/asap7/ntw_top/eco/6_final.v --output build/ntw_top/results/asap7/ntw_top/eco/6_final.v"
command = "make -f tools/checks_sim.mk check-xprop PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "ctl_rvalid"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "passthrough_stage_added"
patch = "tests/cases/passthrough_stage_added.patch"
command = "make -f tools/checks_sim.mk check-passthrough PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "rtl latency 4 cycles"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "passthrough_stage_added_netlist"
build = "python3 scripts/make_broken.py tests/cases/passthrough_stage_added_netlist.py --input build/ntw_top/results/asap7/ntw_top/eco/6_final.v --output build/ntw_top/results/asap7/ntw_top/eco/6_final.v"
command = "make -f tools/checks_sim.mk check-passthrough PROJECT_ROOT=$PWD SIM_THREADS=2"
says = "gate latency 4 cycles"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.v", "build/ntw_top/results/asap7/ntw_top/eco/6_final.v"]

[[fault]]
name = "floorplan_routed_channel"
build = "python3 scripts/make_broken.py tests/cases/floorplan_routed_channel.py --input build/ntw_top/results/asap7/ntw_top/eco/6_final.def --output build/ntw_top/results/asap7/ntw_top/eco/6_final.def"
command = "python3 scripts/check_floorplan_routed.py --level top --config flow/ntw_top/config.mk --def build/ntw_top/results/asap7/ntw_top/eco/6_final.def"
says = "over the limit of 12.0 um"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.def", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

[[fault]]
name = "floorplan_routed_slvt"
build = "python3 scripts/make_broken.py tests/cases/floorplan_routed_slvt.py --config flow/ntw_top/config.mk --input build/ntw_top/results/asap7/ntw_top/eco/6_final.def --output build/ntw_top/results/asap7/ntw_top/eco/6_final.def"
command = "python3 scripts/check_floorplan_routed.py --level top --config flow/ntw_top/config.mk --def build/ntw_top/results/asap7/ntw_top/eco/6_final.def"
says = "FAULT SLVT share"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.def", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

# The sensor check reads a DEF that it writes from the routed database, so the fault goes into that DEF.
[[fault]]
name = "sensor_keepout"
build = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 $PWD/build/checks_layout/top_final_obstructions.def && python3 scripts/make_broken.py tests/cases/sensor_keepout.py --config flow/ntw_top/config.mk --input build/checks_layout/top_final_obstructions.def --output build/checks_layout/top_final_obstructions.def"
command = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 check-sensor"
says = "cells within 10.0 um of the sensor"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

[[fault]]
name = "sensor_wire"
build = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 $PWD/build/checks_layout/top_final_obstructions.def && python3 scripts/make_broken.py tests/cases/sensor_wire.py --config flow/ntw_top/config.mk --input build/checks_layout/top_final_obstructions.def --output build/checks_layout/top_final_obstructions.def"
command = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 check-sensor"
says = "signal wire or via shapes on M1 to M7 over the sensor"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

[[fault]]
name = "sensor_vdda"
build = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 $PWD/build/checks_layout/top_final_obstructions.def && python3 scripts/make_broken.py tests/cases/sensor_vdda.py --config flow/ntw_top/config.mk --input build/checks_layout/top_final_obstructions.def --output build/checks_layout/top_final_obstructions.def"
command = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 check-sensor"
says = "does not reach the sensor's VDDA pin"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

[[fault]]
name = "sensor_blockage"
build = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 $PWD/build/checks_layout/top_final_obstructions.def && python3 scripts/make_broken.py tests/cases/sensor_blockage.py --config flow/ntw_top/config.mk --input build/checks_layout/top_final_obstructions.def --output build/checks_layout/top_final_obstructions.def"
command = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 check-sensor"
says = "no M5 routing blockage covers the sensor"
needs = ["build/ntw_top/results/asap7/ntw_top/eco/6_final.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice.lef"]

# The slice's database before the tree, which the case names, stands in for its routed one.
[[fault]]
name = "clock_before_tree"
build = "cp build/ntw_slice/results/asap7/ntw_slice/base/$(sed -n 's/^database //p' tests/cases/clock_before_tree.txt) build/ntw_slice/results/asap7/ntw_slice/eco/6_final.odb"
command = "make -f tools/checks_layout.mk PROJECT_ROOT=$PWD CHECKS_LAYOUT_THREADS=2 clock-report"
says = "tree is not built"
needs = ["build/ntw_slice/results/asap7/ntw_slice/base/3_place.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/6_final.odb", "build/ntw_slice/results/asap7/ntw_slice/eco/6_final.spef", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice_slow.lib", "build/ntw_slice/results/asap7/ntw_slice/eco/ntw_slice_fast.lib", "build/ntw_top/results/asap7/ntw_top/eco/6_final.odb", "build/ntw_top/results/asap7/ntw_top/eco/6_final.spef"]
