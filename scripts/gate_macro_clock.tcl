# Macro clock pin moved behind a clock gate
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(GATE_DEF_IN)
set block [ord::get_db_block]

# Find the first clock gate that drives registers
set gated NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            break
        }
    }
}
if {$gated eq "NULL"} {
    error "the layout holds no clock gate"
}

# Move the first macro's clock pin onto the gate's output
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $layout::cts(macro_clock_pins) && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $gated
            puts "tree: moved [$inst getName]/[[$iterm getMTerm] getName] onto [$gated getName]"
            set moved 1
        }
    }
}
if {!$moved} {
    error "the layout holds no macro clock pin"
}
write_def $::env(GATE_DEF_OUT)
