include = "signoff/ntw_slice.limits.toml"
design = "designs/ntw_slice.json"

[files]
synth = "build/ntw_slice/results/asap7/ntw_slice/base/1_2_yosys.v"
def = "build/ntw_slice/results/asap7/ntw_slice/eco/6_final.def"
gds = "build/ntw_slice/results/asap7/ntw_slice/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ntw_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntw_slice_shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, taken by the slice's own reset synchronizer"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice port list carries test_mode with the other test pins, but the slice needs it nowhere: its resets are synchronous and its clock gates open on scan_en"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement"

# Port budgets
# Default for every port in both modes. The entries below tighten it in functional mode.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Spine ports are registered inside the slice and at the top. A top hop is at most about 500 um,
# 250 to 280 ps at the slow corner, so the top takes 60% of the cycle. Memory controller ports reach
# the die edge through 5.4 um of the top, so their budgets are the specification's 35% plus the top's
# port buffer, wire and clock skew: 40% in and 50% out.
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drd_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_pct = [0, 60]
load_ff = 10

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Coverage
[[coverage.exclude]]
module = "ntw_slice_tracker"
text = ["SLOT_WAIT_FLIP: begin", "if (flip_done) begin"]
reason = "a read misses on the block of a running flip only after a check-bit error in that block's cache entry, which no port can cause, since the flip's way is never a refill's victim"

# Planted faults of the project's own checks, each defined in tests/cases
[[fault]]
name = "floorplan_orientation"
build = "python3 scripts/make_broken.py tests/cases/floorplan_orientation.py --input build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def --output build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
command = "python3 scripts/check_floorplan.py --config flow/ntw_slice/config.mk --def build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
says = "is turned E"
needs = ["build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"]

[[fault]]
name = "floorplan_pin_side"
build = "python3 scripts/make_broken.py tests/cases/floorplan_pin_side.py --input build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def --output build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
command = "python3 scripts/check_floorplan.py --config flow/ntw_slice/config.mk --def build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
says = "mc_wr_data[0] is not on the outer (south) edge"
needs = ["build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"]

[[fault]]
name = "floorplan_chain"
build = "python3 scripts/make_broken.py tests/cases/floorplan_chain.py --input build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def --output build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
command = "python3 scripts/check_floorplan.py --config flow/ntw_slice/config.mk --def build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"
says = "forks or stops"
needs = ["build/ntw_slice/results/asap7/ntw_slice/base/3_3_place_gp.def"]

[[fault]]
name = "floorplan_routed_slvt"
build = "python3 scripts/make_broken.py tests/cases/floorplan_routed_slvt.py --config flow/ntw_slice/config.mk --input build/ntw_slice/results/asap7/ntw_slice/eco/6_final.def --output build/ntw_slice/results/asap7/ntw_slice/eco/6_final.def"
command = "python3 scripts/check_floorplan_routed.py --level slice --config flow/ntw_slice/config.mk --def build/ntw_slice/results/asap7/ntw_slice/eco/6_final.def"
says = "FAULT SLVT share"
needs = ["build/ntw_slice/results/asap7/ntw_slice/eco/6_final.def"]
