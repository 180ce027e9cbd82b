# ----------------------------------------------------------------------------
# sdm_shift.sdc: scan shift mode constraints of sdm
# ----------------------------------------------------------------------------

set shift_period 10000.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk aclk}]

# The same skew between the clock pins as in functional mode
set pin_skew 30.0
set_clock_uncertainty -from [get_clocks clk]  -to [get_clocks aclk] -hold [expr {8.0 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk]  -hold [expr {8.0 + $pin_skew}]

# Shift mode holds scan_en at 1: every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/sdm_environment.sdc

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set aclk_reference [at_mean_arrival aclk]

set aclk_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn scan_in[7]}]
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[7]}]
set clk_inputs   [get_ports {eq_valid eq_sample[*] dec_llr_ready dec_bit_valid dec_bit_data[*] dec_bit_last dec_bit_tag[*] pcs_ready rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs  [get_ports {err_valid err_data[*] dec_llr_valid dec_llr_data[*] dec_llr_last dec_llr_tag[*] dec_bit_ready pcs_valid pcs_label[*] pcs_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

port_budget input  0.40 $shift_period $clk_reference  $clk_inputs
port_budget output 0.40 $shift_period $clk_reference  $clk_outputs
port_budget input  0.40 $shift_period $aclk_reference $aclk_inputs
port_budget output 0.40 $shift_period $aclk_reference $aclk_outputs
