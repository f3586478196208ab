# MODES
# The functional mode is timed in the scenes of the two corners, and shift gets two scenes of its own. Commands
# that name no scene then act on the functional mode.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
if {"ss_shift" ni [lmap scene [get_scenes] { get_name $scene }]} {
    define_scene ss_shift -mode shift -liberty [dict get $corner_libraries ss]
    define_scene ff_shift -mode shift -liberty [dict get $corner_libraries ff]
}
set_mode func
