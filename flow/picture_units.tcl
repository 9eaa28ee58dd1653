# ============================================================================
# picture_units.tcl
# Placed cells by unit, for the unit picture
# ============================================================================

# PICTURE_ODB names the database, PICTURE_RUN the run shown in the titles,
# PICTURE_TABLE the table of cells and area by unit and PICTURE_BOXES the
# cell outlines that flow/picture_units.py draws.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Name, label, colour and the top-level instances whose registers, macros and
# tie cells seed the unit, in the order of the legend and the table
set units {
    ports        "ports and I/O"      #000000  {u_req_port u_dp_port}
    read_queue   "read queue"         #1f77b4  {u_read_queue}
    write_queue  "write queue"        #ff7f0e  {u_write_queue}
    picker       "picker"             #e31a1c  {u_picker}
    bank_state   "bank state"         #33a02c  {u_bank_state}
    sched_timing "scheduler timing"   #6a3d9a  {u_sched_timing}
    command      "command build"      #ffd92f  {u_cmd_build}
    check_timing "checker timing"     #f781bf  {u_check_timing}
    checker      "checker"            #8c510a  {u_checker}
    read_tags    "read tags"          #17becf  {u_read_tags}
    write_tags   "write tags"         #a6d854  {u_write_tags}
    fault        "faults and resets"  #d400d4  {u_fault u_reset_core u_reset_safe}
}
set unit_names {}
foreach {name label colour instances} $units {
    lappend unit_names $name
    set unit_label($name)  $label
    set unit_colour($name) $colour
    foreach instance $instances {
        set seed_unit($instance) $name
    }
}
lappend unit_names unassigned
set unit_label(unassigned)  "unassigned"
set unit_colour(unassigned) #bdbdbd

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

# Synthesis is flat, so only registers, macros and the macros' tie cells keep
# the name of their top-level instance
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type ne "CORE" && $type ne "BLOCK" && ![string match "CORE_TIE*" $type]} {
        continue
    }
    set id [$inst getId]
    lappend cells $id
    set cell_inst($id) $inst
    set cell_area($id) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
        set cell_kind($id) macro
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        set cell_kind($id) register
    } else {
        set cell_kind($id) logic
    }
    if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> instance] && [info exists seed_unit($instance)]} {
        set unit($id) $seed_unit($instance)
    }
}
set named_seeds [array size unit]
set unnamed_registers 0
foreach id $cells {
    if {$cell_kind($id) eq "register" && ![info exists unit($id)]} {
        incr unnamed_registers
    }
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Power and clock nets are left out, so a cell is joined to its neighbours
# only through the data, scan and reset nets, and the buffers of a clock
# tree stay unassigned
set port_nets  0
set port_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
        continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {![info exists cell_inst($id)]} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $id
        } else {
            lappend loads $id
        }
    }
    if {$driver ne ""} {
        foreach load $loads {
            lappend fanin($load)    $driver
            lappend fanout($driver) $load
        }
    }

    # A cell on the net of a top-level pin is taken as an I/O buffer only if
    # the net reaches at most four cells, because an unbuffered pin net such
    # as a reset can reach many
    set members [expr {[llength $loads] + ($driver ne "")}]
    if {[llength [$net getBTerms]] > 0 && $members <= 4} {
        incr port_nets
        foreach id [concat $driver $loads] {
            if {![info exists unit($id)]} {
                set unit($id) ports
                incr port_cells
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# A cell without a seed takes the unit of the cells it drives, walking back
# from the seeds one logic level at a time. At each level a cell takes the
# unit most of its already-assigned loads belong to, so logic goes with the
# registers whose next state it computes. Cells that reach no register
# (dangling or tied-off logic) then take the unit of their drivers the same
# way, walking forward. Ties go to the unit that comes first in the list.
proc spread {frontier neighbours} {
    upvar unit unit $neighbours next
    global unit_names
    set assigned 0
    set depth    0
    while {[llength $frontier] > 0} {
        array unset ballot
        foreach id $frontier {
            if {![info exists next($id)]} {
                continue
            }
            foreach other $next($id) {
                if {![info exists unit($other)]} {
                    lappend ballot($other) $unit($id)
                }
            }
        }
        set frontier [lsort -integer [array names ballot]]
        if {[llength $frontier] > 0} {
            incr depth
        }
        foreach id $frontier {
            set best  ""
            set votes 0
            foreach candidate $unit_names {
                set count [llength [lsearch -all -exact $ballot($id) $candidate]]
                if {$count > $votes} {
                    set best  $candidate
                    set votes $count
                }
            }
            set unit($id) $best
            incr assigned
        }
    }
    return [list $assigned $depth]
}

lassign [spread [array names unit] fanin] by_fanout fanout_depth
lassign [spread [array names unit] fanout] by_fanin fanin_depth

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

foreach name $unit_names {
    foreach kind {register macro logic} {
        set count($name,$kind) 0
    }
    set area($name) 0.0
}
set total_area 0.0
foreach id $cells {
    if {![info exists unit($id)]} {
        set unit($id) unassigned
    }
    incr count($unit($id),$cell_kind($id))
    set area($unit($id)) [expr {$area($unit($id)) + $cell_area($id)}]
    set total_area [expr {$total_area + $cell_area($id)}]
}

set run    $::env(PICTURE_RUN)
set row    "%-18s %-8s %9s %6s %7s %7s %10s %6s"
set lines  [list "Cells and area by unit, $run ([file tail $::env(PICTURE_ODB)])" ""]
lappend lines [format $row unit colour registers macros logic cells "area um2" "area %"]
set totals {0 0 0 0}
foreach name $unit_names {
    set numbers [list $count($name,register) $count($name,macro) $count($name,logic)]
    lappend numbers [tcl::mathop::+ {*}$numbers]
    lappend lines [format $row $unit_label($name) $unit_colour($name) {*}$numbers \
        [format %.1f $area($name)] [format %.1f [expr {100.0 * $area($name) / $total_area}]]]
    set totals [lmap sum $totals add $numbers {expr {$sum + $add}}]
}
lappend lines [format $row total "" {*}$totals [format %.1f $total_area] 100.0]
lappend lines ""
lappend lines "Seeded by name: $named_seeds registers, macros and tie cells."
lappend lines "Seeded as I/O buffers: $port_cells cells on $port_nets pin nets."
lappend lines "Assigned by the loads they drive: $by_fanout cells, at most $fanout_depth logic levels from a seed."
lappend lines "Assigned by the cells that drive them: $by_fanin cells, at most $fanin_depth logic levels from a seed."
lappend lines "Registers without a unit in their name, assigned like logic: $unnamed_registers."
lappend lines "Well taps and edge cells are left out of the table and the picture."
lappend lines "Macro areas are the outlines of the SRAMs' abstract views, so the areas are estimates."

set table [open $::env(PICTURE_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Boxes for the picture
# ----------------------------------------------------------------------------

set boxes [open $::env(PICTURE_BOXES) w]
puts $boxes "dbu $dbu"
puts $boxes "run $run [file tail $::env(PICTURE_ODB)]"
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name $unit_names {
    puts $boxes [list unit $name $unit_colour($name) $unit_label($name)]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach id $cells {
    set box [$cell_inst($id) getBBox]
    puts $boxes "$cell_kind($id) $unit($id) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

