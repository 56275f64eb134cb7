# Top ECO edits ahead of repair (ECO_PRE_TCL, sourced by flow/eco.tcl)

# Reset synchronizers beside their pins
# The reset inputs' budget counts from the mean clock arrival of the top's
# registers, so the port-to-synchronizer path has only tens of picoseconds;
# placement left the first stages up to 100 ps of wire away from the pins.
set block [ord::get_db_block]
foreach port {rst_core_n rst_fe_n} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [core_box] left bottom right top
  set x [expr {min(max($x, $left + 2.0), $right - 4.0)}]
  set y [expr {min(max($y, $bottom + 2.0), $top - 4.0)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set flop [$load getInst]
      if {![string match *u_sync.sync_meta* [$flop getName]]} {
        continue
      }
      $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 1.0}]]
      $flop setPlacementStatus PLACED
      puts "eco: [$buffer getName] and [$flop getName] moved beside $port at [format {%.1f %.1f} $x $y]"
    }
  }
}
