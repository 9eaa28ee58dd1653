# ============================================================================
# macros.tcl
# SRAM placement and keep-outs at their pin faces
# ============================================================================

set block       [ord::get_db_block]
set micron      [expr {double([$block getDbUnitsPerMicron])}]
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right  [expr {[$core xMax] / $micron}]
set core_top    [expr {[$core yMax] / $micron}]
set row_height  0.27
set site_width  0.054
set halo        $::env(MACRO_ROWS_HALO_X)

# Room for about five hold buffers at each SRAM input, beyond the row halo
set keepout_depth 4.32

# ============================================================================
# SRAMs by function
# ============================================================================

set read_payload  {}
set write_payload {}
set read_tag      {}
set write_tag     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_32x46"} {
        continue
    }
    set name [$inst getName]
    if {[string match *read_queue* $name]} {
        lappend read_payload $name
    } elseif {[string match *write_queue* $name]} {
        lappend write_payload $name
    } elseif {[regexp -nocase {read|rd_} $name]} {
        lappend read_tag $name
    } else {
        lappend write_tag $name
    }
    set sram_width  [expr {[$master getWidth] / $micron}]
    set sram_height [expr {[$master getHeight] / $micron}]
}
if {[llength $read_payload] != 2 || [llength $write_payload] != 2 ||
    [llength $read_tag] != 1 || [llength $write_tag] != 1} {
    utl::error FLW 911 "expected two SRAMs in each queue and one in each tag FIFO, found\
        $read_payload | $write_payload | $read_tag | $write_tag"
}

# ============================================================================
# Payload column
# ============================================================================

# Mirrored so that the pins face east into the queues, read queue to the south
set y $core_bottom
foreach name [concat [lsort -dictionary $read_payload] [lsort -dictionary $write_payload]] {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    set y [expr {$core_bottom + ceil(($y + $sram_height - $core_bottom) / $row_height - 1e-6) * $row_height}]
}
if {$y > $core_top - 2 * $halo} {
    utl::error FLW 912 "the payload column ([expr {$y - $core_bottom}] um) does not fit the core height"
}

# ============================================================================
# Tag SRAMs
# ============================================================================

# The pair sits in the gap between the tag and DFI pin groups, flush with the
# south edge, each with its pins facing west to the tag output registers. The
# channel between them holds the east SRAM's hold buffers. It starts 40% of
# the way across the core, east of the read queue and west of the checker.
set tag_offset  0.40
set channel     [expr {2 * $halo + $keepout_depth}]
set tag_left    [expr {$core_left + round($tag_offset * ($core_right - $core_left) / $site_width) * $site_width}]
set channel_left [expr {$tag_left + $sram_width}]
set write_left  [expr {$channel_left + $channel}]

place_macro -macro_name [lindex $read_tag 0]  -location [list $tag_left $core_bottom]   -orientation R0
place_macro -macro_name [lindex $write_tag 0] -location [list $write_left $core_bottom] -orientation R0

foreach name [concat $read_payload $write_payload $read_tag $write_tag] {
    [$block findInst $name] setPlacementStatus LOCKED
}

# ============================================================================
# Keep-outs
# ============================================================================

# Soft blockages keep global placement off each pin face, beyond the row
# halo, so that the hold buffers added with the clock tree sit at the pins
set bottom [[$block findInst [lindex [lsort -dictionary $read_payload] 0]] getBBox]
set top    [[$block findInst [lindex [lsort -dictionary $write_payload] end]] getBBox]
set right  [expr {[$bottom xMax] / $micron + $halo}]
create_blockage -soft -region [list $right [expr {[$bottom yMin] / $micron}] \
    [expr {$right + $keepout_depth}] [expr {[$top yMax] / $micron}]]

set read_box  [[$block findInst [lindex $read_tag 0]] getBBox]
set write_box [[$block findInst [lindex $write_tag 0]] getBBox]
set left      [expr {[$read_box xMin] / $micron - $halo}]
create_blockage -soft -region [list [expr {$left - $keepout_depth}] [expr {[$read_box yMin] / $micron}] \
    $left [expr {[$read_box yMax] / $micron}]]
create_blockage -soft -region [list [expr {[$read_box xMax] / $micron + $halo}] [expr {[$write_box yMin] / $micron}] \
    [expr {[$write_box xMin] / $micron - $halo}] [expr {[$write_box yMax] / $micron}]]
