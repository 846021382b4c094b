# Chinle-PTW functional ECO 1

set corners {slow fast}
set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/reports.tcl
source $flow_dir/hold.tcl
source $flow_dir/scan_restitch.tcl
source $flow_dir/guides.tcl
set pnr_dir $::env(PNR_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
read_db $pnr_dir/6_final.odb
setup_design
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the base layout
set base_masters [dict create]
set base_locations [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set base_masters [$inst getName] [[$inst getMaster] getName]
        dict set base_locations [$inst getName] [$inst getLocation]
    }
}

# Find the bridge's nets
# Every net is found from a named register, a named net or a cell between
# them, and each query must match exactly one object, so that a change of the
# base netlist stops the script instead of wiring the wrong net.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

proc pin_of {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name/$pin is not connected"
    }
    return $iterm
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco1: [$net getName] has no driver"
    }
    return $driver
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Return the single output net of an inverter among the loads of a net
proc inverted {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [$net getName] drives [llength $found] inverters, expected one"
    }
    return [lindex $found 0]
}

# Return the input pin of a cell that sits on a net
proc input_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [$inst getName] has [llength $found] inputs on [$net getName], expected one"
    }
    return [lindex $found 0]
}

set bridge u_cfg_bridge
set ack_n [[pin_of "$bridge/acknowledge_level\$_SDFF_PP0_" QN] getNet]
set valid_n [[pin_of "$bridge/access_valid\$_SDFF_PP0_" QN] getNet]
set capture_n [[pin_of "$bridge/capture_pending\$_SDFF_PP0_" QN] getNet]
set capture [inverted $capture_n]
set delayed_n [[pin_of "$bridge/reset_delayed\$_DFF_P_" QN] getNet]
set cfg_ack [inverted [[pin_of "$bridge/cfg_ack\$_SDFFE_PP0P_" QN] getNet]]
set access_write [inverted [[pin_of "$bridge/access_write\$_DFFE_PP_" QN] getNet]]
set request_seen [find_net $bridge/request_seen]
set cfg_reset_n [find_net u_reset_cfg_walk/rst_n_synced]

# Find the start of an access
# It is the one cell whose inputs hold the acknowledge, strobe and capture
# flops' inverted outputs and request_seen. Its fifth input is the hold-off's
# end.
set start_cells {}
foreach iterm [$ack_n getITerms] {
    set inst [$iterm getInst]
    set nets [input_nets $inst]
    if {[$iterm isInputSignal] && [lsearch $nets $valid_n] >= 0 && [lsearch $nets $capture_n] >= 0
            && [lsearch $nets $request_seen] >= 0} {
        lappend start_cells $inst
    }
}
if {[llength $start_cells] != 1} {
    error "eco1: [llength $start_cells] cells start an access, expected one"
}
set start_cell [lindex $start_cells 0]
set settled {}
foreach net [input_nets $start_cell] {
    if {[lsearch [list $ack_n $valid_n $capture_n $request_seen] $net] < 0} {
        lappend settled $net
    }
}
if {[llength $settled] != 1} {
    error "eco1: [$start_cell getName] has [llength $settled] other inputs, expected the hold-off's end"
}
set settled [lindex $settled 0]
set settled_n [inverted $settled]
set start_old [[$start_cell getFirstOutput] getNet]

