# Write-back rounding ECO on the routed base layout
source [file join [file dirname [info script]] settings.tcl]

set base $env(ECO_BASE)
read_timing
read_db $base/6_final.odb
set_wire_parasitics

# Base timing, on the base layout's own extraction, to choose where the new logic taps in
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $base/4_route.spef
set_thread_count [expr {min(8, $env(THREADS))}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Start state
# Every instance's place and master are kept, so that the cells added, removed, resized and moved
# are counted against the base layout at the end.
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL names
# The layout escapes the brackets of bus bits and adds the flop kind after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the base layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Added logic
# The netlist holds plain cells, one pin connection to a line, and no assignments.
set handle [open $env(ECO_NETLIST)]
set netlist [read $handle]
close $handle
set delta_cells {}
foreach {-> master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set connections {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend delta_cells [list $master $name $connections]
}
if {[regexp {\n\s*assign\s} $netlist]} {
  error "the ECO netlist has assignments, which the ECO does not carry over"
}
puts "ECO: [llength $delta_cells] cells in $env(ECO_NETLIST)"

proc cell_output {cell} {
  set master [$::db findMaster [lindex $cell 0]]
  foreach {pin net} [lindex $cell 2] {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      return $net
    }
  }
  return ""
}

proc port_input {net} {
  return [expr {[lsearch -exact $::delta_inputs [regsub {\[\d+\]$} $net {}]] >= 0}]
}

set delta_inputs {}
foreach {-> name} [regexp -all -inline {\n\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
  lappend delta_inputs $name
}

# Fan-in cone of a net inside the added logic, up to its inputs and registers
proc cone {net} {
  set drivers [dict create]
  foreach cell $::delta_cells {
    dict set drivers [cell_output $cell] $cell
  }
  set cells {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[port_input $net] || ![dict exists $drivers $net]} {
      continue
    }
    set cell [dict get $drivers $net]
    if {[lsearch -exact $cells $cell] >= 0 || [regexp {^sg13g2_df} [lindex $cell 0]]} {
      continue
    }
    lappend cells $cell
    foreach {pin input} [lindex $cell 2] {
      if {$input ne $net} {
        lappend front $input
      }
    }
  }
  return $cells
}

# Drivers of the rounded bits
# Each rounded bit feeds a multiplexer in each of the four banks' write-data groups, which
# span 650 um of the grid channel, so it gets a buffer of its own among them.
foreach part {re im} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend delta_cells [list sg13g2_buf_4 round_buffer_${part}_$bit [list A "round_$part\[$bit\]" X "round_${part}_drive\[$bit\]"]]
  }
}

# Clock leaves
# Each new register joins the free-running core_clk leaf with the fewest sinks whose buffer lies
# in its region. The clock tree stage leaves such a leaf of four sinks in both regions.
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

set regions [dict create]
set handle [open $base/reports/capped_regions.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^#} $line] && [llength $line] == 6} {
    lassign $line name x0 y0 x1 y1
    dict set regions $name [list $x0 $y0 $x1 $y1]
  }
}
close $handle
foreach name {write-back_stage register_file} {
  if {![dict exists $regions $name]} {
    error "region $name is not in $base/reports/capped_regions.txt"
  }
}

proc inside {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  set x [microns $x]
  set y [microns $y]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spare_leaf {region} {
  set box [dict get $::regions $region]
  set best ""
  set best_sinks 8
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match -nocase *clk* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![inside [$driver getInst] $box] || [free_running $net] ne "core_clk"} {
      continue
    }
    set sinks 0
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {![[[$iterm getInst] getMaster] isSequential]} {
          set registers_only 0
        }
      }
    }
    if {$registers_only && $sinks > 0 && $sinks < $best_sinks} {
      set best $net
      set best_sinks $sinks
    }
  }
  if {$best eq ""} {
    error "no free-running core_clk leaf with room in region $region"
  }
  puts "ECO: region $region, leaf [$best getName] with $best_sinks sinks"
  return $best
}

