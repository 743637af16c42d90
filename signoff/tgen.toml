# ---------------------------------------------------------------------------
# tgen.toml : sign-off configuration of the tgen block
# ---------------------------------------------------------------------------
include = "signoff/tgen.limits.toml"
design  = "design.json"
patience = 3

# clk_cfg is divided from the same source as clk_core, with aligned edges
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/tgen/synth/1_synth.v"
odb   = "build/tgen/final/6_final.odb"
gds   = "build/tgen/final/6_final.gds"

# ===========================================================================
# Memories
# ===========================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tgen_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgen_shift.sdc"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_wstrb"]
reason = "every write writes all 32 bits and the byte strobes are ignored (Cowfish-TGEN interface, section 2)"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose low bit is 0 (Cowfish-TGEN interface, section 7.1)"
# ===========================================================================
# Hand-off views
# ===========================================================================
[[rebuilt]]
committed = "views/release_1.1/tgen.lef"
built     = "build/tgen/views/tgen.lef"

[[rebuilt]]
committed = "views/release_1.1/tgen_*.lib"
built     = "build/tgen/views/tgen_*.lib"

[[rebuilt]]
committed = "views/release_1.1/tgen_*.sdc"
built     = "build/tgen/views/tgen_*.sdc"
