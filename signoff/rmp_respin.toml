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

# Unit-stride streams after contention at the nodes, each held to 32 cycles a vector
[[extra_bench]]
top = "rmp_stream_tb"
files = ["tb/rmp_stream_tb.sv"]
plusargs = ["+test=stepped", "+test=unrelated +latency=56", "+test=indexed", "+test=late", "+test=continuing +latency=56", "+test=throttled"]

# A load unit that raises drain_ready only once a beat is offered
[[extra_bench]]
top = "rmp_drain_tb"
files = ["tb/rmp_drain_tb.sv"]
plusargs = ["+test=held", "+test=follower"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# The base's signed-off database, unchanged below M1 and in its placement and clock tree
[frozen]
start = "build/flow/results/asap7/rmp/eco/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only respin rewires spare cells that the base placed, tied and kept"

# Power from the workload run, fed at the pads of an assumed bump grid rather than over every strap
[power]
mode = "func"
# Generated by scripts/power_sources.py from the floorplan (126.360 x 202.176 um) with --pitch 25.272 --vdd-x 44.672 --vdd-y 19.4.
# The largest pitch tried that keeps the block within its 1.5% at every offset, at the worst offset found (run ir-1).
# 14 VDD and 14 VSS bumps on a 25.272 um grid with a VDD bump at (44.672, 19.400) um, only those whose 12 um pad lies wholly on the die, each fed at 1 um steps along the M9 straps of its net under it.
sources.VDD = [["M9", 24.16, 39.172], ["M9", 24.16, 40.172], ["M9", 24.16, 41.172], ["M9", 24.16, 42.172], ["M9", 24.16, 43.172], ["M9", 24.16, 44.172], ["M9", 24.16, 45.172], ["M9", 24.16, 46.172], ["M9", 24.16, 47.172], ["M9", 24.16, 48.172], ["M9", 24.16, 49.172], ["M9", 24.16, 50.172], ["M9", 18.16, 39.172], ["M9", 18.16, 40.172], ["M9", 18.16, 41.172], ["M9", 18.16, 42.172], ["M9", 18.16, 43.172], ["M9", 18.16, 44.172], ["M9", 18.16, 45.172], ["M9", 18.16, 46.172], ["M9", 18.16, 47.172], ["M9", 18.16, 48.172], ["M9", 18.16, 49.172], ["M9", 18.16, 50.172], ["M9", 24.16, 89.716], ["M9", 24.16, 90.716], ["M9", 24.16, 91.716], ["M9", 24.16, 92.716], ["M9", 24.16, 93.716], ["M9", 24.16, 94.716], ["M9", 24.16, 95.716], ["M9", 24.16, 96.716], ["M9", 24.16, 97.716], ["M9", 24.16, 98.716], ["M9", 24.16, 99.716], ["M9", 24.16, 100.716], ["M9", 18.16, 89.716], ["M9", 18.16, 90.716], ["M9", 18.16, 91.716], ["M9", 18.16, 92.716], ["M9", 18.16, 93.716], ["M9", 18.16, 94.716], ["M9", 18.16, 95.716], ["M9", 18.16, 96.716], ["M9", 18.16, 97.716], ["M9", 18.16, 98.716], ["M9", 18.16, 99.716], ["M9", 18.16, 100.716], ["M9", 24.16, 140.26], ["M9", 24.16, 141.26], ["M9", 24.16, 142.26], ["M9", 24.16, 143.26], ["M9", 24.16, 144.26], ["M9", 24.16, 145.26], ["M9", 24.16, 146.26], ["M9", 24.16, 147.26], ["M9", 24.16, 148.26], ["M9", 24.16, 149.26], ["M9", 24.16, 150.26], ["M9", 24.16, 151.26], ["M9", 18.16, 140.26], ["M9", 18.16, 141.26], ["M9", 18.16, 142.26], ["M9", 18.16, 143.26], ["M9", 18.16, 144.26], ["M9", 18.16, 145.26], ["M9", 18.16, 146.26], ["M9", 18.16, 147.26], ["M9", 18.16, 148.26], ["M9", 18.16, 149.26], ["M9", 18.16, 150.26], ["M9", 18.16, 151.26], ["M9", 48.16, 13.9], ["M9", 48.16, 14.9], ["M9", 48.16, 15.9], ["M9", 48.16, 16.9], ["M9", 48.16, 17.9], ["M9", 48.16, 18.9], ["M9", 48.16, 19.9], ["M9", 48.16, 20.9], ["M9", 48.16, 21.9], ["M9", 48.16, 22.9], ["M9", 48.16, 23.9], ["M9", 48.16, 24.9], ["M9", 42.16, 13.9], ["M9", 42.16, 14.9], ["M9", 42.16, 15.9], ["M9", 42.16, 16.9], ["M9", 42.16, 17.9], ["M9", 42.16, 18.9], ["M9", 42.16, 19.9], ["M9", 42.16, 20.9], ["M9", 42.16, 21.9], ["M9", 42.16, 22.9], ["M9", 42.16, 23.9], ["M9", 42.16, 24.9], ["M9", 48.16, 64.444], ["M9", 48.16, 65.444], ["M9", 48.16, 66.444], ["M9", 48.16, 67.444], ["M9", 48.16, 68.444], ["M9", 48.16, 69.444], ["M9", 48.16, 70.444], ["M9", 48.16, 71.444], ["M9", 48.16, 72.444], ["M9", 48.16, 73.444], ["M9", 48.16, 74.444], ["M9", 48.16, 75.444], ["M9", 42.16, 64.444], ["M9", 42.16, 65.444], ["M9", 42.16, 66.444], ["M9", 42.16, 67.444], ["M9", 42.16, 68.444], ["M9", 42.16, 69.444], ["M9", 42.16, 70.444], ["M9", 42.16, 71.444], ["M9", 42.16, 72.444], ["M9", 42.16, 73.444], ["M9", 42.16, 74.444], ["M9", 42.16, 75.444], ["M9", 48.16, 114.988], ["M9", 48.16, 115.988], ["M9", 48.16, 116.988], ["M9", 48.16, 117.988], ["M9", 48.16, 118.988], ["M9", 48.16, 119.988], ["M9", 48.16, 120.988], ["M9", 48.16, 121.988], ["M9", 48.16, 122.988], ["M9", 48.16, 123.988], ["M9", 48.16, 124.988], ["M9", 48.16, 125.988], ["M9", 42.16, 114.988], ["M9", 42.16, 115.988], ["M9", 42.16, 116.988], ["M9", 42.16, 117.988], ["M9", 42.16, 118.988], ["M9", 42.16, 119.988], ["M9", 42.16, 120.988], ["M9", 42.16, 121.988], ["M9", 42.16, 122.988], ["M9", 42.16, 123.988], ["M9", 42.16, 124.988], ["M9", 42.16, 125.988], ["M9", 48.16, 165.532], ["M9", 48.16, 166.532], ["M9", 48.16, 167.532], ["M9", 48.16, 168.532], ["M9", 48.16, 169.532], ["M9", 48.16, 170.532], ["M9", 48.16, 171.532], ["M9", 48.16, 172.532], ["M9", 48.16, 173.532], ["M9", 48.16, 174.532], ["M9", 48.16, 175.532], ["M9", 48.16, 176.532], ["M9", 42.16, 165.532], ["M9", 42.16, 166.532], ["M9", 42.16, 167.532], ["M9", 42.16, 168.532], ["M9", 42.16, 169.532], ["M9", 42.16, 170.532], ["M9", 42.16, 171.532], ["M9", 42.16, 172.532], ["M9", 42.16, 173.532], ["M9", 42.16, 174.532], ["M9", 42.16, 175.532], ["M9", 42.16, 176.532], ["M9", 72.16, 39.172], ["M9", 72.16, 40.172], ["M9", 72.16, 41.172], ["M9", 72.16, 42.172], ["M9", 72.16, 43.172], ["M9", 72.16, 44.172], ["M9", 72.16, 45.172], ["M9", 72.16, 46.172], ["M9", 72.16, 47.172], ["M9", 72.16, 48.172], ["M9", 72.16, 49.172], ["M9", 72.16, 50.172], ["M9", 66.16, 39.172], ["M9", 66.16, 40.172], ["M9", 66.16, 41.172], ["M9", 66.16, 42.172], ["M9", 66.16, 43.172], ["M9", 66.16, 44.172], ["M9", 66.16, 45.172], ["M9", 66.16, 46.172], ["M9", 66.16, 47.172], ["M9", 66.16, 48.172], ["M9", 66.16, 49.172], ["M9", 66.16, 50.172], ["M9", 72.16, 89.716], ["M9", 72.16, 90.716], ["M9", 72.16, 91.716], ["M9", 72.16, 92.716], ["M9", 72.16, 93.716], ["M9", 72.16, 94.716], ["M9", 72.16, 95.716], ["M9", 72.16, 96.716], ["M9", 72.16, 97.716], ["M9", 72.16, 98.716], ["M9", 72.16, 99.716], ["M9", 72.16, 100.716], ["M9", 66.16, 89.716], ["M9", 66.16, 90.716], ["M9", 66.16, 91.716], ["M9", 66.16, 92.716], ["M9", 66.16, 93.716], ["M9", 66.16, 94.716], ["M9", 66.16, 95.716], ["M9", 66.16, 96.716], ["M9", 66.16, 97.716], ["M9", 66.16, 98.716], ["M9", 66.16, 99.716], ["M9", 66.16, 100.716], ["M9", 72.16, 140.26], ["M9", 72.16, 141.26], ["M9", 72.16, 142.26], ["M9", 72.16, 143.26], ["M9", 72.16, 144.26], ["M9", 72.16, 145.26], ["M9", 72.16, 146.26], ["M9", 72.16, 147.26], ["M9", 72.16, 148.26], ["M9", 72.16, 149.26], ["M9", 72.16, 150.26], ["M9", 72.16, 151.26], ["M9", 66.16, 140.26], ["M9", 66.16, 141.26], ["M9", 66.16, 142.26], ["M9", 66.16, 143.26], ["M9", 66.16, 144.26], ["M9", 66.16, 145.26], ["M9", 66.16, 146.26], ["M9", 66.16, 147.26], ["M9", 66.16, 148.26], ["M9", 66.16, 149.26], ["M9", 66.16, 150.26], ["M9", 66.16, 151.26], ["M9", 96.16, 13.9], ["M9", 96.16, 14.9], ["M9", 96.16, 15.9], ["M9", 96.16, 16.9], ["M9", 96.16, 17.9], ["M9", 96.16, 18.9], ["M9", 96.16, 19.9], ["M9", 96.16, 20.9], ["M9", 96.16, 21.9], ["M9", 96.16, 22.9], ["M9", 96.16, 23.9], ["M9", 96.16, 24.9], ["M9", 90.16, 13.9], ["M9", 90.16, 14.9], ["M9", 90.16, 15.9], ["M9", 90.16, 16.9], ["M9", 90.16, 17.9], ["M9", 90.16, 18.9], ["M9", 90.16, 19.9], ["M9", 90.16, 20.9], ["M9", 90.16, 21.9], ["M9", 90.16, 22.9], ["M9", 90.16, 23.9], ["M9", 90.16, 24.9], ["M9", 96.16, 64.444], ["M9", 96.16, 65.444], ["M9", 96.16, 66.444], ["M9", 96.16, 67.444], ["M9", 96.16, 68.444], ["M9", 96.16, 69.444], ["M9", 96.16, 70.444], ["M9", 96.16, 71.444], ["M9", 96.16, 72.444], ["M9", 96.16, 73.444], ["M9", 96.16, 74.444], ["M9", 96.16, 75.444], ["M9", 90.16, 64.444], ["M9", 90.16, 65.444], ["M9", 90.16, 66.444], ["M9", 90.16, 67.444], ["M9", 90.16, 68.444], ["M9", 90.16, 69.444], ["M9", 90.16, 70.444], ["M9", 90.16, 71.444], ["M9", 90.16, 72.444], ["M9", 90.16, 73.444], ["M9", 90.16, 74.444], ["M9", 90.16, 75.444], ["M9", 96.16, 114.988], ["M9", 96.16, 115.988], ["M9", 96.16, 116.988], ["M9", 96.16, 117.988], ["M9", 96.16, 118.988], ["M9", 96.16, 119.988], ["M9", 96.16, 120.988], ["M9", 96.16, 121.988], ["M9", 96.16, 122.988], ["M9", 96.16, 123.988], ["M9", 96.16, 124.988], ["M9", 96.16, 125.988], ["M9", 90.16, 114.988], ["M9", 90.16, 115.988], ["M9", 90.16, 116.988], ["M9", 90.16, 117.988], ["M9", 90.16, 118.988], ["M9", 90.16, 119.988], ["M9", 90.16, 120.988], ["M9", 90.16, 121.988], ["M9", 90.16, 122.988], ["M9", 90.16, 123.988], ["M9", 90.16, 124.988], ["M9", 90.16, 125.988], ["M9", 96.16, 165.532], ["M9", 96.16, 166.532], ["M9", 96.16, 167.532], ["M9", 96.16, 168.532], ["M9", 96.16, 169.532], ["M9", 96.16, 170.532], ["M9", 96.16, 171.532], ["M9", 96.16, 172.532], ["M9", 96.16, 173.532], ["M9", 96.16, 174.532], ["M9", 96.16, 175.532], ["M9", 96.16, 176.532], ["M9", 90.16, 165.532], ["M9", 90.16, 166.532], ["M9", 90.16, 167.532], ["M9", 90.16, 168.532], ["M9", 90.16, 169.532], ["M9", 90.16, 170.532], ["M9", 90.16, 171.532], ["M9", 90.16, 172.532], ["M9", 90.16, 173.532], ["M9", 90.16, 174.532], ["M9", 90.16, 175.532], ["M9", 90.16, 176.532]]
sources.VSS = [["M9", 21.16, 13.9], ["M9", 21.16, 14.9], ["M9", 21.16, 15.9], ["M9", 21.16, 16.9], ["M9", 21.16, 17.9], ["M9", 21.16, 18.9], ["M9", 21.16, 19.9], ["M9", 21.16, 20.9], ["M9", 21.16, 21.9], ["M9", 21.16, 22.9], ["M9", 21.16, 23.9], ["M9", 21.16, 24.9], ["M9", 15.16, 13.9], ["M9", 15.16, 14.9], ["M9", 15.16, 15.9], ["M9", 15.16, 16.9], ["M9", 15.16, 17.9], ["M9", 15.16, 18.9], ["M9", 15.16, 19.9], ["M9", 15.16, 20.9], ["M9", 15.16, 21.9], ["M9", 15.16, 22.9], ["M9", 15.16, 23.9], ["M9", 15.16, 24.9], ["M9", 21.16, 64.444], ["M9", 21.16, 65.444], ["M9", 21.16, 66.444], ["M9", 21.16, 67.444], ["M9", 21.16, 68.444], ["M9", 21.16, 69.444], ["M9", 21.16, 70.444], ["M9", 21.16, 71.444], ["M9", 21.16, 72.444], ["M9", 21.16, 73.444], ["M9", 21.16, 74.444], ["M9", 21.16, 75.444], ["M9", 15.16, 64.444], ["M9", 15.16, 65.444], ["M9", 15.16, 66.444], ["M9", 15.16, 67.444], ["M9", 15.16, 68.444], ["M9", 15.16, 69.444], ["M9", 15.16, 70.444], ["M9", 15.16, 71.444], ["M9", 15.16, 72.444], ["M9", 15.16, 73.444], ["M9", 15.16, 74.444], ["M9", 15.16, 75.444], ["M9", 21.16, 114.988], ["M9", 21.16, 115.988], ["M9", 21.16, 116.988], ["M9", 21.16, 117.988], ["M9", 21.16, 118.988], ["M9", 21.16, 119.988], ["M9", 21.16, 120.988], ["M9", 21.16, 121.988], ["M9", 21.16, 122.988], ["M9", 21.16, 123.988], ["M9", 21.16, 124.988], ["M9", 21.16, 125.988], ["M9", 15.16, 114.988], ["M9", 15.16, 115.988], ["M9", 15.16, 116.988], ["M9", 15.16, 117.988], ["M9", 15.16, 118.988], ["M9", 15.16, 119.988], ["M9", 15.16, 120.988], ["M9", 15.16, 121.988], ["M9", 15.16, 122.988], ["M9", 15.16, 123.988], ["M9", 15.16, 124.988], ["M9", 15.16, 125.988], ["M9", 21.16, 165.532], ["M9", 21.16, 166.532], ["M9", 21.16, 167.532], ["M9", 21.16, 168.532], ["M9", 21.16, 169.532], ["M9", 21.16, 170.532], ["M9", 21.16, 171.532], ["M9", 21.16, 172.532], ["M9", 21.16, 173.532], ["M9", 21.16, 174.532], ["M9", 21.16, 175.532], ["M9", 21.16, 176.532], ["M9", 15.16, 165.532], ["M9", 15.16, 166.532], ["M9", 15.16, 167.532], ["M9", 15.16, 168.532], ["M9", 15.16, 169.532], ["M9", 15.16, 170.532], ["M9", 15.16, 171.532], ["M9", 15.16, 172.532], ["M9", 15.16, 173.532], ["M9", 15.16, 174.532], ["M9", 15.16, 175.532], ["M9", 15.16, 176.532], ["M9", 45.16, 39.172], ["M9", 45.16, 40.172], ["M9", 45.16, 41.172], ["M9", 45.16, 42.172], ["M9", 45.16, 43.172], ["M9", 45.16, 44.172], ["M9", 45.16, 45.172], ["M9", 45.16, 46.172], ["M9", 45.16, 47.172], ["M9", 45.16, 48.172], ["M9", 45.16, 49.172], ["M9", 45.16, 50.172], ["M9", 39.16, 39.172], ["M9", 39.16, 40.172], ["M9", 39.16, 41.172], ["M9", 39.16, 42.172], ["M9", 39.16, 43.172], ["M9", 39.16, 44.172], ["M9", 39.16, 45.172], ["M9", 39.16, 46.172], ["M9", 39.16, 47.172], ["M9", 39.16, 48.172], ["M9", 39.16, 49.172], ["M9", 39.16, 50.172], ["M9", 45.16, 89.716], ["M9", 45.16, 90.716], ["M9", 45.16, 91.716], ["M9", 45.16, 92.716], ["M9", 45.16, 93.716], ["M9", 45.16, 94.716], ["M9", 45.16, 95.716], ["M9", 45.16, 96.716], ["M9", 45.16, 97.716], ["M9", 45.16, 98.716], ["M9", 45.16, 99.716], ["M9", 45.16, 100.716], ["M9", 39.16, 89.716], ["M9", 39.16, 90.716], ["M9", 39.16, 91.716], ["M9", 39.16, 92.716], ["M9", 39.16, 93.716], ["M9", 39.16, 94.716], ["M9", 39.16, 95.716], ["M9", 39.16, 96.716], ["M9", 39.16, 97.716], ["M9", 39.16, 98.716], ["M9", 39.16, 99.716], ["M9", 39.16, 100.716], ["M9", 45.16, 140.26], ["M9", 45.16, 141.26], ["M9", 45.16, 142.26], ["M9", 45.16, 143.26], ["M9", 45.16, 144.26], ["M9", 45.16, 145.26], ["M9", 45.16, 146.26], ["M9", 45.16, 147.26], ["M9", 45.16, 148.26], ["M9", 45.16, 149.26], ["M9", 45.16, 150.26], ["M9", 45.16, 151.26], ["M9", 39.16, 140.26], ["M9", 39.16, 141.26], ["M9", 39.16, 142.26], ["M9", 39.16, 143.26], ["M9", 39.16, 144.26], ["M9", 39.16, 145.26], ["M9", 39.16, 146.26], ["M9", 39.16, 147.26], ["M9", 39.16, 148.26], ["M9", 39.16, 149.26], ["M9", 39.16, 150.26], ["M9", 39.16, 151.26], ["M9", 75.16, 13.9], ["M9", 75.16, 14.9], ["M9", 75.16, 15.9], ["M9", 75.16, 16.9], ["M9", 75.16, 17.9], ["M9", 75.16, 18.9], ["M9", 75.16, 19.9], ["M9", 75.16, 20.9], ["M9", 75.16, 21.9], ["M9", 75.16, 22.9], ["M9", 75.16, 23.9], ["M9", 75.16, 24.9], ["M9", 69.16, 13.9], ["M9", 69.16, 14.9], ["M9", 69.16, 15.9], ["M9", 69.16, 16.9], ["M9", 69.16, 17.9], ["M9", 69.16, 18.9], ["M9", 69.16, 19.9], ["M9", 69.16, 20.9], ["M9", 69.16, 21.9], ["M9", 69.16, 22.9], ["M9", 69.16, 23.9], ["M9", 69.16, 24.9], ["M9", 75.16, 64.444], ["M9", 75.16, 65.444], ["M9", 75.16, 66.444], ["M9", 75.16, 67.444], ["M9", 75.16, 68.444], ["M9", 75.16, 69.444], ["M9", 75.16, 70.444], ["M9", 75.16, 71.444], ["M9", 75.16, 72.444], ["M9", 75.16, 73.444], ["M9", 75.16, 74.444], ["M9", 75.16, 75.444], ["M9", 69.16, 64.444], ["M9", 69.16, 65.444], ["M9", 69.16, 66.444], ["M9", 69.16, 67.444], ["M9", 69.16, 68.444], ["M9", 69.16, 69.444], ["M9", 69.16, 70.444], ["M9", 69.16, 71.444], ["M9", 69.16, 72.444], ["M9", 69.16, 73.444], ["M9", 69.16, 74.444], ["M9", 69.16, 75.444], ["M9", 75.16, 114.988], ["M9", 75.16, 115.988], ["M9", 75.16, 116.988], ["M9", 75.16, 117.988], ["M9", 75.16, 118.988], ["M9", 75.16, 119.988], ["M9", 75.16, 120.988], ["M9", 75.16, 121.988], ["M9", 75.16, 122.988], ["M9", 75.16, 123.988], ["M9", 75.16, 124.988], ["M9", 75.16, 125.988], ["M9", 69.16, 114.988], ["M9", 69.16, 115.988], ["M9", 69.16, 116.988], ["M9", 69.16, 117.988], ["M9", 69.16, 118.988], ["M9", 69.16, 119.988], ["M9", 69.16, 120.988], ["M9", 69.16, 121.988], ["M9", 69.16, 122.988], ["M9", 69.16, 123.988], ["M9", 69.16, 124.988], ["M9", 69.16, 125.988], ["M9", 75.16, 165.532], ["M9", 75.16, 166.532], ["M9", 75.16, 167.532], ["M9", 75.16, 168.532], ["M9", 75.16, 169.532], ["M9", 75.16, 170.532], ["M9", 75.16, 171.532], ["M9", 75.16, 172.532], ["M9", 75.16, 173.532], ["M9", 75.16, 174.532], ["M9", 75.16, 175.532], ["M9", 75.16, 176.532], ["M9", 69.16, 165.532], ["M9", 69.16, 166.532], ["M9", 69.16, 167.532], ["M9", 69.16, 168.532], ["M9", 69.16, 169.532], ["M9", 69.16, 170.532], ["M9", 69.16, 171.532], ["M9", 69.16, 172.532], ["M9", 69.16, 173.532], ["M9", 69.16, 174.532], ["M9", 69.16, 175.532], ["M9", 69.16, 176.532], ["M9", 99.16, 39.172], ["M9", 99.16, 40.172], ["M9", 99.16, 41.172], ["M9", 99.16, 42.172], ["M9", 99.16, 43.172], ["M9", 99.16, 44.172], ["M9", 99.16, 45.172], ["M9", 99.16, 46.172], ["M9", 99.16, 47.172], ["M9", 99.16, 48.172], ["M9", 99.16, 49.172], ["M9", 99.16, 50.172], ["M9", 93.16, 39.172], ["M9", 93.16, 40.172], ["M9", 93.16, 41.172], ["M9", 93.16, 42.172], ["M9", 93.16, 43.172], ["M9", 93.16, 44.172], ["M9", 93.16, 45.172], ["M9", 93.16, 46.172], ["M9", 93.16, 47.172], ["M9", 93.16, 48.172], ["M9", 93.16, 49.172], ["M9", 93.16, 50.172], ["M9", 99.16, 89.716], ["M9", 99.16, 90.716], ["M9", 99.16, 91.716], ["M9", 99.16, 92.716], ["M9", 99.16, 93.716], ["M9", 99.16, 94.716], ["M9", 99.16, 95.716], ["M9", 99.16, 96.716], ["M9", 99.16, 97.716], ["M9", 99.16, 98.716], ["M9", 99.16, 99.716], ["M9", 99.16, 100.716], ["M9", 93.16, 89.716], ["M9", 93.16, 90.716], ["M9", 93.16, 91.716], ["M9", 93.16, 92.716], ["M9", 93.16, 93.716], ["M9", 93.16, 94.716], ["M9", 93.16, 95.716], ["M9", 93.16, 96.716], ["M9", 93.16, 97.716], ["M9", 93.16, 98.716], ["M9", 93.16, 99.716], ["M9", 93.16, 100.716], ["M9", 99.16, 140.26], ["M9", 99.16, 141.26], ["M9", 99.16, 142.26], ["M9", 99.16, 143.26], ["M9", 99.16, 144.26], ["M9", 99.16, 145.26], ["M9", 99.16, 146.26], ["M9", 99.16, 147.26], ["M9", 99.16, 148.26], ["M9", 99.16, 149.26], ["M9", 99.16, 150.26], ["M9", 99.16, 151.26], ["M9", 93.16, 140.26], ["M9", 93.16, 141.26], ["M9", 93.16, 142.26], ["M9", 93.16, 143.26], ["M9", 93.16, 144.26], ["M9", 93.16, 145.26], ["M9", 93.16, 146.26], ["M9", 93.16, 147.26], ["M9", 93.16, 148.26], ["M9", 93.16, 149.26], ["M9", 93.16, 150.26], ["M9", 93.16, 151.26]]


# Return-lane pins to drain pins, and a credit from the reply pin to the next grant at the pins
# (one cycle to register the reply and one for the grant and count update)
[[goal]]
figure = "bench_max_return_to_drain_cycles"
max = 8.0

[[goal]]
figure = "bench_max_credit_turnaround_cycles"
max = 2.0

# The block's share of the 3% drop limit; the node top's package and grid take the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Release 1.1: standard-cell power at TT on the workload at most 27.1 mW, 15% under release
# 1.0.1's 31.85 mW (an estimate, since the banks have a typical view only)
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 27.1