# Find the reset start
# The hold-off counter loads at rst_walk & ~reset_delayed, from the one AND
# gate on reset_delayed's inverted output.
set reset_start {}
foreach iterm [$delayed_n getITerms] {
    if {[$iterm isInputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_start [[[$iterm getInst] getFirstOutput] getNet]
    }
}
if {[llength $reset_start] != 1} {
    error "eco1: [llength $reset_start] reset start gates, expected one"
}
set reset_start [lindex $reset_start 0]
set reset_start_n [inverted $reset_start]

# Find the pins that change
# The start net reaches its loads through one buffer. The strobe's D cone
# and the acknowledge's D cone each take it or capture_pending on one pin.
set start_buffer {}
foreach iterm [$start_old getITerms] {
    if {[$iterm isInputSignal]} {
        lappend start_buffer $iterm
    }
}
if {[llength $start_buffer] != 1 || ![string match BUF* [[[[lindex $start_buffer 0] getInst] getMaster] getName]]} {
    error "eco1: the start net does not feed one buffer"
}
set start_buffer [lindex $start_buffer 0]
set start_loads [[[$start_buffer getInst] findITerm Y] getNet]
set valid_d_cell [[driver_of [[pin_of "$bridge/access_valid\$_SDFF_PP0_" D] getNet]] getInst]
set valid_start_pin [input_on $valid_d_cell $start_loads]
set ack_d_cell [[driver_of [[pin_of "$bridge/acknowledge_level\$_SDFF_PP0_" D] getNet]] getInst]
set ack_capture_pin [input_on $ack_d_cell $capture]
puts "eco1: start of an access at [$start_cell getName], strobe D at [$valid_d_cell getName],\
acknowledge D at [$ack_d_cell getName]"

# Create the cells
# New nets and cells take the bridge's prefix. The registers keep the names
# that synthesis gives the patched RTL, so that equivalence pairs them. Each
# new cell carries an eco_stage property naming the ECO, which make
# added_cells reads; its hold cells carry hold_stage instead.
global_route -start_incremental
set new_cells {}
set touched [dict create]

proc new_cell {master name} {
    global new_cells
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    odb::dbStringProperty_create $inst eco_stage eco1
    lappend new_cells $inst
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

proc gate {master name inputs output} {
    set inst [new_cell $master $name]
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            attach $inst [$mterm getName] $output
        }
    }
    return $inst
}

# Registers
set flop_master SDFHx1_ASAP7_75t_L
set replay [new_cell $flop_master "$bridge/replay_pending\$_SDFFE_PP0P_"]
set since [new_cell $flop_master "$bridge/acknowledged_since\$_SDFF_PP0_"]
set taken [new_cell $flop_master "$bridge/level_taken\$_SDFFE_PP0P_"]
set first [new_cell $flop_master "$bridge/u_cfg_ack_sync/first_stage\$_DFF_P_"]
set second [new_cell $flop_master "$bridge/u_cfg_ack_sync/q\$_DFF_P_"]
set new_flops [list $replay $taken $since $first $second]

set replay_n [new_net $bridge/eco1_replay_n]
set replay_q [new_net $bridge/replay_pending]
set taken_n [new_net $bridge/eco1_taken_n]
set taken_q [new_net $bridge/level_taken]
set first_n [new_net $bridge/u_cfg_ack_sync/eco1_first_n]
set first_q [new_net $bridge/u_cfg_ack_sync/first_stage]
set seen_n [new_net $bridge/eco1_cfg_ack_seen_n]
set since_n [new_net $bridge/eco1_acknowledged_since_n]
attach $replay QN $replay_n
attach $since QN $since_n
attach $taken QN $taken_n
attach $first QN $first_n
attach $second QN $seen_n
gate INVx1_ASAP7_75t_R $bridge/eco1_replay_inv [list A $replay_n] $replay_q
gate INVx1_ASAP7_75t_R $bridge/eco1_taken_inv [list A $taken_n] $taken_q
gate INVx1_ASAP7_75t_R $bridge/u_cfg_ack_sync/eco1_first_inv [list A $first_n] $first_q

# Synchronize cfg_ack
attach $first D $cfg_ack
attach $second D $first_q

# Gate the start of an access
set start_new [new_net $bridge/eco1_start_access]
gate AND3x1_ASAP7_75t_R $bridge/eco1_start [list A $start_old B $replay_n C $taken_n] $start_new
attach [$start_buffer getInst] [[$start_buffer getMTerm] getName] $start_new

# Allow a write, or a read still waiting for cfg_ack
set allowed [new_net $bridge/replay_allowed]
gate AO21x1_ASAP7_75t_R $bridge/eco1_replay_allowed [list A1 $taken_q A2 $seen_n B $access_write] $allowed

# Add the replay strobe
set replay_strobe [new_net $bridge/eco1_replay_strobe]
set strobe_or [new_net $bridge/eco1_strobe]
gate AND5x1_ASAP7_75t_R $bridge/eco1_replay_and \
    [list A $replay_q B $valid_n C $capture_n D $settled E $allowed] $replay_strobe
gate OR2x2_ASAP7_75t_R $bridge/eco1_strobe_or [list A $start_loads B $replay_strobe] $strobe_or
attach $valid_d_cell [[$valid_start_pin getMTerm] getName] $strobe_or

