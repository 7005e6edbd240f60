# Scan swap: every plain flop becomes its scan twin (SCD and SCE muxed ahead of D), under the same name
source [file join [file dirname [info script]] load.tcl]
open_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [$inst getMaster]] ne ""} {
        lappend flops $inst
    }
}

set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set master [$inst getMaster]
    set twin_name [scan_twin $master]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        fail "[$master getName] of $name has no scan twin $twin_name in the library"
    }
    foreach pin {SCD SCE} {
        if {[$twin findMTerm $pin] eq "NULL"} {
            fail "$twin_name has no $pin pin"
        }
    }

    set scan [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan findITerm $pin]
        if {$scan_iterm eq "NULL"} {
            fail "$twin_name has no pin $pin, which $name uses"
        }
        $scan_iterm connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict incr swapped "[$master getName] -> $twin_name"
}
global_connect

dict for {change count} $swapped {
    puts [format "%6d %s" $count $change]
}
puts "[llength $flops] flops swapped to scan flops"

save_stage 4_scan
