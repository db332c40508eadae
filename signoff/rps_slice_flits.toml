# The flit-rounding revision of the slice (requirement 8): the base's sign-off
# configuration on the patched sources (make eco-tree), the revision's own
# synthesis (make eco-synth) and the ECO's layout (make eco-final).
include = "signoff/rps_slice.limits.toml"
design = "build/eco/src/designs/rps_slice_flits.json"

[files]
synth = "build/eco/rps_slice/synth.v"
odb = "build/eco/rps_slice/final.odb"
gds = "build/eco/rps_slice/final.gds"

# requirement 8: the revision is an ECO on the base slice's layout; macros,
# clock tree and pins stay as the base has them
[frozen]
start = "build/rps_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/sdc/rps_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/sdc/rps_slice.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/models/fakeram7_256x32.v"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the only writable slice register, FLOW_WEIGHT, holds its inverse weight in bits 7:0, and bits 31:8 read 0"
