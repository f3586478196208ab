# PINS
# Ports are placed in the order of the pin order file, spread evenly over each group's part of its edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set edge_layer {west M4 east M4 north M5 south M5}

set groups {}
set file [open $PIN_ORDER_FILE]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\s} $line]} {
        lset groups end 3 [concat [lindex $groups end 3] $line]
    } else {
        lappend groups [list {*}[lrange $line 0 2] [lrange $line 3 end]]
    }
}
close $file

set placed {}
foreach group $groups {
    lassign $group edge start end words
    set ports {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    set count [llength $ports]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pin order: $port is no port of [$block getName]"
        }
        set share [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
        switch $edge {
            west  { set location [list $die_llx [expr {$die_lly + $share * ($die_ury - $die_lly)}]] }
            east  { set location [list $die_urx [expr {$die_lly + $share * ($die_ury - $die_lly)}]] }
            south { set location [list [expr {$die_llx + $share * ($die_urx - $die_llx)}] $die_lly] }
            north { set location [list [expr {$die_llx + $share * ($die_urx - $die_llx)}] $die_ury] }
            default { error "pin order: unknown edge $edge" }
        }
        place_pin -pin_name $port -layer [dict get $edge_layer $edge] -location $location -force_to_die_boundary
        dict set placed $port 1
        incr index
    }
}

foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} {
        error "pin order: port [$term getName] has no place"
    }
}
