# Multicycle paths of the capture memories' reads, endpoint by endpoint
source [file join [file dirname [info script]] .. flow settings.tcl]

set memory_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set read_register read_q
set read_widths {u_mem_drive 32 u_mem_fwd 24 u_mem_rev 24}
set memory_count [dict size $read_widths]
set expected_total [tcl::mathop::+ {*}[dict values $read_widths]]
set failures 0

# A fault that repeats for many pins is shown five times, then counted.
set repeats [dict create]
proc fail {message {kind ""}} {
  incr ::failures
  if {$kind ne ""} {
    dict lappend ::repeats $kind $message
    if {[llength [dict get $::repeats $kind]] > 5} {
      return
    }
  }
  puts "FAIL: $message"
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Design and constraints
set database $env(MULTICYCLE_DB)
set constraints $env(MULTICYCLE_SDC)
set parasitics [expr {[info exists env(MULTICYCLE_SPEF)] ? $env(MULTICYCLE_SPEF) : ""}]
foreach {name file} [list database $database constraints $constraints] {
  if {![file readable $file]} {
    puts "FAIL: no $name at $file"
    exit 1
  }
}
if {$parasitics ne "" && ![file readable $parasitics]} {
  puts "FAIL: no parasitics at $parasitics"
  exit 1
}

read_db $database
read_timing
if {$parasitics ne ""} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $constraints} message]} {
  puts "FAIL: cannot read $constraints: $message"
  exit 1
}
if {$parasitics ne ""} {
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $parasitics} message]} {
      puts "FAIL: cannot read $parasitics: $message"
      exit 1
    }
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
puts "Design $database, constraints $constraints, parasitics [expr {$parasitics eq "" ? "estimated from placement" : $parasitics}]"

# Capture memories and their read-data registers
# The registers are found by name in each memory's wrapper and must also be where the
# macro's read data goes, so that a renamed or rewired register cannot pass.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories [string map {\\ {}} [$inst getName]]
  }
}
set memories [lsort $memories]
if {[llength $memories] != $memory_count} {
  fail "[llength $memories] instances of $memory_master, the derivative has $memory_count"
}

set clock_pins {}
set data_pins [dict create]
set memory_of [dict create]
foreach memory $memories {
  if {![regexp {^(.*)\.u_macro$} $memory -> wrapper]} {
    fail "capture memory $memory does not sit in a wrapper as u_macro"
    continue
  }
  set kind [lindex [split $wrapper .] end]
  if {![dict exists $read_widths $kind]} {
    fail "capture memory $memory is in $kind, which is none of [dict keys $read_widths]"
    continue
  }
  set width [dict get $read_widths $kind]
  set clock_pin [get_pins -quiet $memory/A_CLK]
  if {[llength $clock_pin] != 1} {
    fail "capture memory $memory has no clock pin A_CLK"
    continue
  }
  lappend clock_pins [get_full_name $clock_pin]

  set bits {}
  foreach cell [get_cells -quiet $wrapper.$read_register*] {
    set name [get_full_name $cell]
    if {![regexp "^[string map {. \\.} $wrapper]\\.$read_register\\\[(\[0-9\]+)\\\]" $name -> bit]} {
      continue
    }
    if {$bit >= $width || [lsearch -exact $bits $bit] >= 0} {
      fail "$name is bit $bit of $wrapper.$read_register, which has $width bits"
      continue
    }
    lappend bits $bit
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] != 1} {
      fail "$name has no data pin D"
      continue
    }
    dict set data_pins [get_full_name $pin] $memory
  }
  if {[llength $bits] != $width} {
    fail "$wrapper.$read_register has [llength $bits] bits, the read data is $width bits wide"
  }

  set reached {}
  foreach pin [get_fanout -from [get_pins $memory/A_DOUT*] -endpoints_only -flat] {
    lappend reached [get_full_name $pin]
  }
  dict for {pin owner} $data_pins {
    if {$owner eq $memory && [lsearch -exact $reached $pin] < 0} {
      fail "$pin is not reached from the read data of $memory"
    }
  }
  foreach pin $reached {
    if {![dict exists $data_pins $pin]} {
      puts "note: $pin is reached from the read data of $memory and is no read-data register"
    }
  }
  dict set memory_of [get_full_name $clock_pin] $memory
}
set expected_pins [lsort [dict keys $data_pins]]
if {[llength $expected_pins] != $expected_total} {
  fail "[llength $expected_pins] read-data register pins found, the derivative has $expected_total"
}

