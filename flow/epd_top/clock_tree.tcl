# The top's clk_core tree (sourced by flow/epd_top/cts_pre.tcl and cts_post.tcl)
#
# The stock builder, given the whole clk_core net, put its root in the middle
# of the north strip 320 ps from the southwest clock pin, buffered the way
# there with SLVT repair buffers, and padded the near branches with chains of
# up to nine delay buffers each, so that the top's registers lay between 514
# and 1,107 ps (runs: top clock tree). Here the tree has three parts:
#
# - a spine of our own: BUFx16f every 150 um along the south strip from the
#   pin, a riser through the middle channel between the engines to a spine
#   along the north strip, and two risers up the east end;
# - taps: the sinks of each region (50 um of a strip, or about 37 x 33 um of
#   the east end) go onto a tap buffer at their centroid, each clock gate
#   has a tap of its own, and each tap hangs on the nearest spine node; the four engine clock pins get a tap each under the
#   pin. The tree builder then clocks each register tap net. Each gated net gets one level of leaf buffers of our own
#   after the tree, so that no register sits more than two cells below its gate;
# - balance: after the tree, each tap's registers are timed at the slow
#   corner, and every tap that is early by more than the tolerance gets
#   buffers at its input until all taps, and each engine's registers (its pin
#   plus its own insertion delay), reach the latest one. Each tap's padding
#   is one chain shared by all its registers.

source $::env(PROJECT_DIR)/flow/lib.tcl

namespace eval ::top_clock {
  variable spine_master BUFx16f_ASAP7_75t_L
  variable riser_master BUFx16f_ASAP7_75t_L
  variable hub_master BUFx24_ASAP7_75t_L
  variable tap_master BUFx12_ASAP7_75t_L
  variable gate_master ICGx4_ASAP7_75t_L
  variable gate_mid_master ICGx2_ASAP7_75t_L
  variable leaf_size 16
  # Gates of more than gate_small_limit registers become gate_mid_master, of more than gate_mid_limit
  # gate_master.
  variable gate_small_limit 4
  variable gate_mid_limit 8
  # Leaf nets of clk_fe wider than leaf_span (um, half perimeter of the loads) are cut in x
  variable leaf_span 50.0
  variable stage_master BUFx4_ASAP7_75t_L
  variable spine_step 150.0
  # Run t1's taps of 800 registers got six H-tree levels from the builder; a quarter of the area takes two off.
  variable strip_bin 50.0
  variable east_bin_x 37.5
  variable east_bin_y 33.0
  variable tolerance 12.0
  variable stage_ps 20.0
  variable corner slow
  # Filled by plan and read by balance, in the same session: spine nodes {x y hub_net chain_net}, taps {name net},
  # engine taps {name pin}. Sourcing the file again keeps them.
  foreach state {nodes taps engine_taps gates} {
    variable $state
    if {![info exists $state]} {
      set $state {}
    }
  }
}

# Row geometry from the placed engines: south strip top, north strip bottom, east end's west edge
proc ::top_clock::geometry {} {
  set engines [instances_of epd_engine]
  set low {}
  set high {}
  set east {}
  set channels {}
  foreach engine $engines {
    set box [$engine getBBox]
    lappend low [microns [$box yMin]]
    lappend high [microns [$box yMax]]
    lappend east [microns [$box xMax]]
    lappend channels [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set channels [lsort -real -index 0 $channels]
  # The middle channel: between the second and third engines
  set middle [expr {([lindex $channels 1 1] + [lindex $channels 2 0]) / 2.0}]
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] [tcl::mathfunc::max {*}$east] $middle]
}

# A spine node drives the next node and a hub beside it, and taps hang on the hub. In run t3 the north spine's nodes
# drove 24 to 27 taps each (56 fF) and took 54 ps a hop; the hub keeps that load off the chain. Nodes are
# {x y hub_net chain_net}.
proc ::top_clock::add_node {name master x y in_net} {
  variable nodes
  variable hub_master
  set net [add_clock_buffer $name $master $x $y $in_net]
  set hub [add_clock_buffer ${name}_hub $hub_master $x [expr {$y + 1.0}] $net]
  lappend nodes [list $x $y $hub $net]
  return $net
}