set blend_leaf [spare_leaf write-back_stage]
set regs_leaf [spare_leaf register_file]

# Port map
# Inputs are nets of the base layout. An output either takes over the loads of a base net or
# drives a register's D pin in place of the net that drove it.
set stage_valid [register {u_grid.u_blend.stage_valid[2]}]
set status_flop [register {u_regs.status_q[6]}]

# Reset of a new register
# It takes the branch of the core's reset tree nearest to its leaf that has room under the
# fanout limit, found among the reset nets of the registers that share the root of the
# neighbouring register's reset.
proc reset_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc reset_branch {reference leaf} {
  set root [reset_root [pin_net $reference RESET_B]]
  lassign [[[net_driver $leaf] getInst] getLocation] lx ly
  set best ""
  set best_distance 1e30
  set seen [dict create]
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[net_loads $net] >= 8 || [reset_root $net] ne $root} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no branch of [$reference getName]'s reset tree has room for another register"
  }
  return $best
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set inputs [dict create \
  blend_clk $blend_leaf \
  blend_rst_n [reset_branch $stage_valid $blend_leaf] \
  regs_clk $regs_leaf \
  regs_rst_n [reset_branch $status_flop $regs_leaf] \
  write_valid [pin_net $stage_valid Q] \
  status_sat_hold [pin_net $status_flop D]]
for {set bit 0} {$bit < 35} {incr bit} {
  dict set inputs "full_re\[$bit\]" [pin_net [register "u_grid.u_blend.full_re\[$bit\]"] Q]
  dict set inputs "full_im\[$bit\]" [pin_net [register "u_grid.u_blend.full_im\[$bit\]"] Q]
}

# Nets that change, for rerouting
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set_routing_layers -signal $signal_bottom-$signal_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New nets
# Outputs and the added registers' outputs keep their netlist names. The registers take the names
# that the patched RTL gives them, so the comparison with it pairs them.
set register_names {sat_q u_grid.u_blend.sat_q wb_sat_q u_regs.wb_sat_q}
set nets [dict create]
proc delta_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::nets $name]} {
    if {[dict exists $::register_names $name]} {
      set layout_name [dict get $::register_names $name]
    } else {
      set layout_name "eco_wb_round_[regsub -all {[^A-Za-z0-9]+} $name _]"
    }
    dict set ::nets $name [odb::dbNet_create $::block $layout_name]
  }
  return [dict get $::nets $name]
}

# New cells
# Plain flops become their scan twins, as in the base layout.
set added {}
set new_flops [dict create]
foreach cell $delta_cells {
  lassign $cell master_name name connections
  if {[regexp {^sg13g2_df} $master_name]} {
    set master_name [regsub {^sg13g2_} $master_name sg13g2_s]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set output ""
  foreach {pin net} $connections {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output $net
    }
  }
  if {[dict exists $register_names $output]} {
    set inst_name "[dict get $register_names $output]\$_DFF_PP0_"
    dict set new_flops $output $inst_name
  } else {
    set inst_name "eco_wb_round[regsub -all {[^A-Za-z0-9]+} $name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    set layout_net [delta_net $net]
    [$inst findITerm $pin] connect $layout_net
    touch $layout_net
  }
  lappend added $inst
}
if {[dict size $new_flops] != 2} {
  error "expected the two registers sat_q and wb_sat_q in the ECO netlist, found [dict keys $new_flops]"
}

# Loads that move to the rounded value
# Each full[30:15] bit fed the write-data multiplexers and a scan input. The multiplexers move to
# the rounded bit, and the scan chain and the new logic stay on the register. Where repair put a
# buffer in front of both, the buffer stays for the scan input and its other loads move.
proc reaches_scan {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth < 4 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_scan [$out getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc move_loads {source target} {
  set moved 0
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $::added $inst] >= 0 || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}] 0]
    if {$output ne "" && $output ne "NULL" && [reaches_scan $output 0]} {
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        error "[$inst getName] ($master) on [$source getName] feeds both a scan input and the write data"
      }
      touch $output
      incr moved [move_loads $output $target]
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  return $moved
}

