# ============================================================================
# standalone_sdc.tcl
# One mode's SDC for the hand-off, with its budget reference flip-flops fixed
# ============================================================================

# The project's SDCs take each clock's budget reference from the sign-off
# tool's port-budget procedures (at_mean_arrival, the register clock pin
# nearest the mean arrival). The SoC team has no such file, so the hand-off's
# copy names the flip-flop that the procedure chooses on the final netlist
# and SPEF at SS, and sources nothing from outside the hand-off. Run from the
# hand-off folder, which holds the netlist, the SPEF and constraints/grade.tcl.

source [file join [file dirname [info script]] load_timing.tcl]
load_handoff_timing $::env(HANDOFF_SOURCE_SDC)

if {![array exists ::clock_arrival::chosen]} {
    puts "FAIL  $::env(HANDOFF_SOURCE_SDC) chose no budget reference"
    exit 1
}
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set pin [get_full_name $::clock_arrival::chosen($key)]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        puts "FAIL  two budget references for $clock"
        exit 1
    }
    dict set references $clock $pin
}

# ============================================================================
# Hand-off copy
# ============================================================================

set in [open $::env(HANDOFF_SOURCE_SDC)]
set text [read $in]
close $in
set out [open $::env(HANDOFF_OUT) w]
set replaced 0
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        puts $out "# Budget reference flip-flops as the sign-off tool's at_mean_arrival chose them"
        puts $out "# on the final netlist and SPEF at SS (written by flow/handoff/standalone_sdc.tcl)"
        continue
    }
    if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
        if {![dict exists $references $clock]} {
            puts "FAIL  no budget reference for $clock"
            exit 1
        }
        set variable [lindex $head 1]
        puts $out "${head}\[list -clock $clock -reference_pin \[get_pins -quiet {[dict get $references $clock]}\]\]"
        puts $out "if {\[lindex \$$variable end\] eq \"\"} { error \"budget reference of $clock not found\" }"
        incr replaced
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
        puts "FAIL  unparsed use of the sign-off procedures: $line"
        exit 1
    }
    puts $out $line
}
close $out
if {$replaced != [dict size $references]} {
    puts "FAIL  $replaced budget references written for [dict size $references] clocks"
    exit 1
}
dict for {clock pin} $references {
    puts "budget reference $clock $pin"
}
puts "pass  $::env(HANDOFF_OUT) written with $replaced budget references"
