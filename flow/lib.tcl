# Procedures shared by the floorplan, power grid and clock scripts of both levels

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Instances whose master matches a glob pattern, sorted by name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_names {instances} {
  set names {}
  foreach inst $instances {
    lappend names [[$inst getMaster] getName]
  }
  return [lsort -unique $names]
}

# Place one macro or hardened block with its lower left corner at x y (um), then fix it
proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Side of the placed macro (W, E, S or N) that carries its signal pins
proc pin_face {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread_y > $spread_x} {
    set x [lindex $xs 0]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      return W
    }
    return E
  }
  set y [lindex $ys 0]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return S
  }
  return N
}

# Soft blockage of the given depth (um) along the pin face of a macro, so that
# global placement leaves room there for the pin buffers
proc clear_pin_face {inst depth} {
  lassign [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] \
    [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]] x0 y0 x1 y1
  switch [pin_face $inst] {
    W {set region [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    E {set region [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    S {set region [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    N {set region [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
  create_blockage -region $region -soft
}

# Spread pins evenly over a stretch of one die edge, on the tracks of the pin layer.
# side is N, S, E or W; from and to (um) run along the edge.
proc place_pin_row {pins layer side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side in {N S}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $pins]
  if {$count == 0} {
    utl::error FLW 901 "no pins to place on the $side edge"
  }
  if {[llength $usable] < $count} {
    utl::error FLW 902 "[llength $usable] $layer tracks for $count pins on the $side edge"
  }
  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach pin $pins {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    switch $side {
      N {set location [list [microns $track] [microns [$die yMax]]]}
      S {set location [list [microns $track] [microns [$die yMin]]]}
      E {set location [list [microns [$die xMax]] [microns $track]]}
      W {set location [list [microns [$die xMin]] [microns $track]]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Port names matching glob patterns, buses in bit order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Picture of the whole die without the supply nets, for the run records.
# The viewer writes nothing unless given the area to draw, and it drops cells
# from pictures coarser than 0.2 um a pixel.
proc save_layout_image {path} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -resolution 0.2 $path
}

# Clock tree hooks

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins come off the net before the tree is built
# and go onto the nearest register leaf afterwards.
proc detach_sram_clocks {} {
  set ::sram_clock_pins {}
  foreach inst [instances_of fakeram*] {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}

# A leaf qualifies only if buffers alone lead from it back to the clock port:
# a leaf behind a clock gate would stop the SRAM's clock with the gate.
proc ungated_leaf {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc attach_sram_clocks {} {
  set leaves {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {![ungated_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [$iterm getInst]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    utl::error FLW 930 "no ungated clock leaf to take the SRAM clock pins"
  }
  foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {net buffer} $leaves {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect [[ord::get_db_block] findNet $best]
    puts "[[$pin getInst] getName] clock on $best, [format %.1f [expr {$best_distance / 1000.0}]] um from its leaf buffer"
  }
}

# Port budgets follow the clock arrival once the tree exists, so the SDC is
# read again before timing repair. SDC_FILE is gone by then, hence FLOW_SDC_FILE.
proc repair_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}

# The resizer stops with RSZ-0060 once hold buffers reach 20% of the
# instances, which the top's tree needed and more (12,089 in run main 2).
# Both repair stages after the tree therefore allow twice that, and a stage
# that still reaches the cap keeps what it repaired and goes on, so that the
# remaining hold misses reach sign-off with their figures.
proc widen_hold_repair {} {
  if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
      if {[catch {::repair_timing_helper_stock -max_buffer_percent 40 {*}$args} message]} {
        if {![string match *RSZ-0060* $message]} {
          error $message
        }
        utl::warn FLW 940 "hold repair stopped at the buffer cap: $message"
      }
    }
  }
}

# Clock arrivals
# Arrivals are read from the timing graph as sign-off's port budgets read them:
# the clock's own path to a pin, at one corner, latest edge, in ps.
proc clock_pin_arrival {pin_name clock corner} {
  set worst [clock_pin_arrival_or_empty $pin_name $clock $corner]
  if {$worst eq ""} {
    utl::error FLW 951 "no $clock arrival at $pin_name in corner $corner"
  }
  return $worst
}

# As above, empty where the clock does not reach the pin
proc clock_pin_arrival_or_empty {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 950 "no pin $pin_name"
  }
  set worst ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

# Clock pins of the level's own registers on one clock (SRAMs and hardened
# blocks left out), with their arrivals: a dict of pin name to ps.
proc register_clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set master [[ord::get_db] findMaster [$cell name]]
    if {$master ne "NULL" && ([$master isBlock] || [string match fakeram* [$master getName]])} {
      continue
    }
    set name [sta::get_full_name $pin]
    set time [clock_pin_arrival_or_empty $name $clock $corner]
    if {$time eq ""} {
      continue
    }
    dict set found $name $time
  }
  if {[dict size $found] == 0} {
    utl::error FLW 952 "no register on $clock"
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A buffer placed at x y (um) that takes in_net and drives a new clock net;
# returns the new net. Detailed placement legalizes it later.
proc add_clock_buffer {name master_name x y in_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  return $out
}

# Name of the macro or hardened block whose outline holds the point x y (um), or ""
proc macro_at {x y} {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}

# Pins over the slew limit in a slew report of OpenSTA's (report_check_types -max_slew -violators, or
# sign-off's max_slew.rpt): each line of its tables that is over ends in "(VIOLATED)". A line that holds
# that word but does not parse stops the caller; SOURCE names the text in the error.
proc slew_violator_pins {text source} {
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] - pin]} {
      utl::error FLW 973 "unparsed line in $source: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# The instance pin of a name that sign-off or a tool wrote, or NULL. The database keeps the brackets of
# a register's name escaped (u_router.tone_data\[43\]$_DFFE_PP_), so the name is looked up as given,
# without its backslashes, and with the brackets of its instance part escaped.
proc find_iterm {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  set slash [string last / $pin]
  if {$iterm eq "NULL" && $slash > 0} {
    set escaped [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $escaped[string range $pin $slash end]]
  }
  return $iterm
}

# A buffer of MASTER at the middle of a long signal net that OpenSTA's slew check (on the parasitics
# loaded) reads over the limit: between the driver and its farthest load, driving every load. A net
# whose farthest load is nearer than MIN_LENGTH um, or with more than MAX_LOADS loads, is a matter of
# drive or fanout, which the repair handles; nets that a port drives or that reach a clock pin, and
# nets whose middle lies inside a macro or hardened block, where no cell can stand, stay as they are.
# Returns the new instances. The buffer is placed but not legal: the caller runs detailed placement.
proc split_slew_nets {master_name min_length max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 954 "no master $master_name"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach pin [slew_violator_pins $text "report_check_types -max_slew"] {
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        utl::error FLW 955 "slew violator $pin is neither an instance pin nor a port"
      }
      set net [$bterm getNet]
    } else {
      set net [$iterm getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set added {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || $clocked || [$net getSigType] ne "SIGNAL"} {
      puts "split: $name left as it is (a port or a clock pin on it)"
      continue
    }
    lassign [iterm_xy $driver] dx dy
    set far {}
    set length -1
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lappend loads $iterm
      lassign [iterm_xy $iterm] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance > $length} {
        set length $distance
        set far [list $lx $ly]
      }
    }
    if {$length < $min_length || [llength $loads] > $max_loads} {
      puts [format "split: %s left as it is (fanout %d, the farthest load %.1f um from its driver)" $name \
        [llength $loads] $length]
      continue
    }
    set x [expr {($dx + [lindex $far 0]) / 2.0}]
    set y [expr {($dy + [lindex $far 1]) / 2.0}]
    set inside [macro_at $x $y]
    if {$inside ne ""} {
      puts [format "split: %s left as it is (its middle %.1f %.1f is inside %s)" $name $x $y $inside]
      continue
    }
    set index 0
    while {[$block findInst eco_split_$index] ne "NULL" || [$block findNet eco_split_${index}_net] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master eco_split_$index]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco_split_${index}_net]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lappend added $inst
    puts [format "split: %s, fanout %d, the farthest load %.1f um from %s, buffered by %s at %.1f %.1f" $name [llength $loads] \
      $length [[$driver getInst] getName] [$inst getName] $x $y]
  }
  return $added
}

# Location (um) of an instance pin
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# The engine's own insertion delay (ps): the mean clock arrival of its
# registers behind its clk_core pin at the slow corner, written with its views
# by flow/engine_latency.tcl. EPD_ENGINE_LATENCY_PS overrides it for trials on
# views from an unrouted engine, whose clock is ideal.
proc engine_clock_latency {} {
  if {[info exists ::env(EPD_ENGINE_LATENCY_PS)] && $::env(EPD_ENGINE_LATENCY_PS) ne ""} {
    return $::env(EPD_ENGINE_LATENCY_PS)
  }
  set path $::env(EPD_ENGINE_RESULTS)/epd_engine_clock_latency.txt
  if {![file readable $path]} {
    utl::error FLW 954 "$path is missing: write the engine views first"
  }
  set handle [open $path]
  set fields [split [string trim [read $handle]]]
  close $handle
  if {[lindex $fields 0] ne "mean_ps" || ![string is double -strict [lindex $fields 1]]} {
    utl::error FLW 955 "$path does not start with mean_ps and a number"
  }
  return [lindex $fields 1]
}
