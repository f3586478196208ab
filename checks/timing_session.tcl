set platform $::env(PLATFORM_DIR)

# LIBRARIES
# The same Liberty dates as the flow, because the kit ships two SIMPLE views at FF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
define_corners ss ff
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

# LAYOUT AND CONSTRAINTS
# The port budgets in the constraints count from the mean clock arrival, which needs the parasitics, and a load set
# after the parasitics is only timed once they are read again. The parasitics are therefore read on both sides.
read_def $::env(CHECK_DEF)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}

# Every net with a load must carry parasitics from this layout. Drivers of nets without loads (unused inputs, open
# adder carries) have no wires and are the only ones allowed to stay unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          unannotated listed partial]} {
    error "cannot read the parasitic annotation report"
}
set loaded 0
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
puts "parasitics: $unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
if {$loaded || $partial} {
    error "parasitics do not match the layout"
}