# Acknowledge a replay only on its own level
set capture_ack [new_net $bridge/eco1_capture_ack]
gate OA21x2_ASAP7_75t_R $bridge/eco1_capture_ack_gate [list A1 $replay_n A2 $taken_q B $capture] $capture_ack
attach $ack_d_cell [[$ack_capture_pin getMTerm] getName] $capture_ack

# Record the access at the reset start
set made [new_net $bridge/access_made]
gate NAND3x1_ASAP7_75t_R $bridge/eco1_made [list A $valid_n B $capture_n C $ack_n] $made

# Note cfg_ack since the reset start
set since_d [new_net $bridge/eco1_acknowledged_since_d]
gate AOI21x1_ASAP7_75t_R $bridge/eco1_acknowledged_since [list A1 $since_n A2 $seen_n B $reset_start] $since_d
attach $since D $since_d

# Record, keep or drop the replay
set replay_kept [new_net $bridge/eco1_replay_kept]
set replay_record [new_net $bridge/eco1_replay_record]
set replay_keep [new_net $bridge/eco1_replay_keep]
set replay_hold [new_net $bridge/eco1_replay_hold]
set replay_next [new_net $bridge/eco1_replay_next]
set replay_d [new_net $bridge/eco1_replay_d]
gate AND2x2_ASAP7_75t_R $bridge/eco1_replay_kept_gate [list A $replay_q B $since_n] $replay_kept
gate OA21x2_ASAP7_75t_R $bridge/eco1_replay_record_gate [list A1 $replay_kept A2 $made B $seen_n] $replay_record
gate OR2x2_ASAP7_75t_R $bridge/eco1_replay_keep_gate [list A $allowed B $settled_n] $replay_keep
gate AND3x1_ASAP7_75t_R $bridge/eco1_replay_hold_gate [list A $replay_q B $capture_n C $replay_keep] $replay_hold
gate AO22x1_ASAP7_75t_R $bridge/eco1_replay_next_gate \
    [list A1 $reset_start_n A2 $replay_hold B1 $reset_start B2 $replay_record] $replay_next
gate AND2x2_ASAP7_75t_R $bridge/eco1_replay_clear [list A $replay_next B $cfg_reset_n] $replay_d
attach $replay D $replay_d

# Load the hold-off with 20
# Bit 2 of the count is set at the reset start, which release 1.2 loaded
# with 16.
set settle_two [find_inst "$bridge/settle_count\\\[2\\\]\$_SDFFE_PP0P_"]
set settle_two_d [new_net $bridge/eco1_settle_count_2_d]
gate OR2x2_ASAP7_75t_R $bridge/eco1_settle_load [list A [[$settle_two findITerm D] getNet] B $reset_start] $settle_two_d
attach $settle_two D $settle_two_d

set taken_record [new_net $bridge/eco1_taken_record]
set taken_next [new_net $bridge/eco1_taken_next]
set taken_d [new_net $bridge/eco1_taken_d]
gate OR2x2_ASAP7_75t_R $bridge/eco1_taken_record_gate [list A $taken_q B $made] $taken_record
gate AO32x1_ASAP7_75t_R $bridge/eco1_taken_next_gate \
    [list A1 $reset_start_n A2 $taken_q A3 $request_seen B1 $reset_start B2 $taken_record] $taken_next
gate AND2x2_ASAP7_75t_R $bridge/eco1_taken_clear [list A $taken_next B $cfg_reset_n] $taken_d
attach $taken D $taken_d
# Add the synchronizer to the hierarchy
# The base keeps the synthesized hierarchy as module instances, and the
# timer finds a cell under u_cfg_bridge/u_cfg_ack_sync only through one, so
# a SPEF of the layout would miss the two stages without it.
set bridge_module ""
foreach mod_inst [$block getModInsts] {
    if {[$mod_inst getName] eq $bridge} {
        set bridge_module [$mod_inst getMaster]
    }
}
if {$bridge_module eq ""} {
    error "eco1: no module instance $bridge"
}
set sync_module [odb::dbModule_create $block "ptw_sync\$chinle_ptw.$bridge.u_cfg_ack_sync"]
odb::dbModInst_create $bridge_module $sync_module u_cfg_ack_sync

global_connect
puts "eco1: [llength $new_cells] cells created"