set moved_loads 0
foreach part {re im} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set source [dict get $inputs "full_$part\[[expr {$bit + 15}]\]"]
    set target [delta_net "round_${part}_drive\[$bit\]"]
    incr moved_loads [move_loads $source $target]
    if {[llength [$target getITerms]] < 2} {
      error "round_${part}_drive\[$bit\] drives nothing"
    }
    touch $source
  }
}
puts "ECO: $moved_loads multiplexer inputs moved to the rounded value"

# D pins that take the new next state
foreach {output flop} [list status_sat_next $status_flop] {
  set iterm [$flop findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [delta_net $output]
}

# Revision 0x0002
# CONFIG's revision bits come from tie cells, one per bit. Bits 0 and 1 trade their readers,
# so the base's tie-high now feeds bit 1 and its tie-low bit 0, and no cell is added.
proc revision_tie {bit} {
  set inst [$::block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].g_tie.u_tie"]
  if {$inst eq "NULL"} {
    set inst [$::block findInst "u_regs.u_revision.g_bit\[$bit\].g_tie.u_tie"]
  }
  if {$inst eq "NULL"} {
    error "revision tie cell of bit $bit is not in the base layout"
  }
  return $inst
}

proc tie_readers {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      return [list $net [lmap reader [$net getITerms] {expr {[$reader isInputSignal] ? $reader : [continue]}}]]
    }
  }
  error "[$inst getName] drives nothing"
}

lassign [tie_readers [revision_tie 0]] bit0_net bit0_readers
lassign [tie_readers [revision_tie 1]] bit1_net bit1_readers
if {[[[revision_tie 0] getMaster] getName] ne "sg13g2_tiehi" || [[[revision_tie 1] getMaster] getName] ne "sg13g2_tielo"} {
  error "the base revision's bits 0 and 1 are not 1 and 0"
}
foreach reader $bit0_readers {
  $reader disconnect
  $reader connect $bit1_net
}
foreach reader $bit1_readers {
  $reader disconnect
  $reader connect $bit0_net
}
touch $bit0_net
touch $bit1_net
puts "ECO: revision bits 0 and 1 swapped their tie cells ([llength $bit0_readers] and [llength $bit1_readers] readers)"

