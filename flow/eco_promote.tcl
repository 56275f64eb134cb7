# Layer promotion on a routed level (run by ORFS's "run" target as the first stage of an ECO variant,
# in place of flow/eco.tcl, when a round sets ECO_SCRIPT to this file)
#
# Reads ECO_SOURCE (the routed 6_final.odb of the round being fixed) and the pins over the slew limit in
# sign-off's report of that round (ECO_SLEW_REPORT, the max_slew.rpt of one mode and corner). Each net
# that drives such a pin loses its wiring and its global-route guides, and gets guides on the two upper
# layers instead: a horizontal run on ECO_PROMOTE_HORIZONTAL at the driver's height, a vertical run on
# ECO_PROMOTE_VERTICAL at the load's column, and a via stack at each end and at the corner. The
# detailed router then routes those nets (and, with ECO_REROUTE_ALL=1, every other net on its kept
# guides); no cell is added, resized or moved.
#
# Why: the top's round eco2 of the release 1.0.1 chain reached sign-off with five pins over the 320 ps
# limit (up to 689 ps at SS), on two-pin nets that run 200 um across the engine row on M3, which the
# global router took beside an engine's edge, or 115 um along the engines' top edge on M2 (run records,
# eleventh pass). The top's routes hardly use the upper layers (round eco3: 14 um of 560,496 on M7,
# 11,910 on M5). No buffer can stand inside the engine row, and the ECO's slew repair put its buffer
# beside the driver (its new nets had no parasitics, EST-0027), which leaves the wire's resistance where
# it was. The kit's per-micron resistance is 36 (M3) and 46 (M2)
# ohms against 12 (M6) and 13 (M7) (platform setRC.tcl), and the engines block M1 to M6 only.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib.tcl

foreach name {ECO_SOURCE ECO_SDC ECO_SLEW_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 970 "$name is not set to a readable path"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set horizontal [$tech findLayer $::env(ECO_PROMOTE_HORIZONTAL)]
set vertical [$tech findLayer $::env(ECO_PROMOTE_VERTICAL)]
if {$horizontal eq "NULL" || $vertical eq "NULL" || [$horizontal getDirection] ne "HORIZONTAL" ||
    [$vertical getDirection] ne "VERTICAL"} {
  utl::error FLW 971 "ECO_PROMOTE_HORIZONTAL and ECO_PROMOTE_VERTICAL must name a horizontal and a vertical routing layer"
}

# Pins over the limit: every line of the report's tables ends in "(VIOLATED)". A line that holds that
# word but does not parse stops the round, and so does a report with no table at all.
set handle [open $::env(ECO_SLEW_REPORT)]
set text [read $handle]
close $handle
if {![regexp -line {^Pin\s+Limit\s+Slew\s+Slack} $text]} {
  utl::error FLW 972 "$::env(ECO_SLEW_REPORT) holds no slew table"
}
set pins [slew_violator_pins $text $::env(ECO_SLEW_REPORT)]

# Each pin's net; a top-level pin of a block instance (u_engine3/tone_data[11]) is an instance pin too.
# The report writes names as sign-off reads them (find_iterm, flow/lib.tcl).
set nets {}
foreach pin $pins {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 974 "no net on pin $pin of $::env(ECO_SLEW_REPORT)"
  }
  set net [$iterm getNet]
  dict set nets [$net getName] $net
}
if {[dict size $nets] == 0} {
  utl::error FLW 975 "$::env(ECO_SLEW_REPORT) names no pin over the limit: this round has nothing to do"
}

