# Chinle-PTW timing ECO

set corners {slow fast}
set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/reports.tcl
source $flow_dir/hold.tcl
source $flow_dir/guides.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports

# Pick the round's databases
# Each round repairs the database of the round before, because the new
# cells' own wires can leave a few picoseconds to the next round.
set round $::env(ECO_ROUND)
set stage 5_3_eco_round$round
set input [expr {$round == 1 ? "$pnr_dir/5_2_route.odb" : "$pnr_dir/5_3_eco_round[expr {$round - 1}].odb"}]
set output $pnr_dir/$stage.odb
file delete $output
read_db $input
setup_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Run commands in a separate OpenROAD session
# The session's output is copied to this log and returned with its status.
proc run_session {commands} {
    set channel [open |[list openroad -no_init -no_splash -exit << $commands 2>@1]]
    set output {}
    while {[gets $channel line] >= 0} {
        puts $line
        append output $line\n
    }
    set failed [catch {close $channel}]
    return [list $failed $output]
}

# Extract a routed database in a session of its own
# Extraction rewrites the wires of the database that it runs on and drops the
# router's patches, so it never runs on the database that is edited here.
proc extract_routed {odb spef} {
    global platform
    puts "eco: extracting $odb"
    lassign [run_session [subst -nocommands {
        if {[catch {
            read_db $odb
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $spef
        }]} {
            exit 1
        }
    }]] failed
    if {$failed} {
        error "eco: extraction of $odb failed"
    }
}

# Read the extracted wires
# The extraction rules have one corner, so the same SPEF is read for both.
proc read_extracted {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Worst and total slack of setup in func mode and hold with scan_en free
proc eco_slacks {} {
    global corners
    set slacks {}
    set_case_analysis 0 [get_ports scan_en]
    foreach corner $corners {
        lappend slacks [corner_slack $corner max]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        lappend slacks [corner_slack $corner min]
    }
    return $slacks
}

# Setup target of the base at SS, in ps
# Sign-off asks for at least +4 ps of setup at SS on the extracted base, and
# the flow's extraction gave the same slack as sign-off's on run 15 to within
# 0.01 ps. A round repairs setup below +6 ps, and repairs to a 12 ps margin,
# because the new cells' own wires are only timed in the next round.
set setup_target 6.0
set setup_margin 12

proc violates {slacks} {
    global setup_target
    if {[lindex $slacks 0 0] < $setup_target} {
        return 1
    }
    foreach pair $slacks {
        if {[lindex $pair 0] < 0} {
            return 1
        }
    }
    return 0
}

# Step down the hold cells on tight setup paths
# Hold repair at the tree and at global route judges setup on estimated wires,
# and a later stage's hold buffer at a shared end point can make an earlier
# hold cell on the same path needless. On run 13 an HB4xp67 (110 ps at SS) in
# the response select of R2-5 kept 47 ps of hold slack at FF once extracted,
# while its path ended at +2.3 ps of setup, and no later repair touches it,
# since the hold cells are barred from repair. Each hold cell with under
# 25 ps of setup slack at SS in the functional mode, worst first, is stepped
# to the next smaller hold cell and then to a BUFx2 of its threshold voltage,
# while its hold slack with scan_en free stays at the hold margin.
proc relieve_hold_cells {hold_margin} {
    set db [ord::get_db]
    set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
    set_case_analysis 0 [get_ports scan_en]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        if {[odb::dbStringProperty_find $inst spare_group] ne "NULL"} {
            continue
        }
        set slack [get_property [timer_pin [$inst findITerm Y]] slack_max]
        if {[string is double -strict $slack] && $slack < 25} {
            lappend candidates [list $slack [$inst getName] $inst $size $vt]
        }
    }
    unset_case_analysis [get_ports scan_en]
    set stepped 0
    foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
        lassign $candidate slack name inst size vt
        set original [[$inst getMaster] getName]
        set kept $original
        for {set index [expr {[lsearch $steps $size] + 1}]} {$index < [llength $steps]} {incr index} {
            $inst swapMaster [$db findMaster [lindex $steps $index]_ASAP7_75t_$vt]
            set hold [get_property [timer_pin [$inst findITerm Y]] slack_min]
            if {![string is double -strict $hold] || $hold < $hold_margin} {
                $inst swapMaster [$db findMaster $kept]
                break
            }
            set kept [[$inst getMaster] getName]
        }
        if {$kept ne $original} {
            incr stepped
            puts [format "eco: hold cell %s, %.1f ps of setup at SS, %s to %s" $name $slack $original $kept]
        }
    }
    puts "eco: [llength $candidates] hold cells under 25 ps of setup slack, $stepped stepped down"
}

