# Chinle-PTW floorplan

source [file dirname [info script]]/load.tcl
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir/reports

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_verilog $::env(NETLIST)
link_design chinle_ptw
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros
# Data slices and tags are told apart by master and by the way and slice in the
# instance name, whatever hierarchy the netlist puts in front of it.
set data_macros [dict create]
set tag_macros [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {$master_name eq "fakeram_256x128" && [regexp {u_data_w([01])_s([0-3])(/|$)} $name -> way slice]} {
        dict set data_macros $way,$slice $inst
    } elseif {$master_name eq "fakeram7_256x34" && [regexp {u_tag_w([01])(/|$)} $name -> way]} {
        dict set tag_macros $way $inst
    } else {
        error "floorplan: macro $name ($master_name) has no place in the floorplan"
    }
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $data_macros] != 8 || [dict size $tag_macros] != 2} {
    error "floorplan: found [dict size $data_macros] data and [dict size $tag_macros] tag macros, expected 8 and 2"
}
puts [format "floorplan: 10 macros, %.2f um2" $macro_area]

# Size the core
# The outline is frozen at the RTL freeze. It was sized from run 2's cell area
# for half the core and a 3:1 strip, and later RTL changes must fit in it, so
# the synthesized area only sets the utilization reported here.
set stream [open $::env(AREA_FILE)]
set cell_area [string trim [read $stream]]
close $stream
if {![string is double -strict $cell_area] || $cell_area <= 0} {
    error "floorplan: $::env(AREA_FILE) holds no area"
}
set row_height 0.270
set column_step 0.432
set core_height [expr {403 * $row_height}]
set core_width [expr {757 * $column_step}]
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
setup_design
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Spread the tie cells
# Synthesis leaves one tie cell per constant, which would pull its loads together.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master_name -> level]} {
        set tie_pins($master_name) [expr {$level eq "LO" ? "L" : "H"}]
    }
}
foreach master_name [array names tie_pins] {
    set library [get_name [get_property [lindex [get_lib_cells $master_name] 0] library]]
    repair_tie_fanout -separation 2 $library/$master_name/$tie_pins($master_name)
}

# Macro columns
# Each data pair puts way 0 mirrored on the west and way 1 on the east, so the
# pins of both face a shared channel. Pairs 0 and 1 stand back to back with
# their halos touching, and so do pairs 2 and 3.
set halo 2.0
set channel_width 10.0
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set data_width [expr {[[[dict get $data_macros 0,0] getMaster] getWidth] / double($dbu)}]
set tag_width [expr {[[[dict get $tag_macros 0] getMaster] getWidth] / double($dbu)}]
set pair_width [expr {2 * $data_width + $channel_width}]
set pair_step [expr {$pair_width + 2 * $halo}]
set west_width [expr {round(0.10 * $core_width / $column_step) * $column_step}]

set pair_x(0) [expr {$core_lx + $west_width}]
set pair_x(1) [expr {$pair_x(0) + $pair_step}]
set pair_x(3) [expr {$core_ux - $pair_width}]
set pair_x(2) [expr {$pair_x(3) - $pair_step}]
set centre_lx [expr {$pair_x(1) + $pair_width + $halo}]
set centre_ux [expr {$pair_x(2) - $halo}]
set tag_x [expr {($centre_lx + $centre_ux) / 2 - ($tag_width + $channel_width / 2)}]
puts [format "floorplan: west end %.1f um, centre region %.1f um" $west_width [expr {$centre_ux - $centre_lx}]]

# Place the data slices
foreach slice {0 1 2 3} {
    set way0 [dict get $data_macros 0,$slice]
    set way1 [dict get $data_macros 1,$slice]
    place_macro -macro_name [$way0 getName] -location [list $pair_x($slice) $core_ly] -orientation MY
    place_macro -macro_name [$way1 getName] \
        -location [list [expr {$pair_x($slice) + $data_width + $channel_width}] $core_ly] -orientation R0
}

# Place the tag macros
set tag0 [dict get $tag_macros 0]
set tag1 [dict get $tag_macros 1]
place_macro -macro_name [$tag0 getName] -location [list $tag_x $core_ly] -orientation MY
place_macro -macro_name [$tag1 getName] \
    -location [list [expr {$tag_x + $tag_width + $channel_width}] $core_ly] -orientation R0

# Fix the macros and their halos
# Rows are cut and a hard placement blockage is laid over each halo, so neither
# the placer nor the legalizer puts a cell within 2 um of a macro.
set macro_report [open $pnr_dir/reports/1_macros.txt w]
foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $halo}]
    set y1 [expr {[$box yMin] / double($dbu) - $halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $halo}]
    set y2 [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    puts $macro_report [format "%-36s %-16s %-3s %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $macro_report
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pin placement
# Ports are laid out in the block's own order, evenly spaced between two points
# of one edge and snapped to the layer's tracks.
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

suppress_message PPL 70

proc place_edge_pins {ports edge layer from to} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    if {$edge eq "north" || $edge eq "south"} {
        set size {0.024 0.384}
    } else {
        set size {0.384 0.024}
    }
    set position $from
    foreach port $ports {
        switch $edge {
            north {set location [list $position $die_height]}
            south {set location [list $position 0]}
            west  {set location [list 0 $position]}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "floorplan: %3d pins on the %s edge, %s, pitch %.3f um" $count $edge $layer [expr {abs($step)}]]
}

# Place the L2 pins
# Address channel first, then the read data, all over the centre region.
set read_address [concat axi_arvalid axi_arready [bits axi_arid 3] [bits axi_arlen 8] \
    [bits axi_arsize 3] [bits axi_arburst 2] [bits axi_arcache 4] [bits axi_arprot 3] \
    [bits axi_araddr 40]]
set read_data [concat axi_rvalid axi_rready [bits axi_rid 3] [bits axi_rresp 2] axi_rlast \
    [bits axi_rdata 256]]
place_edge_pins [concat $read_address $read_data] north M5 [expr {$centre_lx + 1}] [expr {$centre_ux - 1}]

# Place the TLB pins
set request [concat req_valid req_ready [bits req_tag 4] [bits req_base 28] [bits req_vpn 36]]
set response [concat rsp_valid rsp_ready [bits rsp_data 64]]
place_edge_pins [concat $request $response] south M5 [expr {$centre_lx + 1}] [expr {$centre_ux - 1}]

# Place the west pins
# The clocks sit at mid height, the register port above them and scan below.
set middle [expr {$die_height / 2}]
set register_port [concat cfg_req cfg_ack cfg_write [bits cfg_addr 8] [bits cfg_wdata 32] [bits cfg_rdata 32]]
place_edge_pins $register_port west M4 [expr {$die_height - $margin - 2}] [expr {$middle + 6}]
place_edge_pins {rst_cfg_n clk_cfg clk_walk rst_walk_n} west M4 [expr {$middle + 2.88}] [expr {$middle - 2.88}]
set scan [concat scan_en [bits scan_in 8] [bits scan_out 8]]
place_edge_pins $scan west M4 [expr {$middle - 6}] [expr {$margin + 2}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Report and save
report_design_area
write_db $pnr_dir/1_floorplan.odb
puts "floorplan: wrote $pnr_dir/1_floorplan.odb"
