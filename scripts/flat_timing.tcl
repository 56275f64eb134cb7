# Flat timing of epd_top with its four engines, one mode and corner a session (OpenSTA, from the project root)
#   MODE=func|shift CORNER=SS|FF sta -no_splash -exit scripts/flat_timing.tcl
# Each level's netlist and parasitics are signoff's (build/signoff/LEVEL/layout/final.v and
# parasitics/CORNER.spef) unless FLAT_TOP_DIR or FLAT_ENGINE_DIR names another folder of the same shape.
# ENGINE_LIBERTY names an engine timing view to time the top on instead of the engines' netlist.

set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "SS" }]
set top_dir [expr { [info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/signoff/epd_top" }]
set engine_dir [expr { [info exists ::env(FLAT_ENGINE_DIR)] ? $::env(FLAT_ENGINE_DIR) : "build/signoff/epd_engine" }]
set engine_liberty [expr { [info exists ::env(ENGINE_LIBERTY)] ? $::env(ENGINE_LIBERTY) : "" }]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set work build/checks/flat_timing
if { $mode ni {func shift} || $corner ni {SS FF} } {
  puts "flat_timing: MODE must be func or shift and CORNER SS or FF"
  exit 1
}

# Inputs
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_libs [lmap macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} { string cat $lib_dir/$macro.lib }]
set top_netlist $top_dir/layout/final.v
set engine_netlist $engine_dir/layout/final.v
set top_spef $top_dir/parasitics/$corner.spef
set engine_spef $engine_dir/parasitics/$corner.spef
set sdc constraints/epd_top_$mode.sdc

set engine_files [expr { $engine_liberty eq "" ? [list $engine_netlist $engine_spef] : [list $engine_liberty] }]
set missing {}
foreach file [concat $cell_libs $sram_libs [list $top_netlist $top_spef $sdc] $engine_files] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "flat_timing: missing [join $missing {, }]"
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}

# Clock gates held open by scan_en
# The kit's ICG arc carries a condition that leaves no rising edge when ENA or SE is tied high, so shift would
# lose every register behind a gate. The SEQ views are read from copies without that condition.
file mkdir $work/liberty
set libs {}
foreach lib $cell_libs {
  if { [string match *_SEQ_* $lib] } {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    # Written aside and renamed, since sessions of one corner run side by side
    set lib $work/liberty/[file tail $lib]
    set stream [open $lib.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $lib.[pid] $lib
  }
  lappend libs $lib
}

# Design
suppress_msg 1212
foreach lib [concat $libs $sram_libs] {
  read_liberty $lib
}
if { $engine_liberty eq "" } {
  read_verilog $engine_netlist
} else {
  read_liberty $engine_liberty
}
read_verilog $top_netlist
link_design epd_top

set engines [get_cells -filter "ref_name == epd_engine" *]
if { [llength $engines] != 4 } {
  puts "flat_timing: [llength $engines] epd_engine instances in $top_netlist, 4 expected"
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}

# Parasitics, before and after the SDC
# The SDC asks for clock arrivals, after which a set_load is not seen until the parasitics are read again.
proc read_parasitics { top_spef engine_spef engines } {
  read_spef $top_spef
  if { $engine_spef eq "" } {
    return
  }
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
  }
}
if { $engine_liberty ne "" } {
  set engine_spef ""
}
read_parasitics $top_spef $engine_spef $engines

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics $top_spef $engine_spef $engines

if { [info exists ::flat_session_only] } {
  return
}

# Worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Summary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FLAT %-5s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Slew and capacitance limits across the engines' edges
# Sign-off times the top on the engines' views, so a pin inside an engine driven from the top is seen here only.
report_check_types -max_slew -max_capacitance -violators
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "FLAT $mode $corner  max slew violations $slew_violations  max capacitance violations $capacitance_violations"
if { $setup_wns < 0 || $hold_wns < 0 || $slew_violations > 0 || $capacitance_violations > 0 } {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
