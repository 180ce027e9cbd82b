# ----------------------------------------------------------------------------
# sdm.toml: sign-off of sdm at 1.15 GHz
# ----------------------------------------------------------------------------

include = "signoff/sdm.limits.toml"
design = "designs/sdm.json"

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

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["eq_sample[10]", "eq_sample[11]", "eq_sample[22]", "eq_sample[23]", "eq_sample[34]", "eq_sample[35]",
          "eq_sample[46]", "eq_sample[47]", "eq_sample[58]", "eq_sample[59]", "eq_sample[70]", "eq_sample[71]",
          "eq_sample[82]", "eq_sample[83]", "eq_sample[94]", "eq_sample[95]"]
reason = "the slicer folds each 12-bit sample to its low 10 bits (specification, section 4), so bits 11:10 of every sample are never read"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface description, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable field above bit 15, and bits not listed ignore writes (interface description, section 3.1)"
