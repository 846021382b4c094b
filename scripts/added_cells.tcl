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

# Read the hold marks
# A flow step that adds or changes a cell for hold gives it a hold_stage
# property naming the step, and the mark outranks the cell's name. A mark
# that is empty or sits on anything but a buffer or an HB cell stops the count.
set bad_marks {}
foreach {side block} [list before $before after $after] {
    set marks($side) [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst hold_stage]
        if {$property eq "NULL"} {
            continue
        }
        set stage [$property getValue]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?|HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} $master]} {
            lappend bad_marks "[$inst getName] ($master) in the $side database, hold_stage \"$stage\" on a cell that is not a buffer or delay cell"
        } elseif {[string trim $stage] eq ""} {
            lappend bad_marks "[$inst getName] ($master) in the $side database, empty hold_stage"
        } else {
            dict set marks($side) [$inst getName] $stage
        }
    }
}
if {[llength $bad_marks] > 0} {
    fail "[llength $bad_marks] cells carry a hold_stage that is not valid:\n[join [lsort $bad_marks] \n]"
}
puts "added_cells: [dict size $marks(before)] cells marked hold_stage before, [dict size $marks(after)] after"

# Read the ECO marks
# A functional ECO gives each cell that it adds for its logic an eco_stage
# property naming the ECO. An empty mark stops the count.
set eco_marks [dict create]
foreach inst [$after getInsts] {
    set property [odb::dbStringProperty_find $inst eco_stage]
    if {$property eq "NULL"} {
        continue
    }
    if {[string trim [$property getValue]] eq ""} {
        fail "[$inst getName] carries an empty eco_stage"
    }
    dict set eco_marks [$inst getName] [$property getValue]
}
puts "added_cells: [dict size $eco_marks] cells marked eco_stage after"

# Read the spare cells
# flow/spares.tcl gives each spare cell a spare_group property. Spares are
# counted as their own class, and an unchanged spare HB1xp67 is no hold cell.
set spares [dict create]
foreach inst [$after getInsts] {
    set property [odb::dbStringProperty_find $inst spare_group]
    if {$property ne "NULL"} {
        if {[$property getValue] eq ""} {
            fail "[$inst getName] carries an empty spare_group"
        }
        dict set spares [$inst getName] $inst
    }
}
puts "added_cells: [dict size $spares] spare cells after"

# Find the kept cells that an ECO bound
# A metal-only ECO marks the spare cells that it uses, which keep their names.
set bound {}
foreach name [lsort -dictionary [dict keys $eco_marks]] {
    if {[dict exists $masters(before) $name]} {
        lappend bound $name
    }
}

# Name the hold stage of a cell
# The kit's HB cells are kept for hold repair alone, so every HB cell is a
# hold cell. Databases from before the mark carry only the cell names. A cell
# not made for hold gets an empty stage.
proc is_delay_cell {master} {
    return [regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} [$master getName]]
}

