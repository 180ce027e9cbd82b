# ----------------------------------------------------------------------------
# sdm.toml: sign-off of sdm at 1.15 GHz
# ----------------------------------------------------------------------------

include = "signoff/sdm.limits.toml"
design = "design.json"

# aclk is clk divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/sdm/synth/synth.v"
def   = "build/sdm/6_final.def"
gds   = "build/sdm/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sdm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdm_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# Copies of the kit's typical views without their power groups, made by
# scripts/strip_liberty_power.py, so that the stated macro power stands alone.
[[macro]]
name  = "fakeram_256x128"
lib   = { slow = "build/sdm/lib/fakeram_256x128.lib", typical = "build/sdm/lib/fakeram_256x128.lib", fast = "build/sdm/lib/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lib   = { slow = "build/sdm/lib/fakeregfile_32x46.lib", typical = "build/sdm/lib/fakeregfile_32x46.lib", fast = "build/sdm/lib/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