# Map the free sites
# A site is free where a filler or decap covers it, because the final stage
# filled every legal site that the base left empty. Each row keeps its
# stretches of fill and the fillers that make them up. The map is made
# again before hold cells are placed, since each route fills the rows anew.
set row_of [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}

proc map_fill {} {
    global block row_of fill_runs fill_cells
    set fill_runs [dict create]
    set fill_cells [dict create]
    foreach y [dict keys $row_of] {
        dict set fill_runs $y {}
        dict set fill_cells $y {}
    }
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict for {y cells} $fill_cells {
        set runs {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1
            if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
                lset runs end 1 $x1
            } else {
                lappend runs [list $x0 $x1]
            }
        }
        dict set fill_runs $y $runs
    }
}
map_fill

# Place a cell in the free sites nearest a point
# One site of fill is kept on each side, so that the new cell's pins stay
# reachable beside its neighbours'. Only the fillers under the cell are
# removed; the rest of each is filled again before routing.
set fillers_removed 0
proc place_near {inst x y} {
    global fill_runs fill_cells row_of site_width fillers_removed
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y runs} $fill_runs {
        set dy [expr {abs($row_y - $y)}]
        foreach run $runs {
            lassign $run x0 x1
            set low [expr {$x0 + $site_width}]
            set high [expr {$x1 - $site_width - $width}]
            if {$high < $low} {
                continue
            }
            set origin [lindex [dict get $row_of $row_y] 0]
            set target [expr {min(max($x, $low), $high)}]
            set target [expr {$origin + (($target - $origin) / $site_width) * $site_width}]
            if {$target < $low} {
                incr target $site_width
            }
            if {$target > $high} {
                continue
            }
            set cost [expr {abs($target - $x) + $dy}]
            if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $target]
            }
        }
    }
    if {[llength $best] == 0} {
        error "eco1: no free sites for [$inst getName]"
    }
    lassign $best cost row_y cell_x
    set right [expr {$cell_x + $width}]

    # Take out the fillers under the cell
    set kept {}
    set cut_low $cell_x
    set cut_high $right
    foreach cell [dict get $fill_cells $row_y] {
        lassign $cell x0 x1 filler
        if {$x0 < $right && $x1 > $cell_x} {
            set cut_low [expr {min($cut_low, $x0)}]
            set cut_high [expr {max($cut_high, $x1)}]
            odb::dbInst_destroy $filler
            incr fillers_removed
        } else {
            lappend kept $cell
        }
    }
    dict set fill_cells $row_y $kept
    set runs {}
    foreach run [dict get $fill_runs $row_y] {
        lassign $run x0 x1
        if {$x1 <= $cut_low || $x0 >= $cut_high} {
            lappend runs $run
            continue
        }
        if {$x0 < $cut_low} {
            lappend runs [list $x0 $cut_low]
        }
        if {$x1 > $cut_high} {
            lappend runs [list $cut_high $x1]
        }
    }
    dict set fill_runs $row_y $runs

    # Place the cell in the row's orientation
    $inst setOrient [lindex [dict get $row_of $row_y] 2]
    $inst setLocation $cell_x $row_y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $cell_x - [$box xMin]}] [expr {2 * $row_y - [$box yMin]}]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMin] != $cell_x || [$box yMin] != $row_y} {
        error "eco1: [$inst getName] did not land on its site"
    }
    return $cost
}

