# Scan chain ordering

# Find the crossing receivers
# A flop whose D comes, through buffers and inverters alone, from an input port
# or from a flop of the other clock may be a synchronizer's first stage. No
# chain may end on one, because its scan output would then leave the block
# before the second stage has resolved.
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

# A spare flop carries the spare_group property of flow/spares.tcl. No chain
# ends on one, since an ECO may bind a synchronizer's first stage to it.
proc spare_flop {inst} {
    return [expr {[odb::dbStringProperty_find $inst spare_group] ne "NULL"}]
}

# Find the data loads of a net, through buffers and inverters
# Each load is a pin or a port, and scan inputs are left out.
proc data_loads {net} {
    set loads [lmap bterm [$net getBTerms] {list port $bterm}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[data_loads [$output getNet]]
            }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    return $loads
}

# Pair each first stage with the flop that must follow it on its chain
# A crossing receiver whose output loads only the D pin of one flop of its
# clock is a synchronizer's first stage. The spare flops of one group and
# clock are paired in name order too, so that an ECO can bind both stages of
# a synchronizer to one group without restitching.
proc find_stage_pairs {insts} {
    global domain stage_pairs
    set stage_pairs [dict create]
    set spares [dict create]
    foreach inst [lsort -command compare_names $insts] {
        set group [odb::dbStringProperty_find $inst spare_group]
        if {$group ne "NULL"} {
            dict lappend spares "[$group getValue] $domain($inst)" $inst
            continue
        }
        if {![crossing_receiver $inst]} {
            continue
        }
        set loads [data_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "pin"} {
            continue
        }
        set load [lindex $loads 0 1]
        set second [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [info exists domain($second)] && $domain($second) eq $domain($inst)} {
            dict set stage_pairs $inst $second
        }
    }
    dict for {key members} $spares {
        for {set index 0} {$index + 1 < [llength $members]} {incr index 2} {
            dict set stage_pairs [lindex $members $index] [lindex $members [expr {$index + 1}]]
        }
    }
    return $stage_pairs
}

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

# Put each second stage right after its first stage
proc join_stage_pairs {order} {
    global stage_pairs
    set seconds [dict create]
    foreach inst $order {
        if {[dict exists $stage_pairs $inst]} {
            dict set seconds [dict get $stage_pairs $inst] $inst
        }
    }
    set joined {}
    foreach inst $order {
        if {[dict exists $seconds $inst]} {
            continue
        }
        lappend joined $inst
        if {[dict exists $stage_pairs $inst] && [dict exists $seconds [dict get $stage_pairs $inst]]} {
            lappend joined [dict get $stage_pairs $inst]
        }
    }
    return $joined
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [location $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Order one group piece
# The piece is cut into strips across y and walked as a serpentine. The strip
# height is the one that gives the shortest walk over scattered points of
# that density, and each flip of x or y starts the walk at another corner.
proc serpentine {insts flip_x flip_y} {
    set points [lmap inst $insts {
        lassign [location $inst] x y
        list $inst [expr {$flip_x ? -$x : $x}] [expr {$flip_y ? -$y : $y}]
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [llength $points]
    set strips [expr {max(1, round($height / sqrt(3.0 * $width * $height / $count)))}]
    set by_height [lsort -integer -index 2 $points]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $by_height [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        if {$strip % 2} {
            set part [lsort -integer -decreasing -index 1 $part]
        } else {
            set part [lsort -integer -index 1 $part]
        }
        lappend order {*}[lmap point $part {lindex $point 0}]
    }
    return $order
}

# Order one chain
# The root flops run east along the lower half of their band and back west
# along the upper half, as the old bands did, so both chain ends lie near the
# scan pins on the west edge. Each gated piece is walked whole where its
# centroid falls on that loop, from the corner nearest the flop before it.
proc order_chain {root pieces scan_in scan_out} {
    set by_height [lsort -integer -index 2 [lmap inst $root {list $inst {*}[location $inst]}]]
    set half [expr {[llength $by_height] / 2}]
    if {[llength $by_height] > 0} {
        set middle_y [lindex $by_height $half 2]
    } else {
        set middle_y [lindex [centroid [concat {*}$pieces]] 1]
    }
    set outward [lmap entry [lrange $by_height 0 [expr {$half - 1}]] {
        list root [lindex $entry 1] [lindex $entry 0]
    }]
    set homeward [lmap entry [lrange $by_height $half end] {
        list root [lindex $entry 1] [lindex $entry 0]
    }]
    foreach piece $pieces {
        lassign [centroid $piece] x y
        if {$y < $middle_y} {
            lappend outward [list piece $x $piece]
        } else {
            lappend homeward [list piece $x $piece]
        }
    }
    set items [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $homeward]]

    set order {}
    set here [pin_location $scan_in]
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] kind x content
        if {$kind eq "root"} {
            lappend order $content
            set here [location $content]
            continue
        }
        set next [lindex $items [expr {$index + 1}]]
        if {$next eq ""} {
            set ahead [pin_location $scan_out]
        } elseif {[lindex $next 0] eq "root"} {
            set ahead [location [lindex $next 2]]
        } else {
            set ahead [centroid [lindex $next 2]]
        }
        set best ""
        foreach flip {{0 0} {1 0} {0 1} {1 1}} {
            set walk [serpentine $content {*}$flip]
            set cost [expr {[distance $here [location [lindex $walk 0]]] + [distance [location [lindex $walk end]] $ahead]}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set chosen $walk
            }
        }
        lappend order {*}$chosen
        set here [location [lindex $chosen end]]
    }

    # End on the flop nearest the scan output that is neither a crossing
    # receiver nor a spare, nor the second stage of a pair
    # A flop of another group than the last one is charged 10 um, so the move
    # adds a group change only where it saves a long return wire.
    global clock_group stage_pairs
    set seconds [dict values $stage_pairs]
    set target [pin_location $scan_out]
    set last_group $clock_group([lindex $order end])
    set penalty [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best ""
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set cost [distance [location $inst] $target]
        if {$clock_group($inst) ne $last_group} {
            incr cost $penalty
        }
        if {($best eq "" || $cost < $best) && ![crossing_receiver $inst] && ![spare_flop $inst] &&
            [lsearch -exact $seconds $inst] < 0} {
            set best $cost
            set chosen $index
        }
    }
    if {$best ne ""} {
        set last [lindex $order $chosen]
        return [join_stage_pairs [concat [lreplace $order $chosen $chosen] [list $last]]]
    }
    error "scan: every flop of a chain is a crossing receiver or a spare"
}

# Split a piece where its flops leave a gap in x
# A group placed in two clusters is walked as two pieces, each where it lies,
# because one serpentine over both would cross the gap on every strip. The gap
# is the tree's sink cluster diameter.
proc split_at_gaps {piece} {
    set gap [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set parts {}
    set part {}
    set previous_x ""
    foreach entry [lsort -integer -index 1 [lmap inst $piece {list $inst {*}[location $inst]}]] {
        lassign $entry inst x
        if {$previous_x ne "" && $x - $previous_x > $gap} {
            lappend parts $part
            set part {}
        }
        lappend part $inst
        set previous_x $x
    }
    lappend parts $part
    return $parts
}

# Net of a pin, made if missing
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove logic left without loads
# The RTL ties every scan output low through a buffer, which is taken out
# once the port is driven by its chain.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input_net "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set input_net [$input getNet]
        }
        puts "scan: removing [$driver getName] ([[$driver getMaster] getName]) from a tied scan output"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}
