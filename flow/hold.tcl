# Hold repair

source [file dirname [info script]]/scan_order.tcl

# Name every instance
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Mark the cells added since a name list
# The mark is an odb property, so scripts/added_cells.tcl counts the cells
# whatever their names.
proc mark_hold_cells {before stage} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbStringProperty_create $inst hold_stage $stage
            incr marked
        }
    }
    return $marked
}

# Pin of the timer from an odb pin
# Instance names in odb already escape their brackets, as get_pins needs.
proc timer_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Repair hold with the kit's hold cells
# The platform bars every *xp* cell, which covers HB1xp67 to HB4xp67. They
# give about twice the delay per area of BUFx2 at FF, so they are freed while
# hold is repaired, and barred again so that no other repair uses them as
# repeaters.
proc repair_hold {stage args} {
    set before [instance_names]
    set hold_cells [get_lib_cells HB*xp67_ASAP7*]
    unset_dont_use $hold_cells
    repair_timing -hold {*}$args
    set_dont_use $hold_cells

    # Keep the hold cells off shared nets and tight paths
    # The repair's setup check misjudges the hold cells, whose weak output is
    # slow at SS: 128 ps for an HB4xp67 behind the axi_arready buffer, 168 ps
    # on a 7 fF net. A new hold cell on a shared net, or with under 25 ps of
    # functional setup slack, becomes a BUFx2 of the same threshold voltage,
    # and the repair runs again with the hold cells barred.
    set db [ord::get_db]
    set swapped 0
    set_case_analysis 0 [get_ports scan_en]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $before [$inst getName]] || ![regexp {^HB[0-9]xp67_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        set slack [get_property [timer_pin $output] slack_max]
        if {($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2)
            || ([string is double -strict $slack] && $slack < 25)} {
            $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
            incr swapped
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {$swapped > 0} {
        repair_timing -hold {*}$args
    }
    puts "hold: $stage, $swapped hold cells made BUFx2, [mark_hold_cells $before $stage] cells added"
}

# Class the scan links
# A link is an SI pin fed by another flop's QN through buffers alone. Its
# class sets its hold margin: both flops on one clock leaf, on two leaves,
# or more than 40 um apart.
proc scan_links {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set si [$inst findITerm SI]
        set net [$si getNet]
        set source ""
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set from [$driver getInst]
            if {[string match SDFH* [[$from getMaster] getName]]} {
                set source $from
                break
            }
            if {![regexp {^(BUF|HB)} [[$from getMaster] getName]]} {
                break
            }
            set net [[$from findITerm A] getNet]
        }
        if {$source eq ""} {
            continue
        }
        set length [expr {double([distance [location $source] [location $inst]]) / $dbu}]
        if {$length > 40} {
            set class long_wire
        } elseif {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            set class same_leaf
        } else {
            set class cross_leaf
        }
        lappend links $si $class
    }
    return $links
}

# Report the hold slack of the scan links by class
proc report_scan_links {stage links} {
    global report_dir
    set bins {0 5 10 15 25 50}
    set channel [open $report_dir/${stage}_scan_links.txt w]
    puts $channel "$stage, scan links by hold slack (ps), worst of the corners loaded"
    puts $channel [format "%-12s %7s %7s %7s %7s %7s %7s %7s %7s %9s" class links "< 0" "0-5" "5-10" "10-15" "15-25" "25-50" ">= 50" worst]
    foreach class {same_leaf cross_leaf long_wire} {
        set counts [lrepeat [expr {[llength $bins] + 1}] 0]
        set worst ""
        set total 0
        foreach {si link_class} $links {
            if {$link_class ne $class} {
                continue
            }
            set slack [get_property [timer_pin $si] slack_min]
            if {![string is double -strict $slack]} {
                continue
            }
            set bin 0
            while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
                incr bin
            }
            lset counts $bin [expr {[lindex $counts $bin] + 1}]
            incr total
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $channel [format "%-12s %7d %7d %7d %7d %7d %7d %7d %7d %9s" $class $total {*}$counts \
            [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
    close $channel
    puts "hold: scan link slack in $report_dir/${stage}_scan_links.txt"
}

# Repair hold on the scan links by class
# Each link short of its class margin gets a chain of hold cells sized to the
# shortfall from their delay at FF on one scan input (the kit's tables give
# 18, 26, 35 and 44 ps at 0.72 fF, and a little less is counted). A link is
# left alone if the cells would cost it its setup slack in the shift-capable
# timing.
proc repair_scan_hold {stage margins links} {
    set before [instance_names]
    set delays {HB1xp67 17 HB2xp67 25 HB3xp67 33 HB4xp67 42}
    set index 0
    set repaired 0
    foreach {si class} $links {
        set pin [timer_pin $si]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        set shortfall [expr {[dict get $margins $class] - $slack}]
        if {$shortfall <= 0} {
            continue
        }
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
        if {[get_property $pin slack_max] < 100 * [llength $cells] + 100} {
            puts "hold: [get_full_name $pin] is short of its hold margin but has too little setup slack"
            continue
        }
        foreach cell $cells {
            incr index
            insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins $pin \
                -buffer_name scan_hold_[string map {" " _} $stage]_$index \
                -net_name scan_hold_[string map {" " _} $stage]_${index}_net
        }
        incr repaired
    }
    puts "hold: $stage, $repaired scan links repaired with [mark_hold_cells $before "$stage scan"] hold cells"
}

# Repair hold on every other end point
# The scan links are held out by a flow-only false path, because they were
# repaired to their own margins above. Sign-off times them as usual.
proc repair_hold_except_scan {stage links args} {
    set pins [lmap {si class} $links {timer_pin $si}]
    set_false_path -hold -to $pins
    repair_hold $stage {*}$args
    unset_path_exceptions -hold -to $pins
}
