# Utilization and die aspect at the floorplan, read from its DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

# Specification targets
# The outline was fixed at RTL freeze from the netlist's 52% starting utilization. The spare
# cells were added after the freeze, so they are counted apart.
set frozen_die {1185.60 1778.70}
set utilization_target 52.0
set utilization_tolerance 0.5
# A speed grade takes the frozen die with a netlist of its own, which may fill it a little more.
if {[info exists env(OUTLINE_UTILIZATION_TOLERANCE)]} {
  set utilization_tolerance $env(OUTLINE_UTILIZATION_TOLERANCE)
}
# A derivative with an outline of its own gives its die and utilization, as its plan derives them.
if {[info exists env(OUTLINE_TARGETS)]} {
  if {[llength $env(OUTLINE_TARGETS)] != 3} {
    puts "FAIL: OUTLINE_TARGETS '$env(OUTLINE_TARGETS)' is not die width, die height and utilization"
    exit 1
  }
  lassign $env(OUTLINE_TARGETS) die_width_target die_height_target utilization_target
  set frozen_die [list $die_width_target $die_height_target]
}
set aspect_target 1.5
set aspect_tolerance 0.005

set def_file $env(OUTLINE_DEF)
if {![file readable $def_file]} {
  puts "FAIL: no floorplan DEF at $def_file"
  exit 1
}
read_physical
if {[catch {read_def $def_file} message]} {
  puts "FAIL: cannot read $def_file: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  puts "FAIL: $def_file has no rows, so no core area"
  exit 1
}

proc square_microns {width height} {
  return [expr {double($width) * double($height) / ($::dbu * $::dbu)}]
}

# Cell and macro areas
# Cells are counted as the floorplan holds them, with the scan flops that replaced the
# synthesized ones. Fill and other physical-only cells are left out.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_microns [$master getWidth] [$master getHeight]]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  puts "FAIL: $def_file holds no standard cells"
  exit 1
}
set core_area [square_microns [$core dx] [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_height / $die_width}]

puts "Floorplan DEF $def_file"
puts [format "die %.2f x %.2f um (west-east edges %.2f um), aspect %.4f" $die_width $die_height $die_height $aspect]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "%d cells %.0f um2, %d macros %.0f um2, utilization %.2f%%" $cells $cell_area $macros $macro_area $utilization]
puts [format "%d spare cells %.0f um2, utilization with them %.2f%%" $spares $spare_area \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]

set failed 0
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  puts [format "FAIL: utilization %.2f%%, the target is %.1f%% within %.1f points" \
    $utilization $utilization_target $utilization_tolerance]
  set failed 1
}
if {abs($die_width - [lindex $frozen_die 0]) > 0.005 || abs($die_height - [lindex $frozen_die 1]) > 0.005} {
  puts [format "FAIL: die %.2f x %.2f um, the frozen outline is %.2f x %.2f um" $die_width $die_height {*}$frozen_die]
  set failed 1
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  puts [format "FAIL: die aspect (height over width) %.4f, the target is 3:2 with the long edges west and east" $aspect]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: frozen outline, utilization and die aspect"
