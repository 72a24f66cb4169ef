# Clock trees, timing repair behind the trees, legal placement
source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_place.odb
read_timing
read_sdc $env(SDC_FUNC)
set_wire_parasitics

set_thread_count [expr {min(8, $env(THREADS))}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top

# Netlist names
# Verilog keeps cells and wires in one name space, and the scan enable tree names each buffer
# and its net alike, so a net that shares an instance's name is renamed.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "CTS: $renamed nets renamed apart from instances"

proc stage_timing {title} {
  set lines [list $title]
  foreach corner $::corners {
    lappend lines [format "  %-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set handle [open $::reports/3_cts_timing_summary.txt a]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
file delete $reports/3_cts_timing_summary.txt

# Port buffers
# Every port but the clocks gets a buffer of its own, so that the outside load and drive meet
# one known cell, and the port keeps its own net. Ports that already stand on a lone buffer keep
# it. Timing repair takes out or bypasses buffers on short paths, so each port buffer and the
# port's net are kept as they are.
proc lone_buffer {net direction} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
}

set port_master [$db findMaster $port_buffer]
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact {core_clk apb_pclk} [$bterm getName]] >= 0} {
    continue
  }
  if {[lone_buffer $net $direction]} {
    $net setDoNotTouch 1
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    continue
  }
  set name "port_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $port_master ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  incr port_count
}
puts "CTS: $port_count port buffers added"
global_connect
detailed_placement

# Clock trees
# The skew bound keeps the builder from trading the tree's balance for slack, which the
# port budgets and the SRAM lead below both rest on.
set tree_start [clock seconds]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none {*}$clock_tree_cells
set_propagated_clock [all_clocks]
puts "CTS: trees built in [expr {[clock seconds] - $tree_start}] s"

# Clocks without a tree
# The builder can leave a clock of ten registers or fewer on its port net, so such a net gets
# one buffer of its own.
foreach clock {core_clk apb_pclk} {
  set net [[$block findBTerm $clock] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root
    puts "CTS: $clock drove $registers registers from its port, root buffer added"
  }
}

