# Prepares an eqcheck job that compares two netlists register by register:
#   tclsh tools/equivalence_pair_job.tcl GOLDEN CANDIDATE WORK_DIR TOP CLOCKS BUDGET_S THREADS [PAIRS]
# Both netlists keep the RTL's register names, so each register is paired by name and only the
# logic between registers is compared. The scan outputs leave both, as in the RTL comparison.
# A spare flop that a metal change put to use keeps its spare name, so PAIRS names its partner:
# each line holds the candidate's instance and the golden register it stands for, and the
# candidate's copy takes the golden name. Unused spare flops have no partner. They leave the
# candidate's copy, and their outputs are tied low, once it is shown that those reach nothing
# but scan inputs (directly or through buffers), which scan_en held at 0 does not read.

lassign $argv golden candidate work_dir top clocks budget threads pairs

proc without_scan_out {netlist top} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set header_start [string first "module $top" $text]
    set header_end [string first ";" $text $header_start]
    if {$header_start < 0 || $header_end < 0} {
        puts stderr "error: no module $top in $netlist"
        exit 1
    }
    set header [string range $text $header_start $header_end]
    set new_header [regsub {,\s*scan_out\M} $header ""]
    set new_header [regsub {\mscan_out\s*,\s*} $new_header ""]
    if {$new_header eq $header} {
        puts stderr "error: scan_out is not a port of $top in $netlist"
        exit 1
    }
    set text [string replace $text $header_start $header_end $new_header]
    set declarations [regsub -all {\n(\s*)output(\s+\[7:0\])?\s+scan_out\s*;} $text "\n\\1wire\\2 scan_out;" text]
    if {$declarations != 1} {
        puts stderr "error: found $declarations declarations of output scan_out in $netlist"
        exit 1
    }
    return $text
}

proc paired_names {text pairs} {
    set channel [open $pairs]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 2} {
            puts stderr "error: unparsed line in $pairs: $line"
            exit 1
        }
        lassign $line instance register
        set pattern "\n(\\s*sg13g2_\\w+\\s+)\\\\?[string map {. \\. [ \\[ ] \\] $ \\$ \\ \\\\} $instance]\\s*\\("
        set found [regsub -all $pattern $text "\n\\1\\\\$register (" text]
        if {$found != 1} {
            puts stderr "error: $instance is declared $found times in the candidate"
            exit 1
        }
        if {[string first "\\$register " $text] < 0} {
            puts stderr "error: $register did not replace $instance"
            exit 1
        }
        incr count
    }
    if {$count == 0} {
        puts stderr "error: $pairs pairs no register"
        exit 1
    }
    return $text
}

proc without_unused_spares {text} {
    set statements [split $text ";"]
    set instances [dict create]
    set loads [dict create]
    set index 0
    foreach statement $statements {
        if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
            set pins {}
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
                lappend pins $pin $net
                dict lappend loads $net [list $cell $name $pin]
            }
            dict set instances $name [list $index $cell $pins]
        }
        incr index
    }
    set removed {}
    set ties {}
    dict for {name entry} $instances {
        lassign $entry position cell pins
        if {![regexp {^spare_\w+_flop\d+$} $name]} {
            continue
        }
        set output [dict get $pins Q]
        set front [list $output]
        for {set depth 0} {[llength $front] > 0} {incr depth} {
            if {$depth > 8} {
                puts stderr "error: the output of spare flop $name runs through more than eight buffers"
                exit 1
            }
            set next {}
            foreach net $front {
                foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
                    lassign $load load_cell load_name load_pin
                    if {$load_pin in {Q Q_N X Y L_HI L_LO GCLK}} {
                        continue
                    }
                    if {$load_pin eq "SCD"} {
                        continue
                    }
                    if {[regexp {^sg13g2_(buf|dlygate)} $load_cell] && $load_pin eq "A"} {
                        lappend next [dict get [lindex [dict get $instances $load_name] 2] X]
                        continue
                    }
                    puts stderr "error: unused spare flop $name reaches $load_name/$load_pin"
                    exit 1
                }
            }
            set front $next
        }
        lappend removed $position
        lappend ties $output
    }
    foreach position [lsort -integer -decreasing $removed] {
        set statements [lreplace $statements $position $position]
    }
    set text [join $statements ";"]
    set end [string last "endmodule" $text]
    set assigns [join [lmap net $ties {format "  assign %s = 1'b0;" $net}] "\n"]
    puts "unused spare flops taken out of the candidate: [llength $removed]"
    return "[string range $text 0 [expr {$end - 1}]]$assigns\n[string range $text $end end]"
}

file mkdir $work_dir/in
foreach {source target} [list $golden golden.v $candidate netlist.v] {
    set text [without_scan_out $source $top]
    if {$target eq "netlist.v"} {
        if {$pairs ne ""} {
            set text [paired_names $text $pairs]
        }
        set text [without_unused_spares $text]
    }
    set channel [open $work_dir/in/$target w]
    puts -nonewline $channel $text
    close $channel
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/golden.v'\]"
puts $channel "  - \['in/netlist.v'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['[join $libraries "', '"]'\]"
puts $channel "registers: paired"
puts $channel "clock: \[[join $clocks ", "]\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
