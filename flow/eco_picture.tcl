set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FIX NETS AND CELLS
# The rerouted nets come from the stage's report, the cells from its edit list. The fix's nets are drawn in the
# first highlight colour and the cells that an edit names in the second; every other wire is hidden.
set report [open $::env(ECO_REPORT)]
set nets {}
set listing 0
while {[gets $report line] >= 0} {
    if {[string match "touched nets rerouted *" $line]} {
        set listing 1
    } elseif {$listing && [string match "  *" $line]} {
        lappend nets [string trim $line]
    } else {
        set listing 0
    }
}
close $report
set edits [open $::env(ECO_EDITS)]
set cells {}
while {[gets $edits line] >= 0} {
    if {[lindex $line 0] in {connect disconnect} && [lindex $line 1] ni $cells} {
        lappend cells [lindex $line 1]
    }
}
close $edits
if {![llength $nets] || ![llength $cells]} {
    error "eco_picture: no rerouted nets or no edited cells found"
}

# AREA
# The window holds every pin of the fix's nets and every edited cell, with 5 um around them.
set xs {}
set ys {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_picture: net $name is not in the layout"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    select -type Net -name $name -highlight 0
}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: cell $name is not in the layout"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    select -type Inst -name $name -highlight 1
}
set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
    expr {$value / double($dbu)}
}]
puts "eco_picture: [llength $nets] nets, [llength $cells] cells, area $area um"

save_image -area $area -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
exit
