source [file dirname [info script]]/corners.tcl
if {[file normalize $::env(ECO_START_DB)] eq [file normalize $results/final/pnc.odb]} {
    error "the ECO would write over its start database; RESULTS_DIR must name the ECO's own folder"
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
set work $results/eco_route
file delete -force $work
file mkdir $results/final $work
foreach file {pnc.odb pnc.def pnc.v report.txt eco.txt} {
    file delete $results/final/$file
}

# EDIT LIST
set edits {}
set number 0
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
    incr number
    regsub {#.*} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        net { set size 2 }
        disconnect { set size 3 }
        connect { set size 4 }
        default { set size 0 }
    }
    if {[llength $words] != $size} {
        error "edit list line $number is malformed: [string trim $line]"
    }
    lappend edits $number $words
}
close $stream
if {![llength $edits]} {
    error "edit list $::env(ECO_EDITS) holds no edits"
}

# START
write_def $work/start.def

# SLACK AT SS AND FF
proc slack_table {} {
    set table {}
    foreach scene {ss ff} {
        lappend table [format "%-8s %10.1f %10.1f %10.1f %10.1f" $scene [worst_slack -max -scene $scene] \
            [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] \
            [total_negative_slack -min -scene $scene]]
    }
    return $table
}

extract_for_timing $platform/rcx_patterns.rules
set slack_before [slack_table]

# EDITS
proc find_pin {number inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edit list line $number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "edit list line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "edit list line $number: $inst_name $pin_name is a supply pin"
    }
    return $iterm
}

# The database refuses to change a pin of a dont_touch cell or net, so the mark is lifted for the edit alone.
proc change_pin {iterm net action} {
    set inst [$iterm getInst]
    set inst_mark [$inst isDoNotTouch]
    set net_mark [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$action eq "connect"} {
        $iterm connect $net
    } else {
        $iterm disconnect
    }
    $inst setDoNotTouch $inst_mark
    $net setDoNotTouch $net_mark
}

global_route -start_incremental

set touched {}
foreach {number words} $edits {
    lassign $words action name pin net_name
    switch -- $action {
        net {
            if {[$block findNet $name] ne "NULL"} {
                error "edit list line $number: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        disconnect {
            set iterm [find_pin $number $name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "edit list line $number: $name $pin is on no net"
            }
            change_pin $iterm $net disconnect
            dict set touched [$net getName] 1
        }
        connect {
            set iterm [find_pin $number $name $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "edit list line $number: no net $net_name"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                error "edit list line $number: $net_name is a supply net"
            }
            if {[$iterm getNet] ne "NULL"} {
                error "edit list line $number: $name $pin is still on [[$iterm getNet] getName]"
            }
            change_pin $iterm $net connect
            dict set touched $net_name 1
        }
    }
}
set touched [lsort [dict keys $touched]]

# DRIVERS
# A net with loads and no driver is only reported, since an edit list may leave an old net behind.
set undriven {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        error "net $name has $drivers drivers after the edits"
    }
    if {!$drivers && $loads} {
        lappend undriven $name
    }
}

# TOUCHED NETS
set stream [open $work/touched_nets.txt w]
puts $stream [join $touched \n]
close $stream
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# HELD NETS
# Every other routed net is held as fixed wire during the route, because the router otherwise moves neighbours,
# clock wires among them, to make way for the new wires.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
        continue
    }
    lappend held $net [$net getWireType]
    $net setWireType FIXED
}

# SPACING FROM CLOCK NETS
# Beside fixed wire the router gives up a clock net's double spacing. The touched nets take that rule for the
# route, so that the spacing is kept from their side.
set spacing_rule [lindex [$block getNonDefaultRules] 0]
set spaced {}
if {$spacing_rule ne ""} {
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] eq "NULL"} {
            $net setNonDefaultRule $spacing_rule
            lappend spaced $net
        }
    }
}

# ROUTE
global_route -end_incremental
detailed_route -output_drc $work/drc.rpt -verbose 1

foreach {net type} $held {
    $net setWireType $type
}
foreach net $spaced {
    $net setNonDefaultRule NULL
}
puts "eco: [llength $touched] nets rerouted, [expr {[llength $held] / 2}] held"

# CHECKS
set router_violations [count_route_violations $work/drc.rpt]
set wiring_faults [count_wiring_faults]
puts "eco: $router_violations router violations, $wiring_faults wiring faults"
write_def $work/pnc.def
set compare_failed [catch {exec python3 [file dirname [info script]]/eco_compare.py $work/start.def $work/pnc.def \
    $work/touched_nets.txt} comparison]
