# Floorplan and scan check

source [file dirname [info script]]/../flow/load.tcl
read_db $::env(CHECK_DB)
setup_design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
puts "check_floorplan: $::env(CHECK_DB)"

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Utilization at the floorplan
# The synthesized cell area and the macros must fill half of the core.
set stream [open $::env(AREA_FILE)]
set cell_area [string trim [read $stream]]
close $stream
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 50.0) <= 0.5}] \
    [format "%.2f%% of %.1f um2 (cells %.1f um2, macros %.1f um2)" $utilization $core_area $cell_area $macro_area]

# Aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect_ratio [expr {abs($aspect - 3.0) <= 0.05}] [format "core %.3f x %.3f um, ratio %.3f" \
    [um [$core dx]] [um [$core dy]] $aspect]

# Macro orientation and columns
# Way 0 is mirrored with its pins to the east, way 1 is unrotated with its pins
# to the west, and each pair faces a channel of about 10 um.
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {u_data_w([01])_s([0-3])(/|$)} $name -> way slice]} {
        set key data$slice
    } elseif {[regexp {u_tag_w([01])(/|$)} $name -> way]} {
        set key tag
    } else {
        result macro_name 0 "$name is neither a data slice nor a tag macro"
        continue
    }
    set expected [expr {$way == 0 ? "MY" : "R0"}]
    result orientation [expr {[$inst getOrient] eq $expected}] "$name is [$inst getOrient], expected $expected"
    result macro_status [expr {[$inst getPlacementStatus] eq "FIRM"}] "$name is [$inst getPlacementStatus]"
    result macro_south [expr {[$box yMin] == [$core yMin]}] \
        [format "%s lower edge at %.3f um, core at %.3f um" $name [um [$box yMin]] [um [$core yMin]]]
    set column($key,$way) $box
}
set previous_east -1
foreach key {data0 data1 tag data2 data3} {
    if {![info exists column($key,0)] || ![info exists column($key,1)]} {
        result channel 0 "$key has no pair of macros"
        continue
    }
    set west $column($key,0)
    set east $column($key,1)
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    result channel [expr {abs($gap - 10.0) <= 0.5}] [format "%s pin edges %.3f um apart" $key $gap]
    result column_order [expr {[$west xMin] > $previous_east}] "$key lies east of the pair before it"
    set previous_east [$east xMax]
}

# Halos
# Every macro has a hard placement blockage at least 2 um beyond its edges
# (clipped to the core), and no row or placed cell comes nearer than 2 um.
set halo [expr {round(2.0 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 &&
            [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    result halo_blockage $covered "[$inst getName] has a 2 um placement blockage"
    set halo_box($inst) [list $x1 $y1 $x2 $y2]
}
proc intrusions {box_list} {
    global macros halo_box
    set found {}
    foreach {name box} $box_list {
        foreach inst $macros {
            lassign $halo_box($inst) x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend found "$name near [$inst getName]"
            }
        }
    }
    return $found
}
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [$row getName] [$row getBBox]
}
set found [intrusions $row_boxes]
result halo_rows [expr {[llength $found] == 0}] "[llength $found] rows inside a halo [lrange $found 0 2]"

# Judge cells only once they are legal
# Global placement spreads cells by density alone, so cells may still overlap a
# halo until detailed placement. Before that the rows and blockages above are
# what keep the halos.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_boxes {}
set off_site 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend cell_boxes [$inst getName] [$inst getBBox]
        if {([lindex [$inst getOrigin] 0] - [$core xMin]) % $site_width != 0} {
            incr off_site
        }
    }
}
if {$off_site == 0} {
    set found [intrusions $cell_boxes]
    result halo_cells [expr {[llength $found] == 0}] "[llength $found] cells inside a halo [lrange $found 0 2]"
} else {
    puts "INFO halo_cells: not judged, $off_site cells are not yet legalized"
}

# Pin sides and layers
set misplaced {}
set layers_used {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    switch -glob $name {
        req_* - rsp_* {set side south}
        axi_* {set side north}
        cfg_* - clk_* - rst_* - scan_* {set side west}
        default {set side none}
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layers_used $layer] < 0} {
                lappend layers_used $layer
            }
            set actual none
            if {[$box yMax] == [$die yMax]} {set actual north}
            if {[$box yMin] == [$die yMin]} {set actual south}
            if {[$box xMin] == [$die xMin]} {set actual west}
            if {[$box xMax] == [$die xMax]} {set actual east}
            if {$actual ne $side} {
                lappend misplaced "$name on $actual, expected $side"
            }
        }
    }
    incr pin_count
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "$pin_count signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
set bad_layers {}
foreach layer $layers_used {
    if {![regexp {^M[1-7]$} $layer]} {
        lappend bad_layers $layer
    }
}
result pin_layers [expr {[llength $bad_layers] == 0}] "signal pins on [lsort $layers_used]"

