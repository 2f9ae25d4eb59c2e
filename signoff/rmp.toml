include = "signoff/rmp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rmp/base/1_synth.v"
odb = "build/flow/results/asap7/rmp/base/6_final.odb"
gds = "build/flow/results/asap7/rmp/base/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/rmp_func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/rmp_shift.sdc"]

# Scan ports are static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan ports in shift mode, half the 10 ns shift period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = ["desc_*", "idx_*", "drain_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["req_*", "ret_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, taken into their domains through two-stage synchronizers"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q"]
reason = "four-phase request and acknowledge of the APB crossing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

[power]
mode = "func"

