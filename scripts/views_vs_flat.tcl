# Slack of every engine port path of epd_top, timed with the engines' Liberty views or flat (OpenSTA, from the project root)
#   SIDE=views|flat CORNER=SS|FF OUT=file sta -no_splash -exit scripts/views_vs_flat.tcl
# Views: the engine Liberty of ENGINE_VIEWS_DIR, as signoff times the top. Flat: both levels' netlists.
# Each line of OUT gives an engine instance, port, direction and the worst setup and hold slack in ps of the paths
# through it, read on the top's leaf pins next to the port (an output's loads, an input's own pin) in the views
# session and on the engine's own leaf pins next to it (an input's loads inside) in the flat one.

set side [expr { [info exists ::env(SIDE)] ? $::env(SIDE) : "" }]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "" }]
set out_file [expr { [info exists ::env(OUT)] ? $::env(OUT) : "" }]
if { $side ni {views flat} || $corner ni {SS FF} || $out_file eq "" } {
  puts "views_vs_flat: SIDE must be views or flat, CORNER SS or FF, and OUT a file"
  exit 1
}

# Session
# The views' session is flat timing's with the engines' Liberty view of the corner in place of their netlist.
if { $side eq "views" } {
  set views_dir [expr { [info exists ::env(ENGINE_VIEWS_DIR)] ? $::env(ENGINE_VIEWS_DIR) : "" }]
  set ::env(ENGINE_LIBERTY) $views_dir/epd_engine_[dict get {SS slow FF fast} $corner].lib
}
set ::flat_session_only 1
set ::env(MODE) func
source scripts/flat_timing.tcl

# Top ports left out
# Their budgets count from the mean register clock arrival, which differs between the two sessions because
# the flat one counts the engines' registers too (5 ps on scan_in paths at FF). OpenSTA cannot unset a delay
# with a reference pin, so their paths are cut instead.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Leaf pins next to a port
# Views: an output's loads in the top, an input's macro pin. Flat: an output's loads in the top, an input's loads
# inside the engine, so that both sides read exactly the paths through the port.
proc leaf_loads { net inside } {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set name [get_full_name $pin]
    if { ([string first $inside/ $name] == 0) == ($inside ne "") } {
      lappend loads $pin
    }
  }
  return $loads
}

set engines [lsort [lmap cell [get_cells -filter "ref_name == epd_engine" *] { get_full_name $cell }]]
if { [llength $engines] != 4 } {
  puts "views_vs_flat: [llength $engines] epd_engine instances, 4 expected"
  exit 1
}
set stream [open $out_file w]
set count 0
foreach engine $engines {
  foreach hier_pin [get_pins $engine/*] {
    set port [get_name $hier_pin]
    if { $port in {VDD VSS clk_core} } {
      continue
    }
    set direction [get_property $hier_pin direction]
    if { $direction eq "output" } {
      set pins [leaf_loads [get_nets -of_objects $hier_pin] ""]
    } elseif { $side eq "views" } {
      set pins [list $hier_pin]
    } else {
      set pins [leaf_loads [get_nets $engine/$port] $engine]
    }
    set setup INF
    set hold INF
    foreach pin $pins {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if { $slack ne "INF" && ([set $check] eq "INF" || $slack < [set $check]) } {
          set $check $slack
        }
      }
    }
    puts $stream [format "%s %s %s %s %s %d" $engine $port $direction $setup $hold [llength $pins]]
    incr count
  }
}
close $stream
puts "views_vs_flat: $side $corner, $count ports written to $out_file"