# Find the point of a cell's placed connections
# Scan and clock pins are left out, and so is every load of a net with more
# than eight pins, whose driver alone counts.
proc connection_point {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 9} {
            set others [list [$net getFirstOutput]]
        }
        foreach other $others {
            if {$other eq "NULL" || $other eq $iterm || [[$other getInst] getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [location [$other getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Place the new cells
# The cell with the most placed connections goes first, so each cell is
# drawn towards the base cells and then to the new cells placed before it.
set unplaced $new_cells
while {[llength $unplaced] > 0} {
    set pick {}
    foreach inst $unplaced {
        set point [connection_point $inst]
        if {[llength $point] > 0 && ([llength $pick] == 0 || [lindex $point 2] > [lindex $pick 1 2])} {
            set pick [list $inst $point]
        }
    }
    if {[llength $pick] == 0} {
        error "eco1: [llength $unplaced] new cells have no placed connection"
    }
    lassign $pick inst point
    set cost [place_near $inst {*}[lrange $point 0 1]]
    puts [format "eco1: placed %s at %.2f %.2f um, %.2f um from its connections" [$inst getName] \
        [expr {double([lindex [location $inst] 0]) / $dbu}] [expr {double([lindex [location $inst] 1]) / $dbu}] \
        [expr {double($cost) / $dbu}]]
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
}

# Trace a clock net back to its port
# Only clock buffers and inverters are passed, so a leaf behind a clock gate
# traces to the gate and not to the port.
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Read the chains
# Each scan flop's SI is traced back through its link buffers to the flop or
# port that feeds it. A chain belongs to the clock of its first flop.
set chain_count 8
set link_buffers [dict create]
set next [dict create]
set first_flop [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch $new_flops $inst] >= 0} {
        continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    switch -- [lindex $source 0] {
        flop {dict set next [lindex $source 1] $inst}
        port {dict set first_flop [lindex $source 1] $inst}
        default {error "eco1: the scan input of [$inst getName] is fed by neither a flop nor a port"}
    }
}
set walk_flops [dict create]
foreach cell [all_registers -clock [get_clocks clk_walk] -cells] {
    dict set walk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set domain($inst) [expr {[dict exists $walk_flops [$inst getName]] ? "clk_walk" : "clk_cfg"}]
    }
}
set lengths [dict create]
set walk_leaves [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inst [dict get $first_flop "scan_in\[$chain\]"]
    set members($chain) {}
    while {1} {
        lappend members($chain) $inst
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $walk_leaves [$leaf getName]]} {
            dict set walk_leaves [$leaf getName] [expr {[clock_port $leaf] eq "clk_walk"}]
        }
        if {![dict exists $next $inst]} {
            break
        }
        set inst [dict get $next $inst]
    }
    if {[dict exists $walk_flops [[lindex $members($chain) 0] getName]]} {
        dict set lengths $chain [llength $members($chain)]
    }
}
puts "eco1: chain lengths [join [lmap chain [lsort -integer [array names members]] {llength $members($chain)}] {, }],\
clk_walk chains [join [dict keys $lengths] {, }]"

# Put the new flops on the chains
# Each flop goes to one of the shortest clk_walk chains, so the chains stay
# within one flop of each other. Among those it takes the chain with a member
# nearest to it on a leaf that no clock gate drives, goes behind that member,
# never behind the last nor between a synchronizer's stages, and is clocked
# from the member's leaf.
set stitched {}
foreach inst $new_flops {
    set here [location $inst]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set before ""
    dict for {chain length} $lengths {
        if {$length != $shortest} {
            continue
        }
        foreach member [lrange $members($chain) 0 end-1] {
            if {![dict get $walk_leaves [[[$member findITerm CLK] getNet] getName]]
                    || [crossing_receiver $member]} {
                continue
            }
            set gap [distance [location $member] $here]
            if {$before eq "" || $gap < $best_gap} {
                set before $member
                set best_gap $gap
                set best_chain $chain
            }
        }
    }
    if {$before eq ""} {
        error "eco1: no chain member on an ungated clk_walk leaf for [$inst getName]"
    }
    dict incr lengths $best_chain
    set after [dict get $next $before]
    set link [[$after findITerm SI] getNet]
    attach $inst SI $link
    attach $after SI [pin_net [$inst findITerm QN] [$inst getName]_qn]
    attach $inst SE [[$before findITerm SE] getNet]
    attach $inst CLK [[$before findITerm CLK] getNet]
    set index [lsearch -exact $members($best_chain) $before]
    set members($best_chain) [linsert $members($best_chain) [expr {$index + 1}] $inst]
    dict set next $before $inst
    dict set next $inst $after
    lappend stitched [list [$inst getName] $best_chain [$before getName] [[[$before findITerm CLK] getNet] getName] \
        [expr {double($best_gap) / $dbu}]]
    puts [format "eco1: %s on chain %d behind %s, leaf %s, %.1f um away" {*}[lindex $stitched end]]
}

# List the chains
# The list has the form of the chain stage's report, one flop a line with
# its chain, position, clock, leaf and name.
set channel [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock $domain([lindex $members($chain) 0])
    set position 0
    foreach inst $members($chain) {
        puts $channel "$chain $position $clock [[[$inst findITerm CLK] getNet] getName] [$inst getName]"
        incr position
    }
}
close $channel

# Run a script in an OpenROAD session of its own
# Extraction rewrites the wires of the database it runs on, and a second
# detailed_route in one session starts from the first one's markers, so each
# runs apart from the database edited here.
proc run_session {name script} {
    global eco_dir
    set file $eco_dir/$name.tcl
    set channel [open $file w]
    puts $channel $script
    close $channel
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $file \
        > $eco_dir/logs/$name.log 2>@1}]
    set channel [open $eco_dir/logs/$name.log]
    set log [read $channel]
    close $channel
    return [list $failed $log]
}
file mkdir $eco_dir/logs

