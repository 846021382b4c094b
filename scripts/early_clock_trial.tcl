# Early clock trial for the fill capture registers

set corners {slow fast}
source flow/load.tcl
source flow/reports.tcl
read_db $::env(TRIAL_DB)
setup_design
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Take out the hold cells
# The trial starts from the tree as built, before any hold repair, so every
# cell that the clock tree stage added for hold is removed again.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst hold_stage] ne "NULL"} {
        lappend hold_cells [$inst getName]
    }
}
if {[llength $hold_cells] == 0} {
    error "trial: $::env(TRIAL_DB) has no cell marked as added for hold"
}
remove_buffers {*}$hold_cells
estimate_parasitics -placement
puts "trial: [llength $hold_cells] hold cells removed"

# Find the fill capture registers
# They are the registers whose D pin an AXI read input reaches through
# buffers alone.
set group [dict create]
foreach port [get_ports {axi_rdata* axi_rid* axi_rresp* axi_rlast}] {
    set net [[sta::sta_to_db_port $port] getNet]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set group [$inst getName] [get_full_name $port]
            }
        }
    }
}
puts "trial: [dict size $group] fill capture registers"

# Hold cells for a shortfall
# One HB4xp67 gives about 42 ps at FF on a short net.
proc cells_for {shortfall} {
    return [expr {$shortfall <= 0 ? 0 : int(ceil($shortfall / 42.0))}]
}

# Collect the hold slack on both sides of the group
set margin 10
set inputs {}
set launched [dict create]
dict for {name port} $group {
    lappend inputs [get_property [get_pins "$name/D"] slack_min]
    foreach path [find_timing_paths -from [get_cells $name] -path_delay min -group_path_count 50 \
            -endpoint_path_count 1 -slack_max 200] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $launched $end] || $slack < [dict get $launched $end]} {
            dict set launched $end $slack
        }
    }
}
puts "trial: [llength $inputs] inputs, [dict size $launched] end points of paths that the group launches"

# Count the cells for each clock offset
puts [format "%-12s %12s %14s %8s" "offset (ps)" "input cells" "launched cells" total]
foreach offset {0 10 20 30 40 50 60} {
    set input_cells 0
    foreach slack $inputs {
        incr input_cells [cells_for [expr {$margin - $slack - $offset}]]
    }
    set launched_cells 0
    foreach slack [dict values $launched] {
        incr launched_cells [cells_for [expr {$margin - $slack + $offset}]]
    }
    puts [format "%-12d %12d %14d %8d" $offset $input_cells $launched_cells [expr {$input_cells + $launched_cells}]]
}
