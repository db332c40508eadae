include = "signoff/rps_top.limits.toml"
design = "build/eco/src/designs/rps_top_flits.json"

[vars]
slice_views = "build/eco/rps_slice/rps_slice"

[files]
synth = "build/rps_top/synth.v"
odb = "build/eco/rps_top/final.odb"
gds = "build/eco/rps_top/final.gds"

# requirement 8: the top stays frozen whole, so the revision's database is the
# base's, read again from its DEF with the revised slice's abstract by make
# top-flits, and only the slice's layout and views differ
[frozen]
start = "build/rps_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# The supplies enter at the micro-bumps on M9, VDD and VSS each on a 50 um
# grid 25 um apart. Each bump feeds the points of its M9 strap under the 16 um
# pad; the power grid stage writes this list for the die it builds.
[power]
sources.VDD = [
  ["M9", 25.000, 17.000], ["M9", 25.000, 21.000], ["M9", 25.000, 25.000], ["M9", 25.000, 29.000], ["M9", 25.000, 33.000],
  ["M9", 25.000, 67.000], ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000], ["M9", 25.000, 83.000],
  ["M9", 25.000, 117.000], ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000], ["M9", 25.000, 133.000],
  ["M9", 25.000, 167.000], ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000], ["M9", 25.000, 183.000],
  ["M9", 25.000, 217.000], ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000], ["M9", 25.000, 233.000],
  ["M9", 25.000, 267.000], ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000], ["M9", 25.000, 283.000],
  ["M9", 25.000, 317.000], ["M9", 25.000, 321.000], ["M9", 25.000, 325.000], ["M9", 25.000, 329.000], ["M9", 25.000, 333.000],
  ["M9", 25.000, 367.000], ["M9", 25.000, 371.000], ["M9", 25.000, 375.000], ["M9", 25.000, 379.000], ["M9", 25.000, 383.000],
  ["M9", 25.000, 417.000], ["M9", 25.000, 421.000], ["M9", 25.000, 425.000], ["M9", 25.000, 429.000], ["M9", 25.000, 433.000],
  ["M9", 75.000, 17.000], ["M9", 75.000, 21.000], ["M9", 75.000, 25.000], ["M9", 75.000, 29.000], ["M9", 75.000, 33.000],
  ["M9", 75.000, 67.000], ["M9", 75.000, 71.000], ["M9", 75.000, 75.000], ["M9", 75.000, 79.000], ["M9", 75.000, 83.000],
  ["M9", 75.000, 117.000], ["M9", 75.000, 121.000], ["M9", 75.000, 125.000], ["M9", 75.000, 129.000], ["M9", 75.000, 133.000],
  ["M9", 75.000, 167.000], ["M9", 75.000, 171.000], ["M9", 75.000, 175.000], ["M9", 75.000, 179.000], ["M9", 75.000, 183.000],
  ["M9", 75.000, 217.000], ["M9", 75.000, 221.000], ["M9", 75.000, 225.000], ["M9", 75.000, 229.000], ["M9", 75.000, 233.000],
  ["M9", 75.000, 267.000], ["M9", 75.000, 271.000], ["M9", 75.000, 275.000], ["M9", 75.000, 279.000], ["M9", 75.000, 283.000],
  ["M9", 75.000, 317.000], ["M9", 75.000, 321.000], ["M9", 75.000, 325.000], ["M9", 75.000, 329.000], ["M9", 75.000, 333.000],
  ["M9", 75.000, 367.000], ["M9", 75.000, 371.000], ["M9", 75.000, 375.000], ["M9", 75.000, 379.000], ["M9", 75.000, 383.000],
  ["M9", 75.000, 417.000], ["M9", 75.000, 421.000], ["M9", 75.000, 425.000], ["M9", 75.000, 429.000], ["M9", 75.000, 433.000],
  ["M9", 125.000, 17.000], ["M9", 125.000, 21.000], ["M9", 125.000, 25.000], ["M9", 125.000, 29.000], ["M9", 125.000, 33.000],
  ["M9", 125.000, 67.000], ["M9", 125.000, 71.000], ["M9", 125.000, 75.000], ["M9", 125.000, 79.000], ["M9", 125.000, 83.000],
  ["M9", 125.000, 117.000], ["M9", 125.000, 121.000], ["M9", 125.000, 125.000], ["M9", 125.000, 129.000], ["M9", 125.000, 133.000],
  ["M9", 125.000, 167.000], ["M9", 125.000, 171.000], ["M9", 125.000, 175.000], ["M9", 125.000, 179.000], ["M9", 125.000, 183.000],
  ["M9", 125.000, 217.000], ["M9", 125.000, 221.000], ["M9", 125.000, 225.000], ["M9", 125.000, 229.000], ["M9", 125.000, 233.000],
  ["M9", 125.000, 267.000], ["M9", 125.000, 271.000], ["M9", 125.000, 275.000], ["M9", 125.000, 279.000], ["M9", 125.000, 283.000],
  ["M9", 125.000, 317.000], ["M9", 125.000, 321.000], ["M9", 125.000, 325.000], ["M9", 125.000, 329.000], ["M9", 125.000, 333.000],
  ["M9", 125.000, 367.000], ["M9", 125.000, 371.000], ["M9", 125.000, 375.000], ["M9", 125.000, 379.000], ["M9", 125.000, 383.000],
  ["M9", 125.000, 417.000], ["M9", 125.000, 421.000], ["M9", 125.000, 425.000], ["M9", 125.000, 429.000], ["M9", 125.000, 433.000],
  ["M9", 175.000, 17.000], ["M9", 175.000, 21.000], ["M9", 175.000, 25.000], ["M9", 175.000, 29.000], ["M9", 175.000, 33.000],
  ["M9", 175.000, 67.000], ["M9", 175.000, 71.000], ["M9", 175.000, 75.000], ["M9", 175.000, 79.000], ["M9", 175.000, 83.000],
  ["M9", 175.000, 117.000], ["M9", 175.000, 121.000], ["M9", 175.000, 125.000], ["M9", 175.000, 129.000], ["M9", 175.000, 133.000],
  ["M9", 175.000, 167.000], ["M9", 175.000, 171.000], ["M9", 175.000, 175.000], ["M9", 175.000, 179.000], ["M9", 175.000, 183.000],
  ["M9", 175.000, 217.000], ["M9", 175.000, 221.000], ["M9", 175.000, 225.000], ["M9", 175.000, 229.000], ["M9", 175.000, 233.000],
  ["M9", 175.000, 267.000], ["M9", 175.000, 271.000], ["M9", 175.000, 275.000], ["M9", 175.000, 279.000], ["M9", 175.000, 283.000],
  ["M9", 175.000, 317.000], ["M9", 175.000, 321.000], ["M9", 175.000, 325.000], ["M9", 175.000, 329.000], ["M9", 175.000, 333.000],
  ["M9", 175.000, 367.000], ["M9", 175.000, 371.000], ["M9", 175.000, 375.000], ["M9", 175.000, 379.000], ["M9", 175.000, 383.000],
  ["M9", 175.000, 417.000], ["M9", 175.000, 421.000], ["M9", 175.000, 425.000], ["M9", 175.000, 429.000], ["M9", 175.000, 433.000],
]
sources.VSS = [
  ["M9", 50.000, 42.000], ["M9", 50.000, 46.000], ["M9", 50.000, 50.000], ["M9", 50.000, 54.000], ["M9", 50.000, 58.000],
  ["M9", 50.000, 92.000], ["M9", 50.000, 96.000], ["M9", 50.000, 100.000], ["M9", 50.000, 104.000], ["M9", 50.000, 108.000],
  ["M9", 50.000, 142.000], ["M9", 50.000, 146.000], ["M9", 50.000, 150.000], ["M9", 50.000, 154.000], ["M9", 50.000, 158.000],
  ["M9", 50.000, 192.000], ["M9", 50.000, 196.000], ["M9", 50.000, 200.000], ["M9", 50.000, 204.000], ["M9", 50.000, 208.000],
  ["M9", 50.000, 242.000], ["M9", 50.000, 246.000], ["M9", 50.000, 250.000], ["M9", 50.000, 254.000], ["M9", 50.000, 258.000],
  ["M9", 50.000, 292.000], ["M9", 50.000, 296.000], ["M9", 50.000, 300.000], ["M9", 50.000, 304.000], ["M9", 50.000, 308.000],
  ["M9", 50.000, 342.000], ["M9", 50.000, 346.000], ["M9", 50.000, 350.000], ["M9", 50.000, 354.000], ["M9", 50.000, 358.000],
  ["M9", 50.000, 392.000], ["M9", 50.000, 396.000], ["M9", 50.000, 400.000], ["M9", 50.000, 404.000], ["M9", 50.000, 408.000],
  ["M9", 100.000, 42.000], ["M9", 100.000, 46.000], ["M9", 100.000, 50.000], ["M9", 100.000, 54.000], ["M9", 100.000, 58.000],
  ["M9", 100.000, 92.000], ["M9", 100.000, 96.000], ["M9", 100.000, 100.000], ["M9", 100.000, 104.000], ["M9", 100.000, 108.000],
  ["M9", 100.000, 142.000], ["M9", 100.000, 146.000], ["M9", 100.000, 150.000], ["M9", 100.000, 154.000], ["M9", 100.000, 158.000],
  ["M9", 100.000, 192.000], ["M9", 100.000, 196.000], ["M9", 100.000, 200.000], ["M9", 100.000, 204.000], ["M9", 100.000, 208.000],
  ["M9", 100.000, 242.000], ["M9", 100.000, 246.000], ["M9", 100.000, 250.000], ["M9", 100.000, 254.000], ["M9", 100.000, 258.000],
  ["M9", 100.000, 292.000], ["M9", 100.000, 296.000], ["M9", 100.000, 300.000], ["M9", 100.000, 304.000], ["M9", 100.000, 308.000],
  ["M9", 100.000, 342.000], ["M9", 100.000, 346.000], ["M9", 100.000, 350.000], ["M9", 100.000, 354.000], ["M9", 100.000, 358.000],
  ["M9", 100.000, 392.000], ["M9", 100.000, 396.000], ["M9", 100.000, 400.000], ["M9", 100.000, 404.000], ["M9", 100.000, 408.000],
  ["M9", 150.000, 42.000], ["M9", 150.000, 46.000], ["M9", 150.000, 50.000], ["M9", 150.000, 54.000], ["M9", 150.000, 58.000],
  ["M9", 150.000, 92.000], ["M9", 150.000, 96.000], ["M9", 150.000, 100.000], ["M9", 150.000, 104.000], ["M9", 150.000, 108.000],
  ["M9", 150.000, 142.000], ["M9", 150.000, 146.000], ["M9", 150.000, 150.000], ["M9", 150.000, 154.000], ["M9", 150.000, 158.000],
  ["M9", 150.000, 192.000], ["M9", 150.000, 196.000], ["M9", 150.000, 200.000], ["M9", 150.000, 204.000], ["M9", 150.000, 208.000],
  ["M9", 150.000, 242.000], ["M9", 150.000, 246.000], ["M9", 150.000, 250.000], ["M9", 150.000, 254.000], ["M9", 150.000, 258.000],
  ["M9", 150.000, 292.000], ["M9", 150.000, 296.000], ["M9", 150.000, 300.000], ["M9", 150.000, 304.000], ["M9", 150.000, 308.000],
  ["M9", 150.000, 342.000], ["M9", 150.000, 346.000], ["M9", 150.000, 350.000], ["M9", 150.000, 354.000], ["M9", 150.000, 358.000],
  ["M9", 150.000, 392.000], ["M9", 150.000, 396.000], ["M9", 150.000, 400.000], ["M9", 150.000, 404.000], ["M9", 150.000, 408.000],
  ["M9", 200.000, 42.000], ["M9", 200.000, 46.000], ["M9", 200.000, 50.000], ["M9", 200.000, 54.000], ["M9", 200.000, 58.000],
  ["M9", 200.000, 92.000], ["M9", 200.000, 96.000], ["M9", 200.000, 100.000], ["M9", 200.000, 104.000], ["M9", 200.000, 108.000],
  ["M9", 200.000, 142.000], ["M9", 200.000, 146.000], ["M9", 200.000, 150.000], ["M9", 200.000, 154.000], ["M9", 200.000, 158.000],
  ["M9", 200.000, 192.000], ["M9", 200.000, 196.000], ["M9", 200.000, 200.000], ["M9", 200.000, 204.000], ["M9", 200.000, 208.000],
  ["M9", 200.000, 242.000], ["M9", 200.000, 246.000], ["M9", 200.000, 250.000], ["M9", 200.000, 254.000], ["M9", 200.000, 258.000],
  ["M9", 200.000, 292.000], ["M9", 200.000, 296.000], ["M9", 200.000, 300.000], ["M9", 200.000, 304.000], ["M9", 200.000, 308.000],
  ["M9", 200.000, 342.000], ["M9", 200.000, 346.000], ["M9", 200.000, 350.000], ["M9", 200.000, 354.000], ["M9", 200.000, 358.000],
  ["M9", 200.000, 392.000], ["M9", 200.000, 396.000], ["M9", 200.000, 400.000], ["M9", 200.000, 404.000], ["M9", 200.000, 408.000],
]

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/sdc/rps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/sdc/rps_top.sdc"]

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pkt_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# fab_rst_n is HRESETn of AMBA AHB-Lite, released on a fab_clk edge, and takes
# the bus's input budget
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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

