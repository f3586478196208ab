source [file dirname [info script]]/common.tcl
read_db $results/$::env(CHECK_STAGE)/pnc.odb
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# While the constraints are read, every pattern of an object query must match something.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string index $word 0] eq "-"} {
            lappend options $word
        } else {
            set patterns $word
        }
    }
    foreach pattern $patterns {
        if {"-quiet" ni $options && ![llength [::loose_$command -quiet {*}$options [list $pattern]]]} {
            lappend ::failures "$command $pattern matches nothing"
        }
    }
    return [::loose_$command {*}$args]
}
foreach command $queries {
    rename ::$command ::loose_$command
    interp alias {} ::$command {} strict_query $command
}
read_sdc $::env(SDC_FILE)
foreach command $queries {
    interp alias {} ::$command {}
    rename ::loose_$command ::$command
}

# ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]} {
    lappend failures "the timing setup has unconstrained or unclocked endpoints, ports without a delay, loops or clock faults"
}

# MACROS
# Every SRAM is fixed inside the core, in an orientation that its LEF allows, and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    set orientation [$inst getOrient]
    if {($orientation in {MX R180} && ![$master getSymmetryX]) || ($orientation in {MY R180} && ![$master getSymmetryY])
        || ($orientation in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
        lappend failures "$name has an orientation ($orientation) that its LEF does not allow"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is connected.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    lappend failures "$open supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] checks failed on $::env(CHECK_STAGE)"
}
puts "checks passed on $::env(CHECK_STAGE): constraints, endpoints, macros, supplies"