proc count_markers {drc_report} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}

# Time the routed block
set spef $pnr_dir/${stage}_before.spef
extract_routed $input $spef
read_extracted $spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_stage ${stage}_before
set before [eco_slacks]

set drc_report $report_dir/${stage}_drc.rpt
file delete $drc_report
set added 0
set resized 0
set removed 0
set rerouted 0
set clock_split 0

# List the drivers of slew misses
# Global route repairs slew with a 20% margin, but on run 9 some long
# repair-buffer nets in the slots came out up to 9% over the 320 ps limit
# once extracted, so the ECO also repairs slew.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set slew_drivers [dict create]
set slew_pins [dict create]
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} $slew_report] {
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set slew_drivers [[$driver getInst] getName] [$driver getInst]
        if {[$iterm isInputSignal]} {
            dict lappend slew_pins [[$driver getInst] getName] $pin_name
        }
    }
}
# List the clock leaves with slow clock pins
# Sign-off holds every flop's clock pin to 60 ps of slew at TT. On run 16
# the tree builder hung spare flops east of the tag macros on a leaf driven
# from the channel between them, and the routed leaf reached 80 ps. A leaf
# with a flop clock pin over 55 ps at SS, which read within 1 ps of TT on
# that leaf, is split below. The macro pairs keep their own buffers, which
# flow/cts.tcl sizes for their clock offset.
set clock_slew_limit 55.0
set clock_slew_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew_limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        dict set clock_slew_leaves [$net getName] $net
    }
}
puts "eco: [dict size $clock_slew_leaves] clock leaves with a register clock pin over $clock_slew_limit ps"

