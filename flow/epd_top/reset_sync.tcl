# Reset synchronizers' first stages beside their pins (sourced by cts_pre.tcl and eco_pre.tcl)
#
# Placement left the first stages up to 100 ps of wire away from the pins, on the paths that
# set_max_delay -ignore_clock_latency bounds. Only each port's own synchronizer moves: the
# clk_fe copy of rst_core_n stays with its second stage beside the capture, across engine 0
# from the rst_core_n pin. The port's input buffer moves with it.
#
# place_reset_synchronizers TOLERANCE: a first stage already within TOLERANCE um of its place
# stays where it is. The caller legalizes afterwards.

source $::env(PROJECT_DIR)/flow/lib.tcl

proc place_reset_synchronizers {tolerance} {
  set block [ord::get_db_block]
  set moved 0
  foreach {port synchronizer} {rst_core_n u_reset_core rst_fe_n u_reset_fe} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 986 "no port $port"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [core_box] left bottom right top
    set x [expr {min(max($x, $left + 2.0), $right - 4.0)}]
    set y [expr {min(max($y, $bottom + 2.0), $top - 4.0)}]
    set found 0
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set flop [$load getInst]
        if {![string match ${synchronizer}.u_sync.sync_meta* [$flop getName]]} {
          continue
        }
        incr found
        lassign [$flop getLocation] fx fy
        set distance [expr {abs([microns $fx] - $x) + abs([microns $fy] - ($y + 1.0))}]
        if {$distance <= $tolerance} {
          puts [format "reset: %s stays, %.1f um from its place beside %s" [$flop getName] $distance $port]
          continue
        }
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 1.0}]]
        $flop setPlacementStatus PLACED
        incr moved
        puts "reset: [$buffer getName] and [$flop getName] moved beside $port at [format {%.1f %.1f} $x $y]"
      }
    }
    if {$found == 0} {
      utl::error FLW 987 "no first stage of $synchronizer behind a buffer of $port"
    }
  }
  return $moved
}
