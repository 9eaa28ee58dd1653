# ============================================================================
# bad_flow.tcl
# Placed design with an illegal macro and an open supply
# ============================================================================

# Reads CHECK_ODB and writes BAD_ODB. The write tag SRAM is moved onto the
# read tag SRAM, a payload SRAM partly out of the core, and one cell loses
# its VDD.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        dict set srams [expr {[string match *read_tags* [$inst getName]] ? "read" :
                              [string match *write_tags* [$inst getName]] ? "write" : "payload"}] $inst
    }
}
lassign [[dict get $srams read] getLocation] x y
[dict get $srams write] setPlacementStatus PLACED
[dict get $srams write] setLocation [expr {$x + 1000}] $y
[dict get $srams write] setPlacementStatus LOCKED

lassign [[dict get $srams payload] getLocation] x y
[dict get $srams payload] setPlacementStatus PLACED
[dict get $srams payload] setLocation [expr {$x - 2000}] $y
[dict get $srams payload] setPlacementStatus LOCKED

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