if {![violates $before] && [dict size $slew_drivers] == 0 && [dict size $clock_slew_leaves] == 0} {
    # Keep the routed database
    # The report holds the markers that the route stage left in the database,
    # so the final stage finds the same file either way.
    puts "eco: no hold violation and setup at its target, $input is kept unchanged"
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        close [open $drc_report w]
    } else {
        $category writeTR $drc_report
    }
    set markers [count_markers $drc_report]
    set routed [design_is_routed]
    set after $before
    set candidate $pnr_dir/$stage.odb.new
    file copy -force $input $candidate
    file mtime $candidate [clock seconds]
} else {
    # Record the placement
    set masters [dict create]
    set locations [dict create]
    set inst_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set masters $name [[$inst getMaster] getName]
        dict set locations $name [$inst getLocation]
        dict set inst_nets $name [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            $net getName
        }]
    }

    # List the hold misses at FF
    set hold_misses {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
            -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set pin [get_property $path endpoint]
        lappend hold_misses [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getNet] getName]
    }
    puts "eco: [expr {[llength $hold_misses] / 2}] hold misses at FF before the repair"

    # Repair
    # The incremental router must be started first, because repair_timing
    # crashed on the routed database without it. Pin swaps, cloning and buffer
    # removal are left out since each rewires more nets than sizing or a buffer.
    # Setup is repaired by sizing and threshold voltage alone, because its
    # rebuffering stopped on a net whose global route no longer reached its
    # pins (RSZ-0074).
    # The hold margin covers the new cells' own wires, which the repair cannot
    # see: run 7 estimated a macro write-data pin as met with a 3 ps margin,
    # and it missed by 3.7 ps once routed.
    global_route -start_incremental

    # Split the slow clock leaves
    # The leaf's sinks are parted in two by 2-means on their places, seeded
    # with the two sinks farthest apart. The part farther from the driver
    # gets a copy of the driver at its centroid, fed from the driver's own
    # input, so the copy sits at the same level of the tree. The timing
    # repair below then sees the new arrivals.
    set clock_split 0
    set clock_nets {}
    dict for {name net} $clock_slew_leaves {
        set driver [$net getFirstOutput]
        set driver_inst [$driver getInst]
        lassign [$driver getAvgXY] found x0 y0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {[llength $sinks] < 2} {
            puts "eco: clock leaf $name has one sink and is left as it is"
            continue
        }
        set seeds {}
        set widest -1
        foreach a $sinks {
            foreach b $sinks {
                set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
                if {$d > $widest} {
                    set widest $d
                    set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
                }
            }
        }
        for {set pass 0} {$pass < 10} {incr pass} {
            set parts [list {} {}]
            foreach sink $sinks {
                lassign $sink iterm x y
                set distances [lmap seed $seeds {expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]
                set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
                lset parts $side [concat [lindex $parts $side] [list $sink]]
            }
            set seeds [lmap part $parts seed $seeds {
                if {[llength $part] == 0} {
                    set seed
                } else {
                    list [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}] \
                        [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
                }
            }]
        }
        set distances [lmap seed $seeds {expr {abs([lindex $seed 0] - $x0) + abs([lindex $seed 1] - $y0)}}]
        set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
        set moved [lindex $parts $far]
        if {[llength $moved] == 0 || [llength $moved] == [llength $sinks]} {
            puts "eco: clock leaf $name has no part to split off"
            continue
        }
        incr clock_split
        set copy [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_${round}_$clock_split]
        $copy setLocation {*}[lindex $seeds $far]
        $copy setPlacementStatus PLACED
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block eco_clock_${round}_${clock_split}_net]
        $copy_net setSigType CLOCK
        [$copy getFirstOutput] connect $copy_net
        foreach sink $moved {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend clock_nets $net
        puts [format "eco: clock leaf %s, %d of %d sinks moved to %s at %.1f %.1f um" $name [llength $moved] \
            [llength $sinks] [$copy getName] {*}[lmap value [lindex $seeds $far] {expr {$value / double($dbu)}}]]
    }
    puts "eco: $clock_split clock leaves split"

    relieve_hold_cells 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    unset_case_analysis [get_ports scan_en]
    set scan_links [scan_links]
    report_scan_links ${stage}_before $scan_links
    repair_scan_hold "eco $round" {same_leaf 3 cross_leaf 3 long_wire 3} $scan_links
    repair_hold_except_scan "eco $round" $scan_links -hold_margin 10 -skip_pin_swap -skip_gate_cloning

    # Upsize the drivers of slew misses
    # This runs inside the incremental route, so that the new nets are routed.
    # The driver of each net with a slew miss is swapped for the same
    # function and threshold voltage with at least twice its drive, or the
    # strongest there is. A driver that is already the strongest gets a copy
    # of itself, fed from its own input, for the farther half of its loads,
    # and a flop gets a BUFx2 in front of each pin that misses.
    set masters_by_base [dict create]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> base drive suffix vt]} {
                dict lappend masters_by_base ${base}_$vt [list $drive $master]
            }
        }
    }
    set upsized 0
    set split 0
    set slew_nets {}
    dict for {name inst} $slew_drivers {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
                || ![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix vt]} {
            foreach pin_name [lsort -unique [expr {[dict exists $slew_pins $name] ? [dict get $slew_pins $name] : {}}]] {
                incr split
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
                    -buffer_name eco_slew_${round}_$split -net_name eco_slew_${round}_${split}_net
            }
            continue
        }
        set sizes [lsort -integer -index 0 [dict get $masters_by_base ${base}_$vt]]
        set stronger ""
        foreach size $sizes {
            if {[lindex $size 0] >= 2 * $drive} {
                set stronger [lindex $size 1]
                break
            }
        }
        if {$stronger eq "" && [lindex $sizes end 0] > $drive} {
            set stronger [lindex $sizes end 1]
        }
        if {$stronger ne ""} {
            $inst swapMaster $stronger
            incr upsized
            continue
        }

        # Split the loads of a driver that has no stronger size
        set driver_pin [$inst getFirstOutput]
        lassign [$driver_pin getAvgXY] found x0 y0
        set loads {}
        foreach iterm [[$driver_pin getNet] getITerms] {
            if {$iterm ne $driver_pin} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
            }
        }
        set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        if {[llength $far] == 0} {
            puts "eco: $name ($master) drives a slew miss and has one load"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach load $far {
            incr sum_x [lindex $load 2]
            incr sum_y [lindex $load 3]
        }
        incr split
        set copy [odb::dbInst_create $block [$inst getMaster] eco_slew_${round}_$split]
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        lappend slew_nets [$driver_pin getNet]
        set net [odb::dbNet_create $block eco_slew_${round}_${split}_net]
        [$copy getFirstOutput] connect $net
        foreach load $far {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "eco: [dict size $slew_drivers] drivers of slew misses, $upsized upsized, $split split"

    # Buffer the hold misses that the repair left
    # repair_timing -hold can leave a missing endpoint without adding a cell
    # (run 9: one scan-in pin at -0.1 ps at FF through three rounds), and
    # after it the timer reads estimated wires on every net. The misses are
    # therefore listed from the extracted timing before the repair, and each
    # whose pin is still on its old net gets a BUFx2 in front of it, as long
    # as the pin keeps 50 ps of setup slack.
    set buffered 0
    set before_buffers [instance_names]
    foreach {pin_name net_name} $hold_misses {
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getName] ne $net_name} {
            continue
        }
        if {[get_property $pin slack_max] < 50} {
            puts "eco: $pin_name misses hold but has too little setup slack for a buffer"
            continue
        }
        incr buffered
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_hold_${round}_$buffered -net_name eco_hold_${round}_${buffered}_net
    }
    mark_hold_cells $before_buffers "eco $round"
    puts "eco: $buffered hold misses buffered after the repair"

    # Find the new and resized cells
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
            lappend changed $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
        }
    }
    puts "eco: $added cells added, $resized resized"

    # Legalize the changed cells only
    # Two sites of padding keep the new cells off their neighbours' pins, which
    # the router could otherwise no longer reach.
    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    if {[llength $changed] > 0} {
        set_placement_padding -instances [get_cells [lmap inst $changed {
            string map {[ \\[ ] \\]} [$inst getName]
        }]] -left 2 -right 2
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $held {
        if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
            error "eco: [$inst getName] moved although it was locked"
        }
    }

    # Collect the nets to reroute
    # A removed buffer leaves one of its nets behind with the loads of both.
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name inst_net_names} $inst_nets {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
            foreach net_name $inst_net_names {
                set net [$block findNet $net_name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $net_name $net
                }
            }
        }
    }
    foreach net [concat $slew_nets $clock_nets] {
        dict set nets [$net getName] $net
    }
    set rerouted [dict size $nets]
    puts "eco: $removed cells removed, $rerouted nets to reroute"

    # Reroute the changed nets
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    sort_guides
    global_connect

    # Clear the markers of the earlier route
    foreach category [$block getMarkerCategories] {
        if {[$category getSource] eq "DRT"} {
            odb::dbMarkerCategory_destroy $category
        }
    }

    # Route in a session of its own
    # The router can stop on a pin that has lost its access point (DRT-1231),
    # also on a net that was not edited. That net's wires are destroyed and the
    # route is run again in a new session, because a second detailed_route in
    # the same session began with the first one's markers and stalled on them.
    set placed $pnr_dir/${stage}_placed.odb
    set candidate $pnr_dir/$stage.odb.new
    for {set attempt 1} {1} {incr attempt} {
        write_db $placed
        puts "eco: routing $placed, attempt $attempt"
        lassign [run_session [subst -nocommands {
            if {[catch {
                source $flow_dir/load.tcl
                read_db $placed
                setup_design
                detailed_route -output_drc $drc_report -verbose 1
                puts "eco: all nets routed [design_is_routed]"
                write_db $candidate
            }]} {
                exit 1
            }
        }]] failed route_log
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0 || $attempt == 4} {
            error "eco: detailed_route failed on attempt $attempt"
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin match inst_name terminal
            set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
            puts "eco: no access point on $pin, rerouting [$net getName]"
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {![regexp {eco: all nets routed (\d)} $route_log match routed]} {
        error "eco: the route session did not report unrouted nets"
    }
    set markers [count_markers $drc_report]
    puts "eco: $markers markers left"

    # Time the new wires
    set spef $pnr_dir/$stage.spef
    extract_routed $candidate $spef
    read_extracted $spef
    set after [eco_slacks]
}

