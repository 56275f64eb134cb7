# Scan chain stitching by location, sourced by ORFS as POST_GLOBAL_PLACE_TCL at both levels after
# flow/scan_swap.tcl. Writes the chain order to $REPORTS_DIR/scan_chains.txt for the shift simulation.

# Each chain holds the flops of one clock domain and runs up one half of its slice of the die and down the
# other. The stages of a synchronizer stay together, first stage first, so that no chain ends on a first stage
# and a first stage feeds nothing but its own second stage. SDFH has only QN, so every flop inverts the chain.
# There are no lockup latches, because no chain mixes domains.

set block [ord::get_db_block]
set design [$block getName]
set chain_ports [dict create \
  epd_engine {clk_core {0 1 2 3}} \
  epd_top {clk_fe {0} clk_core {1 2 3}}]
if { ![dict exists $chain_ports $design] } {
  error "scan_stitch: no chain plan for $design"
}
set band_height [expr { 5 * [$block getDbUnitsPerMicron] }]

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock port
set domains {}
foreach cell [$block getInsts] {
  if { ![string match SDF* [[$cell getMaster] getName]] } {
    continue
  }
  if { [[$cell findITerm SI] getNet] ne "NULL" } {
    error "scan_stitch: [$cell getName] is already stitched"
  }
  set clock [clock_port [[$cell findITerm CLK] getNet]]
  if { ![dict exists $chain_ports $design $clock] } {
    error "scan_stitch: [$cell getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $cell
}

# Synchronizers
# A synchronizer is every flop under the instance path of its first stage, which is named sync_meta. The later
# stages are put in order by following the data, since their names depend on the number of stages.
proc driver_of { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# True when the D input of sink comes from source through at most two gates (an inverter, a clear)
proc feeds { source sink } {
  set cells [list [driver_of [[$sink findITerm D] getNet]]]
  for { set level 0 } { $level < 3 } { incr level } {
    set next {}
    foreach cell $cells {
      if { $cell eq $source } {
        return 1
      }
      if { $cell eq "NULL" || [string match SDF* [[$cell getMaster] getName]] } {
        continue
      }
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [driver_of [$iterm getNet]]
        }
      }
    }
    set cells $next
  }
  return 0
}

set groups {}
dict for {clock cells} $domains {
  set members {}
  set single {}
  foreach cell $cells {
    if { [regexp {^(.*)sync_meta} [$cell getName] -> prefix] } {
      dict set members $prefix [list $cell]
    }
  }
  foreach cell $cells {
    set name [$cell getName]
    set owner ""
    dict for {prefix stages} $members {
      if { [string first $prefix $name] == 0 && $cell ne [lindex $stages 0] } {
        set owner $prefix
      }
    }
    if { $owner eq "" } {
      if { ![regexp {sync_meta} $name] } {
        lappend single [list $cell]
      }
    } else {
      dict lappend members $owner $cell
    }
  }
  dict for {prefix stages} $members {
    set ordered [lrange $stages 0 0]
    set rest [lrange $stages 1 end]
    while { [llength $rest] } {
      set found -1
      for { set index 0 } { $index < [llength $rest] } { incr index } {
        if { [feeds [lindex $ordered end] [lindex $rest $index]] } {
          set found $index
        }
      }
      if { $found < 0 } {
        error "scan_stitch: cannot order the stages of synchronizer $prefix"
      }
      lappend ordered [lindex $rest $found]
      set rest [lreplace $rest $found $found]
    }
    if { [llength $ordered] < 2 } {
      error "scan_stitch: synchronizer $prefix has a single stage"
    }
    lappend single $ordered
  }
  dict set groups $clock $single
}

# Port buffers
# buffer_ports ran before the chains existed and left the scan ports bare. Each gets a buffer by its pin, as
# every other port has, so that the flop and the port load stay apart.
proc port_buffer { block port name } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Placement order
proc position { group } {
  return [[lindex $group 0] getLocation]
}

proc flop_count { groups } {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  return $count
}