# Routing layers
# Signals and clocks must route within M1 to M7. M8 and M9 hold only supply
# wiring, and the supply pins lie on M9.
set tech [ord::get_db_tech]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set ok 1
    foreach layer $range {
        if {![regexp {^M[1-7]$} $layer]} {
            set ok 0
        }
    }
    result ${kind}_layers $ok "$kind routing on [join $range -]"
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
result block_layers [expr {$max_layer <= [[$tech findLayer M7] getRoutingLevel] && $min_layer >= 1}] \
    "database routing levels $min_layer to $max_layer"
set upper_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [regexp {^M[89]$} [$layer getName]]} {
            incr upper_signal
        }
    }
}
result upper_layers_signal [expr {$upper_signal == 0}] "$upper_signal signal wire shapes on M8 or M9"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set upper {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M[89]$} $layer] && [lsearch $upper $layer] < 0} {
                lappend upper $layer
            }
        }
    }
    result ${supply}_mesh [expr {[llength $upper] == 2}] "$supply straps on [lsort $upper]"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    result ${supply}_pins [expr {$pin_layers eq "M9"}] "$supply pins on $pin_layers"
}

# Scan chains
foreach clock {clk_walk clk_cfg} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set domain([sta::sta_to_db_inst $cell]) $clock
    }
}
# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        incr scan_flops
        if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend plain_flops "[$inst getName] SE"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {[llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops outside scan [lrange $plain_flops 0 2]"

proc crossing_receiver {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[info exists domain($driver)]} {
            return [expr {$domain($driver) ne $domain($inst)}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Scan pins and ports that a net reaches, through repair buffers
proc reached {net} {
    set found [dict create flops {} ports {}]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            dict lappend found ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                dict lappend found flops $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Trace each chain from its scan input
# The next flop is the one whose SI the current flop's QN reaches.
set chained 0
set walk_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "clk_walk" : "clk_cfg"}]
    set targets [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set clocks {}
    set last ""
    set problem ""
    while {1} {
        set next [dict get $targets flops]
        if {[llength $next] > 1} {
            set problem "a flop output reaches [llength $next] SI pins"
            break
        }
        if {[llength $next] == 0} {
            break
        }
        set next [lindex $next 0]
        if {[info exists visited($next)]} {
            set problem "[$next getName] is on two chains or a loop"
            break
        }
        set visited($next) $chain
        lappend clocks [expr {[info exists domain($next)] ? $domain($next) : "none"}]
        set last $next
        incr length
        set targets [reached [[$next findITerm QN] getNet]]
    }
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && ($last eq "" || [lsearch -exact [dict get $targets ports] "scan_out\[$chain\]"] < 0)} {
        set problem "scan_out\[$chain\] is not driven by the last flop"
    }
    if {$problem eq "" && $clocks ne $expected_clock} {
        set problem "clocks $clocks, expected $expected_clock"
    }
    if {$problem eq "" && [crossing_receiver $last]} {
        set problem "ends on [$last getName], which receives a crossing"
    }
    if {$problem eq "" && [odb::dbStringProperty_find $last spare_group] ne "NULL"} {
        set problem "ends on [$last getName], a spare flop"
    }
    result chain_$chain [expr {$problem eq ""}] [expr {$problem eq "" ?
        "$length flops on $expected_clock" : $problem}]
    incr chained $length
    if {$chain < 7} {
        lappend walk_lengths $length
    }
}
set shortest [tcl::mathfunc::min {*}$walk_lengths]
set longest [tcl::mathfunc::max {*}$walk_lengths]
result chain_balance [expr {$longest - $shortest <= 1}] "clk_walk chains hold $shortest to $longest flops"
result chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Synchronizer stitching
# A crossing receiver whose output drives, through buffers and inverters,
# nothing but the D pin of one flop of its clock is a synchronizer's first
# stage. Its scan output must reach that flop's SI alone. The base has five
# synchronizers and an ECO layout may name more in CHECK_SYNCHRONIZERS, and
# any other count fails, so a stage that the search misses fails too.
proc stage_loads {net} {
    set loads [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "SI"} {
            continue
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[stage_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [list $pin $inst]
        }
    }
    return $loads
}

set expected_stages 5
if {[info exists ::env(CHECK_SYNCHRONIZERS)] && $::env(CHECK_SYNCHRONIZERS) ne ""} {
    set expected_stages $::env(CHECK_SYNCHRONIZERS)
}
set first_stages {}
set stage_problems {}
foreach inst [lsort [lmap inst [array names domain] {$inst getName}]] {
    set inst [$block findInst $inst]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![crossing_receiver $inst]} {
        continue
    }
    set loads [stage_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "D"} {
        continue
    }
    set second [lindex $loads 0 1]
    if {![info exists domain($second)] || $domain($second) ne $domain($inst)} {
        continue
    }
    lappend first_stages [$inst getName]
    set targets [reached [[$inst findITerm QN] getNet]]
    if {[dict get $targets flops] ne [list $second] || [llength [dict get $targets ports]] > 0} {
        lappend stage_problems "[$inst getName] reaches [lmap flop [dict get $targets flops] {$flop getName}]\
            [dict get $targets ports], not [$second getName] alone"
    }
}
foreach inst [$block getInsts] {
    if {[string match "*_sync/first_stage*" [$inst getName]] && [lsearch -exact $first_stages [$inst getName]] < 0} {
        lappend stage_problems "[$inst getName] is not found as a first stage"
    }
}
if {[llength $first_stages] != $expected_stages} {
    lappend stage_problems "[llength $first_stages] first stages found, $expected_stages expected"
}
result synchronizer_stitching [expr {[llength $stage_problems] == 0}] [expr {[llength $stage_problems] == 0 ?
    "[llength $first_stages] first stages, each followed by its second stage alone" : [join $stage_problems "; "]}]

# Spare cell groups
# flow/spares.tcl marks each spare cell with its group. Every group holds the
# full mix, its gates and tie cells are dont_touch and its flops are not,
# every spare flop is on a chain (counted above) and clocked from its clock's
# root net, and at least five groups lie within 30 um of the register port
# bridge, each with two spare flops on clk_cfg. A gate whose output drives a
# net has been bound by an ECO, which clears its mark to rewire it.
set spare_mix {SDFHx1 2 INVx1 4 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AOI22x1 1 OAI22x1 1
    AO21x1 1 OA21x2 1 BUFx2 1 HB1xp67 1 TIEHIx1 1 TIELOx1 1}
set groups [dict create]
set bridge_x 0.0
set bridge_y 0.0
set bridge_cells 0
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare_group]
    if {$property ne "NULL"} {
        dict lappend groups [$property getValue] $inst
    } elseif {[string match u_cfg_bridge/* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set bridge_x [expr {$bridge_x + $x}]
        set bridge_y [expr {$bridge_y + $y}]
        incr bridge_cells
    }
}
set spare_problems {}
set spares_in_use 0
set near_bridge 0
set spare_cells 0
foreach group [lsort [dict keys $groups]] {
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set cfg 0
    foreach inst [dict get $groups $group] {
        incr spare_cells
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
        dict incr counts $base
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$base eq "SDFHx1"} {
            if {[$inst isDoNotTouch]} {
                lappend spare_problems "[$inst getName] is dont_touch"
            }
            set clock_net [[$inst findITerm CLK] getNet]
            set clock_port [expr {$clock_net eq "NULL" ? "" : [driving_port $clock_net]}]
            if {$clock_port eq "clk_cfg"} {
                incr cfg
            } elseif {$clock_port ne "clk_walk" && ![info exists domain($inst)]} {
                lappend spare_problems "[$inst getName] is on no clock"
            }
        } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"
                && ![regexp {^TIE} $base]} {
            incr spares_in_use
        } elseif {![$inst isDoNotTouch]} {
            lappend spare_problems "[$inst getName] is not dont_touch"
        }
    }
    set count [llength [dict get $groups $group]]
    set distance [expr {$bridge_cells == 0 ? 1e9 : hypot($sum_x / $count - $bridge_x / $bridge_cells,
        $sum_y / $count - $bridge_y / $bridge_cells) / $dbu}]
    set expected $spare_mix
    if {$distance <= 30.0} {
        incr near_bridge
        dict set expected SDFHx1 4
        if {$cfg != 2} {
            lappend spare_problems "$group lies [format %.1f $distance] um from the bridge with $cfg clk_cfg flops"
        }
    }
    foreach base [lsort [dict keys $expected]] {
        set found [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
        if {$found != [dict get $expected $base]} {
            lappend spare_problems "$group has $found $base, expected [dict get $expected $base]"
        }
    }
}
result spare_groups [expr {[dict size $groups] >= 30 && [llength $spare_problems] == 0}] \
    "[dict size $groups] groups, $spare_cells cells, $spares_in_use gates in use[expr {[llength $spare_problems] ? ", [join [lrange $spare_problems 0 4] {; }]" : ""}]"
result spare_bridge [expr {$near_bridge >= 5}] "$near_bridge groups within 30 um of the register port bridge"

# Verdict
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