# Root buffer at the clock pin
# A layout that names a clock here gets a root buffer in the row under the clock pin, ahead of the
# tree, so that the port's net is a short stub and the long wire to the tree's top is driven by
# the root buffer. The tree below is left as built.
set clock_root_at_pin [expr {[info exists clock_root_at_pin] ? $clock_root_at_pin : ""}]
if {$clock_root_at_pin ne ""} {
  set bterm [$block findBTerm $clock_root_at_pin]
  set port_net [$bterm getNet]
  set tops [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $tops] != 1} {
    error "$clock_root_at_pin: the port drives [llength $tops] cells, not the tree's top alone"
  }
  set name ${clock_root_at_pin}_pin_root
  insert_buffer -net [$port_net getName] -buffer_cell $clock_root_buffer -buffer_name $name
  # The buffer takes the port's net, so it is the one cell that the port now drives.
  set port_net [$bterm getNet]
  set roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set root [lindex $roots 0]
  if {[llength $roots] != 1 || $root eq [lindex $tops 0]} {
    error "$clock_root_at_pin: insert_buffer left the port driving [llength $roots] cells, not the new root buffer"
  }
  set name [$root getName]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set site_dbu [expr {round($site_width * $dbu)}]
  set row_dbu [expr {round($row_height * $dbu)}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  detailed_placement
  lassign [$root getLocation] new_x new_y
  set top_box [[lindex $tops 0] getBBox]
  puts [format "CTS: root buffer %s at (%.1f, %.1f), %.1f um from the %s pin, ahead of %s at (%.1f, %.1f)" \
    $name [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] \
    [expr {(abs($new_x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($new_y - [$pin_box yMin])) / double($dbu)}] \
    $clock_root_at_pin [[lindex $tops 0] getName] [expr {[$top_box xMin] / double($dbu)}] [expr {[$top_box yMin] / double($dbu)}]]
}
estimate_parasitics -placement

# SRAM clock lead
# Each SRAM is clocked ahead of the registers at its pins, which gives the read path and
# input hold the same gain. Where the tree left it level with them, its clock pin moves up
# one level of the tree, onto the net that feeds its own leaf buffer.
proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc pin_registers {macro} {
  set name [$macro getName]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/A_*] {
    if {[string match *CLK [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers [dict create]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      dict set registers $inst 1
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

set lead_report [open $reports/3_cts_sram_clock.txt w]
puts $lead_report [format "%-28s %9s %9s %8s %s" macro "sram (ns)" "regs (ns)" "lead" "clock net"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set registers [pin_registers $macro]
  if {[llength $registers] == 0} {
    error "no registers at the pins of [$macro getName]"
  }
  set clock_pin [$macro findITerm A_CLK]
  for {set step 0} {$step < $sram_lead_steps} {incr step} {
    set sum 0.0
    foreach inst $registers {
      set sum [expr {$sum + [pin_arrival $inst CLK]}]
    }
    set mean [expr {$sum / max(1, [llength $registers])}]
    set lead [expr {$mean - [pin_arrival $macro A_CLK]}]
    if {$lead >= $sram_clock_lead} {
      break
    }
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[net_sinks $parent] >= $clock_cluster_size} {
      puts "CTS: [$macro getName] stays on [$net getName], [$parent getName] is full"
      break
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    # A leaf buffer that served the SRAM alone is left without load.
    if {[net_sinks $net] == 0} {
      set orphan [$driver getInst]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
  }
  puts $lead_report [format "%-28s %9.3f %9.3f %8.3f %s" [$macro getName] [pin_arrival $macro A_CLK] $mean \
    [expr {$mean - [pin_arrival $macro A_CLK]}] [[$clock_pin getNet] getName]]
  set register_mean([$macro getName]) $mean
}

# SRAM lead branches
# A clock pin that moved up shares an upper net with leaf buffers and gets that net's long
# wire. A stronger driver on that net did not bring the pin's slew down, so the pin gets a
# branch of its own instead: a buffer beside the SRAM, fed from the net one level up, which
# keeps the SRAM at the same depth.
if {$sram_lead_branch ne ""} {
  set branch_master [$db findMaster $sram_lead_branch]
  set branched {}
  foreach macro $macros {
    set clock_pin [$macro findITerm A_CLK]
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [net_sinks $net] == 1} {
      continue
    }
    set leaves 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        incr leaves
      }
    }
    if {$leaves == 0} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {[net_sinks $feed] >= $clock_cluster_size} {
      puts "CTS: [$macro getName] keeps [$net getName], [$feed getName] is full"
      continue
    }
    set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $branch_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch
    set pin_box [$clock_pin getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$branch_master getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "CTS: [$macro getName] moved from [$net getName] to a branch of its own on [$feed getName]"
    lappend branched $macro
  }
  puts "CTS: [llength $branched] SRAM lead branches"
  detailed_placement
  estimate_parasitics -placement
  foreach macro $branched {
    set name [$macro getName]
    puts $lead_report [format "%-28s %9.3f %9.3f %8.3f %s" $name [pin_arrival $macro A_CLK] $register_mean($name) \
      [expr {$register_mean($name) - [pin_arrival $macro A_CLK]}] [[[$macro findITerm A_CLK] getNet] getName]]
  }
}
close $lead_report

# Spare leaves for the capped regions
# The later change adds two registers in each capped region on a free-running leaf. Where the
# nearest such leaf is fuller than the spare count allows, its sinks are shared with a copy of
# its buffer on the same input net, which keeps both halves at the same depth.
# Returns the clock port at the root of a leaf, or nothing when a clock gate lies on the way.
proc free_running {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_leaves {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match -nocase *clk* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] > 0 && [llength $sinks] == [net_sinks $net]} {
      lappend leaves [list $net [$driver getInst] $sinks]
    }
  }
  return $leaves
}

proc read_regions {} {
  set regions {}
  set handle [open $::reports/capped_regions.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^#} $line] || [llength $line] != 6} {
      continue
    }
    lassign $line name x0 y0 x1 y1 cap
    if {$cap > 50} {
      lappend regions [list $name $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $regions
}

proc region_distance {inst box} {
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
  set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
  return [expr {$dx + $dy}]
}

# A region's later registers join its spare leaf there, so the leaf's driver must stand inside the
# region. One that the tree builder put outside moves to the nearest place 2 um inside, and the
# legalization below takes it to a free site.
proc into_region {inst box} {
  if {[region_distance $inst $box] == 0.0} {
    return
  }
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set margin 2.0
  set nx [expr {min(max([microns $x], $x0 + $margin), $x1 - $margin)}]
  set ny [expr {min(max([microns $y], $y0 + $margin), $y1 - $margin)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
  $inst setPlacementStatus PLACED
  puts "CTS: [$inst getName] moved into its region, to ([format %.2f $nx], [format %.2f $ny])"
}

set regions [read_regions]
if {[llength $regions] == 0} {
  error "no capped regions in $reports/capped_regions.txt"
}
foreach region $regions {
  set name [lindex $region 0]
  set box [lrange $region 1 4]
  set best {}
  set best_distance 1e9
  foreach leaf [clock_leaves] {
    lassign $leaf net driver sinks
    if {[free_running $net] ne $spare_leaf_clock} {
      continue
    }
    set distance [region_distance $driver $box]
    if {$distance < $best_distance || ($distance == $best_distance && [llength $sinks] < [llength [lindex $best 2]])} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "CTS: no free-running leaf near $name"
    continue
  }
  lassign $best net driver sinks
  set spare_leaf($name) [$net getName]
  if {[llength $sinks] <= $spare_leaf_sinks} {
    into_region $driver $box
    continue
  }
  set parent [[$driver findITerm A] getNet]
  if {[net_sinks $parent] >= $clock_cluster_size} {
    puts "CTS: leaf [$net getName] near $name has [llength $sinks] sinks and its parent is full"
    continue
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_spare"]
  set copy_net [odb::dbNet_create $block "[$net getName]_spare"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set moved [lrange [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $sinks] [expr {[llength $sinks] / 2}] end]
  foreach inst $moved {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $copy_net
  }
  puts "CTS: leaf [$net getName] near $name split, [llength $moved] sinks moved to [$copy_net getName]"
  set spare_leaf($name) [$copy_net getName]
  into_region $copy $box
}
global_connect
detailed_placement
estimate_parasitics -placement

# Clock-path slew
# Routed clock nets came out with up to 1.45 times the slew that the placement estimate gives,
# mostly on upper nets, so each net's driver is sized up until its estimate is within the
# clock-path limit divided by that factor. Gates keep their size.
proc clock_nets {} {
  set nets {}
  set queue {}
  foreach port {core_clk apb_pclk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst] || ([regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

set gate_branch_beside [expr {[info exists clock_gate_branch_beside] ? $clock_gate_branch_beside : 0}]
set gate_buffered {}
set split_nets {}
if {$clock_path_slew_limit > 0} {
  set aim [expr {$clock_path_slew_limit / $clock_slew_routed_factor}]
  for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    set over 0
    foreach net [clock_nets] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [sink_slew $net] <= $aim} {
        continue
      }
      incr over
      set inst [$driver getInst]
      set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
      if {$size < 0 && $gate_branch_beside && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
          && [lsearch -exact $gate_buffered [$net getName]] < 0} {
        # A clock gate has one size. Where its net is over the aim, a small buffer stands beside
        # the gate and drives the wire to the top of the gate's branch, which stays where the
        # tree builder put it.
        lappend gate_buffered [$net getName]
        insert_buffer -net [$net getName] -buffer_cell [lindex $clock_sizes 2] -buffer_name [$inst getName]_out
        set gate_net [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
          error "clock gate [$inst getName]: insert_buffer left it driving [llength $loads] cells"
        }
        set buffer [lindex $loads 0]
        lassign [$inst getLocation] gx gy
        $buffer setLocation [expr {$gx + [[$inst getMaster] getWidth]}] $gy
        $buffer setPlacementStatus PLACED
        puts "CTS: [$buffer getName] added beside the clock gate [$inst getName]"
        incr resized
        continue
      }
      if {$size == [llength $clock_sizes] - 1 && $clock_split_top
          && [lsearch -exact $split_nets [$net getName]] < 0} {
        # The driver is the largest buffer. A second buffer one size smaller, on the same input
        # net and beside it, takes the loads on the side of the farthest load (north or south of
        # the driver), so that each half carries less wire and the two stay at the same depth of
        # the tree. The smaller size keeps the load on the input net, and with it the arrival at
        # the other half, near what it was; the rounds below size it up if its half needs it.
        lappend split_nets [$net getName]
        lassign [$inst getLocation] dx dy
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set far_y $dy
        set far_distance -1
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] lx ly
          set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
          if {$distance > $far_distance} {
            set far_distance $distance
            set far_y $ly
          }
        }
        set moved [lmap iterm $loads {
          lassign [[$iterm getInst] getLocation] lx ly
          expr {(($ly < $dy) == ($far_y < $dy)) ? $iterm : [continue]}
        }]
        if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
          continue
        }
        set input_net [[$inst findITerm A] getNet]
        set half_master [$::db findMaster [lindex $clock_sizes [expr {$size - 1}]]]
        set half [odb::dbInst_create $::block $half_master [$inst getName]_split]
        set half_net [odb::dbNet_create $::block [$net getName]_split]
        $half_net setSigType [$net getSigType]
        [$half findITerm A] connect $input_net
        [$half findITerm X] connect $half_net
        foreach iterm $moved {
          $iterm disconnect
          $iterm connect $half_net
        }
        $half setLocation [expr {$dx + [[$inst getMaster] getWidth]}] $dy
        $half setOrient [$inst getOrient]
        $half setPlacementStatus PLACED
        global_connect
        puts "CTS: [$net getName] split, [$half getName] takes [llength $moved] of its [llength $loads] loads"
        incr resized
        continue
      }
      if {$size < 0 || $size == [llength $clock_sizes] - 1} {
        continue
      }
      replace_cell [$inst getName] [lindex $clock_sizes [expr {$size + 1}]]
      incr resized
    }
    puts "CTS: clock slew round $round, $over nets over [format %.3f $aim] ns, $resized drivers sized up"
    if {$resized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Constraints behind the tree
# Port budgets count from the mean arrival at the registers once the tree exists. Reading the
# constraints again recreates the clocks as ideal, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The SRAM inputs need more hold than the kit's cells at the fast corner, so their clock pins
# carry extra hold uncertainty in this session only. Sign-off reads the plain constraints.
foreach macro $macros {
  set_clock_uncertainty -setup 0.22 [get_pins [$macro getName]/A_CLK]
  set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins [$macro getName]/A_CLK]
}
estimate_parasitics -placement
stage_timing "after the tree, before repair"

# Timing repair
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin_cts

# Setup repair can rebuild logic onto a long wire behind a single-drive cell, which sign-off reads
# far slower than the flow does, so a layout with a wire limit has it enforced once more.
if {$max_wire_length > 0} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
}
stage_timing "after setup repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_timing "after hold repair and legalization"

# Tree reports
report_cts -out_file $reports/3_cts_tree.txt
set skew_report $reports/3_cts_clocks.txt
file delete $skew_report
foreach clock {core_clk apb_pclk} {
  foreach corner $corners {
    tee -append -file $skew_report [list report_clock_skew -clock $clock -corner $corner -digits 3]
    tee -append -file $skew_report [list report_clock_latency -clock $clock -corner $corner -digits 3]
  }
}

# Register arrivals against the mean
set arrival_report [open $reports/3_cts_port_registers.txt w]
puts $arrival_report [format "%-9s %7s %7s %7s %7s %9s" clock sinks mean min max "port max"]
foreach clock {core_clk apb_pclk} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_registers {}
  set data_inputs [get_ports {tx_in_* frame_strobe fwd_obs_* rev_obs_* apb_psel apb_penable apb_pwrite
    apb_paddr* apb_pwdata* scan_in*}]
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend port_registers "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend port_registers "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
  set worst 0.0
  foreach pin $port_registers {
    if {[dict exists $arrivals $pin]} {
      set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
    }
  }
  puts $arrival_report [format "%-9s %7d %7.3f %7.3f %7.3f %9.3f" $clock [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst]
}
close $arrival_report

# Leaves in the capped regions
set leaf_report [open $reports/3_cts_region_leaves.txt w]
puts $leaf_report [format "%-20s %-44s %5s %6s %-9s %s" region leaf sinks inside root "driver distance (um)"]
set leaves [clock_leaves]
foreach region $regions {
  set name [lindex $region 0]
  set box [lrange $region 1 4]
  set rows {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set inside 0
    foreach inst $sinks {
      if {[region_distance $inst $box] == 0.0} {
        incr inside
      }
    }
    set distance [region_distance $driver $box]
    if {$inside > 0 || $distance < 30.0} {
      set root [free_running $net]
      lappend rows [list [$net getName] [llength $sinks] $inside [expr {$root eq "" ? "gated" : $root}] $distance]
    }
  }
  foreach row [lsort -real -index 4 $rows] {
    lassign $row net_name count inside root distance
    puts $leaf_report [format "%-20s %-44s %5d %6d %-9s %.1f" $name $net_name $count $inside $root $distance]
  }
}
puts $leaf_report ""
puts $leaf_report [format "%-20s %-44s %5s %-9s %s" region "spare leaf" sinks root "driver distance (um)"]
foreach region $regions {
  set name [lindex $region 0]
  if {![info exists spare_leaf($name)]} {
    puts $leaf_report [format "%-20s %-44s" $name "none found"]
    continue
  }
  set net [$block findNet $spare_leaf($name)]
  set driver [[net_driver $net] getInst]
  puts $leaf_report [format "%-20s %-44s %5d %-9s %.1f" $name [$net getName] [net_sinks $net] \
    [free_running $net] [region_distance $driver [lrange $region 1 4]]]
}
close $leaf_report

write_db $build/3_cts.odb
