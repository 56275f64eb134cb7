# Timing ECO on a routed level (run by ORFS's "run" target as the first stage of an ECO variant)
#
# Reads ECO_SOURCE (the routed 6_final.odb of the run being fixed) with sign-off's extracted parasitics of
# each corner (ECO_SPEF_DIR/SS.spef and FF.spef), repairs slew, setup and hold on them, re-places only what
# changed, destroys the wiring of every net whose pins changed or moved, routes those nets incrementally,
# refills and writes 6_1_fill.odb and .sdc of this variant, from which ORFS writes the final report, the
# final database and the GDS (do-6_report do-gds).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib.tcl

foreach name {ECO_SOURCE ECO_SDC ECO_SPEF_DIR} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 980 "$name is not set to a readable path"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set_propagated_clock [all_clocks]

# The approved cell list holds in the ECO too: without it the first engine ECO put 197 HB4xp67 hold
# buffers and SLVT scan flops into its netlist.
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
  utl::error FLW 981 "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)

# Row-and-bucket index of the placed standard cells, for the neighbours of changed cells
proc eco_index_cells {} {
  global eco_index eco_row_height eco_bucket
  set block [ord::get_db_block]
  set eco_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set eco_bucket [ord::microns_to_dbu 5.0]
  array unset eco_index
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $eco_row_height} {
      for {set b [expr {[$box xMin] / $eco_bucket}]} {$b <= [$box xMax] / $eco_bucket} {incr b} {
        lappend eco_index($y,$b) $inst
      }
    }
  }
}

# Standard cells in the rows of INST and the rows just above and below it that come within MARGIN dbu
# of it on either side
proc eco_neighbours {inst margin} {
  global eco_index eco_row_height eco_bucket
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set found {}
  for {set y [expr {[$box yMin] - $eco_row_height}]} {$y <= [$box yMax]} {incr y $eco_row_height} {
    for {set b [expr {$x0 / $eco_bucket}]} {$b <= $x1 / $eco_bucket} {incr b} {
      if {![info exists eco_index($y,$b)]} {
        continue
      }
      foreach other $eco_index($y,$b) {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
          dict set found $other 1
        }
      }
    }
  }
  return [dict keys $found]
}

# An instance's state is its master, place, orientation and the net on each pin: the repair's pin
# swaps move nets between pins of cells that stay where they are. In the clean checkout's top round
# eco2 the pins of an OA211 were swapped without either net counting as touched; the router rerouted
# them by itself (lvs passed), but their cell's neighbours were not rerouted with them. Such a cell
# now counts as changed.
proc eco_snapshot {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $found
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

remove_fillers
set before [eco_snapshot]
global_route -start_incremental
if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
  source $::env(ECO_PRE_TCL)
}

# Slew and long nets first: the top reached its first sign-off with 275 pins over the slew limit, on nets
# that no repair had seen on extracted parasitics. A level may hold back weak buffers for this repair
# (ECO_REPAIR_HOLD_BACK, patterns of library cells): the top's ECO of run ct2f put a BUFx2 ahead of a net
# across an engine channel, where no buffer can follow it.
set hold_back {}
if {[info exists ::env(ECO_REPAIR_HOLD_BACK)] && $::env(ECO_REPAIR_HOLD_BACK) ne ""} {
  set hold_back [get_lib_cells $::env(ECO_REPAIR_HOLD_BACK)]
  if {[llength $hold_back] == 0} {
    utl::error FLW 982 "ECO_REPAIR_HOLD_BACK matches no library cell"
  }
  set_dont_use $hold_back
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[llength $hold_back]} {
  unset_dont_use $hold_back
  set_dont_use $::env(DONT_USE_CELLS)
}

# Long nets that the repair leaves over the limit on sign-off's parasitics get a buffer at the middle
# (split_slew_nets, flow/lib.tcl). The repair finds a miss on extracted parasitics but times its own
# buffering on estimated wires (EST-0027), on which a long net on one resistive layer passes: in round
# eco of the thirteenth pass it left u_router.tone_data[43] and [32], 132 and 135 um on M2 (46 ohm/um),
# at 362 and 344 ps against 320, with their driver and wiring as they were.
if {[info exists ::env(ECO_SPLIT_BUFFER)] && $::env(ECO_SPLIT_BUFFER) ne ""} {
  set split [split_slew_nets $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_MIN_LENGTH) \
    $::env(ECO_SPLIT_MAX_LOADS)]
  puts "eco: [llength $split] long nets over the slew limit split"
  # The setup repair's unbuffer move would take them out again on estimated wires.
  foreach inst $split {
    set_dont_touch [$inst getName]
  }
}