# Route the changed nets and write the layout
# The router can stop on a pin that has lost its access point (DRT-1231),
# also on a net that was not edited. That net's wires are destroyed too and
# the route runs again.
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
set rerouted [dict create]
proc route_changes {round} {
    global block touched rerouted eco_dir flow_dir fill_masters
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        dict set rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched [dict create]
    global_route -end_incremental
    sort_guides
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
    foreach category [$block getMarkerCategories] {
        if {[$category getSource] eq "DRT"} {
            odb::dbMarkerCategory_destroy $category
        }
    }
    for {set attempt 1} {1} {incr attempt} {
        write_db $eco_dir/eco1_placed.odb
        puts "eco1: routing round $round, attempt $attempt"
        lassign [run_session eco1_route_${round}_$attempt [subst -nocommands {
            source $flow_dir/load.tcl
            read_db $eco_dir/eco1_placed.odb
            setup_design
            detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -verbose 1
            check_antennas -report_file $eco_dir/reports/eco1_antennas.txt
            puts "eco1: all nets routed [design_is_routed]"
            write_db $eco_dir/eco1_routed.odb
        }]] failed log
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0 || $attempt == 4} {
            error "eco1: detailed_route failed in round $round, attempt $attempt, see $eco_dir/logs"
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin match inst_name terminal
            set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
            puts "eco1: no access point on $pin, rerouting [$net getName]"
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {![regexp {eco1: all nets routed 1} $log]} {
        error "eco1: nets are left unrouted in round $round"
    }
    global_route -start_incremental
}

# Extract the routed layout and time it
proc time_routed {round} {
    global eco_dir platform corners
    lassign [run_session eco1_extract_$round [subst -nocommands {
        read_db $eco_dir/eco1_routed.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $eco_dir/eco1_routed.spef
    }]] failed
    if {$failed} {
        error "eco1: extraction failed in round $round"
    }
    foreach corner $corners {
        read_spef -corner $corner $eco_dir/eco1_routed.spef
    }
}

# List the end points that miss
# Setup is timed with scan_en at 0 at SS, and hold with scan_en free at FF
# and SS. Each miss carries the instances on its path.
proc misses {hold_margin} {
    set found {}
    set_case_analysis 0 [get_ports scan_en]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
            -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        lappend found setup [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [path_instances $path]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
            lappend found hold [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                [path_instances $path]
        }
    }
    return $found
}

proc path_instances {path} {
    set insts {}
    foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            lappend insts [$iterm getInst]
        }
    }
    return [lsort -unique $insts]
}