proc hold_stage {name master} {
    global marks
    if {[dict exists $marks(after) $name]} {
        return [dict get $marks(after) $name]
    }
    regsub {^.*[^\\]/} $name {} leaf
    if {[regexp {^hold[0-9]+$} $leaf]} {
        return "repair_timing -hold (stage not recorded)"
    }
    if {[regexp {^eco_hold_[0-9]+_[0-9]+$} $leaf]} {
        return "ECO hold buffer"
    }
    if {[is_delay_cell $master]} {
        return "HB cell (stage not recorded)"
    }
    return ""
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
        {^eco_clock_[0-9]+_[0-9]+$} {return flow_clock}
        {^(wire|max_length|load_slew|fanout|max_cap)[0-9]+$} {
            return [expr {[on_clock_net $inst] ? "clock_repair" : "design_repair"}]
        }
        {^(rebuffer|split)[0-9]*$} {return setup_buffer}
        {^clone[0-9]+$} {return setup_clone}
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
    flow_clock     "flow/cts.tcl and ECO clock buffers, split gates"
    clock_repair   "repair_clock_nets buffers (clock nets)"
    design_repair  "repair_design buffers (signal nets)"
    setup_buffer   "repair_timing -setup buffers"
    setup_clone    "repair_timing -setup clones"
    eco_cell       "functional ECO cells (eco_stage property)"
    hold           "hold buffers and delay cells, every stage"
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
    set stage [hold_stage $name $master]
    if {[dict exists $eco_marks $name] && $stage eq ""} {
        set key eco_cell
    } elseif {$stage ne ""} {
        set key hold
        lappend hold_cells [list $inst $stage [area $master] 0]
    } else {
        set key [cause_of $inst]
    }
    if {$key eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    incr count($key)
    set cause_area($key) [expr {$cause_area($key) + [area $master]}]
}
if {[llength $unknown] > 0} {
    fail "[llength $unknown] added cells have a name of no known cause:\n[join [lsort $unknown] \n]"
}

# Class the kept cells that changed master
# A kept cell that became a hold cell (made an HB cell or marked) counts by
# its change of area, even where its master is unchanged. A change of the
# threshold voltage suffix alone is a VT swap. Clock gates are counted apart,
# because flow/cts.tcl upsizes them before the tree is built.
foreach key {hold_kept vt size gate removed} {
    set count($key) 0
    set cause_area($key) 0.0
}
set held_before 0
dict for {name old} $masters(before) {
    if {[dict exists $spares $name] && [dict exists $masters(after) $name]
            && [[dict get $masters(after) $name] getName] eq [$old getName]} {
        continue
    }
    if {![dict exists $masters(after) $name]} {
        incr count(removed)
        set cause_area(removed) [expr {$cause_area(removed) - [area $old]}]
        continue
    }
    set new [dict get $masters(after) $name]
    set was_held [expr {[dict exists $marks(before) $name] || [is_delay_cell $old]}]
    set held [expr {[dict exists $marks(after) $name] || [is_delay_cell $new]}]
    incr held_before $was_held
    if {$held && (!$was_held || [$new getName] ne [$old getName])} {
        set change [expr {[area $new] - [area $old]}]
        incr count(hold_kept)
        set cause_area(hold_kept) [expr {$cause_area(hold_kept) + $change}]
        lappend hold_cells [list [$after findInst $name] [hold_stage $name $new] $change 1]
        continue
    }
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
    hold_kept "kept cells made hold cells"
    vt        "resized, threshold voltage only"
    size      "resized, drive strength or function"
    gate      "clock gates resized"
    removed   "removed"
} {
    puts [format "%-52s %8d %+11.2f" $label $count($key) $cause_area($key)]
}
puts "added_cells: $held_before kept cells were hold cells already in [file tail $::env(BEFORE_DB)] and are not counted"

# Print the hold cells by stage and by master
# A kept cell made a hold cell counts by its change of area. Stages are put in
# flow order, and the names of other steps follow.
proc stage_rank {stage} {
    set rank [lsearch -exact {cts grt eco} [lindex [split $stage] 0]]
    return [expr {$rank < 0 ? 3 : $rank}]
}

foreach {title field} {stage 1 master 0} {
    set groups [dict create]
    foreach cell $hold_cells {
        lassign $cell inst stage change kept
        set group [expr {$field ? $stage : [[$inst getMaster] getName]}]
        if {![dict exists $groups $group]} {
            dict set groups $group {0 0 0.0}
        }
        lassign [dict get $groups $group] added_cells kept_cells group_area
        dict set groups $group [list [expr {$added_cells + !$kept}] [expr {$kept_cells + $kept}] \
            [expr {$group_area + $change}]]
    }
    set order [lsort -dictionary [dict keys $groups]]
    if {$title eq "stage"} {
        set ranked [lmap group $order {list [stage_rank $group] $group}]
        set order [lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}]
    }
    puts ""
    puts "added_cells: hold cells by $title"
    puts [format "%-44s %8s %8s %11s" $title added kept "area um2"]
    foreach group $order {
        puts [format "%-44s %8d %8d %11.2f" $group {*}[dict get $groups $group]]
    }
    puts [format "%-44s %8d %8d %11.2f" "all hold cells" $count(hold) $count(hold_kept) \
        [expr {$cause_area(hold) + $cause_area(hold_kept)}]]
}

