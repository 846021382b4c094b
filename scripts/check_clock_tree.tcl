# Clock tree skew, insertion delay and macro offset

# Set the limits in ps
# A tenth of the 1.25 ns period is the share of a clk_walk cycle given to skew.
set skew_limit(clk_walk) 125
# Early and late derates part by 10% of the tree below the common point, about half the skew limit at 600 ps.
set insertion_limit(clk_walk,slow) 600
# FF cell delays are about two thirds of those at SS.
set insertion_limit(clk_walk,fast) 400
# The clk_cfg flops sit together in the bridge and reset synchronizer at the west end, beside their clock pin.
set skew_limit(clk_cfg) 50
# A few buffer levels reach those flops in well under 200 ps at SS.
set insertion_limit(clk_cfg,slow) 200
# FF is the faster corner, so the SS figure also holds there.
set insertion_limit(clk_cfg,fast) 200
# The tree stage clocks the clk_walk macros this far before the register mean
# (the FF figure follows from the SS one), for hold at their inputs. A macro
# back on the register mean is then out of tolerance at both corners.
set macro_offset(clk_walk,slow) 60
set macro_offset(clk_walk,fast) 38
set macro_tolerance 20

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

# Read the settings
foreach name {CLOCK_CORNER CLOCK_DB CLOCK_SPEF CLOCK_DIR SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set report_dir $::env(CLOCK_DIR)
file mkdir $report_dir

# Load one corner
set corners [list $corner]
source [file dirname [info script]]/../flow/load.tcl
if {[sta::find_scene $corner] eq "NULL"} {
    fail "$corner: the corner was not defined"
}

# Read the layout and its parasitics
if {![file isfile $database]} {
    fail "$corner: no database at $database"
}
puts "clock_tree: $corner: reading $database"
read_db $database
if {![file isfile $spef] || [file size $spef] == 0} {
    fail "$corner: no SPEF at $spef"
}
puts "clock_tree: $corner: reading $spef"
tee -quiet -variable spef_log [list read_spef $spef]
set strays [regexp -all -inline -line {^.*not found.*$} $spef_log]
if {[llength $strays] > 0} {
    fail "$corner: $spef does not match $database ([llength $strays] warnings of names not found), such as\n[join [lrange $strays 0 4] \n]"
}

# Read the functional constraints with the tree in place
set ::clock_tree_built 1
set ::constraint_mode func
read_constraints $::env(SDC_FILE)
foreach clock {clk_walk clk_cfg} {
    set found [get_clocks -quiet $clock]
    if {[llength $found] != 1} {
        fail "$corner: the constraints define no clock $clock"
    }
    if {![[lindex $found 0] is_propagated]} {
        fail "$corner: $clock is not propagated"
    }
}
puts "clock_tree: $corner: updating timing"
report_worst_slack -max -digits 1

# Check the clock nets are annotated
# Drivers without a load (CTS dummy loads, unused outputs) are listed as
# unannotated too and do not matter, so only a driver that is in a clock
# network and has a load fails.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set counted 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
        incr counted $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "$corner: unannotated driver $name is not a pin of the design"
        }
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        if {[sta::is_clock $pin] && [$edges has_next]} {
            lappend unannotated $name
        }
        $edges finish
    } elseif {[string trim $line] ne ""} {
        fail "$corner: unexpected line in the annotation report: $line"
    }
}
if {$listed != $counted} {
    fail "$corner: the annotation report counts $counted drivers but lists $listed"
}
if {[llength $unannotated] > 0} {
    fail "$corner: $spef has no parasitics on the clock nets driven by [lrange $unannotated 0 4] ([llength $unannotated] drivers)"
}
puts "clock_tree: $corner: every clock net with a load is annotated, $counted drivers elsewhere are not"

# Late arrival of the rising clock at one pin, in ps, or empty
# The source edge is subtracted, so a pin on the inverted clock reads its latency too.
proc late_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set late ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_corner tag_clock mark]} {
            continue
        }
        if {$tag_corner ne $corner || $tag_clock ne $clock} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {$late eq "" || $time > $late} {
            set late $time
        }
    }
    $paths finish
    return $late
}

# Find the sinks of each clock
set sink_pins [dict create]
foreach clock {clk_walk clk_cfg} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {[llength $pins] == 0} {
        fail "$corner: no register or macro clock pins on $clock"
    }
    dict set sink_pins $clock $pins
}
set clocked [dict create]
dict for {clock pins} $sink_pins {
    foreach pin $pins {
        dict set clocked [get_full_name $pin] $clock
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    fail "$corner: [llength $unclocked] register clock pins are reached by no clock, such as [lrange $unclocked 0 4]"
}

# Find the macro clock pins
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter is_clock==1]
    if {[llength $pin] != 1} {
        fail "$corner: macro [$inst getName] has [llength $pin] clock pins"
    }
    set name [get_full_name $pin]
    if {![dict exists $clocked $name]} {
        fail "$corner: macro clock pin $name is not a clock pin of either clock"
    }
    dict set macro_pins $name [dict get $clocked $name]
}

