# Cells added after placement

proc fail {message} {
    puts "FAIL added_cells: $message"
    exit 1
}

# Read both databases
# Each is read into a database of its own, so no kit views are needed.
foreach name {BEFORE_DB AFTER_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file isfile $::env($name)]} {
        fail "no database at $::env($name)"
    }
}
proc read_block {path} {
    puts "added_cells: reading $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        fail "$path holds no design"
    }
    return [$chip getBlock]
}
set before [read_block $::env(BEFORE_DB)]
set after [read_block $::env(AFTER_DB)]
set dbu [$after getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Index the cells of each database by name
foreach {side block} [list before $before after $after] {
    set masters($side) [dict create]
    foreach inst [$block getInsts] {
        dict set masters($side) [$inst getName] [$inst getMaster]
    }
    puts "added_cells: [dict size $masters($side)] cells $side, taps, fill and macros included"
}

# Name the cause of an added cell
# OpenROAD names what it inserts by a prefix on the leaf name. Buffers from
# repair_design and repair_clock_nets share prefixes, so the net they sit on
# decides. clock_tree_synthesis marks every net of the tree as CLOCK, and the
# nets that repair_clock_nets splits off keep that mark.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc cause_of {inst} {
    regsub {^.*[^\\]/} [$inst getName] {} leaf
    set master [[$inst getMaster] getName]
    switch -regexp -- $leaf {
        {^clkbuf_} {return cts_buffer}
        {^clkload[0-9]+$} {return cts_load}
        {^delaybuf_[0-9]+_} {return cts_delay}
        {^clk_walk_(trunk_driver|trunk_repeater_[0-9]+|root_buffer|macro_buffer_[a-z0-9]+|macro_delay_[0-9]+|trim_[0-9]+)$} {
            return flow_clock
        }
        {_split_[0-9]+$} {
            if {[regexp {^ICG} $master]} {
                return flow_clock
            }
        }
        {^eco_slew_[0-9]+_[0-9]+$} {return design_repair}
        {^(wire|max_length|load_slew|fanout|max_cap)[0-9]+$} {
            return [expr {[on_clock_net $inst] ? "clock_repair" : "design_repair"}]
        }
        {^(rebuffer|split)[0-9]+$} {return setup_buffer}
        {^clone[0-9]+$} {return setup_clone}
        {^(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} {return hold}
        {^FILLER_[0-9]+_[0-9]+$} {
            if {[regexp {^(FILLER|DECAP)} $master]} {
                return fill
            }
        }
        {^(TAP_|PHY_EDGE_ROW_)} {
            if {[regexp {^TAPCELL} $master]} {
                return tap
            }
        }
    }
    return ""
}

set causes {
    cts_buffer     "clock_tree_synthesis clock buffers (clkbuf_)"
    cts_load       "clock_tree_synthesis dummy loads (clkload)"
    cts_delay      "clock_tree_synthesis latency buffers (delaybuf_)"
    flow_clock     "flow/cts.tcl trunk, macro and trim buffers and split clock gates"
    clock_repair   "repair_clock_nets buffers (clock nets)"
    design_repair  "repair_design buffers (signal nets)"
    setup_buffer   "repair_timing -setup buffers"
    setup_clone    "repair_timing -setup clones"
    hold           "repair_timing -hold buffers"
    fill           "filler_placement fill and decaps"
    tap            "tap and end cells"
}

# Class the added cells by cause
dict for {key label} $causes {
    set count($key) 0
    set cause_area($key) 0.0
}
set unknown {}
set hold_cells {}
dict for {name master} $masters(after) {
    if {[dict exists $masters(before) $name]} {
        continue
    }
    set inst [$after findInst $name]
    set key [cause_of $inst]
    if {$key eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    incr count($key)
    set cause_area($key) [expr {$cause_area($key) + [area $master]}]
    if {$key eq "hold"} {
        lappend hold_cells $inst
    }
}
if {[llength $unknown] > 0} {
    fail "[llength $unknown] added cells have a name of no known cause:\n[join [lsort $unknown] \n]"
}

# Class the kept cells that changed master
# A change of the threshold voltage suffix alone is a VT swap. Clock gates are
# counted apart, because flow/cts.tcl upsizes them before the tree is built.
foreach key {vt size gate removed} {
    set count($key) 0
    set cause_area($key) 0.0
}
dict for {name old} $masters(before) {
    if {![dict exists $masters(after) $name]} {
        incr count(removed)
        set cause_area(removed) [expr {$cause_area(removed) - [area $old]}]
        continue
    }
    set new [dict get $masters(after) $name]
    if {[$new getName] eq [$old getName]} {
        continue
    }
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} [$old getName] {} old_base
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} [$new getName] {} new_base
    if {$old_base eq $new_base} {
        set key vt
    } elseif {[string match ICG* $old_base]} {
        set key gate
    } else {
        set key size
    }
    incr count($key)
    set cause_area($key) [expr {$cause_area($key) + [area $new] - [area $old]}]
}

