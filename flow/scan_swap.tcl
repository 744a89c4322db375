# Scan flop swap
source [file dirname [info script]]/settings.tcl

flow_open pdn scan_swap

set db [ord::get_db]
set block [ord::get_db_block]

# Swap each flop for its scan twin
# No scan flop has an asynchronous reset, so the reset synchronizers' flops stay as they are
# and are listed. SI and SE stay open until the chains and the enable tree are built by
# location, so that placement buffers neither.
array set twins $layout::scan(cells)
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master -> plain suffix]} {
        if {[regexp {^DFFASR} $master]} {
            lappend unscanned [list [$inst getName] $master]
            continue
        }
        flow_fail "register [$inst getName] is a $master, which has no scan twin"
    }

    set name [$inst getName]
    set twin [$db findMaster $twins($plain)_$suffix]
    set new [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $new rename $name
    if {$group ne "NULL"} {
        $group addInst $new
    }
    incr swapped
}

# List the registers left out of the chains
set file [open $layout::flow(results)/scan_unscanned.txt w]
foreach item [lsort -index 0 $unscanned] {
    puts $file [join $item \t]
}
close $file
puts "FLOW-SCAN swapped $swapped flops, [llength $unscanned] reset synchronizer flops stay unscanned"

global_connect
flow_check_supplies

flow_save scan_swap
