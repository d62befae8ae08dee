# Sign-off configuration of the flat block; the limits come from the specification
include = "signoff/lz4_append_engine.limits.toml"
design = "design.json"
# The timing audit behind sdc, constrained, exceptions and clocks took more than the default
# hour at SS on the 160,000-cell final layout, with other checks beside it.
patience = 3

[files]
synth = "build/flow/synth/lz4_append_engine.v"
def = "build/flow/lz4_append_engine_final.def"
gds = "build/flow/lz4_append_engine_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The layout uses a copy of the register file's view whose M4 obstruction starts at the pin
# edge, written by flow/platform/make_tech.py.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/tech/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# raw reset inputs reach only their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset inputs, synchronized on both edges in their own domains"
modes = ["func"]

# The register handshake between the APB slave and the core: request and acknowledge pass
# two-flop synchronizers, and each side holds its fields stable while its strobe is high.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xfer_req", "u_apb_bridge.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake between the APB slave and the core's register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xfer_addr", "u_apb_slave.xfer_write", "u_apb_slave.xfer_wdata", "u_apb_slave.xfer_strb"]
to = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_write", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_strb"]
reason = "held stable while the request is high; the bridge loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.xfer_rdata"]
to = ["u_apb_slave.prdata"]
reason = "held stable while the acknowledge is high; the slave loads it on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]"]
reason = "bits 63:56 of the candidate record are reserved and always 0 (interface, Candidate link)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit and word aligned, so the byte offset is not decoded; the slave starts each transfer on its setup cycle and answers no earlier than the access cycle, so it needs no PENABLE"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

# The locked port budgets hold in the functional mode. In shift the same
# budgets are kept, and the scan ports get a budget of their own in each mode.
[[timing.port]]
name = "cmp_t*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "new_t*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clocks, resets and anything else at a port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Planted faults of the project's own checks on the final layout and the views. Each check
# passes on a clean copy and must fail here with the message named by says.
[[fault]]
name = "signal_layer_m8"
patch = "tests/faults/signal_layer_m8.patch"
command = "make check-floorplan-final"
says = "failed: routing layers"
needs = ["build/flow/lz4_append_engine_final.def"]

# The placed layout's utilization check, on a core larger than the one it was placed in.
[[fault]]
name = "core_into_notch"
patch = "tests/faults/core_into_notch.patch"
command = "make check-floorplan -o build/flow/lz4_append_engine_placed.def"
says = "failed: utilization"
needs = ["build/flow/lz4_append_engine_placed.def"]

[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py build/flow/lz4_append_engine_final.v"
command = "make scan-shift-final"
says = "netlist chain differs from the layout's"
needs = ["build/flow/lz4_append_engine_final.v", "build/flow/lz4_append_engine_final.def"]

[[fault]]
name = "unreset_candidate_flags"
patch = "tests/faults/unreset_candidate_flags.patch"
command = "make xcheck"
says = "reset check failed"

[[fault]]
name = "abstract_over_notch"
patch = "tests/faults/abstract_over_notch.patch"
build = "make views-lef"
command = "make check-abstract"
says = "reach into the notch"
needs = ["build/flow/layout/results/asap7/lz4_append_engine/base/6_final.odb"]

[[fault]]
name = "fast_model_at_slow_corner"
patch = "tests/faults/fast_model_at_slow_corner.patch"
build = "make views-lib"
command = "make check-views"
says = "on the unsafe side of the flat block"
needs = ["build/flow/layout/results/asap7/lz4_append_engine/base/6_final.odb",
  "build/flow/lz4_append_engine_final.def",
  "build/flow/views/lz4_append_engine_ss.spef", "build/flow/views/lz4_append_engine_ff.spef",
  "build/flow/views/lz4_append_engine_ss.lib", "build/flow/views/lz4_append_engine_ff.lib"]

# A table whose capacitance is twice the fitted one must fail the RC check.
[[fault]]
name = "rc_table_double_capacitance"
patch = "tests/faults/rc_table_double_capacitance.patch"
command = "make rc-check NUM_CORES=4"
says = "out of bounds"
needs = ["build/flow/layout/results/asap7/lz4_append_engine/base/6_final.odb", "build/flow/lz4_append_engine_final.def",
  "build/extract_spef/SS.spef", "build/extract/report.json"]

# The drift table's own reading of the signed-off layout must equal sign-off's worst figures.
[[fault]]
name = "drift_ideal_ports"
patch = "tests/faults/drift_ideal_ports.patch"
command = "make drift NUM_CORES=2 -o build/flow/lz4_append_engine_final.def"
says = "the sign-off reading gives"
needs = ["build/flow/lz4_append_engine_final.def",
  "build/flow/layout/results/asap7/lz4_append_engine/base/3_place.odb",
  "build/flow/layout/results/asap7/lz4_append_engine/base/4_cts.odb",
  "build/flow/layout/results/asap7/lz4_append_engine/base/5_1_grt.odb",
  "build/extract_spef/SS.spef", "build/extract_spef/FF.spef",
  "build/extract/report.json"]