[[macro]]
name = "rps_slice"
lef = "build/eco/rps_slice/rps_slice.lef"
gds = "build/eco/rps_slice/final.gds"
lib = { slow = "${slice_views}_slow.lib", typical = "${slice_views}_typical.lib", fast = "${slice_views}_fast.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:108 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both start an access and IDLE and BUSY neither, so htrans[1] alone decides"

[[allow]]
what = "constant_output"
names = ["get_data[92]", "get_data[93]", "get_data[94]", "get_data[95]"]
reason = "get bits 95:92 are reserved and driven to zero"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_pkt_reset_sync.stages", "u_merge.u_port_reset_sync.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through two stages in the packet domain"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_slave.held"]
modes = ["func"]
reason = "not a crossing: fab_rst_n is released on a fab_clk edge, as AMBA AHB-Lite requires of HRESETn, and the slave's hold flop takes it as a synchronous reset, because only the pin is high at the first edge after the release; the path is timed on fab_clk with the AHB-Lite input budget of 1.0 ns for setup and for hold, and the bench's fabric reset test starts accesses in the first four cycles"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through two stages in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.request", "u_cfg_cross.acknowledge", "u_cfg_cross.busy", "u_cfg_regs.packet_ready"]
reason = "the configuration handshake's levels and the packet domain's ready, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.request_write", "u_cfg_cross.request_kind", "u_cfg_cross.request_index", "u_cfg_cross.request_wdata"]
reason = "request fields held from the request's rise until its acknowledge is seen, and taken in the packet domain by a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.fab_error", "u_cfg_cross.fab_rdata"]
reason = "response held from the acknowledge's rise until the request falls, and read in the fabric domain once the synchronized acknowledge is seen"
