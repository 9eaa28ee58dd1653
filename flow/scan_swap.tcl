# ============================================================================
# scan_swap.tcl
# Swap plain flip-flops for their scan twins
# ============================================================================

# Each DFFHQN or DFFLQN is rebuilt under its own name as the SDFH or SDFL of
# the same drive and Vt. The scan input stays open until the chains are
# stitched after global placement.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "$swapped flip-flops swapped for scan flip-flops"
