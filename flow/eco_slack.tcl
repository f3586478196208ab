source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/rc.tcl
extract_for_timing $platform/rcx_patterns.rules

# OUTPUT PIN SLACK
# The cut prefers, among released nets that make a change right, the one with the most setup slack at SS.
set count 0
set stream [open $::env(ECO_SLACK) w]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    puts $stream "[get_full_name $pin] $slack"
    incr count
}
close $stream
puts "eco: setup slack at SS of $count output pins written to $::env(ECO_SLACK)"