set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
# A round may leave moves out of the setup repair (ECO_SETUP_SEQUENCE, the repair's -sequence).
set sequence "unbuffer,sizeup,swap,buffer"
if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
  set sequence $::env(ECO_SETUP_SEQUENCE)
}
repair_timing -setup -setup_margin $margin -sequence $sequence
# A level may give the ECO a hold margin of its own (ECO_HOLD_MARGIN), else the flow's.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin
if {[info exists split]} {
  foreach inst $split {
    unset_dont_touch [$inst getName]
  }
}
detailed_placement
check_placement

# Nets on any instance that is new, resized or moved lose their wiring
set after [eco_snapshot]
set block [ord::get_db_block]
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name inst_state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set own [dict size $touched]

# So do the nets of each unchanged cell that abuts a changed one, in its row or the rows above and
# below. The router stopped with DRT-1231 (a pin without access point) on such neighbours' pins, whose
# wiring it had kept, in top run t6f: first on two flops beside new hold buffers, and, with only the
# cells beside them in the row rerouted, on flops with hold buffers right above or below them.
set neighbours 0
eco_index_cells
foreach inst $changed {
  foreach other [eco_neighbours $inst [ord::microns_to_dbu 0.3]] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr neighbours
      }
    }
  }
}

# A pin that stopped an earlier try of this ECO (ECO_RETRY_PINS, one a line) has its net rerouted too.
set retry_pins {}
if {[info exists ::env(ECO_RETRY_PINS)] && [file readable $::env(ECO_RETRY_PINS)]} {
  set handle [open $::env(ECO_RETRY_PINS)]
  set retry_pins [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
foreach pin $retry_pins {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 985 "no net on pin $pin named in $::env(ECO_RETRY_PINS)"
  }
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
# ECO_REROUTE_ALL=1 reroutes every signal and clock net on its kept global-route guides. A stop on
# DRT-1231 came back on a new pin in each try of the incremental reroute (three in top run t6f, two in
# the clean checkout's top ECO), while the full routes of the same layouts, which find every pin's
# access before any wire stands, never stopped on it; the ECO target turns this on after such a stop.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: every signal and clock net is rerouted (ECO_REROUTE_ALL)"
}
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] instances added, $removed removed;\
  [dict size $touched] nets rerouted ($own on changed cells, $neighbours more on their neighbours,\
  [llength $retry_pins] pins from earlier tries)"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A DRT-1231 stop leaves a half-routed database behind, on which a second route in this session
# diverged (top run t6f: 14,565 violations after its first pass against 2,756). So the pins go to
# ECO_RETRY_PINS and the run stops; the ECO target then starts the whole ECO again from its source,
# which repeats the same edits and reroutes those pins' nets as well.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 30 -verbose 1} message]} {
  if {[string match *DRT-1231* $message] && [info exists ::env(ECO_RETRY_PINS)]} {
    set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    if {![file readable $path]} {
      utl::error FLW 983 "$path is not readable, so the pins of DRT-1231 are unknown"
    }
    set handle [open $path]
    set pins {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin]} {
        lappend pins $pin
      }
    }
    close $handle
    set fresh {}
    foreach pin [lsort -unique $pins] {
      if {$pin ni $retry_pins} {
        lappend fresh $pin
      }
    }
    if {[llength $fresh] == 0} {
      utl::error FLW 984 "DRT-1231 again on pins whose nets were already rerouted"
    }
    set handle [open $::env(ECO_RETRY_PINS) a]
    puts $handle [join $fresh "\n"]
    close $handle
    puts "eco: detailed route stopped on [llength $fresh] pins without access point, written to $::env(ECO_RETRY_PINS)"
    exit 3
  }
  error $message
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