# Class a pin that a hold cell chain ends on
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
            lappend found [list [end_class $iterm] [$inst getName]/$pin [$master getName]/$pin 0 $iterm]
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
            lappend found [list output_port [$bterm getName] port 0 {}]
        }
    }
    return $found
}

# Class the hold cells by the pins they end on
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
set scan_cells {}
foreach cell $hold_cells {
    lassign $cell inst stage change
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
    set hold_area($key) [expr {$hold_area($key) + $change}]
    if {[llength $ends] > 0 && [lsearch -exact -index 3 $ends 0] < 0} {
        incr hold_logic($key)
    }
    set scan_pins {}
    foreach end $ends {
        lassign $end class pin cell_pin through_logic iterm
        if {!$through_logic} {
            dict set end_pins($class) $pin $iterm
            dict set direct_pins $pin 1
            if {$class eq "scan_in"} {
                lappend scan_pins $pin
            }
        }
        if {$class eq "other"} {
            dict incr other_pins $cell_pin
        }
    }
    if {$key eq "scan_in"} {
        lappend scan_cells [list $change $scan_pins]
    }
}

# Count the macro inputs and those behind a hold cell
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
# Each cell counts once. One whose chain ends on pins of several classes is
# counted as more than one class. Past logic counts the cells that reach
# their end pins only through a logic gate, and end pins are those reached
# through buffers alone.
puts ""
puts "added_cells: [llength $hold_cells] hold cells by the pins their chains end on"
puts [format "%-40s %8s %11s %11s %9s" "end pin class" cells "area um2" "past logic" "end pins"]
set total_area 0.0
dict for {key label} $end_classes {
    puts [format "%-40s %8d %11.2f %11d %9d" $label $hold_count($key) $hold_area($key) \
        $hold_logic($key) [dict size $end_pins($key)]]
    set total_area [expr {$total_area + $hold_area($key)}]
}
puts [format "%-40s %8d %11.2f" "all hold cells" [llength $hold_cells] $total_area]
puts "added_cells: $macro_held of $macro_inputs macro data, address and enable inputs have a hold cell chain on them"
if {[dict size $mixes] > 0} {
    puts "added_cells: cells of more than one class:"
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

# Find the driver of a pin past its buffers
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {none undriven}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none "no driver"}
}

# Class the scan link that ends on a scan-in pin
# The two flops of a link share a leaf when their CLK pins are on one net.
proc link_kind {iterm} {
    lassign [source_of $iterm] kind source
    if {$kind eq "port"} {
        return [expr {[regexp {^scan_in\[[0-9]+\]$} $source] ? "port" : "other"}]
    }
    if {$kind ne "pin"} {
        return other
    }
    set clock [[$iterm getInst] findITerm CLK]
    set source_clock [[$source getInst] findITerm CLK]
    if {$clock eq "NULL" || $source_clock eq "NULL" || [$source_clock getNet] eq "NULL"} {
        return other
    }
    return [expr {[$clock getNet] eq [$source_clock getNet] ? "same_leaf" : "cross_leaf"}]
}

