set platform $::env(PLATFORM_DIR)

# SESSION
# The flat run is the routed layout with its parasitics. The model run is the wrapper around one corner's Liberty
# model, alone in its session, because with both models of the cell loaded the timer took the slow model's clock
# tree delays at the fast corner.
if {$::env(CHECK_MODEL) eq "flat"} {
    source [file dirname [info script]]/timing_session.tcl
    set corners {ss ff}
} else {
    set corner $::env(CHECK_CORNER)
    set tag [string toupper $corner]
    define_corners $corner

    # The constraints name the buffer that drives the ports and the SRAM's library cell.
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib*]
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $::env(CHECK_MODEL)
    read_verilog [file dirname [info script]]/timing_model_wrapper.v
    link_design pnc_model_wrapper
    read_sdc $::env(CHECK_SDC)

    # With an ideal clock the timer takes the model's own clock tree delay off its arcs, which moves the port
    # budgets to the model's earliest or latest register. Propagated, the clock reaches the model's pin through
    # the port's driver alone, and the arcs count the insertion.
    set_propagated_clock [all_clocks]
    set corners [list $corner]
}

# REFERENCE ARRIVALS
# The flat run counts the port budgets from the register that the constraints chose near the mean clock arrival,
# late for setup and early for hold. The model run counts them from the clock edge at the port.
if {$::env(CHECK_MODEL) eq "flat"} {
    foreach clock {clk axi_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising edge of $clock reaches [get_full_name $pin]"
            }
            puts "reference $clock $corner $early $late [get_full_name $pin]"
        }
    }
}

# PORT GROUPS
set groups {
    sa_inputs    clk     input   {sa_valid sa_start sa_i[*] sa_q[*]}
    dm_outputs   clk     output  {dm_valid dm_start dm_i[*] dm_q[*]}
    dm_ready     clk     input   {dm_ready}
    rst_n        clk     input   {rst_n}
    axi_inputs   axi_clk input   {s_axi_*}
    axi_outputs  axi_clk output  {s_axi_*}
    axi_rst_n    axi_clk input   {axi_rst_n}
}

# WORST SLACKS
foreach {group clock direction patterns} $groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        error "no $direction ports match $patterns"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths $side $ports -path_delay $delay -scenes $corner -sort_by_slack \
                              -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                puts "slack $group $clock $direction $corner $check none"
                continue
            }
            puts [format "slack %s %s %s %s %s %.3f %s %s" $group $clock $direction $corner $check \
                [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
        }
    }
}