# Guides stand on the global-route grid
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}
proc cell_edge {lines index limit} {
  if {$index < 0} {
    return [lindex $lines 0]
  }
  if {$index >= [llength $lines]} {
    return $limit
  }
  return [lindex $lines $index]
}
# A box over grid cells i0..i1 and j0..j1, one cell wider on every side
proc grid_box {i0 i1 j0 j1} {
  global grid_x grid_y die
  if {$i0 > $i1} { lassign [list $i1 $i0] i0 i1 }
  if {$j0 > $j1} { lassign [list $j1 $j0] j0 j1 }
  return [odb::new_Rect [cell_edge $grid_x [expr {$i0 - 1}] [$die xMax]] [cell_edge $grid_y [expr {$j0 - 1}] [$die yMax]] \
    [cell_edge $grid_x [expr {$i1 + 2}] [$die xMax]] [cell_edge $grid_y [expr {$j1 + 2}] [$die yMax]]]
}
proc routing_layers_up_to {top} {
  global tech
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      lappend layers $layer
    }
  }
  return $layers
}
proc add_guide {net layer box} {
  odb::dbGuide_create $net $layer $layer $box 0
}
proc add_stack {net top i j} {
  set layers [routing_layers_up_to $top]
  for {set k 0} {$k < [llength $layers]} {incr k} {
    set layer [lindex $layers $k]
    set above [lindex $layers [expr {min($k + 1, [llength $layers] - 1)}]]
    set guide [odb::dbGuide_create $net $layer $above [grid_box $i $i $j $j] 0]
    if {$k == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
}

set top [expr {[$vertical getRoutingLevel] > [$horizontal getRoutingLevel] ? $vertical : $horizontal}]
set promoted 0
dict for {name net} $nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    utl::error FLW 976 "net $name is not a two-pin net between cells ([llength $driver] drivers, [llength $loads] loads, [llength [$net getBTerms]] ports): promotion builds guides for two pins only"
  }
  lassign [iterm_xy [lindex $driver 0]] dx dy
  lassign [iterm_xy [lindex $loads 0]] lx ly
  set di [cell_index $grid_x [ord::microns_to_dbu $dx]]
  set dj [cell_index $grid_y [ord::microns_to_dbu $dy]]
  set li [cell_index $grid_x [ord::microns_to_dbu $lx]]
  set lj [cell_index $grid_y [ord::microns_to_dbu $ly]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  # Horizontal run at the driver's height, vertical run at the load's column
  add_stack $net $top $di $dj
  add_guide $net $horizontal [grid_box $di $li $dj $dj]
  add_guide $net $vertical [grid_box $li $li $dj $dj]
  add_guide $net $horizontal [grid_box $li $li $dj $dj]
  add_guide $net $vertical [grid_box $li $li $dj $lj]
  add_stack $net $top $li $lj
  puts [format "eco promote: %s, %s (%.1f, %.1f) to %s (%.1f, %.1f), on %s and %s" $name \
    [[[lindex $driver 0] getInst] getName] $dx $dy [[[lindex $loads 0] getInst] getName] $lx $ly \
    [$horizontal getName] [$vertical getName]]
  incr promoted
}
puts "eco promote: $promoted nets from [llength $pins] pins over the slew limit"

# With ECO_REROUTE_ALL=1 every other signal and clock net is rerouted too, on its kept guides. On round
# eco2's database, a reroute of the promoted nets alone stopped in the router's data preparation on a
# pin without access point (DRT-1231, u_tone_fifo.entries[2][39] SE), as the incremental reroutes of
# flow/eco.tcl had; the full reroutes never stopped on it. A stop here ends the round.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco promote: $rerouted more nets rerouted on their guides (ECO_REROUTE_ALL)"
}

remove_fillers
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 30 -verbose 1
if {![design_is_routed]} {
  error "layer promotion left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# No cell or clock pin moved, so the engine latency that the source's clock tree stands balanced for
# (4_cts_engine_latency.txt, which the top's next incremental round reads through flow/epd_top/eco_pre.tcl)
# holds for this round as well.
set carried [file join [file dirname $::env(ECO_SOURCE)] 4_cts_engine_latency.txt]
if {[file readable $carried]} {
  file copy -force $carried $::env(RESULTS_DIR)/4_cts_engine_latency.txt
}
