# ============================================================================
# report_clock.tcl
# Clock latency, skew and transition at one corner
# ============================================================================

# Run through ORFS's 'make run' with CLOCK_ODB naming a database after the
# tree, CLOCK_SDC the mode and CLOCK_CORNER the corner (slow or fast). Only
# that corner's libraries are read, so no figure mixes two corners. A
# routed database is read with the parasitics of CLOCK_SPEF when it is set,
# else with global-route estimates where the database holds global routes,
# else with placement estimates. Each clock net's figures follow
# (flow/clock_nets.tcl), to CLOCK_NETS_FILE when it is set.

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CLOCK_CORNER)
if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "Corner $corner, parasitics $parasitics"

# ============================================================================
# Latency and skew
# ============================================================================

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ============================================================================
# Transition on clock nets
# ============================================================================

set block  [ord::get_db_block]
set limit  45.0
set worst  0.0
set worst_pin ""
set pins   0
set misses 0
set over   {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $limit} {
            incr misses
            lappend over [list [get_full_name $pin] $slew]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$pins == 0} {
    utl::error FLW 931 "no clock net pins found"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 29] {
    puts [format "  %-70s %6.1f" {*}$entry]
}
puts [format "\nClock transition at %s: %d pins, worst %.1f ps at %s, %d over %.0f ps" \
    $corner $pins $worst $worst_pin $misses $limit]

source [file join [file dirname [info script]] clock_nets.tcl]
set nets_file ""
if {[info exists ::env(CLOCK_NETS_FILE)]} {
    set nets_file $::env(CLOCK_NETS_FILE)
}
report_clock_nets $corner $parasitics $limit $nets_file

# With CLOCK_CHECK set, the figure is judged: the requirements ask for 45 ps
# on clock nets at every corner, which the sign-off command judges at typical
# only, so this stands in for SS and FF
if {[info exists ::env(CLOCK_CHECK)] && $::env(CLOCK_CHECK) eq "1"} {
    set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
    puts [format "%s  clock transition at %s: %d of %d clock-net pins over %.0f ps" \
        $verdict $corner $misses $pins $limit]
    if {$misses > 0} {
        utl::error FLW 932 "clock transition at $corner: $misses pins over $limit ps"
    }
}
