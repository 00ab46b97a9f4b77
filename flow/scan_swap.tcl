set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP PLAIN FLOPS
# SDFH computes QN = !D with SE low, exactly as DFFHQN does, so the swap
# keeps the function.
# dbInst swapMaster refuses masters with more pins, so each flop is
# recreated under its own name with its nets moved across.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "No scan twin for $master_name."
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 902 "Swapped $swapped flops to SDFH."

# FLOPS LEFT WITHOUT SCAN
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 903 "$plain flops have no scan twin."
}

# CONSTRAINTS AFTER THE SWAP
# Replacing a flop drops it from every exception that names it, so the
# constraints in memory no longer match the file. The stage writes the
# constraints read after synthesis instead, whose flop names the swap keeps.
proc ::orfs_write_sdc {output_file} {
    file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
