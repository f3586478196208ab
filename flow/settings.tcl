# FLOORPLAN
set PLACE_SITE asap7sc7p5t
# OUTLINE names the floorplan: landscape, the outline frozen at the RTL freeze, or portrait, its derivative for a
# column slot with the same core area turned upright. The floorplan stops if the cells and SRAMs take more than the
# planned utilization, plus a point, of the core.
set OUTLINE [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "landscape"}]
set CORE_UTILIZATION 54
set CORE_UTILIZATION_TOLERANCE 1.0
set CORE_MARGIN 2.16
set MACRO_PLACE_HALO 1.08
set MACRO_CHANNEL 14.0
switch $OUTLINE {
    landscape {
        # Run r04 fixed 54% utilization at 1.3:1 as a core of 277.99 by 213.84 um. The SRAMs stand in two rows
        # along the north and south edges, from the west strip eastwards.
        set CORE_AREA {2.160 2.160 280.152 216.000}
        set CORE_ASPECT_RATIO 1.3
        set MACRO_ARRANGEMENT rows
        set MACRO_WEST_STRIP 25.0
        set POWER_M5_OFFSET 1.35
        set PIN_ORDER_FILE [file dirname [info script]]/pin_order.txt
        set SCAN_BANDS horizontal
    }
    portrait {
        # The same core area at 1:1.3, in 3,960 sites by 1,029 rows: 213.84 by 277.83 um. The SRAMs stand in two
        # columns along the west and east edges, above the south strip. Both tiers start on a multiple of 2.16 um
        # from the core's south edge, which keeps rows and the SRAMs' M4 pins on grid.
        set CORE_AREA {2.160 2.160 216.000 279.990}
        set CORE_ASPECT_RATIO [expr {1 / 1.3}]
        set MACRO_ARRANGEMENT columns
        set MACRO_SOUTH_STRIP 25.92
        set MACRO_TIER_STEP 86.40
        set MACRO_FLIP_OFFSET 0.024
        # Each channel's rail segments end at most 4.57 um from an M5 strap of their net, against 5.35 um with the
        # landscape offset, since the two columns' channels lie 3.7 um apart in the strap pitch.
        set POWER_M5_OFFSET 2.124
        set PIN_ORDER_FILE [file dirname [info script]]/pin_order_portrait.txt
        # Every scan port is on the east edge, so the chains run in vertical bands with their heads at the south.
        set SCAN_BANDS vertical
    }
    default {
        error "OUTLINE is landscape or portrait, not $OUTLINE"
    }
}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# PLACEMENT
set PLACE_DENSITY 0.60
# SLVT stays barred until timing repair after the clock tree, to hold it under 32% of the cells.
# Flops without a scan twin are barred, so that repair never brings one back.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* ICG*}

# SPARE CELLS
# 40 clusters of 13 spares make 520, 1.0% of the 51,684 synthesized cells. The cluster mix and the placement rule
# are derived in the specification, section Spare cells.
set SPARE_CLUSTERS 40
set SPARE_COLUMNS 8
set SPARE_BIN 2.0
set SPARE_ROUNDS 30
set SPARE_STEPS 25
set SPARE_STEP_ROUNDS 10
set SPARE_CELLS {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 1
}
set SPARE_FLOP SDFHx1_ASAP7_75t_R
set SPARE_FLOPS 2
set SPARE_BUS_REGISTERS 10
set SPARE_TIE TIELOx1_ASAP7_75t_R

# CLOCK TREE
# SLVT buffers took the latest insertion of the core clock from 306 to 256 ps, for about 1,400 cells.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
# The tree aims at half the 30 ps of skew that the plan allows, since routing adds some. Sign-off holds register
# clock pins to 60 ps of slew at TT, and the tree keeps to that at SS.
set CTS_MAX_SKEW 15
set CTS_MAX_SLEW 60
# With the tree's own spacing of its cells, the core clock's latest insertion moved between 270 and 307 ps from
# one placement to the next. Up to 150 um between cells, which the trunks on M6 and M7 carry, and a 45 ps limit
# at the registers took it to 267 ps, with 10 ps of skew in the tree.
set CTS_MAX_SINK_SLEW 45
set CTS_BUFFER_DISTANCE 150
set CLOCK_TRUNK_BUFFERS {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Leaves outside 8 ps of the mean arrival are resized among these, which differ by 1 to 10 ps at a leaf.
set CLOCK_TRIM_WINDOW 8
set CLOCK_TRIM_BUFFERS {}
foreach flavour {SL L R} {
    foreach size {3 4 6f 8 12f 16f 24} {
        lappend CLOCK_TRIM_BUFFERS BUFx${size}_ASAP7_75t_$flavour
    }
}
set CLOCK_BALANCE_BUFFER BUFx4_ASAP7_75t_SL
set CLOCK_BALANCE_TOLERANCE 5
# The plan's insertion target, and what routing added to the latest register of a tree on r20 (1.7 ps), rounded up.
set CLOCK_INSERTION_LIMIT 300
set CLOCK_INSERTION_ALLOWANCE 5
# Each SRAM clock leads its read registers by 55 ps at FF, derived in the specification, section Clock trees.
set SRAM_CLOCK_LEAD 55
set SRAM_CLOCK_TOLERANCE 5
set SRAM_CLOCK_LEAD_MAX 75
# Routing and extraction moved the leads of r11 by -2.4 to +3.0 ps at FF from the clock stage's estimates, so a
# tap is chosen no closer than this to the window's top.
set SRAM_CLOCK_ROUTING_ALLOWANCE 8
set SRAM_CLOCK_REACH 200
# The Specification's window starts at 40 ps. A lead under it is met by a tap through two buffers, of these sizes.
set SRAM_CLOCK_LEAD_MIN 40
set SRAM_CLOCK_CHAIN_BUFFERS {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set SRAM_CLOCK_WIRE_COST 0.05
set SRAM_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set SRAM_CLOCK_WEAKER_BUFFERS {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_R}

# DESIGN REPAIR
# A tenth of each slew limit is kept in hand for what routing and extraction add to the estimates.
set SLEW_MARGIN 10

# TIMING REPAIR
# From the clock tree on, SLVT is free for repair, within 32% of the cells.
set REPAIR_DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* ICG*}
set SLVT_SHARE_LIMIT 32
set SETUP_MARGIN 15
# Hold is repaired with a margin for what extraction moves. After routing the wires are extracted, so less is
# kept, but still the specification's 7 ps, because flat timing at the top reads hold inside a block 4 to 6 ps
# worse than the block alone, and 3 ps more, because sign-off's timing read the worst hold end of r19's first
# route 1.6 ps below the router's own (6.7 against 8.3 ps, mostly in the arrivals of two gated clock branches).
set HOLD_MARGIN 10
set ROUTED_HOLD_MARGIN 10

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
# Clock trunks, the nets that reach no register or macro, run on M6 and M7, whose resistance is under two thirds of
# that of M4 and M5. That took the latest insertion of the core clock from 269 to 256 ps.
set MIN_CLK_ROUTING_LAYER M6

# FILL
# The filler takes the threshold flavour of its neighbours, so each flavour has its own.
set FILL_CELLS {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
    }
}

# SCAN
set SCAN_CHAINS 12
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_PORT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_ENABLE_BUFFER BUFx12f_ASAP7_75t_R
