# Spare cell groups
#
# Sourced by flow/global_place.tcl after global placement and before the scan
# chains are stitched, so that the spare flops join the chains when they are
# first made. Detailed placement in flow/place.tcl then legalizes the groups
# with the logic.
#
# Groups lie on a regular grid of tiles over the standard-cell area, one group
# in each tile that is at least 40% free of macros and halos, at the free
# point nearest the tile's centre. A local cluster beside the register port
# bridge brings the groups within 30 um of it to six, one more than ECO 1
# needs. Everything is made in grid order and then in a fixed cell order, and
# named by that order, so two builds create the same cells with the same ids.

set spare_pitch_x 27.0
set spare_pitch_y 22.0
set spare_min_free 0.4
set spare_bridge_radius 30.0
set spare_bridge_groups 6
set spare_cluster_radii {14.0 22.0}
set spare_cluster_spacing 9.0
set spare_edge_margin 3.0

# One group: name, master, tie of every input (lo or hi), kind
# NAND2, AND2, OAI22 and OA21 take TIEHI and the rest TIELO, so both tie cells
# drive loads. The flops are scan flops with D tied low.
set spare_cells {
    flop0  SDFHx1_ASAP7_75t_L   flop
    flop1  SDFHx1_ASAP7_75t_L   flop
    inv0   INVx1_ASAP7_75t_L    lo
    inv1   INVx1_ASAP7_75t_L    lo
    inv2   INVx1_ASAP7_75t_L    lo
    inv3   INVx1_ASAP7_75t_L    lo
    nand0  NAND2x1_ASAP7_75t_L  hi
    nand1  NAND2x1_ASAP7_75t_L  hi
    nor0   NOR2x1_ASAP7_75t_L   lo
    nor1   NOR2x1_ASAP7_75t_L   lo
    and0   AND2x2_ASAP7_75t_L   hi
    and1   AND2x2_ASAP7_75t_L   hi
    or0    OR2x2_ASAP7_75t_L    lo
    or1    OR2x2_ASAP7_75t_L    lo
    aoi0   AOI22x1_ASAP7_75t_L  lo
    oai0   OAI22x1_ASAP7_75t_L  hi
    ao0    AO21x1_ASAP7_75t_L   lo
    oa0    OA21x2_ASAP7_75t_L   hi
    buf0   BUFx2_ASAP7_75t_R    lo
    hold0  HB1xp67_ASAP7_75t_R  lo
    tiehi  TIEHIx1_ASAP7_75t_R  tie
    tielo  TIELOx1_ASAP7_75t_R  tie
}
# Extra pair on clk_cfg in the groups beside the bridge
set spare_cfg_cells {
    cfgflop0 SDFHx1_ASAP7_75t_L cfgflop
    cfgflop1 SDFHx1_ASAP7_75t_L cfgflop
}

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Boxes that no standard cell may take: the hard blockages over the macros
# and their halos, in um
proc spare_blocked_boxes {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    return $boxes
}

proc spare_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# A point is free if a group of a few um fits around it inside the core and
# outside every blocked box
proc spare_point_free {x y core blocked} {
    global spare_edge_margin
    lassign $core cx1 cy1 cx2 cy2
    set m $spare_edge_margin
    if {$x - $m < $cx1 || $y - $m < $cy1 || $x + $m > $cx2 || $y + $m > $cy2} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x + $m > $bx1 && $x - $m < $bx2 && $y + $m > $by1 && $y - $m < $by2} {
            return 0
        }
    }
    return 1
}

