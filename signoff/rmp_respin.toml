# Metal-only respin: the base with eco/hash.patch and eco/stray.patch, copied by make respin
include = "signoff/rmp.limits.toml"
design = "build/respin/$variant/design.json"

# Patched copy under test: both (the delivered respin), hash or stray (-D variant=NAME)
[vars]
variant = "both"

[files]
synth = "build/respin/flow/results/asap7/rmp/respin/1_2_yosys.v"
odb = "build/respin/flow/results/asap7/rmp/respin/6_final.odb"
gds = "build/respin/flow/results/asap7/rmp/respin/6_final.gds"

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
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB crossing, each through two flops"

# APB request and response fields
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data", "u_regs.response_error", "u_regs.response_data[*]_keep"]
reason = "held while the request or acknowledge is high, and taken only after its synchronizer"

# Constant and unread bits of the ports
[[allow]]
what = "constant_output"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[48]", "req_addr[49]", "req_addr[50]", "req_addr[96]", "req_addr[97]", "req_addr[98]", "req_addr[144]", "req_addr[145]", "req_addr[146]", "req_addr[192]", "req_addr[193]", "req_addr[194]", "req_addr[240]", "req_addr[241]", "req_addr[242]", "req_addr[288]", "req_addr[289]", "req_addr[290]", "req_addr[336]", "req_addr[337]", "req_addr[338]"]
reason = "elements are 64-bit, so the three low address bits of every request lane are 0"

[[allow]]
what = "constant_output"
names = ["req_tag[0]", "req_tag[1]", "req_tag[2]", "req_tag[11]", "req_tag[12]", "req_tag[13]", "req_tag[22]", "req_tag[23]", "req_tag[24]", "req_tag[33]", "req_tag[34]", "req_tag[35]", "req_tag[44]", "req_tag[45]", "req_tag[46]", "req_tag[55]", "req_tag[56]", "req_tag[57]", "req_tag[66]", "req_tag[67]", "req_tag[68]", "req_tag[77]", "req_tag[78]", "req_tag[79]"]
reason = "the tag's low three bits are the element number modulo 8, which is the lane's own number"

[[allow]]
what = "unread_input"
names = ["ret_tag[0]", "ret_tag[1]", "ret_tag[2]", "ret_tag[11]", "ret_tag[12]", "ret_tag[13]", "ret_tag[22]", "ret_tag[23]", "ret_tag[24]", "ret_tag[33]", "ret_tag[34]", "ret_tag[35]", "ret_tag[44]", "ret_tag[45]", "ret_tag[46]", "ret_tag[55]", "ret_tag[56]", "ret_tag[57]", "ret_tag[66]", "ret_tag[67]", "ret_tag[68]", "ret_tag[77]", "ret_tag[78]", "ret_tag[79]"]
reason = "a reply returns on the lane of its element, so the tag's low three bits repeat the lane number"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word-aligned and every writable field lies in bits 6 to 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# [frozen] against the base database, [power] and the other physical tables go here

# Return-lane pins to drain pins, and a credit from the reply pin to the next grant at the pins
# (one cycle to register the reply and one for the grant and count update)
[[goal]]
figure = "bench_max_return_to_drain_cycles"
max = 8.0

[[goal]]
figure = "bench_max_credit_turnaround_cycles"
max = 2.0