# Tell whether the ECO touched a path
# A path is touched where it passes a new cell or a net that the ECO
# rerouted, clock leaves with new sinks included.
proc touched_path {insts} {
    global new_cells rerouted
    foreach inst $insts {
        if {[lsearch -exact $new_cells $inst] >= 0} {
            return 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $rerouted [$net getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Route, time and repair
# Only the paths that the ECO touched are repaired. A hold miss gets kit
# hold cells at its end pin, sized to the shortfall and placed in free
# sites beside the pin. A setup miss moves the new cells on its path to a
# faster threshold voltage, which keeps their footprint. The changed nets
# are routed again after a repair. A miss on an untouched path stops the
# script if it is below 0.
set hold_margin 3
set delays {HB1xp67 17 HB2xp67 25 HB3xp67 33 HB4xp67 42}
set hold_cells 0
set swapped 0
for {set round 1} {1} {incr round} {
    route_changes $round
    time_routed $round
    set found [misses $hold_margin]
    set repairs {}
    foreach {check pin slack insts} $found {
        set on_change [touched_path $insts]
        puts [format "eco1: round %d, %s %s %.1f ps, %s" $round $check $pin $slack \
            [expr {$on_change ? "touched by the ECO" : "not touched"}]]
        if {$on_change} {
            lappend repairs $check $pin $slack $insts
        } elseif {$slack < 0} {
            error "eco1: $pin misses $check by [expr {-$slack}] ps on a path that the ECO did not touch"
        }
    }
    puts "eco1: round $round, [expr {[llength $repairs] / 4}] touched end points below their margin"
    if {[llength $repairs] == 0} {
        break
    }
    if {$round == 3} {
        error "eco1: touched end points still miss after three rounds"
    }
    map_fill
    set before [instance_names]
    set repaired [dict create]
    foreach {check pin_name slack insts} $repairs {
        if {[dict exists $repaired $pin_name]} {
            continue
        }
        dict set repaired $pin_name 1
        if {$check eq "setup"} {
            set faster 0
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                if {[lsearch -exact $new_cells $inst] < 0
                        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
                    continue
                }
                set next_master [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
                $inst swapMaster $next_master
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                        dict set touched [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
                incr swapped
                incr faster
            }
            if {$faster == 0} {
                error "eco1: $pin_name misses setup and no new cell on its path can be made faster"
            }
            continue
        }
        set shortfall [expr {$hold_margin - $slack}]
        set cells {}
        while {$shortfall > 42} {
            lappend cells HB4xp67
            set shortfall [expr {$shortfall - 42}]
        }
        foreach {cell delay} $delays {
            if {$delay >= $shortfall} {
                lappend cells $cell
                break
            }
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        set iterm [sta::sta_to_db_pin $pin]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        foreach cell $cells {
            incr hold_cells
            set name eco1_hold_$hold_cells
            set existing [instance_names]
            insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
            set inst ""
            foreach candidate [$block getInsts] {
                if {![dict exists $existing [$candidate getName]]} {
                    set inst $candidate
                }
            }
            if {$inst eq ""} {
                error "eco1: insert_buffer added no cell before $pin_name"
            }
            lappend new_cells $inst
            foreach buffer_pin [$inst getITerms] {
                set net [$buffer_pin getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            lassign [location [$iterm getInst]] x y
            place_near $inst $x $y
        }
    }
    mark_hold_cells $before eco1
    global_connect
}

# Meet the setup target on the base's own paths
# ECO 1's target is +4 ps of setup at SS. The repeatable base ends below it
# on a path of its own that no new cell touches, so the repair above leaves
# it. Each end point below the target, with 1 ps of margin, gets one
# combinational base cell of its worst path moved to a faster threshold
# voltage in place, nearest the end point first: the footprint, pins and
# wires stay, so nothing is routed again and the routed database takes the
# swap as it is. A swap that does not raise the end point's slack, or that
# brings hold below its margin at either corner with scan_en free, is
# undone. Hold cells and registers are never swapped. The script stops when
# an end point is still below the target and no cell of its path helps.
set setup_target 5.0
set base_swaps {}
proc worst_slack {delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco1: no $delay path at the $scene corner"
    }
    return [get_property $path slack]
}
proc worst_hold {} {
    unset_case_analysis [get_ports scan_en]
    set worst [expr {min([worst_slack min fast], [worst_slack min slow])}]
    set_case_analysis 0 [get_ports scan_en]
    return $worst
}
set_case_analysis 0 [get_ports scan_en]
set hold_before [worst_hold]
set setup_before [worst_slack max slow]
puts [format "eco1: setup target step, setup %.2f ps at SS, hold %.2f ps" $setup_before $hold_before]
for {set step 1} {1} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $setup_target} {
        break
    }
    if {$step > 20} {
        error "eco1: setup is still below the target after 20 swaps"
    }
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    set candidates {}
    foreach pin [lrange [[$path path] pins] 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            break
        }
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || [lsearch -exact $new_cells $inst] >= 0 || [regexp {^HB} $master]
                || [regexp {(^|/)hold\d+$} [$inst getName]]
                || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
            continue
        }
        lappend candidates $inst [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
    }
    set swapped_here 0
    foreach {inst faster} $candidates {
        set master [$inst getMaster]
        $inst swapMaster $faster
        set after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $end_pin] 0] slack]
        set hold_after [worst_hold]
        if {$after > $slack && $hold_after >= min($hold_margin, $hold_before)} {
            puts [format "eco1: %s from %s to %s, %s %.2f to %.2f ps, hold %.2f ps" [$inst getName] \
                [$master getName] [$faster getName] $end_name $slack $after $hold_after]
            lappend base_swaps [list [$inst getName] [$master getName] [$faster getName] $end_name $slack $after]
            set swapped_here 1
            break
        }
        puts [format "eco1: %s to %s undone, %s %.2f to %.2f ps, hold %.2f ps" [$inst getName] \
            [$faster getName] $end_name $slack $after $hold_after]
        $inst swapMaster $master
    }
    if {!$swapped_here} {
        error "eco1: $end_name is [format %.2f $slack] ps, below the setup target, and no base cell of its path helps"
    }
}
set setup_after [worst_slack max slow]
set hold_after [worst_hold]
unset_case_analysis [get_ports scan_en]
puts [format "eco1: setup target step done, %d base cells swapped, setup %.2f ps at SS, hold %.2f ps" \
    [llength $base_swaps] $setup_after $hold_after]

# Write the layout
# The database is written before extraction, which drops the router's
# patches, as the final stage does.
set swap_script ""
foreach swap $base_swaps {
    lassign $swap name from to
    append swap_script [format {
        set inst [[ord::get_db_block] findInst {%s}]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne {%s}} {
            error "eco1: %s is not the %s that the swap starts from"
        }
        $inst swapMaster [[ord::get_db] findMaster {%s}]} $name $from $name $from $to]
}
lassign [run_session eco1_write [subst -nocommands {
    read_db $eco_dir/eco1_routed.odb
    $swap_script
    write_db $eco_dir/6_final.odb
    write_def $eco_dir/6_final.def
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [\$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
                lappend physical_only [\$master getName]
            }
        }
    }
    write_verilog -remove_cells \$physical_only $eco_dir/6_final.v
}]] failed
if {$failed} {
    error "eco1: writing the layout failed"
}
file copy -force $eco_dir/eco1_routed.spef $eco_dir/6_final.spef

