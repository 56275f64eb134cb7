# Top ECO edits ahead of repair (ECO_PRE_TCL, sourced by flow/eco.tcl)

# Reset synchronizers beside their pins
# The tree stage puts each first stage beside its pin before the tree is built (cts_pre.tcl); a run
# whose tree was built before that (t6 and its ECOs) has them up to 100 ps of wire away, and the ECO
# moves them. One already within 10 um of its place stays, so that its clock wire does not change.
source $::env(PROJECT_DIR)/flow/epd_top/reset_sync.tcl
set block [ord::get_db_block]
place_reset_synchronizers 10.0
# Clock leaves that stand far from their registers or span far
# A leaf's loads are its registers; a dummy load that the tree builder hung on the net for balance (an
# inverter or buffer whose output drives nothing) stays with the driver and does not count. The clean
# checkout's routed top (run clean main) had a clk_fe leaf BUFx12 74 um west of all its seven registers, whose
# farthest clock pins read 60.3 ps of slew at TT against 60: a leaf driver more than 30 um from its
# nearest register moves, with its dummy loads, to its registers' centre, so that the wire moves ahead
# of the buffer and the registers keep their depth.
# A few of the tree builder's leaf nets reach registers 120 um apart, whose clock pins then see up to
# 176 ps of slew at TT against 60. Such a leaf's farther half moves to a second buffer of the same kind,
# fed from the same net, so that the registers stay at the same depth.
proc eco_dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [$inst findITerm Y]
  return [expr {$out ne "NULL" && [$out getNet] eq "NULL"}]
}
set move_gap 30.0
set split_span 60.0
set moves 0
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set loads {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[eco_dummy_load $iterm]} {
      lappend dummies [$iterm getInst]
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock] || [regexp {^(BUF|INV|ICG|fakeram)} [$load_master getName]]} {
      set leaf 0
      break
    }
    lappend loads [list $iterm {*}[iterm_xy $iterm]]
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  lassign [iterm_xy $driver] dx dy
  set gap [tcl::mathfunc::min {*}[lmap load $loads {
    expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}}]]
  if {$gap > $move_gap} {
    set cx [mean [lmap load $loads {lindex $load 1}]]
    set cy [mean [lmap load $loads {lindex $load 2}]]
    foreach inst [concat [list $source] $dummies] {
      $inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    }
    incr moves
    puts [format "eco: %s driver moved %.0f um to its %d registers at %.1f %.1f" \
      [$net getName] [expr {abs($cx - $dx) + abs($cy - $dy)}] [llength $loads] $cx $cy]
    set dx $cx
    set dy $cy
  }
  set xs [concat [lmap load $loads {lindex $load 1}] $dx]
  set ys [concat [lmap load $loads {lindex $load 2}] $dy]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} {
    continue
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set far $high
  set axis [expr {$width >= $height ? 1 : 2}]
  set driver_position [expr {$axis == 1 ? $dx : $dy}]
  if {abs([mean [lmap load $low {lindex $load $axis}]] - $driver_position) >
      abs([mean [lmap load $high {lindex $load $axis}]] - $driver_position)} {
    set far $low
  }
  set cx [mean [lmap load $far {lindex $load 1}]]
  set cy [mean [lmap load $far {lindex $load 2}]]
  foreach load $far {
    [lindex $load 0] disconnect
  }
  set new_net [add_clock_buffer [$source getName]_split [$master getName] $cx $cy [[$source findITerm A] getNet]]
  foreach load $far {
    [lindex $load 0] connect $new_net
  }
  incr splits
  puts [format "eco: %s split, %d of %d registers to a buffer at %.1f %.1f (span %.0f um)" \
    [$net getName] [llength $far] [llength $loads] $cx $cy [expr {$width + $height}]]
}
puts "eco: $moves clock leaf drivers moved, $splits clock leaves split"

# Engine clock pins padded for the engine views' latency
# The tree balanced each engine pin for the engine latency of the views it was built on (written beside
# the tree stage as 4_cts_engine_latency.txt; EPD_TREE_ENGINE_LATENCY_PS stands in for a run older than
# that file). When the ECO's engine views are earlier, each engine pin gets BUFx4 stages of about 20 ps
# at SS (the tree's padding stage) ahead of it; engine run e3's views are 25.6 ps earlier than engine
# run eco's, on which top run t6 was balanced.
source $::env(PROJECT_DIR)/flow/epd_top/clock_tree.tcl

# Clock gates that drive registers far apart
# The tree stage sizes a gate by the number of registers it drives (::top_clock::gates_to_registers),
# and a gate that split_gates cut off with few registers stays ICGx1. In the thirteenth pass such an
# ICGx1 drove 2 registers 41.7 um apart (on M6), whose clock pins read 72.6 ps at TT against 60, while
# every other ICGx1 spanned under 3 um, ICGx2 gates up to 18.8 um and ICGx4 gates up to 66.7 um passed.
# A gate whose registers span more than gate_span (um, half perimeter with the gate) becomes the tree's
# largest gate, ICGx4.
set gate_span 20.0
set gates_upsized 0
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master] || $master eq $::top_clock::gate_master} {
    continue
  }
  lassign [::top_clock::gate_load_xy $gate] xs ys
  if {[llength $xs] == 0} {
    continue
  }
  lassign [iterm_xy [$gate findITerm GCLK]] gx gy
  lappend xs $gx
  lappend ys $gy
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $gate_span} {
    $gate swapMaster [[ord::get_db] findMaster $::top_clock::gate_master]
    incr gates_upsized
    puts [format "eco: clock gate %s (%s, %d registers over %.1f um) becomes %s" [$gate getName] $master \
      [expr {[llength $xs] - 1}] $span $::top_clock::gate_master]
  }
}
puts "eco: $gates_upsized clock gates upsized for the span of their registers"

set tree_file [file join [file dirname $::env(ECO_SOURCE)] 4_cts_engine_latency.txt]
if {[file readable $tree_file]} {
  set handle [open $tree_file]
  set tree_latency [lindex [split [string trim [read $handle]]] 1]
  close $handle
} elseif {[info exists ::env(EPD_TREE_ENGINE_LATENCY_PS)] && $::env(EPD_TREE_ENGINE_LATENCY_PS) ne ""} {
  set tree_latency $::env(EPD_TREE_ENGINE_LATENCY_PS)
} else {
  utl::error FLW 991 "no engine latency for the tree of $::env(ECO_SOURCE): $tree_file is missing and EPD_TREE_ENGINE_LATENCY_PS is unset"
}
set now_latency [engine_clock_latency]
set pad_stages [expr {int(round(($tree_latency - $now_latency) / 20.0))}]
puts [format "eco: engine latency %.1f ps at the tree, %.1f ps in these views: %d stages an engine pin" \
  $tree_latency $now_latency [expr {max($pad_stages, 0)}]]
if {$pad_stages < 0} {
  puts "eco: the engines are later than the tree allowed for, which padding cannot take back"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "epd_engine"} {
    continue
  }
  for {set stage 0} {$stage < $pad_stages} {incr stage} {
    delay_loads eco_engine_pad_[$inst getName]_$stage BUFx4_ASAP7_75t_L [list [$inst findITerm clk_core]]
  }
}
# The engine pins now stand balanced for these views: a later ECO on this run reads that
set handle [open $::env(RESULTS_DIR)/4_cts_engine_latency.txt w]
puts $handle "mean_ps $now_latency"
close $handle