set stream [open $work/comparison.txt w]
puts $stream $comparison
close $stream
if {$compare_failed} {
    puts $comparison
    error "the ECO changed more than the touched nets, see $work/comparison.txt"
}
if {$router_violations > 0 || $wiring_faults > 0} {
    error "the ECO left $router_violations router violations and $wiring_faults wiring faults"
}

# REPORTS
extract_for_timing $platform/rcx_patterns.rules
set slack_after [slack_table]

# PATHS THROUGH THE EDITS
# The timer reads names as patterns, so brackets are escaped, whether the DEF escaped them or not.
set touched_sta {}
foreach name $touched {
    set pattern [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
    lappend touched_sta {*}[get_nets -quiet $pattern]
}
if {[llength $touched_sta] != [llength $touched]} {
    error "the timer finds [llength $touched_sta] of the [llength $touched] touched nets"
}
proc path_line {label scene delay args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -scene $scene -sort_by_slack] 0]
    if {$path eq ""} {
        return [list [format "%-22s %-3s %-4s no timed path" $label $scene $delay] {}]
    }
    set slack [get_property $path slack]
    set line [format "%-22s %-3s %-4s %8.1f  %s -> %s" $label $scene $delay $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    return [list $line $slack]
}

set through {}
set failures {}
foreach {scene delay} {ss max ss min ff max ff min} {
    lassign [path_line touched $scene $delay -through $touched_sta] line slack
    lappend through $line
    if {$slack ne "" && $slack < 0} {
        lappend failures "a $delay path at $scene through the touched nets has [format %.1f $slack] ps"
    }
}

# PATHS OF THE FIX
# Each new register's data logic and the paths that it starts, and every path that enters the patch at a tap,
# at SS for setup and at FF for hold.
set fix_paths {}
if {[info exists ::env(ECO_PATHS)] && [file exists $::env(ECO_PATHS)]} {
    set stream [open $::env(ECO_PATHS)]
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            register {
                lassign $words kind name spare
                foreach {scene delay} {ss max ff min} {
                    lappend fix_paths [lindex [path_line "$spare D" $scene $delay -to [get_pins $spare/D]] 0]
                    lappend fix_paths [lindex [path_line "$spare QN" $scene $delay -from [get_pins $spare/CLK]] 0]
                }
            }
            tap {
                lassign $words kind net spare pin
                foreach {scene delay} {ss max ff min} {
                    lappend fix_paths [lindex [path_line "$spare $pin" $scene $delay -through [get_pins $spare/$pin]] 0]
                }
            }
        }
    }
    close $stream
}

# TIMING GATE
foreach scene {ss ff} {
    foreach delay {max min} {
        set worst [worst_slack -$delay -scene $scene]
        if {$worst < 0} {
            lappend failures "$delay WNS at $scene is [format %.1f $worst] ps"
        }
    }
}

set stream [open $results/final/eco.txt w]
puts $stream "edit list $::env(ECO_EDITS), [expr {[llength $edits] / 2}] edits"
puts $stream "start database $::env(ECO_START_DB)"
puts $stream $comparison
puts $stream "undriven nets [llength $undriven]"
foreach name $undriven {
    puts $stream "  $name"
}
puts $stream "detailed route violations $router_violations"
puts $stream "wiring faults $wiring_faults"
puts $stream "\nscene      setup WNS  setup TNS   hold WNS   hold TNS (ps)"
puts $stream "before"
puts $stream [join $slack_before \n]
puts $stream "after"
puts $stream [join $slack_after \n]
puts $stream "\nworst slack through the touched nets (ps)"
puts $stream [join $through \n]
puts $stream "\npaths of the fix (ps)"
puts $stream [join $fix_paths \n]
puts $stream "\ntiming gate [expr {[llength $failures] ? "failed" : "passed"}]"
foreach failure $failures {
    puts $stream "  $failure"
}
close $stream
if {[llength $failures]} {
    puts [join [concat $slack_after $through $fix_paths] \n]
    error "the ECO misses timing at the flow's constraints: [join $failures {; }]; no layout written, see $results/final/eco.txt"
}

# VIEWS
write_db $results/final/pnc.odb
file rename -force $work/pnc.def $results/final/pnc.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $results/final/pnc.v

set stage final
source [file dirname [info script]]/report.tcl
