# Chinle-PTW clock tree

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold.tcl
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
# root buffer at the middle of the strip, where the tree proper starts. Three
# repeaters keep each stretch near 40 um, under the 60 um limit on clock wires.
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
set trunk_nets [list $trunk_net]
for {set index 1} {$index <= 3} {incr index} {
    set net [odb::dbNet_create $block clk_walk_trunk_$index]
    $net setSigType CLOCK
    set x [expr {3.0 + ($middle_x - 3.0) * $index / 4.0}]
    set y [expr {$pin_y + ($middle_y - $pin_y) * $index / 4.0}]
    place_clock_buffer clk_walk_trunk_repeater_$index BUFx12f_ASAP7_75t_L $x $y [lindex $trunk_nets end] $net
    lappend trunk_nets $net
}
place_clock_buffer clk_walk_root_buffer BUFx16f_ASAP7_75t_L $middle_x $middle_y [lindex $trunk_nets end] $root_net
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
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        if {![$inst swapMaster $gate_master]} {
            error "cts: could not swap [$inst getName] to ICGx4_ASAP7_75t_L"
        }
        lappend gates $inst
    }
}
puts "cts: upsized [llength $gates] clock gates to ICGx4_ASAP7_75t_L"

# Split the clock gates whose registers spread along the strip
# The install register slices sit above the four data channels, up to
# 250 um apart, and one gate for all of them gave its branch over 100 ps of
# spread at SS. A gate whose registers span more than 80 um in x gets a copy
# for each 80 um, with the same clock, enable and test enable, and each
# copy takes the registers nearest its own position along x (one-dimensional
# k-means, seeded at equal spacing). The copies are then moved to their
# registers below, and each branch is built small.
set split_span 80.0
set master_icg [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst $gates {
    set output [$inst findITerm GCLK]
    set gated_net [$output getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {$iterm ne $output} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [expr {$x / double($dbu)}]]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set low [tcl::mathfunc::min {*}$xs]
    set span [expr {[tcl::mathfunc::max {*}$xs] - $low}]
    set count [expr {int(ceil($span / $split_span))}]
    if {$count < 2} {
        continue
    }
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$low + $span * ($index + 0.5) / $count}]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $count {}]
        foreach load $loads {
            set x [lindex $load 1]
            set best 0
            for {set index 1} {$index < $count} {incr index} {
                if {abs($x - [lindex $centres $index]) < abs($x - [lindex $centres $best])} {
                    set best $index
                }
            }
            lset members $best [concat [lindex $members $best] [list $load]]
        }
        set centres [lmap group $members centre $centres {
            expr {[llength $group] > 0 ? [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) : $centre}
        }]
    }
    set sizes {}
    for {set index 1} {$index < $count} {incr index} {
        set group [lindex $members $index]
        if {[llength $group] == 0} {
            continue
        }
        set name [$inst getName]_split_$index
        set copy [odb::dbInst_create $block $master_icg $name]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_split_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend gates $copy
        lappend sizes [llength $group]
    }
    puts [format "cts: split %s, %d registers over %.0f um, into %d gates (%d kept, %s moved)" \
        [$inst getName] [llength $loads] $span $count [llength [lindex $members 0]] [join $sizes {, }]]
}

# Move the clock gates to their registers
# The placer leaves each gate at its enable logic, up to 80 um from the
# registers that it clocks, and the wire from the gate to the root of its
# branch was then among the long wires split after the tree. Each gate goes
# to the centroid of its loads, and its enable keeps over 140 ps of setup
# slack at SS on global-route wires.
foreach inst $gates {
    set output [$inst findITerm GCLK]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
detailed_placement

# Space the trunk
# The rule doubles the spacing on the clock layers and keeps the default
# width. Every layer from M2 to M7 allows only rectangles and widths from a
# table, and a doubled width left rectangle-only markers at each via of the
# trunk that the router could not mend.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [concat clk_walk [lmap net $trunk_nets {$net getName}]] {
    assign_ndr -ndr clock_trunk -net $net
}

# Build the tree
# The builder's own root rule is left off, because repair_timing stops on
# nets that carry it (ODB-0445). The trunk keeps its own rule.
# The builder splits long wires (-repair_clock_nets) before it balances the
# gated branches, but takes its length limit from the signal wire RC, which
# gives 151 um. The signal resistance is raised for the build alone, so that
# the limit falls to 57 um and no wire is left for a later split to unbalance.
estimate_parasitics -placement
set_wire_rc -signal -resistance 0.22 -capacitance 0.173323
puts [format "cts: wire repair in the tree builder from %.0f um" [expr {[rsz::find_max_wire_length] * 1e6}]]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 50 -distance_between_buffers 50 \
    -apply_ndr none -repair_clock_nets
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Split the wires still over 60 um
# Leaf nets that reached across a macro edge gave their far sinks up to 95 ps
# of slew at TT, mostly from the wire, so no clock wire may exceed 60 um. A
# wire that the builder's own repair left at its limit can still measure over
# that, and is split here, ahead of the trim below.
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# Rising clock arrival at each register clock pin of clk_walk at SS, in ps
# Macros are left out. corner_slack brings the arrivals up to date.
proc register_arrivals {} {
    corner_slack slow max
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk_walk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend arrivals $iterm [lindex [clock_arrivals [list $pin] clk_walk slow] 0]
        }
    }
    return $arrivals
}

