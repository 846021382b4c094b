# Scan chain stitching

source [file dirname [info script]]/scan_order.tcl

set block [ord::get_db_block]
set walk_chains 7

# Group the scan flops by clock
foreach clock {clk_walk clk_cfg} {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
            set domain($inst) $clock
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists domain($inst)]} {
        error "scan: [$inst getName] is clocked by neither or both clocks"
    }
}
puts "scan: [llength $flops(clk_walk)] clk_walk flops, [llength $flops(clk_cfg)] clk_cfg flops"

# Pair the synchronizer stages and the spare flops
find_stage_pairs [concat $flops(clk_walk) $flops(clk_cfg)]
puts "scan: [dict size $stage_pairs] flop pairs to keep next to each other"

# Find the clock group of each flop
# A group is the net on the CLK pin ahead of any buffer: the root clock or the
# output of one clock gate. The tree builder gives each gated net a subtree of
# its own and balances it only coarsely against the rest, so a link between
# groups nearly always takes hold buffers.
foreach clock {clk_walk clk_cfg} {
    foreach inst $flops($clock) {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 8 && [llength [$net getBTerms]] == 0} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set clock_group($inst) [$net getName]
    }
}

# Split one clock's flops into chains
# Chains are cut by count, so they differ in length by one flop at most. The
# gated groups, ordered by centroid height, are dealt out in equal shares and
# a group is cut only where a share ends. The root flops fill each chain up to
# its length, in bands by height that line up with the gated shares.
proc build_chains {insts first count root_net} {
    global clock_group chains stage_pairs
    set root {}
    set gated [dict create]
    foreach inst $insts {
        if {$clock_group($inst) eq $root_net} {
            lappend root $inst
        } else {
            dict lappend gated $clock_group($inst) $inst
        }
    }
    set ranked [lsort -real -index 1 [lmap name [dict keys $gated] {
        lassign [centroid [dict get $gated $name]] x y
        list $name [expr {$y + $x * 1e-6}]
    }]]
    set gated_flops {}
    foreach entry $ranked {
        set members [dict get $gated [lindex $entry 0]]
        lappend gated_flops {*}[lmap entry [lsort -integer -index 2 [lmap inst $members {
            list $inst {*}[location $inst]
        }]] {lindex $entry 0}]
    }
    set root [join_stage_pairs [lmap entry [lsort -integer -index 2 [lmap inst $root {list $inst {*}[location $inst]}]] {
        lindex $entry 0
    }]]

    set total [llength $insts]
    set gated_total [llength $gated_flops]
    set start 0
    set gated_start 0
    set root_start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set gated_end [expr {($chain + 1) * $gated_total / $count}]
        set root_end [expr {$root_start + ($end - $start) - ($gated_end - $gated_start)}]

        # Keep a pair that the cut would split on this chain
        # The flop ahead of its first stage moves to the next chain instead.
        set before [lindex $root [expr {$root_end - 1}]]
        if {[dict exists $stage_pairs $before] && [dict get $stage_pairs $before] eq [lindex $root $root_end]} {
            set moved [lindex $root [expr {$root_end - 2}]]
            if {[dict exists $stage_pairs $moved] || [lsearch -exact [dict values $stage_pairs] $moved] >= 0} {
                error "scan: two pairs meet at the end of chain [expr {$first + $chain}]"
            }
            set root [linsert [lreplace $root [expr {$root_end - 2}] [expr {$root_end - 2}]] $root_end $moved]
        }
        set pieces {}
        set piece {}
        foreach inst [lrange $gated_flops $gated_start [expr {$gated_end - 1}]] {
            if {[llength $piece] > 0 && $clock_group($inst) ne $clock_group([lindex $piece 0])} {
                lappend pieces $piece
                set piece {}
            }
            lappend piece $inst
        }
        if {[llength $piece] > 0} {
            lappend pieces $piece
        }
        set pieces [concat {*}[lmap piece $pieces {split_at_gaps $piece}]]
        set number [expr {$first + $chain}]
        set chains($number) [order_chain [lrange $root $root_start [expr {$root_end - 1}]] $pieces \
            "scan_in\[$number\]" "scan_out\[$number\]"]
        set start $end
        set gated_start $gated_end
        set root_start $root_end
    }
}

build_chains $flops(clk_walk) 0 $walk_chains [[[$block findBTerm clk_walk] getNet] getName]
build_chains $flops(clk_cfg) $walk_chains 1 [[[$block findBTerm clk_cfg] getNet] getName]

# Stitch the chains
set report [open $::env(PNR_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain <= $walk_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $chains($chain) {
        [$inst findITerm SI] connect $previous
        set previous [pin_net [$inst findITerm QN] "scan_chain${chain}_$position"]
        puts $report "$chain $position $domain($inst) [$inst getName]"
        incr position
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $tied
    $scan_out connect $previous

    set first [lindex $chains($chain) 0]
    set last [lindex $chains($chain) end]
    puts [format "scan: chain %d, %s, %d flops, %s to %s" $chain $domain($first) \
        [llength $chains($chain)] [$first getName] [$last getName]]
}
close $report