# A chain of spine nodes from a net, at the given points
proc ::top_clock::chain {prefix master points in_net} {
  set net $in_net
  set index 0
  foreach point $points {
    lassign $point x y
    set net [add_node ${prefix}_$index $master $x $y $net]
    incr index
  }
  return $net
}

proc ::top_clock::nearest_node {x y} {
  variable nodes
  set best ""
  foreach node $nodes {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc ::top_clock::region {x y row_bottom row_top east_x bottom} {
  variable strip_bin
  variable east_bin_x
  variable east_bin_y
  if {$x > $east_x} {
    return "e[expr {int(($x - $east_x) / $east_bin_x)}]_[expr {int(($y - $bottom) / $east_bin_y)}]"
  }
  if {$y < $row_bottom} {
    return "s[expr {int($x / $strip_bin)}]"
  }
  if {$y > $row_top} {
    return "n[expr {int($x / $strip_bin)}]"
  }
  utl::error FLW 970 "clock sink at $x $y lies neither in a strip nor in the east end"
}

# Before the tree: take the engines and SRAMs off clk_core, build the spine and taps, and name the nets
# that the tree builder is to clock.
proc ::top_clock::plan {} {
  variable nodes
  variable taps
  variable engine_taps
  variable gates
  variable spine_master
  variable riser_master
  variable tap_master
  variable spine_step
  set nodes {}
  set taps {}
  set engine_taps {}
  set gates {}

  set block [ord::get_db_block]
  lassign [core_box] left bottom right top
  lassign [geometry] row_bottom row_top east_x channel_x
  set port_net [[$block findBTerm clk_core] getNet]

  # Engine pins come off; they get taps below.
  set engine_pins {}
  foreach engine [instances_of epd_engine] {
    set pin [$engine findITerm clk_core]
    if {[$pin getNet] ne $port_net} {
      utl::error FLW 960 "[$engine getName]/clk_core is not on the clk_core port's net"
    }
    lappend engine_pins $pin
    $pin disconnect
  }
  if {[llength $engine_pins] != 4} {
    utl::error FLW 961 "expected four engine clock pins, found [llength $engine_pins]"
  }

  split_gates $row_bottom $row_top $east_x $bottom
  gates_to_registers

  # Sinks left on the port's net: register clock pins and clock-gate inputs
  set groups {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      utl::error FLW 971 "macro [[$iterm getInst] getName] still on clk_core"
    }
    lassign [iterm_xy $iterm] x y
    if {[string match ICG* [$master getName]]} {
      # Each clock gate has a tap of its own beside it: gates shared a tap in a trial, and the tap's wire
      # to the farthest of twelve gates took 240 ps.
      dict lappend groups "[[$iterm getInst] getName]_gate" [list $iterm $x $y]
    } else {
      dict lappend groups "[region $x $y $row_bottom $row_top $east_x $bottom]_reg" [list $iterm $x $y]
    }
  }

  # Spine along the south strip
  set spine_y [expr {$bottom + 14.0}]
  set points {}
  for {set x [expr {$left + 40.0}]} {$x < $right - 10.0} {set x [expr {$x + $spine_step}]} {
    lappend points [list $x $spine_y]
  }
  chain ctree_south $spine_master $points $port_net

  # Riser through the middle channel and the north spine both ways from it
  lassign [nearest_node $channel_x $spine_y] - - - feed
  set riser [add_node ctree_riser_0 $riser_master $channel_x [expr {$row_bottom - 4.0}] $feed]
  set north_y [expr {$top - 14.0}]
  set landing [add_node ctree_riser_1 $spine_master $channel_x [expr {$row_top + 4.0}] $riser]
  set north_spine_y $north_y
  # The north strip holds the collector's queues and the configuration banks, some 40 clock gates: at
  # 150 um a node drove 22 taps (50 fF, 80 ps a hop), so the north spine has a node every 75 um.
  set north_step [expr {$spine_step / 2.0}]
  set west {}
  for {set x [expr {$channel_x - $north_step}]} {$x > $left + 10.0} {set x [expr {$x - $north_step}]} {
    lappend west [list $x $north_spine_y]
  }
  set east {}
  for {set x [expr {$channel_x + $north_step}]} {$x < $east_x} {set x [expr {$x + $north_step}]} {
    lappend east [list $x $north_spine_y]
  }
  set middle [add_node ctree_north_mid $spine_master $channel_x $north_spine_y $landing]
  chain ctree_north_w $spine_master $west $middle
  chain ctree_north_e $spine_master $east $middle

  # Two risers up the east end
  set column 0
  foreach x [list [expr {$east_x + 45.0}] [expr {$east_x + 160.0}]] {
    lassign [nearest_node $x $spine_y] - - - feed
    set points {}
    for {set y [expr {$row_bottom + 20.0}]} {$y < $top - 5.0} {set y [expr {$y + $spine_step * 0.6}]} {
      lappend points [list $x $y]
    }
    chain ctree_east_$column $spine_master $points $feed
    incr column
  }

  # Taps
  dict for {key sinks} $groups {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    lassign [nearest_node $cx $cy] - - feed
    foreach sink $sinks {
      [lindex $sink 0] disconnect
    }
    # A clock gate hangs on the hub itself, since its padding goes in at its own clock pin: a tap ahead of it
    # cost the latest groups of run t4 about 40 ps.
    if {[string match *_gate $key]} {
      foreach sink $sinks {
        [lindex $sink 0] connect $feed
        lappend gates [[[lindex $sink 0] getInst] getName]
      }
      continue
    }
    set net [add_clock_buffer ctree_tap_$key $tap_master $cx $cy $feed]
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    lappend taps [list ctree_tap_$key $net]
  }

  # Engine taps, under each pin
  foreach pin $engine_pins {
    lassign [iterm_xy $pin] x y
    lassign [nearest_node $x $spine_y] - - feed
    set name ctree_tap_[[$pin getInst] getName]
    set net [add_clock_buffer $name $tap_master $x [expr {$y - 4.0}] $feed]
    $pin connect $net
    lappend engine_taps [list $name $pin]
  }

  # Nets for the tree builder: the register taps and clk_fe
  # Each clock gate hangs on a hub directly, so that it can be padded on its own. The builder put
  # three or four H-tree levels under a gate of 128 registers, which made those registers the latest of run
  # t1 (706 ps), so gated nets get leaf buffers of our own after the tree (buffer_gated_nets).
  set clk_nets {}
  foreach tap $taps {
    if {![string match *_gate [lindex $tap 0]]} {
      lappend clk_nets [[lindex $tap 1] getName]
    }
  }
  lappend clk_nets [[[$block findBTerm clk_fe] getNet] getName]
  puts [format "top clock: %d spine nodes, %d taps, %d engine taps, %d nets for the tree builder" \
    [llength $nodes] [llength $taps] [llength $engine_taps] [llength $clk_nets]]
  return $clk_nets
}

# Each clock gate whose registers lie in several tap regions is cloned, one gate for each region, so that every
# gate stands beside its registers. In run t2 gate _86380_ drove 128 registers from x = 464 to 790 um in the north
# strip, and leaves of its one level of buffers reached registers 200 ps of wire away. A region with fewer than
# min_split registers joins the nearest region that keeps a gate if that one is within join_distance; otherwise
# it keeps a gate of its own, since a clone whose registers lay in both strips stood over the engine row and
# was the latest group of run t4 (716 ps, 12 registers). Clones share the gate's enable and test enable.
proc ::top_clock::split_gates {row_bottom row_top east_x bottom} {
  set block [ord::get_db_block]
  set min_split 4
  set join_distance 40.0
  set clones 0
  set split 0
  foreach gate [instances_of ICG*] {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set regions {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        dict lappend regions [region $x $y $row_bottom $row_top $east_x $bottom] [list $iterm $x $y]
      }
    }
    if {[dict size $regions] < 2} {
      continue
    }

    # Small regions join the nearest region that keeps its own gate
    set centres {}
    dict for {key members} $regions {
      dict set centres $key [list [mean [lmap member $members {lindex $member 1}]] \
        [mean [lmap member $members {lindex $member 2}]] [llength $members]]
    }
    set kept [dict filter $centres script {key centre} {expr {[lindex $centre 2] >= $min_split}}]
    dict for {key centre} $centres {
      if {[dict exists $kept $key]} {
        continue
      }
      lassign $centre cx cy
      set near 0
      dict for {other kept_centre} $kept {
        if {abs([lindex $kept_centre 0] - $cx) + abs([lindex $kept_centre 1] - $cy) <= $join_distance} {
          set near 1
        }
      }
      if {!$near} {
        dict set kept $key $centre
      }
    }
    set clusters {}
    dict for {key members} $regions {
      set target $key
      if {![dict exists $kept $key]} {
        lassign [dict get $centres $key] cx cy
        set best ""
        dict for {other centre} $kept {
          set distance [expr {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        set target $best
      }
      dict lappend clusters $target {*}$members
    }
    if {[dict size $clusters] < 2} {
      continue
    }

    # The largest cluster keeps the gate, each other one gets a clone
    set order [lsort -integer -decreasing -index 1 [lmap {key members} $clusters {list $key [llength $members]}]]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set clock [[$gate findITerm CLK] getNet]
    set index 0
    foreach entry [lrange $order 1 end] {
      set members [dict get $clusters [lindex $entry 0]]
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach {pin net} [list ENA $enable SE $test CLK $clock] {
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      $clone setLocation [ord::microns_to_dbu [mean [lmap member $members {lindex $member 1}]]] \
        [ord::microns_to_dbu [mean [lmap member $members {lindex $member 2}]]]
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
    incr split
  }
  puts "top clock: $split clock gates split by region into $clones clones"
}

# Positions (um) of the pins that a clock gate drives, as {xs ys}: empty lists for a gate without loads
proc ::top_clock::gate_load_xy {gate} {
  set xs {}
  set ys {}
  set out [[$gate findITerm GCLK] getNet]
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

# Each clock gate moves to the centroid of the registers it drives. Placement leaves a gate between its
# enable logic and its registers, and the tree builder then moves it to its registers: in run main, gate
# _85858_ went from the east end (601, 229) to the north strip (302, 249) after its tap had been hung on
# the east end's spine, and its 356 registers were the latest group (938 ps). Moving the gate first puts
# its tap on the right spine node; the enable net is repaired after the tree.
proc ::top_clock::gates_to_registers {} {
  variable gate_master
  variable gate_mid_master
  variable gate_small_limit
  variable gate_mid_limit
  set moved 0
  set upsized 0
  foreach name [list $gate_master $gate_mid_master] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      utl::error FLW 974 "no master $name"
    }
  }
  foreach gate [instances_of ICG*] {
    lassign [gate_load_xy $gate] xs ys
    if {[llength $xs] == 0} {
      continue
    }
    set box [$gate getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    $gate setLocation [expr {[ord::microns_to_dbu [mean $xs]] - $width / 2}] \
      [expr {[ord::microns_to_dbu [mean $ys]] - $height / 2}]
    $gate setPlacementStatus PLACED
    incr moved
    # A gate with more registers than one leaf drives a level of leaf buffers spread over its registers,
    # which an ICGx1 (46 fF) drives slowly. A gate that drives its registers itself is sized by their
    # number: on run t4's routed layout fifteen ICGx1 gates of 9 to 16 registers gave 207 register clock
    # pins a slew of 65 to 169 ps at TT against the 60 ps limit, while none of 8 or fewer went over.
    set count [llength $xs]
    set master [[$gate getMaster] getName]
    if {$count > $gate_mid_limit} {
      set wanted $gate_master
    } elseif {$count > $gate_small_limit} {
      set wanted $gate_mid_master
    } else {
      set wanted $master
    }
    if {$wanted ne $master && [gate_strength $wanted] > [gate_strength $master]} {
      $gate swapMaster [[ord::get_db] findMaster $wanted]
      incr upsized
    }
  }
  puts "top clock: $moved clock gates moved to their registers, $upsized upsized"
}

# Drive strength in an ICG master's name (ICGx4_... is 4)
proc ::top_clock::gate_strength {master} {
  if {![regexp {^ICGx([0-9]+)_} $master - strength]} {
    utl::error FLW 976 "no drive strength in $master"
  }
  return $strength
}

# Register, SRAM and engine clock pins below a net, through buffers, inverters and clock gates
proc ::top_clock::sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[sinks_below_iterm $iterm]
    }
  }
  return $found
}

# After the tree: every gated net with more loads than one leaf gets one level of leaf buffers. The loads are
# cut into columns along x and each column into slices along y, so that a leaf serves a compact cluster of at
# most leaf_size registers. A second run of the tree builder in the session stops in its characterization
# (CTS-0065), so this is done here. Returns the nets' names.
proc ::top_clock::buffer_gated_nets {} {
  variable tap_master
  variable leaf_size
  set block [ord::get_db_block]
  set nets {}
  foreach gate [instances_of ICG*] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    if {[llength $loads] <= $leaf_size} {
      continue
    }
    set name [$net getName]
    lappend nets $name
    set slices [expr {([llength $loads] + $leaf_size - 1) / $leaf_size}]
    set columns [expr {int(ceil(sqrt($slices)))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set loads [lsort -real -index 1 $loads]
    set leaves 0
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lsort -real -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      if {[llength $strip] == 0} {
        continue
      }
      set parts [expr {([llength $strip] + $leaf_size - 1) / $leaf_size}]
      set size [expr {int(ceil([llength $strip] / double($parts)))}]
      for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $strip [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set cx [mean [lmap member $members {lindex $member 1}]]
        set cy [mean [lmap member $members {lindex $member 2}]]
        foreach member $members {
          [lindex $member 0] disconnect
        }
        set leaf [add_clock_buffer ctree_leaf_${name}_$leaves $tap_master $cx $cy $net]
        foreach member $members {
          [lindex $member 0] connect $leaf
        }
        incr leaves
      }
    }
    puts "top clock: $name gets $leaves leaf buffers for [llength $loads] loads"
  }
  return $nets
}

# After the tree: every leaf net below root whose register loads spread over more than leaf_span (half
# perimeter) is cut along x into groups of at most half that span, each behind a buffer of its own at its
# centroid. On run t4 two clk_fe leaves of the tree builder, BUFx12s with 5 and 7 registers spread over 90
# and 120 um, gave 6 register clock pins 69 to 74 ps of slew at TT (limit 60). Returns the count of buffers.
proc ::top_clock::split_wide_leaves {root} {
  variable stage_master
  variable leaf_span
  set added 0
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set out [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend registers [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    if {[llength $registers] < 2 || [span $registers] <= $leaf_span} {
      continue
    }
    set groups {}
    set group {}
    foreach member [lsort -real -index 1 $registers] {
      if {[llength $group] > 0 && [span [concat $group [list $member]]] > $leaf_span / 2.0} {
        lappend groups $group
        set group {}
      }
      lappend group $member
    }
    lappend groups $group
    set name [$net getName]
    set index 0
    foreach group $groups {
      foreach member $group {
        [lindex $member 0] disconnect
      }
      set out [add_clock_buffer ctree_split_${name}_$index $stage_master \
        [mean [lmap member $group {lindex $member 1}]] [mean [lmap member $group {lindex $member 2}]] $net]
      foreach member $group {
        [lindex $member 0] connect $out
      }
      incr index
      incr added
    }
    puts "top clock: $name cut into $index groups for [llength $registers] registers"
  }
  return $added
}

# Half perimeter (um) of the places in a list of {iterm x y}
proc ::top_clock::span {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# After the tree: pad every early group until all reach the latest. A group is a register tap (padded at
# the tap's input), a clock gate (padded at its clock input, since gates under one tap differ in depth) or an
# engine (its pin plus its own insertion delay, padded at its tap). Returns the number of stages added.
proc ::top_clock::balance {engine_latency} {
  variable taps
  variable engine_taps
  variable gates
  variable tolerance
  variable stage_ps
  variable stage_master
  variable corner
  variable skip_engines
  set block [ord::get_db_block]

  # name {register pins} offset {instance pin to pad}
  set groups {}
  foreach tap $taps {
    lassign $tap name net
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pins [clocked_pins [sinks_below [[$inst findITerm GCLK] getNet]]]
        if {[llength $pins] > 0} {
          lappend groups [list [$inst getName] $pins 0.0 [list [$inst getName] CLK]]
        }
      } else {
        lappend registers {*}[clocked_pins [sinks_below_iterm $iterm]]
      }
    }
    if {[llength $registers] > 0} {
      lappend groups [list $name $registers 0.0 [list $name A]]
    }
  }

  foreach name $gates {
    set inst [$block findInst $name]
    set pins [clocked_pins [sinks_below [[$inst findITerm GCLK] getNet]]]
    if {[llength $pins] > 0} {
      lappend groups [list $name $pins 0.0 [list $name CLK]]
    }
  }

  if {!([info exists skip_engines] && $skip_engines)} {
    foreach tap $engine_taps {
      lassign $tap name pin
      lappend groups [list $name [list "[[$pin getInst] getName]/clk_core"] $engine_latency [list $name A]]
    }
  }

  # The target is the latest group of the first round. Each group is padded toward it by whole stages,
  # with the stage delay learnt from the group's own padding, so that no group overshoots by more than
  # half a stage and the target does not creep up.
  set stages 0
  set changed 1
  set first {}
  set added {}
  for {set round 0} {$round < 12 && $changed} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach group $groups {
      lassign $group name pins offset
      set times {}
      foreach pin $pins {
        lappend times [clock_pin_arrival $pin clk_core $corner]
      }
      lappend arrivals [expr {[mean $times] + $offset}]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}$arrivals]
      set first $arrivals
      set added [lrepeat [llength $groups] 0]
      foreach group $groups arrival $arrivals {
        puts [format "top clock group %-44s %5d pins %7.1f ps" [lindex $group 0] [llength [lindex $group 1]] $arrival]
      }
    }
    puts [format "top clock balance round %d: %d groups, means %.1f to %.1f ps, target %.1f ps" \
      $round [llength $groups] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    set changed 0
    set index 0
    foreach group $groups arrival $arrivals start $first count $added {
      set deficit [expr {$target - $arrival}]
      if {$count > 0 && $arrival > $start} {
        # The learnt stage delay is held to at least half the nominal one: in run t4 a group that had moved
        # by less than a picosecond took hundreds of stages in one round and ended 170 ps past the target.
        set stage [expr {max(($arrival - $start) / $count, 0.5 * $stage_ps)}]
        set more [expr {int($deficit / $stage + 0.5)}]
      } else {
        # No stage of its own yet: half the deficit at the nominal stage delay, then learn
        set more [expr {max(1, int(0.5 * $deficit / $stage_ps))}]
      }
      if {$deficit > $tolerance && $more >= 1} {
        lassign [lindex $group 3] inst_name pin_name
        for {set i 0} {$i < $more} {incr i} {
          delay_loads ${inst_name}_pad_$stages $stage_master [list [[$block findInst $inst_name] findITerm $pin_name]]
          incr stages
        }
        lset added $index [expr {$count + $more}]
        set changed 1
      }
      incr index
    }
  }
  if {$changed} {
    utl::warn FLW 973 "top clock groups not balanced after $round rounds"
  }

  # Overshoot: a group past the target by more than the tolerance gives back its last stages. In run t4 two
  # clock gates of the DMRS generators ended 100 ps past the target, and three stages off each brought them to
  # 642 ps (runs: fifth pass).
  set removed 0
  set late $groups
  for {set round 0} {$round < 8 && [llength $late] > 0} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set still {}
    foreach group $late {
      lassign $group name pins offset pad
      set times {}
      foreach pin $pins {
        lappend times [clock_pin_arrival $pin clk_core $corner]
      }
      if {[mean $times] + $offset <= $target + $tolerance} {
        continue
      }
      lassign $pad inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match ${inst_name}_pad_* [$driver getName]]} {
        continue
      }
      set upstream [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upstream
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      lappend still $group
    }
    set late $still
    puts "top clock trim round $round: [llength $late] groups gave back a stage"
  }
  puts "top clock: $stages padding stages, $removed taken back, engine latency $engine_latency ps"
  return $stages
}

# Register and SRAM clock pins among sink pins (inverted dummy loads carry none)
proc ::top_clock::clocked_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[string match */CLK $pin] || [string match */clk $pin] || [string match */clk_core $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Sinks below one load of a net: the load itself, or what a buffer, inverter or gate there drives
proc ::top_clock::sinks_below_iterm {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set next [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
    set next [[$inst findITerm Y] getNet]
  } else {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {$next eq "NULL"} {
    return {}
  }
  return [sinks_below $next]
}

# Puts one buffer ahead of the given loads, at the first load's place
proc delay_loads {name master loads} {
  set net [[lindex $loads 0] getNet]
  lassign [iterm_xy [lindex $loads 0]] x y
  foreach load $loads {
    $load disconnect
  }
  set out [add_clock_buffer $name $master $x $y $net]
  foreach load $loads {
    $load connect $out
  }
  return [[ord::get_db_block] findInst $name]
}