proc spare_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Centroid of the register port bridge, in um
proc spare_bridge_centre {} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_cfg_bridge/* [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [spare_um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
            set sum_y [expr {$sum_y + [spare_um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cell of u_cfg_bridge found"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group points: the grid, then the cluster beside the bridge
proc spare_points {} {
    global spare_pitch_x spare_pitch_y spare_min_free spare_bridge_radius spare_bridge_groups
    global spare_cluster_radii spare_cluster_spacing
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set core [list [spare_um [$core_box xMin]] [spare_um [$core_box yMin]] [spare_um [$core_box xMax]] [spare_um [$core_box yMax]]]
    lassign $core cx1 cy1 cx2 cy2
    set blocked [spare_blocked_boxes]

    # Tiles of about the pitch that fill the core exactly
    set columns [expr {max(1, round(($cx2 - $cx1) / $spare_pitch_x))}]
    set rows [expr {max(1, round(($cy2 - $cy1) / $spare_pitch_y))}]
    set tile_w [expr {($cx2 - $cx1) / $columns}]
    set tile_h [expr {($cy2 - $cy1) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set tile [list [expr {$cx1 + $column * $tile_w}] [expr {$cy1 + $row * $tile_h}] \
                [expr {$cx1 + ($column + 1) * $tile_w}] [expr {$cy1 + ($row + 1) * $tile_h}]]
            set free [expr {$tile_w * $tile_h}]
            foreach box $blocked {
                set free [expr {$free - [spare_overlap $tile $box]}]
            }
            if {$free < $spare_min_free * $tile_w * $tile_h} {
                continue
            }
            # The free point nearest the centre, on a 0.5 um lattice
            set centre [list [expr {([lindex $tile 0] + [lindex $tile 2]) / 2.0}] [expr {([lindex $tile 1] + [lindex $tile 3]) / 2.0}]]
            set best ""
            for {set ix 0} {$ix <= 2 * $tile_w} {incr ix} {
                for {set iy 0} {$iy <= 2 * $tile_h} {incr iy} {
                    set x [expr {[lindex $tile 0] + $ix * 0.5}]
                    set y [expr {[lindex $tile 1] + $iy * 0.5}]
                    if {![spare_point_free $x $y $core $blocked]} {
                        continue
                    }
                    set d [spare_distance [list $x $y] $centre]
                    if {$best eq "" || $d < [lindex $best 0]} {
                        set best [list $d $x $y]
                    }
                }
            }
            if {$best ne ""} {
                lappend points [list [lindex $best 1] [lindex $best 2] grid]
            }
        }
    }
    set grid_count [llength $points]

    # Cluster beside the bridge
    # Points on two rings round the bridge centroid, eight to a ring, from
    # east counterclockwise, are taken while they are free and at least the
    # cluster spacing from every group, until enough groups lie within reach.
    set bridge [spare_bridge_centre]
    set near 0
    foreach point $points {
        if {[spare_distance $point $bridge] <= $spare_bridge_radius} {
            incr near
        }
    }
    foreach radius $spare_cluster_radii {
        for {set step 0} {$step < 8 && $near < $spare_bridge_groups} {incr step} {
            set angle [expr {$step * acos(-1) / 4.0}]
            set x [expr {round(2.0 * ([lindex $bridge 0] + $radius * cos($angle))) / 2.0}]
            set y [expr {round(2.0 * ([lindex $bridge 1] + $radius * sin($angle))) / 2.0}]
            if {![spare_point_free $x $y $core $blocked]} {
                continue
            }
            set apart 1
            foreach point $points {
                if {[spare_distance $point [list $x $y]] < $spare_cluster_spacing} {
                    set apart 0
                }
            }
            if {$apart} {
                lappend points [list $x $y cluster]
                incr near
            }
        }
    }
    if {$near < $spare_bridge_groups} {
        error "spares: only $near groups fit within $spare_bridge_radius um of the bridge"
    }
    puts [format "spares: %d x %d tiles of %.1f x %.1f um, %d grid groups and %d cluster groups, bridge at %.1f %.1f um" \
        $columns $rows $tile_w $tile_h $grid_count [expr {[llength $points] - $grid_count}] {*}$bridge]
    return [list $points $bridge]
}

# Place one cell of a group
# The cells go side by side in two rows above the group point, snapped to the
# site grid, and detailed placement legalizes them.
proc spare_place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_master [[lindex [$block getRows] 0] getSite]
    set row_height [$site_master getHeight]
    set site [$site_master getWidth]
    set xi [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}]
    set yi [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $xi $yi
    $inst setPlacementStatus PLACED
}

proc spare_create {points bridge} {
    global spare_cells spare_cfg_cells spare_bridge_radius
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clocks [dict create]
    foreach clock {clk_walk clk_cfg} {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "spares: no net on $clock"
        }
        dict set clocks $clock [$bterm getNet]
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set report [open $::env(PNR_DIR)/reports/spares.txt w]
    puts $report "spare groups, in grid and name order, um: group kind x y distance_to_bridge cells clocks"
    set index 0
    set created 0
    set flops 0
    set cfg_flops 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach point $points {
        lassign $point x y kind
        set group [format spare_%02d $index]
        set distance [spare_distance $point $bridge]
        set cells $spare_cells
        if {$distance <= $spare_bridge_radius} {
            set cells [concat $spare_cells $spare_cfg_cells]
        }
        set ties [dict create]
        foreach tie {lo hi} {
            dict set ties $tie [odb::dbNet_create $block ${group}_$tie]
        }
        # Lay out the cells in two rows of about equal width
        set total 0.0
        foreach {name master_name role} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set total [expr {$total + [spare_um [$master getWidth]]}]
        }
        set cursor 0.0
        set row 0
        foreach {name master_name role} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$name]
            odb::dbStringProperty_create $inst spare_group $group
            set width [spare_um [$master getWidth]]
            if {$row == 0 && $cursor + $width / 2.0 > $total / 2.0} {
                set row 1
                set cursor 0.0
            }
            spare_place $inst [expr {$x - $total / 4.0 + $cursor}] [expr {$y + $row * [spare_um $row_height]}]
            set cursor [expr {$cursor + $width}]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            switch -- $role {
                flop - cfgflop {
                    [$inst findITerm D] connect [dict get $ties lo]
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect [dict get $clocks [expr {$role eq "flop" ? "clk_walk" : "clk_cfg"}]]
                    incr flops
                    if {$role eq "cfgflop"} {
                        incr cfg_flops
                    }
                }
                tie {
                    if {$name eq "tiehi"} {
                        [$inst findITerm H] connect [dict get $ties hi]
                    } else {
                        [$inst findITerm L] connect [dict get $ties lo]
                    }
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [dict get $ties $role]
                        }
                    }
                }
            }
            incr created
        }
        puts $report [format "%s %-7s %6.1f %6.1f %6.1f %2d %s" $group $kind $x $y $distance \
            [expr {[llength $cells] / 3}] [expr {$distance <= $spare_bridge_radius ? "clk_walk clk_cfg" : "clk_walk"}]]
        incr index
    }
    puts $report [format "total: %d groups, %d cells, %d flops (%d on clk_cfg), %.1f um2" $index $created $flops $cfg_flops $area]
    close $report
    puts [format "spares: %d groups, %d cells, %d flops (%d on clk_cfg), %.1f um2" $index $created $flops $cfg_flops $area]
}

# Mark the gates, tie cells and tie nets dont_touch
# The supplies are connected first, because global_connect skips a
# dont_touch cell, and odb refuses a new connection to a dont_touch net.
proc spare_mark {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbStringProperty_find $inst spare_group] eq "NULL"} {
            continue
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
            [[$inst getFirstOutput] getNet] setDoNotTouch 1
        }
    }
}

lassign [spare_points] spare_group_points spare_bridge
spare_create $spare_group_points $spare_bridge
global_connect
spare_mark