# Mean of a list
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock input pin of a buffer or gate
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

# Nearest clock gate above a clock pin, if any
proc gate_above {iterm} {
    while {$iterm ne ""} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [clock_input $inst]
    }
    return ""
}

# Put a BUFx4 in front of one clock pin
proc add_delay_buffer {inst pin name} {
    global block
    set input [$inst findITerm $pin]
    lassign [$input getAvgXY] found x y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    place_clock_buffer $name BUFx4_ASAP7_75t_L [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 1.0}] $feed $net
}

# Delay the early gated branches
# The builder balances each gated branch as a whole from an estimate, and a
# branch whose wires cross a macro came out up to 50 ps early. A BUFx4 (about
# 25 ps at SS) goes in front of the gate of each branch whose registers are on
# average over 12 ps early, as long as its latest register stays 25 ps inside
# the latest of all.
set trim_index 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [register_arrivals]
    set times [dict values $arrivals]
    set average [mean $times]
    set latest [tcl::mathfunc::max {*}$times]
    set branches [dict create]
    dict for {iterm time} $arrivals {
        set gate [gate_above $iterm]
        if {$gate ne ""} {
            dict lappend branches $gate $time
        }
    }
    set delayed 0
    dict for {gate times} $branches {
        if {$average - [mean $times] > 12 && $latest - [tcl::mathfunc::max {*}$times] > 25} {
            add_delay_buffer $gate CLK clk_walk_trim_[incr trim_index]
            incr delayed
        }
    }
    estimate_parasitics -placement
    puts "cts: trim pass $pass delayed $delayed gated branches"
    if {$delayed == 0} {
        break
    }
}

# Arrivals of each leaf's registers, by the cell that drives them
proc leaf_arrivals {arrivals} {
    set leaves [dict create]
    dict for {iterm time} $arrivals {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend leaves [$driver getInst] $time
        }
    }
    return $leaves
}

# Resize the leaf buffers at the extremes
# A leaf buffer whose registers reach over 35 ps past the mean on one side
# only is made a size stronger or weaker, with the same threshold voltage.
set leaf_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
for {set pass 1} {$pass <= 4} {incr pass} {
    set arrivals [register_arrivals]
    set average [mean [dict values $arrivals]]
    set leaves [leaf_arrivals $arrivals]
    set resized 0
    dict for {inst times} $leaves {
        if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set late [expr {[tcl::mathfunc::max {*}$times] - $average > 35}]
        set early [expr {$average - [tcl::mathfunc::min {*}$times] > 35}]
        set index [lsearch $leaf_sizes $size]
        set next [expr {$index + $late - $early}]
        if {$index >= 0 && $late != $early && $next >= 0 && $next < [llength $leaf_sizes]} {
            set master [$db findMaster [lindex $leaf_sizes $next]_ASAP7_75t_$vt]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                incr resized
            }
        }
    }
    estimate_parasitics -placement
    puts "cts: trim pass $pass resized $resized leaf buffers"
    if {$resized == 0} {
        break
    }
}

# Trim the leaves at the extremes
# Leaves that the builder reached through its own wire repeaters, such as
# the ungated registers at the west end, stay late or early by up to 50 ps
# after the resizing above. A leaf whose registers all arrive over 25 ps
# before the mean gets a BUFx4 ahead of it, and a leaf whose registers all
# arrive over 25 ps after it has its driving buffer made a size stronger.
for {set pass 1} {$pass <= 4} {incr pass} {
    set arrivals [register_arrivals]
    set average [mean [dict values $arrivals]]
    set leaves [leaf_arrivals $arrivals]
    set delayed 0
    set resized 0
    dict for {inst times} $leaves {
        set input [clock_input $inst]
        if {$input eq ""} {
            continue
        }
        if {$average - [tcl::mathfunc::max {*}$times] > 25} {
            add_delay_buffer $inst [[$input getMTerm] getName] clk_walk_trim_[incr trim_index]
            incr delayed
        } elseif {[tcl::mathfunc::min {*}$times] - $average > 25} {
            set parent [[$input getNet] getFirstOutput]
            if {$parent eq "NULL"} {
                continue
            }
            set parent [$parent getInst]
            if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$parent getMaster] getName] -> size vt]} {
                continue
            }
            set index [lsearch $leaf_sizes $size]
            if {$index >= 0 && $index + 1 < [llength $leaf_sizes]} {
                set master [$db findMaster [lindex $leaf_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
                if {$master ne "NULL"} {
                    $parent swapMaster $master
                    incr resized
                }
            }
        }
    }
    estimate_parasitics -placement
    puts "cts: leaf pass $pass delayed $delayed early leaves and resized $resized drivers of late ones"
    if {$delayed + $resized == 0} {
        break
    }
}

