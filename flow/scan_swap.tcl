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
set sync_stages 0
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
    if {[regexp $layout::scan(sync_stages) [string map {\\ {}} $name]]} {
        set suffix $layout::scan(sync_flavour)
        incr sync_stages
    }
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

# Check the synchronizer stages by count, so that a renamed stage cannot keep its slower flop
if {$sync_stages != $layout::scan(sync_count)} {
    flow_fail "$sync_stages core-side synchronizer stages took the $layout::scan(sync_flavour) flop, where\
        $layout::scan(sync_count) are needed"
}
puts "FLOW-SCAN $sync_stages core-side synchronizer stages take $layout::scan(sync_flavour) flops"

# Connect the test enable of every clock gate to scan_en
# Synthesis ties the test enable of the gates that it infers low, and their registers would get no
# clock in shift mode. A gate on any other net stops the stage.
set scan_en [$block findNet scan_en]
set connected 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} {
        continue
    }
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        flow_fail "the test enable of clock gate [$inst getName] is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    incr connected
}
puts "FLOW-SCAN $connected of $gates clock gates had their test enable tied low and now take scan_en"

global_connect
flow_check_supplies

flow_save scan_swap
