# ----------------------------------------------------------------------------
# sdm_func.sdc: functional mode constraints of sdm
# ----------------------------------------------------------------------------

# The ECO signs off this same file with clk_period set to 833.333.
if {![info exists clk_period]} {
  set clk_period 869.565
}
set aclk_period [expr {2.0 * $clk_period}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 26.1 [get_clocks clk]
set_clock_uncertainty -setup 52.2 [get_clocks aclk]
set_clock_uncertainty -hold  8.0  [get_clocks {clk aclk}]

# aclk is divided from clk outside the block, so its pin can be up to
# 30 ps early or late against the clk pin. That skew is added to the
# uncertainty of every path between the two clocks, in both directions.
set pin_skew 30.0
set_clock_uncertainty -from [get_clocks clk]  -to [get_clocks aclk] -setup [expr {52.2 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk]  -setup [expr {26.1 + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk]  -to [get_clocks aclk] -hold  [expr {8.0 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk]  -hold  [expr {8.0 + $pin_skew}]

source constraints/sdm_environment.sdc

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set aclk_reference [at_mean_arrival aclk]

# Equalizer and slicer error
port_budget input  0.40 $clk_period $clk_reference [get_ports {eq_valid eq_sample[*]}]
port_budget output 0.50 $clk_period $clk_reference [get_ports {err_valid err_data[*]}]

# Decoder
port_budget input  0.45 $clk_period $clk_reference [get_ports {dec_llr_ready dec_bit_valid dec_bit_data[*] dec_bit_last dec_bit_tag[*]}]
port_budget output 0.45 $clk_period $clk_reference [get_ports {dec_llr_valid dec_llr_data[*] dec_llr_last dec_llr_tag[*] dec_bit_ready}]

# PCS
port_budget input  0.40 $clk_period $clk_reference [get_ports pcs_ready]
port_budget output 0.40 $clk_period $clk_reference [get_ports {pcs_valid pcs_label[*] pcs_last}]

# AXI4-Lite
port_budget input  0.50 $aclk_period $aclk_reference [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
port_budget output 0.50 $aclk_period $aclk_reference [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Resets
port_budget input  0.40 $clk_period  $clk_reference  [get_ports rst_n]
port_budget input  0.40 $aclk_period $aclk_reference [get_ports aresetn]

# Scan, chain 7 on aclk. scan_en is timed on clk alone, the tighter of
# the two, and reaches the aclk flops as a clk to aclk path.
port_budget input  0.40 $clk_period  $clk_reference  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
port_budget input  0.40 $aclk_period $aclk_reference [get_ports {scan_in[7]}]
port_budget output 0.40 $clk_period  $clk_reference  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget output 0.40 $aclk_period $aclk_reference [get_ports {scan_out[7]}]