# Exceptions as the timer holds them
# The constraints are written back out and only the multicycle commands of that copy are
# read, in an interpreter of their own, so every object they name is counted as resolved.
set written $build/multicycle_constraints.sdc
write_sdc $written
set handle [open $written]
set written_text [read $handle]
close $handle

set objects [dict create]
proc object_tokens {kind args} {
  set tokens {}
  foreach name [lindex $args end] {
    set token "@[dict size $::objects]"
    dict set ::objects $token [list $kind $name]
    lappend tokens $token
  }
  return $tokens
}
set exceptions {}
proc record_exception {args} {
  lappend ::exceptions $args
}
set parser [interp create -safe]
foreach {command kind} {get_pins pin get_cells cell get_ports port get_clocks clock get_nets net} {
  $parser alias $command object_tokens $kind
}
$parser alias set_multicycle_path record_exception
$parser eval {proc unknown {args} {}}
if {[catch {$parser eval $written_text} message]} {
  puts "FAIL: cannot read the multicycle paths back from $written: $message"
  exit 1
}
interp delete $parser

set covered [dict create]
set named_setup {}
set named_hold {}
foreach exception $exceptions {
  set role ""
  set multiplier [lindex $exception end]
  set from {}
  set to {}
  set option ""
  foreach word [lrange $exception 0 end-1] {
    switch -- $word {
      -setup - -hold {
        set role [string range $word 1 end]
      }
      -from - -to {
        set option $word
      }
      -start - -end {}
      default {
        if {$option eq "-from"} {
          lappend from {*}[regexp -all -inline {@[0-9]+} $word]
        } elseif {$option eq "-to"} {
          lappend to {*}[regexp -all -inline {@[0-9]+} $word]
        } else {
          fail "a multicycle path has '$word', which this check does not take: [string range $exception 0 200]"
        }
        set option ""
      }
    }
  }
  set summary "set_multicycle_path -$role $multiplier"
  if {$role eq "setup" && $multiplier != 2 || $role eq "hold" && $multiplier != 1 || $role eq ""} {
    fail "$summary: only two cycles for setup and one for hold are expected"
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "$summary names no -from or no -to"
    continue
  }

  # What it names
  set from_pins {}
  foreach token $from {
    lassign [dict get $objects $token] kind name
    if {$kind ne "pin" || [lsearch -exact $clock_pins $name] < 0} {
      fail "$summary starts from $kind $name, not from a capture memory's clock pin"
    } else {
      lappend from_pins $name
    }
  }
  set to_pins {}
  set extra 0
  foreach token $to {
    lassign [dict get $objects $token] kind name
    if {$kind eq "pin" && [dict exists $data_pins $name]} {
      lappend to_pins $name
      continue
    }
    fail "$summary ends at $kind $name, not at a read-data register's data pin" extra
    incr extra
    if {$kind eq "pin"} {
      lappend to_pins $name
    } elseif {$kind eq "cell"} {
      foreach pin [get_pins -quiet $name/*] {
        lappend to_pins [get_full_name $pin]
      }
    }
  }
  if {$extra > 0} {
    fail "$summary names $extra objects besides read-data register data pins"
  }
  foreach pin $to_pins {
    if {[dict exists $data_pins $pin]} {
      set owner [dict get $data_pins $pin]
      if {[lsearch -exact $from_pins "$owner/A_CLK"] < 0 && [llength $from_pins] > 0} {
        fail "$summary gives $pin without its own memory's clock pin, $owner/A_CLK" pairing
      }
    }
  }
  if {$role eq "setup"} {
    lappend named_setup {*}$to_pins
  } elseif {$role eq "hold"} {
    lappend named_hold {*}$to_pins
  }

  # What it covers: the endpoints both named and reached from its start
  if {[llength $from_pins] > 0} {
    set reached {}
    foreach pin $from_pins {
      set memory [dict get $memory_of $pin]
      foreach end [get_fanout -from [get_pins $memory/A_DOUT*] -endpoints_only -flat] {
        lappend reached [get_full_name $end]
      }
    }
    foreach pin $to_pins {
      if {[lsearch -exact $reached $pin] >= 0} {
        dict lappend covered $pin $role
      }
    }
  }
}
if {[llength $exceptions] == 0} {
  fail "the constraints hold no multicycle path"
}
foreach role {setup hold} named [list $named_setup $named_hold] {
  set missing {}
  foreach pin $expected_pins {
    if {[lsearch -exact $named $pin] < 0} {
      lappend missing $pin
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] read-data pins have no $role multicycle, first [lindex $missing 0]"
  }
}

# Covered endpoints with their slack
# The setup check must fall two periods after the launch and the hold check on the launch
# edge itself, or the timer has not applied both commands.
set period [get_property [get_clocks core_clk] period]
puts [format "%-52s %9s %9s %12s %11s" endpoint "setup ns" "hold ns" "setup edge" "hold edge"]
set listed 0
foreach pin [lsort [dict keys $covered]] {
  incr listed
  if {![dict exists $data_pins $pin]} {
    puts [format "%-52s %9s %9s %12s %11s" $pin - - - -]
    fail "$pin is covered by a multicycle path and is no read-data register pin" stray
    continue
  }
  set clock_pin [dict get $data_pins $pin]/A_CLK
  set row [list $pin]
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_pins $clock_pin] -to [get_pins $pin] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
      fail "$pin has no [expr {$delay eq "max" ? "setup" : "hold"}] check from $clock_pin" unchecked
      lappend row nan
      continue
    }
    set end [lindex $ends 0]
    lappend row [ns [$end slack]] [expr {[ns [$end target_clk_time]] / $period}]
  }
  if {[llength $row] != 5} {
    continue
  }
  lassign $row name setup setup_edge hold hold_edge
  puts [format "%-52s %9.3f %9.3f %12.2f %11.2f" $name $setup $hold $setup_edge $hold_edge]
  if {abs($setup_edge - 2.0) > 1e-3} {
    fail "$pin: setup is checked [format %.2f $setup_edge] periods after the launch, not 2" setup_edge
  }
  if {abs($hold_edge) > 1e-3} {
    fail "$pin: hold is checked [format %.2f $hold_edge] periods after the launch, not at the launch edge" hold_edge
  }
}
puts "multicycle: $listed endpoints covered, $expected_total read-data register pins expected"
foreach pin $expected_pins {
  if {![dict exists $covered $pin]} {
    fail "$pin is not covered by the multicycle paths" uncovered
  } elseif {[lsort -unique [dict get $covered $pin]] ne {hold setup}} {
    fail "$pin is covered for [dict get $covered $pin] only" half
  }
}

if {$failures > 0} {
  dict for {kind messages} $repeats {
    if {[llength $messages] > 5} {
      puts "FAIL: [expr {[llength $messages] - 5}] more like '[lindex $messages 4]'"
    }
  }
  puts "check_multicycle: $failures failures"
  exit 1
}
puts "PASS: the multicycle paths cover exactly the $expected_total read-data register pins of the $memory_count capture memories, with two cycles for setup and the launch edge for hold"
