# Pin placement
source [file dirname [info script]]/settings.tcl

flow_open floorplan pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the footprint's signal pins
# The chip's top is built around release 1.0's pins, so every pin goes back to its layer, place
# and size there. The pin placer would move them with each netlist. The supply pins are the
# power grid's straps.
set footprint [open $layout::pins(footprint)]
array set shapes {}
set name ""
while {[gets $footprint line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        if {[regexp {\+ USE (POWER|GROUND)} $line]} {
            set name ""
        } else {
            set shapes($name) {}
        }
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend shapes($name) layer $layer box [list $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
            flow_fail "footprint pin $name is placed $orient, not N"
        }
        lappend shapes($name) at [list $x $y]
    }
}
close $footprint

# Place each signal port's pin
set placed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists shapes($port)] || [llength $shapes($port)] != 6} {
        flow_fail "port $port has no single placed shape in $layout::pins(footprint)"
    }
    array set shape $shapes($port)
    lassign $shape(box) x0 y0 x1 y1
    lassign $shape(at) x y
    place_pin -pin_name $port -layer $shape(layer) \
        -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    unset shapes($port)
    incr placed
}
if {[array size shapes] > 0} {
    flow_fail "[array size shapes] footprint pins name no port, such as [lrange [array names shapes] 0 4]"
}

# Check each pin against its footprint shape
set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $pins] != 1 || [llength $boxes] != 1} {
        lappend moved [$bterm getName]
        continue
    }
    set box [lindex $boxes 0]
    lappend pin_boxes([$bterm getName]) [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set footprint [open $layout::pins(footprint)]
set name ""
while {[gets $footprint line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        if {[regexp {\+ USE (POWER|GROUND)} $line]} {
            set name ""
        }
        continue
    }
    if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set wanted($name) [list $layer $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        lassign $wanted($name) layer x0 y0 x1 y1
        set expected [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        if {![info exists pin_boxes($name)] || $pin_boxes($name) ne $expected} {
            lappend moved $name
        }
    }
}
close $footprint
if {[llength $moved] > 0} {
    flow_fail "[llength $moved] pins differ from the footprint, such as [lrange $moved 0 4]"
}
puts "FLOW-PINS $placed pins placed as in $layout::pins(footprint)"

flow_save pins