# Groups
# The rounding and the saturation event stay in the write-back region, the flag beside the
# register file. Cells joined by nets of their own belong together.
set group_of [dict create]
set changed 1
foreach cell $delta_cells {
  lassign $cell master name connections
  foreach {pin net} $connections {
    if {[regexp {^(full_re|full_im)\[|^write_valid$} $net]} {
      dict set group_of $name write-back_stage
    }
  }
}
while {$changed} {
  set changed 0
  foreach cell $delta_cells {
    lassign $cell master name connections
    if {[dict exists $group_of $name]} {
      continue
    }
    foreach other $delta_cells {
      set other_name [lindex $other 1]
      if {![dict exists $group_of $other_name]} {
        continue
      }
      foreach {pin net} $connections {
        if {$net ne "sat_q" && ![dict exists $inputs $net] && [lsearch -exact [lindex $other 2] $net] >= 0} {
          dict set group_of $name [dict get $group_of $other_name]
          set changed 1
        }
      }
    }
  }
}
foreach cell $delta_cells {
  if {![dict exists $group_of [lindex $cell 1]]} {
    dict set group_of [lindex $cell 1] register_file
  }
}

# Targets
# A cell aims at the mean of the base cells on its nets, leaving out clocks and resets, and a
# cell with none of those at the mean of its new neighbours. A register aims at its leaf buffer.
set target [dict create]
set cell_inst [dict create]
foreach cell $delta_cells inst $added {
  dict set cell_inst [lindex $cell 1] $inst
}
foreach cell $delta_cells {
  lassign $cell master name connections
  set inst [dict get $cell_inst $name]
  set points {}
  foreach {pin net} $connections {
    if {$pin in {CLK RESET_B}} {
      set leaf [[$inst findITerm CLK] getNet]
      lassign [[[net_driver $leaf] getInst] getLocation] x y
      set points [list [list $x $y]]
      break
    }
    set layout_net [delta_net $net]
    if {[llength [$layout_net getITerms]] > 24} {
      continue
    }
    foreach iterm [$layout_net getITerms] {
      if {[lsearch -exact $added [$iterm getInst]] < 0} {
        lappend points [[$iterm getInst] getLocation]
      }
    }
  }
  if {[llength $points] > 0} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set target $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
# Cells that feed only one base register's D pin sit beside that register
foreach {output flop} [list status_sat_next $status_flop] {
  foreach cell [cone $output] {
    dict set target [lindex $cell 1] [$flop getLocation]
  }
}

for {set round 0} {$round < 8} {incr round} {
  foreach cell $delta_cells {
    lassign $cell master name connections
    if {[dict exists $target $name]} {
      continue
    }
    set points {}
    foreach other $delta_cells {
      if {[dict exists $target [lindex $other 1]]} {
        foreach {pin net} $connections {
          if {[lsearch -exact [lindex $other 2] $net] >= 0} {
            lappend points [dict get $target [lindex $other 1]]
            break
          }
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set target $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}

# Placement into the fill
# New cells take the place of filler cells only, as close to their targets as the fill allows,
# and nothing else moves. The first filler of the
# window shrinks to what is left over where a single filler covers it, so that most cells need
# no new filler at all.
set filler_width [dict create]
foreach name $fill_cells {
  dict set filler_width [expr {[[$db findMaster $name] getWidth] / $site_dbu}] $name
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {[[$inst getMaster] getWidth] / $site_dbu}] $inst]
  }
}
foreach y [dict keys $rows] {
  dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
}

set resized {}
set added_fill {}
set removed_fill {}
proc place_in_fill {inst target box} {
  global rows site_dbu filler_width dbu resized added_fill removed_fill block db
  set width [expr {[[$inst getMaster] getWidth] / $site_dbu}]
  lassign $target tx ty
  lassign $box x0 y0 x1 y1
  set best ""
  set best_cost 1e30
  foreach y [dict keys $rows] {
    if {$y < $y0 * $dbu || $y > $y1 * $dbu} {
      continue
    }
    set fillers [dict get $rows $y]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] start
      if {$start < $x0 * $dbu || $start > $x1 * $dbu} {
        continue
      }
      set total 0
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fillers $last] x filler_sites
        if {$x != $end} {
          break
        }
        incr total $filler_sites
        set end [expr {$x + $filler_sites * $site_dbu}]
        if {$total >= $width} {
          break
        }
      }
      if {$total < $width || $last >= $count || $end > $x1 * $dbu} {
        continue
      }
      set left [expr {$total - $width}]
      set extra [expr {$left == 0 || [dict exists $filler_width $left] ? 0 : 1}]
      if {$extra && ![dict exists $filler_width [expr {$left - [largest_filler $left]}]]} {
        continue
      }
      set cell_x [expr {$start + $left * $site_dbu}]
      set cost [expr {abs($cell_x - $tx) + abs($y - $ty) + $extra * 30 * $dbu}]
      if {$cost < $best_cost} {
        set best [list $y $first $last $left $cell_x]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best y first last left cell_x
  set fillers [dict get $rows $y]
  lassign [lindex $fillers $first] start filler_sites first_filler
  set orient [$first_filler getOrient]
  set keep {}
  for {set index $first} {$index <= $last} {incr index} {
    set filler [lindex [lindex $fillers $index] 2]
    if {$index == $first && $left > 0} {
      continue
    }
    lappend removed_fill [$filler getName]
    odb::dbInst_destroy $filler
  }
  if {$left > 0} {
    set size [largest_filler $left]
    $first_filler swapMaster [$db findMaster [dict get $filler_width $size]]
    lappend resized [$first_filler getName]
    lappend keep [list $start $size $first_filler]
    if {$left > $size} {
      set rest [expr {$left - $size}]
      set filler [odb::dbInst_create $block [$db findMaster [dict get $filler_width $rest]] \
        "eco_wb_round_fill_[llength $added_fill]"]
      $filler setOrient $orient
      $filler setLocation [expr {$start + $size * $site_dbu}] $y
      $filler setPlacementStatus PLACED
      lappend added_fill $filler
      lappend keep [list [expr {$start + $size * $site_dbu}] $rest $filler]
    }
  }
  $inst setOrient $orient
  $inst setLocation $cell_x $y
  $inst setPlacementStatus PLACED
  dict set rows $y [concat [lrange $fillers 0 [expr {$first - 1}]] $keep [lrange $fillers [expr {$last + 1}] end]]
  return 1
}

proc largest_filler {sites} {
  foreach size {8 4 2 1} {
    if {$size <= $sites} {
      return $size
    }
  }
  return 0
}

set order [lsort -command {apply {{a b} {
  expr {[dict get $::group_of $a] eq [dict get $::group_of $b] ? [string compare $a $b] : [string compare [dict get $::group_of $a] [dict get $::group_of $b]]}
}}} [dict keys $cell_inst]]
foreach name $order {
  set inst [dict get $cell_inst $name]
  lassign [dict get $target $name] tx ty
  set tx [microns $tx]
  set ty [microns $ty]
  for {set reach 20.0} {$reach <= 160.0} {set reach [expr {$reach * 2}]} {
    if {[place_in_fill $inst [dict get $target $name] \
        [list [expr {$tx - $reach}] [expr {$ty - $reach}] [expr {$tx + $reach}] [expr {$ty + $reach}]]]} {
      break
    }
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "no room in the fill for [$inst getName] ([[$inst getMaster] getName]) within 160 um of its target"
  }
  lassign [$inst getLocation] x y
  set shift [microns [expr {abs($x - [lindex [dict get $target $name] 0]) + abs($y - [lindex [dict get $target $name] 1])}]]
  lappend shifts $shift
  set region [dict get $group_of $name]
  if {![inside $inst [dict get $regions $region]]} {
    lappend outside [list [$inst getName] $region]
  }
}
global_connect
check_placement -verbose
set outside_count [llength [lsort -unique -index 0 [concat {} [expr {[info exists outside] ? $outside : {}}]]]]
puts [format "ECO: cells placed %.1f um from their targets on average, %.1f um at most" \
  [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}] [tcl::mathfunc::max {*}$shifts]]
set handle [open $reports/eco_boxes.txt w]
puts $handle "# Boxes around the ECO's new cells, by group, written by flow/eco_wb_round.tcl"
puts $handle "# name  x0 y0 x1 y1 (um)"
foreach group {write-back_stage register_file} {
  set xs {}
  set ys {}
  dict for {name inst} $cell_inst {
    if {[dict get $group_of $name] eq $group} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  puts $handle [format "eco_%s  %.2f %.2f %.2f %.2f" [string map {- _} $group] \
    [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
    [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]]
}
close $handle
puts "ECO: $outside_count new cells lie outside their capped region, beside the registers they feed"
puts "ECO: [llength $added] cells placed into the fill, [llength $resized] fillers resized,\
  [llength $added_fill] fillers added, [llength $removed_fill] fillers removed"

# Scan
# Each new register goes into the chain of the nearest core_clk scan flop whose Q drives the next
# scan input directly, right after it, and takes that flop's scan enable.
proc next_in_chain {flop} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return NULL
}

foreach {output inst_name} [dict get $new_flops] {
  set flop [$block findInst $inst_name]
  lassign [$flop getLocation] fx fy
  set nearest ""
  set nearest_distance 1e30
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      continue
    }
    if {[free_running [pin_net $inst CLK]] ne "core_clk" && [lsearch -exact [list $blend_leaf $regs_leaf] [pin_net $inst CLK]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $nearest_distance && [next_in_chain $inst] ne "NULL"} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set following [next_in_chain $nearest]
  set chain_net [$following getNet]
  $following disconnect
  [$flop findITerm SCD] connect $chain_net
  $following connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [pin_net $nearest SCE]
  touch $chain_net
  touch [pin_net $nearest SCE]
  dict set scan_inserted $inst_name [list [$nearest getName] [[$following getInst] getName]]
  puts "ECO: $inst_name joins the scan chain after [$nearest getName]"
}

# Routing
# Only the nets whose pins changed lose their wires. The rest of the routing stays as it is, and
# the router reconnects the changed nets around it.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "detailed route printed no violation count"
}
set violations [lindex $counts end]
puts "ECO: $rerouted nets rerouted, $violations router violations"
tee -file $reports/eco_antenna.txt {check_antennas}
set handle [open $reports/eco_antenna.txt]
if {![regexp {Found (\d+) net violations} [read $handle] -> antennas]} {
  error "check_antennas printed no count"
}
close $handle

# Cells against the base
set counts [dict create added 0 removed 0 resized 0 moved 0]
set listing {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set now $name 1
  if {![dict exists $start_state $name]} {
    dict incr counts added
    lappend listing [list added $name [lindex $state 0]]
    continue
  }
  set before [dict get $start_state $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    dict incr counts resized
    lappend listing [list resized $name "[lindex $before 0] to [lindex $state 0]"]
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    dict incr counts moved
    lappend listing [list moved $name [lindex $state 0]]
  }
}
foreach name [dict keys $start_state] {
  if {![dict exists $now $name]} {
    dict incr counts removed
    lappend listing [list removed $name [lindex [dict get $start_state $name] 0]]
  }
}
set handle [open $reports/eco_cells.txt w]
puts $handle [format "cells added %d, removed %d, resized %d, moved %d; added plus moved %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [expr {[dict get $counts added] + [dict get $counts moved]}]]
foreach entry [lsort -index 0 $listing] {
  puts $handle [format "%-8s %-48s %s" {*}$entry]
}
close $handle
puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"

# Scan chains after the change
set handle [open $base/reports/scan_chains.txt]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
# Repair can put buffers and inverter pairs between a flop and the next scan input, so the
# trace looks through them.
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    set found [scan_successor $net]
    if {$found eq ""} {
      break
    }
    lappend flops $found
    set net [[$found findITerm Q] getNet]
  }
  set wire 0.0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [[lindex $flops [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $flops $index] getLocation] x1 y1
    set wire [expr {$wire + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  }
  lappend chains [list $chain [lindex [lindex $chain_lines [expr {$chain + 1}]] 1] [llength $flops] \
    [expr {round($wire)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set handle [open $reports/scan_chains.txt w]
puts $handle [lindex $chain_lines 0]
foreach chain $chains {
  puts $handle [format "%-6s %-10s %6d %10d  %-40s %s" {*}$chain]
}
close $handle
set total 0
foreach chain $chains {
  incr total [lindex $chain 2]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "the chains hold $total flops, the layout has $scan_flops scan flops"
}

# Timing on extracted wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::rcx_rules]
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set handle [open $reports/eco_timing_summary.txt w]
foreach corner $corners {
  puts $handle [format "%-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_wb_round*]] \
  -group_path_count 5 -sort_by_slack > $reports/eco_timing.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells eco_wb_round*]] \
  -group_path_count 5 -sort_by_slack >> $reports/eco_timing.txt
file copy -force $base/reports/capped_regions.txt $reports/capped_regions.txt

if {[dict get $counts added] + [dict get $counts moved] > 250} {
  error "the ECO added and moved [expr {[dict get $counts added] + [dict get $counts moved]}] cells, more than 250"
}
if {$violations > 0} {
  error "the ECO's routing left $violations violations (listed in $reports/eco_drc.rpt)"
}
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after the ECO (listed in $reports/eco_antenna.txt)"
}
