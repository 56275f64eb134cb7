# Top clock tree stage, before the tree is built (PRE_CTS_TCL of the top)

source $::env(PROJECT_DIR)/flow/cts_pre.tcl
source $::env(PROJECT_DIR)/flow/epd_top/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/epd_top/reset_sync.tcl

# Each reset synchronizer's first stage goes beside its pin before the tree, so that the tree
# clocks it there: moved by the ECO after the tree (run t6e), it came 0.1 ps over the clock
# insertion limit at SS.
if {[place_reset_synchronizers 2.0] > 0} {
  detailed_placement
}

# The top's clock nets are estimated on M7. The router takes the spine and the
# taps' long nets to M6 and M7: on top run main's routed database, M5 estimates
# read the clock 125 ps late on average (32 ps standard deviation across
# registers), M7 estimates 27 ps late, with a standard deviation of 16 ps
# between 50 um tiles (runs: top clock tree).
set_wire_rc -clock -layer M7

# ORFS reads CTS_ARGS after this hook, so the nets that the builder is to clock travel there.
set clk_nets [::top_clock::plan]
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $clk_nets]