# Check that the base cells kept their places and sizes
# Only the setup target step's swaps may change a base cell's master.
set moved 0
set resized 0
set removed 0
set swap_masters [dict create]
foreach swap $base_swaps {
    dict set swap_masters [lindex $swap 0] [lindex $swap 2]
}
dict for {name master} $base_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[dict exists $swap_masters $name] && [[$inst getMaster] getName] eq [dict get $swap_masters $name]} {
        if {[$inst getLocation] ne [dict get $base_locations $name]} {
            incr moved
        }
    } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne [dict get $base_locations $name]} {
        incr moved
    }
}
if {$moved + $resized + $removed > 0} {
    error "eco1: base cells changed: $moved moved, $resized resized, $removed removed"
}

# Report
report_stage eco1
report_scan_links eco1 [scan_links]
set channel [open $report_dir/eco1.txt w]
puts $channel "eco1, functional ECO on $pnr_dir/6_final.odb\n"
puts $channel "cells added         [llength $new_cells]"
puts $channel "  of them hold      $hold_cells"
puts $channel "new cells made faster  $swapped"
puts $channel "base cells moved    $moved"
puts $channel "base cells resized  $resized, besides the setup target's swaps"
puts $channel "base cells swapped for the setup target  [llength $base_swaps]"
puts $channel "base cells removed  $removed"
puts $channel "fillers removed     $fillers_removed"
puts $channel "nets rerouted       [dict size $rerouted]"
puts $channel "routing rounds      $round\n"
puts $channel "new flops on the chains"
foreach item $stitched {
    puts $channel [format "  %s on chain %d behind %s, leaf %s, %.1f um away" {*}$item]
}
puts $channel [format "\nsetup target step: setup %.2f ps at SS before, %.2f after; hold %.2f ps before, %.2f after" \
    $setup_before $setup_after $hold_before $hold_after]
foreach swap $base_swaps {
    puts $channel [format "  %s from %s to %s, %s %.2f to %.2f ps" {*}$swap]
}
puts $channel "\nnew cells"
foreach inst $new_cells {
    lassign [location $inst] x y
    puts $channel [format "  %-50s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
puts [exec cat $report_dir/eco1.txt]
file delete $eco_dir/eco1_placed.odb
