# The engine's Liberty view of one corner, run by ORFS's "run" target with that corner in CORNERS.
#
# write_timing_model times the engine without the SDC's derates and from an ideal input edge, and keeps only
# the late clock-to-output arrival. The top then read the engine's port paths up to 10 ps (hold, fast corner)
# and 86 ps (setup, slow corner) better than flat timing. This session writes the model and measures what it
# leaves out, and scripts/view_corrections.py applies that to the model.

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
load_design $stem.odb $stem.sdc

# Extracted parasitics of a routed stage, else placement estimates (CI's placed engine)
proc load_parasitics { stem } {
  if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
    read_spef $::env(RESULTS_DIR)/$stem.spef
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics $stem
if { [string index $stem 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Model as the tool writes it
set model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_model.lib
write_timing_model -scene $corner $model

# Ports timed against the clock's edge at the port
# The model's own arrivals start at an unclocked input and end at the port, so the port delays of the SDC,
# which count from the mean register clock, give way here to zero delays on an ideal edge without uncertainty.
set clock [get_clocks clk_core]
set period [get_property $clock period]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

proc port_slacks { ports } {
  set slacks {}
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# Slack into the inputs over a range of input slews, with derates
# The model's check arcs hold for an ideal input edge. The top drives some inputs over long wires (up to
# 370 ps at the slow corner), which slows the engine's first stage, so each check arc becomes a table
# over the data pin's transition.
set slews {5 10 20 40 80 160 320}
set derated {}
foreach slew $slews {
  set_input_transition $slew $inputs
  dict set derated $slew [port_slacks $inputs]
}
unset_timing_derate
set_input_transition 0 $inputs
set plain [port_slacks $inputs]

# Early arrival at the outputs, without derates
# The model keeps only the late arrival, so the top read hold on the engine's outputs 9 ps better than flat
# timing. The early arc is the model's table moved by the early minus the late arrival at the SDC's load.
set early_shifts {}
foreach port $outputs {
  set shifts {}
  foreach rise_fall {rise fall} {
    set late_slack [get_property $port slack_max_$rise_fall]
    set early_slack [get_property $port slack_min_$rise_fall]
    lappend shifts [expr { $late_slack eq "INF" || $early_slack eq "INF" ? "none" :
      [format %.4f [expr { $early_slack + $late_slack - $period }]] }]
  }
  dict set early_shifts [get_full_name $port] $shifts
}

# Late arrival at the outputs over a range of loads, without derates
# The model derives its load tables from the output driver alone, so the engine's own wire to the port kept
# the delay of the SDC's load, and the top read setup on long output nets up to 8 ps better than flat timing.
# The late arc is timed at every load point instead, a lumped load at the port, which errs late. Its slew is
# the driver's, since the top times the pin as the driver of its whole net.
set drivers {}
foreach port $outputs {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    }
  }
  if { $driver eq "" } {
    puts "engine views: no driver for output [get_full_name $port]"
    exit 1
  }
  dict set drivers [get_full_name $port] $driver
}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set late_tables {}
foreach load $loads {
  set_load $load $outputs
  # A load set after the clocks have been timed is seen only once the parasitics are read again
  load_parasitics $stem
  foreach port $outputs {
    set driver [dict get $drivers [get_full_name $port]]
    set values {}
    foreach rise_fall {rise fall} {
      set late_slack [get_property $port slack_max_$rise_fall]
      if { $late_slack eq "INF" } {
        lappend values none none
        continue
      }
      lappend values [format %.4f [expr { $period - $late_slack }]] [format %.4f [get_property $driver slew_max_$rise_fall]]
    }
    dict lappend late_tables [get_full_name $port] $values
  }
}

# Input capacitance for the early analysis
# The model gives an input its wire and pin loads as one lumped capacitance, which slows the top's driver
# more than the engine's resistive wire does. Early arrivals take the pin loads alone.
set pin_loads {}
foreach port $inputs {
  set capacitance 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    if { [get_property $pin direction] eq "input" } {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set lib_pin [lindex [get_lib_pins */$master/[get_property $pin lib_pin_name]] 0]
      set capacitance [expr { $capacitance + [get_property $lib_pin capacitance] }]
    }
  }
  dict set pin_loads [get_full_name $port] [format %.4f $capacitance]
}

# Slew limit of the corner's standard cells, for the view's input pins
set limit ""
foreach lib [concat $::env([string toupper $corner]_LIB_FILES)] {
  if { ![string match asap7sc7p5t* [file tail $lib]] } {
    continue
  }
  if { [file extension $lib] eq ".gz" } {
    set stream [open $lib rb]
    zlib push gunzip $stream
  } else {
    set stream [open $lib]
  }
  foreach value [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} [read $stream]] {
    if { [string is double -strict $value] && ($limit eq "" || $value < $limit) } {
      set limit $value
    }
  }
  close $stream
}
if { $limit eq "" } {
  puts "engine views: no max_transition in the $corner Liberty files"
  exit 1
}

# Corrections
# input: for a rising and a falling input, setup and hold shift at each slew, plain slack at an ideal edge
# minus derated slack at that slew, then the pin loads. output: for a rising and then a falling output, late arrival and the
# driver's late slew at each load, then the early shift of a rising and a falling output.
set corrections $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_corrections.txt
set stream [open $corrections w]
puts $stream "# $::env(DESIGN_NAME) $corner, clk_core period $period ps"
puts $stream "slews [join $slews ,]"
puts $stream "max_transition $limit"
dict for {port values} $plain {
  set fields {}
  foreach index {0 1 2 3} {
    set shifts {}
    foreach slew $slews {
      set a [lindex $values $index]
      set b [lindex [dict get $derated $slew $port] $index]
      lappend shifts [expr { $a eq "INF" || $b eq "INF" ? "none" : [format %.4f [expr { $a - $b }]] }]
    }
    lappend fields [expr { "none" in $shifts ? "none" : [join $shifts ,] }]
  }
  puts $stream "input $port [join $fields] [dict get $pin_loads $port]"
}
puts $stream "loads [join $loads ,]"
dict for {port tables} $late_tables {
  set fields {}
  foreach index {0 1 2 3} {
    set column [lmap values $tables { lindex $values $index }]
    lappend fields [expr { "none" in $column ? "none" : [join $column ,] }]
  }
  puts $stream "output $port [join $fields] [join [dict get $early_shifts $port]]"
}
close $stream
puts "engine views: model $model, corrections $corrections"

# LEF once, beside the slow view
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