# Clock the macros early
# Each macro pair is clocked 60 ps at SS before the register mean (about 38 ps
# at FF). That covers the 50 ps of hold at the macro inputs on all but a few
# pins, so hold repair adds almost no buffers there, and gives the read path
# E2 to E3 as much setup. The write paths into the macros pay for it and keep
# over 500 ps of setup slack. The offset is held by scripts/check_clock_tree.tcl.
# The builder's own buffers below each macro buffer are removed and the
# buffer, now a BUFx16f, drives its two clock pins (25 fF each). A pair still
# late is fed from the net one level up, and a pair early gets a BUFx4 in
# front, until it is within 12 ps. Each step is followed by the 60 um wire
# repair, so that a pair fed from further away is timed with its repeater.
# The buffer size then trims the rest.
set macro_offset 60

# Remove a buffer left without loads, and the chain above it that fed only it
proc remove_idle_buffers {inst} {
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return
        }
        set upstream ""
        set input [clock_input $inst]
        if {$input ne "" && [[$input getNet] getFirstOutput] ne "NULL"} {
            set upstream [[[$input getNet] getFirstOutput] getInst]
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set inst $upstream
    }
}

# Hang each macro pair straight on its buffer
set macro_driver [$db findMaster BUFx16f_ASAP7_75t_L]
dict for {group insts} $macro_groups {
    set net [$block findNet clk_walk_macro_$group]
    [$block findInst clk_walk_macro_buffer_$group] swapMaster $macro_driver
    foreach inst $insts {
        set pin [$inst findITerm clk]
        set driver [[$pin getNet] getFirstOutput]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            remove_idle_buffers [$driver getInst]
        }
    }
}
estimate_parasitics -placement

# Mean clock arrival of each macro pair at SS, less the target
proc macro_errors {target} {
    global macro_groups
    corner_slack slow max
    set errors [dict create]
    dict for {group insts} $macro_groups {
        set pins [lmap inst $insts {get_pins [$inst getName]/clk}]
        dict set errors $group [expr {[mean [clock_arrivals $pins clk_walk slow]] - $target}]
    }
    return $errors
}

# Step each pair toward the target, in one direction only
set target [expr {[mean [dict values [register_arrivals]]] - $macro_offset}]
set steps [dict create]
set delay_index 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set changed 0
    dict for {group error} [macro_errors $target] {
        set step [expr {$error > 12 ? 1 : ($error < -12 ? -1 : 0)}]
        if {$step == 0 || ([dict exists $steps $group] && [dict get $steps $group] != $step)} {
            continue
        }
        dict set steps $group $step
        set buffer [$block findInst clk_walk_macro_buffer_$group]
        set input [$buffer findITerm A]
        if {$step < 0} {
            add_delay_buffer $buffer A clk_walk_macro_delay_[incr delay_index]
            incr changed
            continue
        }
        set upstream [[[$input getNet] getFirstOutput] getInst]
        set feed [clock_input $upstream]
        if {$feed eq "" || [$upstream getName] eq "clk_walk_root_buffer" || ![string match BUF* [[$upstream getMaster] getName]]} {
            continue
        }
        $input disconnect
        $input connect [$feed getNet]
        remove_idle_buffers $upstream
        incr changed
    }
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 60
    estimate_parasitics -placement
    if {$changed == 0} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# Pick the buffer size nearest the target
# Sizes below BUFx10 gave over 60 ps of slew at SS on the macro clock pins.
set sizes {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set best [dict create]
foreach size $sizes {
    dict for {group insts} $macro_groups {
        [$block findInst clk_walk_macro_buffer_$group] swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    dict for {group error} [macro_errors $target] {
        if {![dict exists $best $group] || abs($error) < abs([lindex [dict get $best $group] 1])} {
            dict set best $group [list $size $error]
        }
    }
}
dict for {group choice} $best {
    lassign $choice size error
    [$block findInst clk_walk_macro_buffer_$group] swapMaster [$db findMaster $size]
    puts [format "cts: macro pair %s clocked %.1f ps before the register mean at SS, %s" $group [expr {$macro_offset - $error}] $size]
}

# Stitch the chains again by clock leaf
# The chains were stitched by clock gate before the tree, and the gates that
# were split above have copies on either side of many links.
source [file dirname [info script]]/scan_restitch.tcl
restitch_chains
estimate_parasitics -placement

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
# The margins stand for the change from placement wires to routed wires. A
# link within one clock leaf changes least, since both flops share the leaf
# wire and the link is short.
set scan_links [scan_links]
report_scan_links cts $scan_links
repair_scan_hold cts {same_leaf 5 cross_leaf 8 long_wire 15} $scan_links
estimate_parasitics -placement
repair_hold_except_scan cts $scan_links -hold_margin 10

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
