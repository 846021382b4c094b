# Scan chain restitching

source [file dirname [info script]]/scan_order.tcl

# Trace a scan input back to the flop or port that feeds it
# Placement may have put repair buffers on a link. They are collected, so
# that the ones left without loads can be taken out after the restitch.
proc scan_source {net} {
    global link_buffers
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        dict set link_buffers [$inst getName] $inst
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Find the pin that takes the tail of a chain
# The tail pin is the input of the output buffer nearest the last flop, or
# the port itself.
proc chain_tail {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set tail $bterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: $port_name has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $tail
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    error "scan: no flop found behind $port_name"
}

# Count the loads of a net
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Stitch every chain again by clock leaf
# A leaf is the net on the CLK pin, so flops of one leaf are clocked within a
# few picoseconds of each other, and a link between them needs little hold
# repair. Each leaf is walked whole, as order_chain walks a gated piece.
proc restitch_chains {} {
    global domain clock_group link_buffers stage_pairs
    set block [ord::get_db_block]
    set chain_count 8

    # Find the domain of each scan flop
    foreach clock {clk_walk clk_cfg} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set domain($inst) $clock
            }
        }
    }

    # Pair the synchronizer stages and the spare flops
    find_stage_pairs [array names domain]
    puts "scan: [dict size $stage_pairs] flop pairs to keep next to each other"

    # Read the chains from the netlist
    set link_buffers [dict create]
    set next [dict create]
    set first [dict create]
    foreach inst [array names domain] {
        set source [scan_source [[$inst findITerm SI] getNet]]
        switch -- [lindex $source 0] {
            flop {dict set next [lindex $source 1] $inst}
            port {dict set first [lindex $source 1] $inst}
            default {error "scan: the scan input of [$inst getName] is fed by neither a flop nor a port"}
        }
    }
    set chained 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set inst [dict get $first "scan_in\[$chain\]"]
        set members($chain) {}
        while {1} {
            lappend members($chain) $inst
            if {![dict exists $next $inst]} {
                break
            }
            set inst [dict get $next $inst]
        }
        incr chained [llength $members($chain)]
    }
    if {$chained != [llength [array names domain]]} {
        error "scan: $chained of [llength [array names domain]] scan flops found on the chains"
    }

    # Group each chain's flops by clock leaf
    set report [open $::env(PNR_DIR)/reports/scan_restitch.txt w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set leaves [dict create]
        foreach inst $members($chain) {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            set clock_group($inst) $leaf
            dict lappend leaves $leaf $inst
        }
        set pieces [concat {*}[lmap leaf [dict keys $leaves] {split_at_gaps [dict get $leaves $leaf]}]]
        set order($chain) [order_chain {} $pieces "scan_in\[$chain\]" "scan_out\[$chain\]"]
        set head($chain) [[[lindex $members($chain) 0] findITerm SI] getNet]
        set tail($chain) [chain_tail "scan_out\[$chain\]"]
    }

    # Stitch the chains again
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set previous $head($chain)
        set crossings 0
        set length 0
        set position 0
        set last ""
        foreach inst $order($chain) {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            if {$last ne ""} {
                if {$clock_group($inst) ne $clock_group($last)} {
                    incr crossings
                }
                incr length [distance [location $last] [location $inst]]
            }
            set previous [pin_net [$inst findITerm QN] "scan_chain${chain}_$position"]
            puts $report "$chain $position $domain($inst) $clock_group($inst) [$inst getName]"
            set last $inst
            incr position
        }
        set pin $tail($chain)
        $pin disconnect
        $pin connect $previous
        puts [format "scan: chain %d restitched, %d flops, %d links across leaves, %.0f um between flops" \
            $chain [llength $order($chain)] $crossings [expr {double($length) / [$block getDbUnitsPerMicron]}]]
    }
    close $report

    # Take out the link buffers left without loads
    # They are taken out in name order, because the odb ids that they free
    # go to the cells and nets created after them. The chains are read in
    # the hash order of their odb handles, which follows memory addresses,
    # so that order gave the later nets other ids from run to run, and the
    # route parted.
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [lsort [dict keys $link_buffers]] {
            set inst [dict get $link_buffers $name]
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [load_count $net] > 0} {
                continue
            }
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            dict unset link_buffers $name
            incr removed
            set changed 1
        }
    }
    puts "scan: $removed link buffers without loads removed"
}
