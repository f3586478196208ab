# BAND COORDINATES
# The chain scripts read every location through this swap, so that one walk serves both band directions. In
# vertical bands x and y trade places, and the swap, being its own inverse, also places new cells.
proc band_point {x y} {
    global SCAN_BANDS
    if {$SCAN_BANDS eq "vertical"} {
        return [list $y $x]
    }
    return [list $x $y]
}
