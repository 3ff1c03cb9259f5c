include = "signoff/copepod_tct.limits.toml"
design = "design.json"
patience = 3

# The build under sign-off; -D stage=cts judges an earlier stage while working, and
# -D flow=build/OTHER another build folder.
[vars]
flow = "build/flow"
stage = "route"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# In the scan modes core_rst_n bypasses its synchronizer and places phase 0, so the tester
# drives it against clk_core like a data pin (integration notes, Scan).
[[timing.port]]
name = "core_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in before placement and stitched in placement order after it"

[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# Bump feed points: the M9 strap points under each 20 um pad, as flow/ir.tcl writes them
# to build/flow/ir_sources.toml for the 394.2 x 78.84 um die.
sources.VDD = [["M9", 16.540, 6.420], ["M9", 16.540, 14.420], ["M9", 16.540, 22.420], ["M9", 22.540, 6.420], ["M9", 22.540, 14.420], ["M9", 22.540, 22.420], ["M9", 28.540, 6.420], ["M9", 28.540, 14.420], ["M9", 28.540, 22.420], ["M9", 34.540, 6.420], ["M9", 34.540, 14.420], ["M9", 34.540, 22.420], ["M9", 118.540, 6.420], ["M9", 118.540, 14.420], ["M9", 118.540, 22.420], ["M9", 124.540, 6.420], ["M9", 124.540, 14.420], ["M9", 124.540, 22.420], ["M9", 130.540, 6.420], ["M9", 130.540, 14.420], ["M9", 130.540, 22.420], ["M9", 220.540, 6.420], ["M9", 220.540, 14.420], ["M9", 220.540, 22.420], ["M9", 226.540, 6.420], ["M9", 226.540, 14.420], ["M9", 226.540, 22.420], ["M9", 232.540, 6.420], ["M9", 232.540, 14.420], ["M9", 232.540, 22.420], ["M9", 316.540, 6.420], ["M9", 316.540, 14.420], ["M9", 316.540, 22.420], ["M9", 322.540, 6.420], ["M9", 322.540, 14.420], ["M9", 322.540, 22.420], ["M9", 328.540, 6.420], ["M9", 328.540, 14.420], ["M9", 328.540, 22.420], ["M9", 334.540, 6.420], ["M9", 334.540, 14.420], ["M9", 334.540, 22.420], ["M9", 70.540, 56.420], ["M9", 70.540, 64.420], ["M9", 70.540, 72.420], ["M9", 76.540, 56.420], ["M9", 76.540, 64.420], ["M9", 76.540, 72.420], ["M9", 82.540, 56.420], ["M9", 82.540, 64.420], ["M9", 82.540, 72.420], ["M9", 166.540, 56.420], ["M9", 166.540, 64.420], ["M9", 166.540, 72.420], ["M9", 172.540, 56.420], ["M9", 172.540, 64.420], ["M9", 172.540, 72.420], ["M9", 178.540, 56.420], ["M9", 178.540, 64.420], ["M9", 178.540, 72.420], ["M9", 184.540, 56.420], ["M9", 184.540, 64.420], ["M9", 184.540, 72.420], ["M9", 268.540, 56.420], ["M9", 268.540, 64.420], ["M9", 268.540, 72.420], ["M9", 274.540, 56.420], ["M9", 274.540, 64.420], ["M9", 274.540, 72.420], ["M9", 280.540, 56.420], ["M9", 280.540, 64.420], ["M9", 280.540, 72.420], ["M9", 370.540, 56.420], ["M9", 370.540, 64.420], ["M9", 370.540, 72.420], ["M9", 376.540, 56.420], ["M9", 376.540, 64.420], ["M9", 376.540, 72.420], ["M9", 382.540, 56.420], ["M9", 382.540, 64.420], ["M9", 382.540, 72.420]]
sources.VSS = [["M9", 67.540, 6.420], ["M9", 67.540, 14.420], ["M9", 67.540, 22.420], ["M9", 73.540, 6.420], ["M9", 73.540, 14.420], ["M9", 73.540, 22.420], ["M9", 79.540, 6.420], ["M9", 79.540, 14.420], ["M9", 79.540, 22.420], ["M9", 169.540, 6.420], ["M9", 169.540, 14.420], ["M9", 169.540, 22.420], ["M9", 175.540, 6.420], ["M9", 175.540, 14.420], ["M9", 175.540, 22.420], ["M9", 181.540, 6.420], ["M9", 181.540, 14.420], ["M9", 181.540, 22.420], ["M9", 265.540, 6.420], ["M9", 265.540, 14.420], ["M9", 265.540, 22.420], ["M9", 271.540, 6.420], ["M9", 271.540, 14.420], ["M9", 271.540, 22.420], ["M9", 277.540, 6.420], ["M9", 277.540, 14.420], ["M9", 277.540, 22.420], ["M9", 283.540, 6.420], ["M9", 283.540, 14.420], ["M9", 283.540, 22.420], ["M9", 367.540, 6.420], ["M9", 367.540, 14.420], ["M9", 367.540, 22.420], ["M9", 373.540, 6.420], ["M9", 373.540, 14.420], ["M9", 373.540, 22.420], ["M9", 379.540, 6.420], ["M9", 379.540, 14.420], ["M9", 379.540, 22.420], ["M9", 19.540, 56.420], ["M9", 19.540, 64.420], ["M9", 19.540, 72.420], ["M9", 25.540, 56.420], ["M9", 25.540, 64.420], ["M9", 25.540, 72.420], ["M9", 31.540, 56.420], ["M9", 31.540, 64.420], ["M9", 31.540, 72.420], ["M9", 115.540, 56.420], ["M9", 115.540, 64.420], ["M9", 115.540, 72.420], ["M9", 121.540, 56.420], ["M9", 121.540, 64.420], ["M9", 121.540, 72.420], ["M9", 127.540, 56.420], ["M9", 127.540, 64.420], ["M9", 127.540, 72.420], ["M9", 133.540, 56.420], ["M9", 133.540, 64.420], ["M9", 133.540, 72.420], ["M9", 217.540, 56.420], ["M9", 217.540, 64.420], ["M9", 217.540, 72.420], ["M9", 223.540, 56.420], ["M9", 223.540, 64.420], ["M9", 223.540, 72.420], ["M9", 229.540, 56.420], ["M9", 229.540, 64.420], ["M9", 229.540, 72.420], ["M9", 319.540, 56.420], ["M9", 319.540, 64.420], ["M9", 319.540, 72.420], ["M9", 325.540, 56.420], ["M9", 325.540, 64.420], ["M9", 325.540, 72.420], ["M9", 331.540, 56.420], ["M9", 331.540, 64.420], ["M9", 331.540, 72.420]]

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper half of the write data and its byte strobes are unused"

# The repair tests of commit 5d7aba4, as a second build of the same bench, since
# design.json's bench holds at most twelve runs
[[extra_bench]]
top = "tct_tb"
files = ["tb/tct_ref_model.sv", "tb/tct_tb.sv"]
plusargs = ["+test=tap_reset", "+test=tap_update", "+test=cfg_stop_clear", "+test=inspect_busy", "+test=issue_begin", "+test=issue_free_ids"]

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_req"]
to = ["u_mbist.u_start_sync.stage"]
reason = "the TAP's BIST start request, a level that rises in Update-DR and falls in the next Capture-DR, so each level lasts at least two TCK periods, into clk_core; the engine starts only on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
to = ["u_tap.u_done_sync.stage"]
reason = "the BIST engine's done flag, a level held until the next start, into tck"

[[crossing]]
scheme = "qualified"
from = ["g_row[*].u_row.bist_fail", "g_state[*].u_state.bist_fail", "g_tagmap[*].u_tagmap.bist_fail"]
to = ["u_tap.dr_shift"]
reason = "pass and fail flags are stable once done is set, and the TAP selects them only behind its synchronized done flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the core reset pin, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the configuration reset pin, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode both resets bypass their synchronizers, so the tester drives them as data. It changes core_rst_n within 450 ps of a clk_core edge, and the phase counter and scan enable registers on clk_core take it with single-cycle setup and hold; it changes either reset only between capture pulses, and the capture constraints bound the paths to the group-clock registers to half of the 8 ns pulse period. In shift cfg_rst_n is held high, and core_rst_n rises once before shifting, with scan_en at 1"