# Serpentine over bands of the given height, ascending or descending in y
proc serpentine { groups band_height direction } {
  set keyed {}
  foreach group $groups {
    lassign [position $group] x y
    set band [expr { $y / $band_height }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list [expr { $direction * $band }] [expr { $direction * $along }] $group]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Chains
# Each chain's last flop drives its scan_out port, and in functional mode that path is timed against the
# port's output budget. The top's scan ports stand under its east end, while most of its flops lie in the
# strips along the engine row, whose outlines take no cell: a chain ending in the north strip reached its
# port over the engines through one unbuffered stretch (top run tp, -38.5 ps at placement). At the top each
# chain therefore takes a slice of the strip flops, then a slab of the east end's flops, which it leaves
# from the slab's lowest band, by the port row. At the engine there is no east end and nothing changes.
set end_x ""
if { $design eq "epd_top" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "epd_engine" } {
      set east [[$inst getBBox] xMax]
      if { $end_x eq "" || $east > $end_x } {
        set end_x $east
      }
    }
  }
  if { $end_x eq "" } {
    error "scan_stitch: epd_top has no engine to find its east end by"
  }
}

# Groups cut into count slices of about equal flops, in ascending x
proc x_slices { groups count } {
  set by_x [lsort -integer -index 0 [lmap group $groups { list [lindex [position $group] 0] $group }]]
  set ordered [lmap item $by_x { lindex $item 1 }]
  set remaining [flop_count $ordered]
  set slices {}
  for { set index 0 } { $index < $count } { incr index } {
    set target [expr { double($remaining) / ($count - $index) }]
    set slice {}
    while { [llength $ordered] && [flop_count $slice] < $target } {
      lappend slice [lindex $ordered 0]
      set ordered [lrange $ordered 1 end]
    }
    incr remaining -[flop_count $slice]
    lappend slices $slice
  }
  return $slices
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain port_in port_out flops, then each flop in shift order with its inversions from scan_in"
dict for {clock chains} [dict get $chain_ports $design] {
  set strip_groups {}
  set end_groups {}
  foreach group [dict get $groups $clock] {
    if { $end_x ne "" && [lindex [position $group] 0] >= $end_x } {
      lappend end_groups $group
    } else {
      lappend strip_groups $group
    }
  }
  set slices [x_slices $strip_groups [llength $chains]]
  set end_slices [x_slices $end_groups [llength $chains]]

  foreach chain $chains slice $slices end_slice $end_slices {
    if { ![llength $slice] && ![llength $end_slice] } {
      error "scan_stitch: chain $chain of $clock has no flop"
    }
    set half [expr { [llength $slice] / 2 }]
    set path [concat \
      [serpentine [lrange $slice 0 [expr { $half - 1 }]] $band_height 1] \
      [serpentine [lrange $slice $half end] $band_height -1] \
      [serpentine $end_slice $band_height -1]]
    set flops [concat {*}$path]

    # Chain input, through the buffer that buffer_ports put on the port or a new one
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if { $input_port eq "NULL" || $output_port eq "NULL" } {
      error "scan_stitch: $design lacks scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set port_net [$input_port getNet]
    set loads [$port_net getITerms]
    set buffer NULL
    if { [llength $loads] == 1 } {
      set buffer [[lindex $loads 0] getInst]
    }
    if { $buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] } {
      set net [[$buffer findITerm Y] getNet]
    } else {
      set buffer [port_buffer $block $input_port scan_input_buffer$chain]
      set net [odb::dbNet_create $block scan_input$chain]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    }

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    set inversions 0
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_net_[$flop getName]"]
        $output connect $net
      }
      puts $report "  [string map {\\ {}} [$flop getName]] $inversions"
      incr inversions
    }

    # Chain output, through the port's buffer or a new one. The RTL tied scan_out low.
    set port_net [$output_port getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $net
    } else {
      if { $driver ne "NULL" } {
        $driver disconnect
      }
      set buffer [port_buffer $block $output_port scan_output_buffer$chain]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    puts $report "end scan_out\[$chain\] $inversions"
  }
}
close $report

# Tie cells left without loads
foreach tie [$block getInsts] {
  if { ![string match TIE* [[$tie getMaster] getName]] } {
    continue
  }
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]) } {
        odb::dbInst_destroy $tie
        if { $net ne "NULL" } {
          odb::dbNet_destroy $net
        }
      }
      break
    }
  }
}
puts "scan_stitch: chains written to $::env(REPORTS_DIR)/scan_chains.txt"
