# Top global route stage, after routing (POST_GLOBAL_ROUTE_TCL of the top)
#
# The top's strips talk to each other around and between the engines, whose
# outlines block the lower layers, so a net's routed length can be several
# times the Steiner estimate that placement and the tree stage repaired on.
# Run ct2 reached sign-off with 233 pins above the 320 ps slew limit (worst
# 1.21 ns, on repeater nets laid across the engine row) and most of its 709
# setup misses behind them. Here the design is repaired for slew, capacitance
# and wire length on the global routes' parasitics, and the touched nets are
# routed again. Timing repair stays out: the global routes' clock parasitics
# read the top's registers far later and more spread than the tree stage's M7
# estimate, which matched the extracted arrivals (third pass record).
#
# The weakest buffers are held back for the duration: a BUFx2 chosen to drive
# a net across an engine channel made the ECO of run ct2f worse.

source $::env(PROJECT_DIR)/flow/lib.tcl

set weak_buffers [get_lib_cells $::env(ECO_REPAIR_HOLD_BACK)]
if {[llength $weak_buffers] == 0} {
  utl::error FLW 990 "ECO_REPAIR_HOLD_BACK matches no library cell"
}

estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "top global route: [format %d $slew_before] slew and [format %d $cap_before] capacitance violations before repair"

# Repair first and legalize and route the touched nets afterwards, as the
# stock stage does: with the incremental router open during the repair, each
# batch of new buffers was legalized and routed at once, and run t1 had got
# through 11,000 of 62,000 nets after eight minutes.
set_dont_use $weak_buffers
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
unset_dont_use $weak_buffers
# The approved list stays barred whatever the unset above touched.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -global_routing
puts "top global route: [format %d [sta::max_slew_violation_count]] slew and [format %d [sta::max_capacitance_violation_count]] capacitance violations after repair"
report_worst_slack -max
report_worst_slack -min
