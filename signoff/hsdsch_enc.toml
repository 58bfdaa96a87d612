include = "signoff/hsdsch_enc.limits.toml"
design = "design.json"
patience = 3

# a copy of the routed files can be judged while the flow writes the next ones (-D final=FOLDER)
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/hsdsch_enc.v"
def = "$final/hsdsch_enc.def"
gds = "$final/hsdsch_enc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
# the kit's core with access counts, a check that the clock moves only with an access, and an
# optional stuck read bit
model = ["tb/harq_macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# TEST PORTS
# The tester drives and samples the TAP on tck with 10 ns on each side. In the shift mode the chains
# and every other port run on tck so; outside it the scan ports carry nothing.
[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# POWER
# the power-virus run, over the window in which every unit is active
[power]
workload = "test=virus"
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"
# the chip's six TopMetal2 taps per rail land on these TopMetal1 straps: W/6, W/2 and 5W/6 over the
# south edge, and H/6, H/2 and 5H/6 on the west leg's centre line, of the 5,000.64 x 3,333.96 um outline
sources.VDD = [["TopMetal1", 828.44, 30.0], ["TopMetal1", 2495.32, 30.0], ["TopMetal1", 4162.2, 30.0],
               ["TopMetal1", 1245.16, 555.66], ["TopMetal1", 1245.16, 1666.98], ["TopMetal1", 1245.16, 2778.3]]
sources.VSS = [["TopMetal1", 838.44, 30.0], ["TopMetal1", 2505.32, 30.0], ["TopMetal1", 4172.2, 30.0],
               ["TopMetal1", 1255.16, 555.66], ["TopMetal1", 1255.16, 1666.98], ["TopMetal1", 1255.16, 2778.3]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map ignores the two low address bits, and no register holds write data bits 15:6 or, at four lanes, the MBIST mask bits 31:30"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset is released through its own two-stage synchronizer; the core reset's first copy on clk_cfg (u_cfg_regs.u_core_reset_catch) is asserted at once but feeds only a second synchronizer, whose output alone gates the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.handshake_request", "u_tap.handshake_ack"]
reason = "four-phase handshake between the TAP on tck and the core on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_tap.request_carried", "u_tap.mbist_tap_mask"]
reason = "request_carried is loaded only while the handshake is idle and the mask only at an Update-DR with no request pending, so both are held from before the request is raised until it is acknowledged; the core samples them only while the synchronized request is high, which outlasts a TAP reset by two cycles, and the reset leaves them, so the mask stays and request_carried can only fall"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_hold"]
reason = "held by the core while it acknowledges; the TAP samples it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan_out carries the end of a scan chain, which the tester reads only in the shift mode, where every register runs on tck"

# DECKS
# The release run leaves the kit's extra rules out above 10,000 cells; the working runs do the same.
[decks]
extra_rules = false
