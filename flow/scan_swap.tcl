# SCAN FLOPS
# Each plain flop becomes its scan twin of the same size and threshold (DFFHQN to SDFH, DFFLQN to SDFL),
# which also has an inverting output, so D and QN keep their nets. SE goes to scan_en. SI is tied to the flop's
# own QN until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
        error "$master_name ([$inst getName]) has no scan twin"
    }
    set twin [$db findMaster SDF${edge}${size}_${flavour}]
    if {$twin eq "NULL"} {
        error "SDF${edge}${size}_${flavour} is missing from the libraries"
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "scan flops: $swapped swapped"
