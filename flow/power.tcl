# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, and M5 and M6 straps every 5.4 um feed them through V2 to V4 stacks. At twice
# that pitch the drop on M5 and the stacks alone took 4.4% of VDD, at 107 mW (TT, inputs toggling once in
# ten cycles, about 3 mW an SRAM); at this pitch the whole grid dropped 1.1% on each rail, and sign-off
# reads 0.8% at the 64 mW of its workload, with the M6 to M9 stacks below. M7 carries no supply straps. The
# M8 and M9 mesh carries the block's supply pins, so that the top can join it on either layer. Each M8 strap
# lies on an M6 strap of its net, because an M8 strap between M6 straps leaves too little room beside the M6
# to M9 via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset $POWER_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 21.6 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The layout rules want wider cut spacing on V6 to V8 than the technology LEF gives the via generator. The wide
# V6 cuts would stand 34 nm apart, and the deck wants 45, so they get a pitch of 0.34 um across. M7 runs
# vertically and may be no wider than 0.64 um, so each stack keeps to two columns of cuts. The M8 straps join the
# M6 straps under them through these stacks alone, because an array along the whole overlap would leave an M7
# shape as long as the strap.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# M5 straps cross the supply pins that run along each SRAM on M4, and join the core grid's M6 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $MACRO_PLACE_HALO
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