set link_kinds {
    same_leaf  "flops on one clock leaf net"
    cross_leaf "flops on different clock leaf nets"
    port       "fed from a scan_in port"
    other      "other driver"
}
dict for {key label} $link_kinds {
    set link_all($key) 0
    set link_pins($key) 0
    set link_cells($key) 0
    set link_area($key) 0.0
}
foreach inst [$after getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [end_class $iterm] eq "scan_in"} {
        incr link_all([link_kind $iterm])
    }
}
set pin_kinds [dict create]
set other_links {}
dict for {pin iterm} $end_pins(scan_in) {
    set kind [link_kind $iterm]
    dict set pin_kinds $pin $kind
    incr link_pins($kind)
    if {$kind eq "other"} {
        lappend other_links "$pin from [lindex [source_of $iterm] 1]"
    }
}
set straddling 0
foreach cell $scan_cells {
    lassign $cell change pins
    set kinds [lsort -unique [lmap pin $pins {dict get $pin_kinds $pin}]]
    if {[llength $kinds] != 1} {
        incr straddling
        continue
    }
    incr link_cells($kinds)
    set link_area($kinds) [expr {$link_area($kinds) + $change}]
}

# Print the scan links
# Held pins are the scan-in pins reached from a hold cell through buffers
# alone, out of all the scan-in pins of that kind. Cells are those whose
# chains end on scan-in pins only.
puts ""
puts "added_cells: scan-in pins behind hold cells by scan link"
puts [format "%-40s %8s %8s %8s %11s" link "all pins" held cells "area um2"]
dict for {key label} $link_kinds {
    puts [format "%-40s %8d %8d %8d %11.2f" $label $link_all($key) $link_pins($key) $link_cells($key) $link_area($key)]
}
if {$straddling > 0} {
    puts "added_cells: $straddling scan-in hold cells end on links of more than one kind"
}
if {[llength $other_links] > 0} {
    puts "added_cells: scan-in pins with another driver:"
    foreach link [lsort $other_links] {
        puts "  $link"
    }
}

# Print the spare cells
# A spare is in use once an output drives a net or an input leaves its
# group's tie nets.
proc spare_used {inst} {
    set group [[odb::dbStringProperty_find $inst spare_group] getValue]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {$pin eq "D" && [$net getName] ne "${group}_lo"} {
                return 1
            }
            if {$pin eq "QN" && [llength [$net getITerms]] > 2} {
                return 1
            }
            continue
        }
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            continue
        }
        if {[$iterm isOutputSignal] || [lsearch -exact [list ${group}_lo ${group}_hi] [$net getName]] < 0} {
            return 1
        }
    }
    return 0
}
set spare_counts [dict create]
set spare_groups [dict create]
set spare_area 0.0
set spare_in_use 0
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
    set used [spare_used $inst]
    if {![dict exists $spare_counts $base]} {
        dict set spare_counts $base {0 0}
    }
    lassign [dict get $spare_counts $base] total in_use
    dict set spare_counts $base [list [incr total] [expr {$in_use + $used}]]
    dict set spare_groups [[odb::dbStringProperty_find $inst spare_group] getValue] 1
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    incr spare_in_use $used
}
puts ""
puts "added_cells: spare cells in [file tail $::env(AFTER_DB)], [dict size $spare_groups] groups"
puts [format "%-40s %8s %8s" "spare type" cells "in use"]
foreach base [lsort [dict keys $spare_counts]] {
    puts [format "%-40s %8d %8d" $base {*}[dict get $spare_counts $base]]
}
puts [format "%-40s %8d %8d" "spare cells" [dict size $spares] $spare_in_use]
puts [format "added_cells: spare cells %d, area %.2f um2, %d in use" [dict size $spares] $spare_area $spare_in_use]

# Print the kept cells that an ECO bound
puts ""
puts "added_cells: [llength $bound] kept cells bound by an ECO"
foreach name $bound {
    puts [format "  %-44s %-24s %s" $name [[dict get $masters(after) $name] getName] [dict get $eco_marks $name]]
}

# Print the total
puts ""
puts [format "added_cells: hold cells %d, area %.2f um2" [llength $hold_cells] \
    [expr {$cause_area(hold) + $cause_area(hold_kept)}]]
