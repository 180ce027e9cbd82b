# ----------------------------------------------------------------------------
# layout_hook.tcl: laypnr settings sourced by every layout stage
# ----------------------------------------------------------------------------

# The FF views of XOR2 and XNOR2 add a non-unate arc that the SS views lack.
# With both corners loaded, laypnr drops that arc with STA-1122 at every
# link, which read_constraints would take for a bad constraint. The unate
# arcs of both views remain.
if {[llength $corners] > 1} {
  suppress_message STA 1122
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The bound keeps the port registers within their 1.2 GHz spread. Inverters
# are left out so that every ungated branch keeps the clock's polarity for
# the macro clock buffers.
set cts_tool_options [list -no_inverters -max_skew $cts_max_skew]