# Print the causes
puts ""
puts "added_cells: [file tail $::env(BEFORE_DB)] to [file tail $::env(AFTER_DB)]"
puts [format "%-52s %8s %11s" cause cells "area um2"]
set added 0
set added_area 0.0
dict for {key label} $causes {
    puts [format "%-52s %8d %11.2f" $label $count($key) $cause_area($key)]
    incr added $count($key)
    set added_area [expr {$added_area + $cause_area($key)}]
}
puts [format "%-52s %8d %11.2f" "added in all" $added $added_area]
foreach {key label} {
    vt      "resized, threshold voltage only"
    size    "resized, drive strength or function"
    gate    "clock gates resized"
    removed "removed"
} {
    puts [format "%-52s %8d %+11.2f" $label $count($key) $cause_area($key)]
}

# Class a pin that a hold buffer chain ends on
proc end_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        switch -regexp -- $pin {
            {^addr_in} {return macro_address}
            {^wd_in} {return macro_data}
            {^(we_in|ce_in)$} {return macro_enable}
            {^w_mask_in} {return macro_mask}
        }
        return other
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]} {
        switch -- $pin {
            SI {return scan_in}
            SE {return scan_enable}
            D {return flop_data}
        }
        return other
    }
    if {[regexp {^ICG} $cell]} {
        switch -- $pin {
            ENA {return gate_enable}
            SE {return scan_enable}
        }
        return other
    }
    return other
}

# Follow a net to the pins it ends on
# The walk goes through buffers of any origin and on through logic gates to
# the timing end points: register and clock gate inputs, macro inputs and
# output ports. Each end carries whether a logic gate was passed.
proc is_end {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)} [$master getName]]}]
}

proc net_ends {net} {
    global ends_memo
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_end $master]} {
            set pin [[$iterm getMTerm] getName]
            lappend found [list [end_class $iterm] [$inst getName]/$pin [$master getName]/$pin 0]
            continue
        }
        set name [$inst getName]
        if {![info exists ends_memo($name)]} {
            set ends_memo($name) {}
            set logic [expr {![regexp {^(BUF|HB)} [$master getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach end [net_ends [$output getNet]] {
                        lappend ends_memo($name) [lreplace $end 3 3 [expr {[lindex $end 3] || $logic}]]
                    }
                }
            }
        }
        set found [concat $found $ends_memo($name)]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list output_port [$bterm getName] port 0]
        }
    }
    return $found
}

# Class the hold buffers by the pins they end on
set end_classes {
    scan_in       "scan shift, SI of a scan flop"
    flop_data     "functional, D of a flop"
    macro_address "macro address (addr_in)"
    macro_data    "macro write data (wd_in)"
    macro_enable  "macro enables (we_in, ce_in)"
    macro_mask    "macro write mask"
    gate_enable   "clock gate enable (ENA)"
    scan_enable   "scan enable (SE)"
    output_port   "output port"
    other         "other cell input"
    mixed         "more than one class"
    unloaded      "no load"
}
dict for {key label} $end_classes {
    set hold_count($key) 0
    set hold_area($key) 0.0
    set hold_logic($key) 0
    set end_pins($key) [dict create]
}
set direct_pins [dict create]
set other_pins [dict create]
set mixes [dict create]
foreach inst $hold_cells {
    set ends {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set ends [concat $ends [net_ends [$output getNet]]]
        }
    }
    set classes [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {[llength $classes] == 0} {
        set key unloaded
    } elseif {[llength $classes] > 1} {
        set key mixed
        dict incr mixes [join $classes " and "]
    } else {
        set key [lindex $classes 0]
    }
    incr hold_count($key)
    set hold_area($key) [expr {$hold_area($key) + [area [$inst getMaster]]}]
    if {[llength $ends] > 0 && [lsearch -exact -index 3 $ends 0] < 0} {
        incr hold_logic($key)
    }
    foreach end $ends {
        lassign $end class pin cell_pin through_logic
        if {!$through_logic} {
            dict set end_pins($class) $pin 1
            dict set direct_pins $pin 1
        }
        if {$class eq "other"} {
            dict incr other_pins $cell_pin
        }
    }
}

# Count the macro inputs and those behind a hold buffer
set macro_inputs 0
set macro_held 0
foreach inst [$after getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr macro_inputs
        if {[dict exists $direct_pins [$inst getName]/[$mterm getName]]} {
            incr macro_held
        }
    }
}

# Print the hold classes
# Each buffer counts once. One whose chain ends on pins of several classes is
# counted as more than one class. Past logic counts the buffers that reach
# their end pins only through a logic gate, and end pins are those reached
# through buffers alone.
puts ""
puts "added_cells: [llength $hold_cells] hold buffers by the pins their chains end on"
puts [format "%-40s %8s %11s %11s %9s" "end pin class" buffers "area um2" "past logic" "end pins"]
set total_area 0.0
dict for {key label} $end_classes {
    puts [format "%-40s %8d %11.2f %11d %9d" $label $hold_count($key) $hold_area($key) \
        $hold_logic($key) [dict size $end_pins($key)]]
    set total_area [expr {$total_area + $hold_area($key)}]
}
puts [format "%-40s %8d %11.2f" "all hold buffers" [llength $hold_cells] $total_area]
puts "added_cells: $macro_held of $macro_inputs macro data, address and enable inputs have a hold buffer chain on them"
if {[dict size $mixes] > 0} {
    puts "added_cells: buffers of more than one class:"
    foreach {classes number} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {
        puts [format "  %-38s %8d" $classes $number]
    }
}
if {[dict size $other_pins] > 0} {
    puts "added_cells: other cell inputs by cell and pin:"
    foreach {pin number} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
        puts [format "  %-38s %8d" $pin $number]
    }
}