# Read the arrivals
set arrival_file $report_dir/${corner}_arrivals.txt
set channel [open $arrival_file w]
puts $channel "clock pin arrival at $corner, rising edge, late, ps"
foreach clock {clk_walk clk_cfg} {
    set missing {}
    set arrivals {}
    foreach pin [dict get $sink_pins $clock] {
        set name [get_full_name $pin]
        set time [late_arrival $pin $clock $corner]
        if {$time eq ""} {
            lappend missing $name
            continue
        }
        lappend arrivals [list $name $time]
        puts $channel [format "%-8s %8.1f  %s" $clock $time $name]
    }
    if {[llength $missing] > 0} {
        close $channel
        fail "$corner: [llength $missing] clock pins of $clock have no arrival, such as [lrange $missing 0 4]"
    }
    set sorted($clock) [lsort -real -index 1 $arrivals]
}
close $channel
puts "clock_tree: $corner: wrote $arrival_file"

# Summarize and judge each clock
set summary_file $report_dir/${corner}.txt
set channel [open $summary_file w]
puts $channel "Clock tree at $corner, late arrival of the rising edge at register and macro clock pins, ps\n"
puts $channel [format "%-8s %-9s %5s %8s %8s %8s %8s" clock group pins min mean max spread]
set failures {}
foreach clock {clk_walk clk_cfg} {
    set registers {}
    set macros {}
    foreach entry $sorted($clock) {
        if {[dict exists $macro_pins [lindex $entry 0]]} {
            lappend macros $entry
        } else {
            lappend registers $entry
        }
    }
    if {[llength $registers] == 0} {
        fail "$corner: $clock clocks no register apart from macros"
    }
    foreach group {registers macros} {
        set times [lmap entry [set $group] {lindex $entry 1}]
        if {[llength $times] == 0} {
            continue
        }
        set minimum [tcl::mathfunc::min {*}$times]
        set maximum [tcl::mathfunc::max {*}$times]
        set mean($group) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set line [format "%-8s %-9s %5d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] \
            $minimum $mean($group) $maximum [expr {$maximum - $minimum}]]
        puts $channel $line
        puts "clock_tree: $corner: $line"
    }

    # Judge the skew over the registers and the insertion delay over all pins
    lassign [lindex $registers 0] earliest_pin minimum
    lassign [lindex $registers end] latest_pin maximum
    set skew [expr {$maximum - $minimum}]
    lassign [lindex $sorted($clock) end] last_pin insertion
    set line [format "%s register skew %.1f ps of at most %d, insertion delay %.1f ps of at most %d, earliest %s, latest %s" \
        $clock $skew $skew_limit($clock) $insertion $insertion_limit($clock,$corner) $earliest_pin $last_pin]
    puts $channel $line
    puts "clock_tree: $corner: $line"
    if {$skew > $skew_limit($clock)} {
        lappend failures [format "%s %s register skew %.1f ps is over %d ps, from %s at %.1f ps to %s at %.1f ps" \
            $corner $clock $skew $skew_limit($clock) $earliest_pin $minimum $latest_pin $maximum]
    }
    if {$insertion > $insertion_limit($clock,$corner)} {
        lappend failures [format "%s %s insertion delay %.1f ps is over %d ps at %s" \
            $corner $clock $insertion $insertion_limit($clock,$corner) $last_pin]
    }

    # Judge each macro's offset from the register mean
    if {[llength $macros] == 0} {
        continue
    }
    if {![info exists macro_offset($clock,$corner)]} {
        fail "$corner: $clock clocks [llength $macros] macros but has no macro offset target"
    }
    set target $macro_offset($clock,$corner)
    set offsets {}
    foreach entry $macros {
        lassign $entry pin time
        set offset [expr {$mean(registers) - $time}]
        lappend offsets $offset
        if {abs($offset - $target) > $macro_tolerance} {
            lappend failures [format "%s %s macro %s is clocked %.1f ps before the register mean, outside %d +- %d ps" \
                $corner $clock $pin $offset $target $macro_tolerance]
        }
    }
    set line [format "%s macro offset %.1f to %.1f ps before the register mean, target %d +- %d ps" \
        $clock [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target $macro_tolerance]
    puts $channel $line
    puts "clock_tree: $corner: $line"
}

# Report the timer's own skew figures
# These include uncertainty and CRPR and take clock gates as targets, so they
# are given for information and not judged.
puts $channel ""
foreach check {setup hold} {
    tee -variable skew_report [list report_clock_skew -$check -digits 1]
    puts $channel $skew_report
}
close $channel
puts "clock_tree: $corner: wrote $summary_file"

# Give the verdict
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL clock_tree: $failure"
    }
    exit 1
}
puts "clock_tree: $corner passed"
