# ============================================================================
# archerfish_dir.toml
# Sign-off configuration of revision A
# ============================================================================
include = "signoff/archerfish_dir.limits.toml"
design = "design.json"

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