# Report
report_stage $stage
set channel [open $report_dir/$stage.txt w]
puts $channel "$stage, ps\n"
puts $channel [format "%-6s %-6s %10s %10s %12s %12s" corner check "WNS before" "WNS after" "TNS before" "TNS after"]
foreach label {"slow setup" "fast setup" "slow hold" "fast hold"} old $before new $after {
    puts $channel [format "%-6s %-6s %10.1f %10.1f %12.1f %12.1f" {*}$label \
        [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1]]
}
puts $channel "\nSetup is timed with scan_en at 0 and hold with scan_en free."
if {![violates $before] && [dict size $slew_drivers] == 0 && [dict size $clock_slew_leaves] == 0} {
    puts $channel "Nothing violated before the ECO, and setup at SS was at its target of $setup_target ps, so $input was kept unchanged."
}
puts $channel "\ncells added      $added"
puts $channel "cells resized    $resized"
puts $channel "cells removed    $removed"
puts $channel "clock leaves split $clock_split"
puts $channel "nets rerouted    $rerouted"
puts $channel "router markers   $markers"
puts $channel "all nets routed  [expr {$routed ? "yes" : "no"}]"
close $channel
puts [exec cat $report_dir/$stage.txt]

# Save
if {$markers > 0 || !$routed} {
    error "eco: $markers markers left or nets unrouted, see $drc_report and $candidate"
}
file rename -force $candidate $output
file delete $pnr_dir/${stage}_placed.odb
puts "eco: wrote $output"
