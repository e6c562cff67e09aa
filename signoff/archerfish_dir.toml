# ============================================================================
# archerfish_dir.toml
# Sign-off configuration of revision A
# ============================================================================
include = "signoff/archerfish_dir.limits.toml"
design = "design.json"

# The constraint audit searches from every input port on its own, before
# and after the path exceptions, and each search visits every endpoint of
# the block: 2.2 s a search with the machine shared, so about 130 minutes
# for the func audit of a whole run (audit of run R12, RTL of 73301fc). The
# audit of signoff_a stopped at 60 minutes with patience 3. In signoff_a2
# (layout R14) it began 68 minutes into the run and, when the run was
# stopped 111 minutes later, had 268 inputs left after the exceptions at
# about 28 a minute: about 125 minutes in all. In signoff_ab2 the func audit
# ran 170 minutes by its log's times (11:18 to 14:09) and was not stopped,
# so the time-out at patience 8 is longer than that; the 160 minutes that
# this note gave before, scaled from signoff_a's stop, were wrong.
patience = 8

# cfg_clk is clk divided by two in the clock unit, with shared rising edges,
# so every path between the two is timed as a synchronous one.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/archerfish_dir/base/1_2_yosys.v"
def   = "build/flow/results/asap7/archerfish_dir/base/6_final.def"
gds   = "build/flow/results/asap7/archerfish_dir/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins. rst_n passes two stages in
# cfg_clk and then one clk register, cfg_rst_n two stages in cfg_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port reaches only its synchronizers: the first stage of a two-stage synchronizer, and for cfg_rst_n also the clear pins of a second one that drops the AXI4-Lite response valids at once"

# In shift, test_mode holds both resets released after their synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds both resets released after their synchronizers, so the reset ports reach only their synchronizers, whose outputs no logic reads in that mode"

# ----------------------------------------------------------------------------
# Inputs that no register reads
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["cfg_arprot", "cfg_awprot"]
reason = "every configuration access is served alike, so the AXI4-Lite protection bits are not used"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
         "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no writable register field lies in these bits (interface specification, section 6.1), so their data and the strobe of byte 3 are not read"

# ----------------------------------------------------------------------------
# Macros: the shipped models do not match their LEF
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan, stitched after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage: code that no input sequence reaches
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cfg_axi"
text = ["default: begin"]
reason = "the state register is only ever loaded with the five named states"

[[coverage.exclude]]
module = "cfg_axi"
text = ["end else if (~core_ok) begin"]
reason = "the registers acknowledge on the clk edge after the request, half a cfg_clk period later, and a core reset reaches them one clk edge after the slave, so every access is done in its first ACCESS cycle"

[[coverage.exclude]]
module = "state_decoder"
text = ["default: begin"]
reason = "the arbiter grants one port at a time, so the issue port is 0, 1 or 2"

[[coverage.exclude]]
module = "state_decoder"
text = ["end else if ((in.port == PORT_MEM) | ~(request_cmd"]
reason = "the ingress ports discard request beats that the channel does not carry, request beats on the memory port and request-class beats with nack set"

[[coverage.exclude]]
module = "state_decoder"
text = ["in.free_probe ? ACT_PROBE_LOCAL", "in.free_probe ? ACT_PROBE_OWNER", "in.free_probe ? ACT_PROBE_ALL"]
reason = "the arbiter admits one intervention at a time and only while a transient entry is free, and requests leave two entries to interventions, so an intervention always finds one"

[[coverage.exclude]]
module = "dir_update"
text = ["UPDATE_RECALL: begin"]
reason = "no action of the pipeline selects the recall update"
