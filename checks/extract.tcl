set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so the extraction would take every via as a short, and clock
# arrivals at FF read up to 12 ps early against sign-off's timing. Each cut gets the kit's figure from its
# setRC.tcl, which gives it in kilohms.
set cuts 0
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $source
if {$cuts != 8} {
    error "found $cuts via resistances in $platform/setRC.tcl, expected 8"
}

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
