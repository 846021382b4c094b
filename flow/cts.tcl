# Chinle-PTW clock tree

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
read_db $pnr_dir/3_place.odb
setup_design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trunk from the west pin to the centre
# A driver next to the pin feeds one wide wire over data pairs 0 and 1 to the
# root buffer at the middle of the strip, where the tree proper starts.
proc place_clock_buffer {name master x y input output} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

set die [$block getDieArea]
set middle_x [expr {[$die dx] / 2.0 / $dbu}]
set middle_y [expr {[$die dy] / 2.0 / $dbu}]
set pin_box [[lindex [[$block findBTerm clk_walk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set walk_net [[$block findBTerm clk_walk] getNet]
set trunk_net [odb::dbNet_create $block clk_walk_trunk]
set root_net [odb::dbNet_create $block clk_walk_root]
foreach net [list $trunk_net $root_net] {
    $net setSigType CLOCK
}
foreach iterm [$walk_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
place_clock_buffer clk_walk_trunk_driver BUFx12f_ASAP7_75t_L 3.0 $pin_y $walk_net $trunk_net
place_clock_buffer clk_walk_root_buffer BUFx16f_ASAP7_75t_L $middle_x $middle_y $trunk_net $root_net
puts [format "cts: trunk from the pin at y %.1f um to the root at %.1f %.1f um" $pin_y $middle_x $middle_y]

# Clock buffers at the macros
# Each pair of macros that face one channel gets a buffer between its clock
# pins, fed from the root. The tree builder then treats the buffer like a
# clock gate and balances it against the registers, while the SRAMs stay off
# the separate macro tree that it would otherwise build for them.
set macro_groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[regexp {u_data_w[01]_s([0-3])/} $name -> slice]} {
            dict lappend macro_groups data$slice $inst
        } elseif {[regexp {u_tag_w[01]/} $name]} {
            dict lappend macro_groups tag $inst
        } else {
            error "cts: macro $name belongs to no pair"
        }
    }
}
dict for {group insts} $macro_groups {
    set net [odb::dbNet_create $block clk_walk_macro_$group]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne $root_net} {
            error "cts: [$inst getName]/clk is not on clk_walk"
        }
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $pin disconnect
        $pin connect $net
    }
    set x [expr {$sum_x / double([llength $insts] * $dbu)}]
    set y [expr {$sum_y / double([llength $insts] * $dbu)}]
    place_clock_buffer clk_walk_macro_buffer_$group BUFx4_ASAP7_75t_L $x $y $root_net $net
    puts [format "cts: macro clock buffer %s at %.1f %.1f um for %d macros" $group $x $y [llength $insts]]
}

# Upsize the clock gates
# The RTL's ICGx1 gives over 200 ps of slew at SS on the root of its gated
# branch, which spreads the branch latencies, so each gate is swapped for the
# x4 cell of the same function and pins.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        if {![$inst swapMaster $gate_master]} {
            error "cts: could not swap [$inst getName] to ICGx4_ASAP7_75t_L"
        }
        incr gates
    }
}
puts "cts: upsized $gates clock gates to ICGx4_ASAP7_75t_L"

# Space the trunk
# The rule doubles the spacing on the clock layers and keeps the default
# width. Every layer from M2 to M7 allows only rectangles and widths from a
# table, and a doubled width left rectangle-only markers at each via of the
# trunk that the router could not mend.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [list clk_walk clk_walk_trunk] {
    assign_ndr -ndr clock_trunk -net $net
}

# Build the tree
# The builder's own root rule is left off, because repair_timing stops on
# nets that carry it (ODB-0445). The trunk keeps its own rule.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -apply_ndr none -repair_clock_nets

# Time the built tree
# The SDC is read again with the tree marked as built, so that the clocks are
# propagated and the port budgets count from the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_stage cts_before_repair

# Repair setup in the functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free
# Both corners are loaded, so the FF corner and the shift paths are covered.
# The margin stands for the change from placement wires to routed wires.
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and save
report_stage 4_cts
write_db $pnr_dir/4_cts.odb
puts "cts: wrote $pnr_dir/4_cts.odb"
