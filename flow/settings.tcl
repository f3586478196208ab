# FLOORPLAN
set PLACE_SITE asap7sc7p5t
# Left empty until the outline is frozen, so that the floorplan derives the core from the synthesized area.
set CORE_AREA {}
set CORE_UTILIZATION 54
set CORE_ASPECT_RATIO 1.3
set CORE_MARGIN 2.16
set MACRO_PLACE_HALO 1.08
set MACRO_CHANNEL 14.0
set MACRO_WEST_STRIP 25.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set PIN_ORDER_FILE [file dirname [info script]]/pin_order.txt

# PLACEMENT
set PLACE_DENSITY 0.60
# SLVT stays barred until timing repair after the clock tree, to hold it under 32% of the cells.
# Flops without a scan twin are barred, so that repair never brings one back.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* ICG*}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# SCAN
set SCAN_CHAINS 12
