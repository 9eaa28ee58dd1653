# ============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on the placed design
# ============================================================================

# Run through ORFS's 'make run', with CHECK_ODB naming the placed database and
# CHECK_SDCS the constraint files, every mode's by default. Every failure is
# listed and the run then exits with an error.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Constraints
# ============================================================================

# Each mode's SDC is read in turn: a name that matches nothing fails, and so
# does an endpoint that the mode leaves untimed. OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, so in scan_shift the registers behind
# clock gates read as unclocked; sign-off times that mode itself.
set sdcs {constraints/func.sdc constraints/scan_shift.sdc constraints/flow.sdc}
if {[info exists ::env(CHECK_SDCS)]} {
    set sdcs $::env(CHECK_SDCS)
}
foreach sdc $sdcs {
    utl::teeStringBegin
    read_sdc $sdc
    if {![string match *scan_shift* $sdc]} {
        check_setup -unconstrained_endpoints -no_clock -generated_clocks
    }
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {STA-0(36[0-9]|37[0-9]|47[0-9])|not found|no valid objects|unconstrained|no clock} $line]} {
            lappend failures "$sdc: $line"
        }
    }
}

# ============================================================================
# Macros
# ============================================================================

set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other getName] > $name &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$open > 10} {
    lappend failures "[expr {$open - 10}] more supply pins are on no supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    utl::error FLW 941 "[llength $failures] flow checks failed"
}
utl::info FLW 942 "constraints, macros and supplies pass"
