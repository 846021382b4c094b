# Hand-off timing views

set platform $::env(PLATFORM)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set output $::env(OUTPUT)
if {$view ni {liberty sdc ports}} {
    error "handoff: VIEW must be liberty, sdc or ports, not $view"
}
if {$view eq "liberty" && $::env(HANDOFF_RUN) eq ""} {
    error "handoff: HANDOFF_RUN names no run"
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message ORD 2011
puts "handoff: $view view, $mode mode, $corner corner"

# Read the corner's cells
# The kit links one older FF name to a newer file, so links are resolved
# before counting. The macros have one typical view for every corner.
set lib_dir $platform/lib/NLDM
set tag [dict get {ss SS tt TT ff FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort -unique [lmap file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
            file normalize [expr {[file type $file] eq "link" ? [file join $lib_dir [file readlink $file]] : $file}]
        }]]
        if {[llength $found] != 1} {
            error "handoff: expected one $group $vt $tag view in $lib_dir, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# Read the layout
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff: read $::env(HANDOFF_DB), [llength [$block getInsts]] instances"

# Read or estimate the parasitics
set parasitics $::env(PARASITICS)
if {$parasitics eq "extracted"} {
    read_spef $::env(SPEF_FILE)
    puts "handoff: read $::env(SPEF_FILE)"
} elseif {$parasitics eq "estimated"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "handoff: parasitics estimated from placement"
} else {
    error "handoff: PARASITICS must be extracted or estimated, not $parasitics"
}

# Propagate the clocks once the tree is built
# Before the tree each clock port drives its registers directly.
set ::clock_tree_built 1
foreach port {clk_walk clk_cfg} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > 16} {
        set ::clock_tree_built 0
    }
    puts "handoff: $port drives $loads pins"
}
puts "handoff: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Read the constraints
# The driving cells stay in, so every arc is timed with the input slew that
# the block was closed with. Their delay is taken out of the Liberty arcs
# below, because the top adds its own driver.
set sdc_file constraints/$mode.sdc
tee -variable sdc_log [list read_sdc $sdc_file]
set misses [regexp -all -inline -line {^.*(?:no \S+ match|not found|matched nothing).*$} $sdc_log]
if {[llength $misses] > 0} {
    error "handoff: $sdc_file names objects that do not exist:\n[join $misses \n]"
}
puts "handoff: read $sdc_file"

# Report the worst slack
report_worst_slack -max
report_worst_slack -min
file mkdir [file dirname $output]

# Write the resolved constraints
if {$view eq "sdc"} {
    write_sdc -no_timestamp $output.new
    file rename -force $output.new $output
    puts "handoff: wrote $output, [file size $output] bytes"
    exit
}

# Collect the signal ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getName]
    } else {
        lappend outputs [$bterm getName]
    }
}

# Read the load of every input at the early and the late end
# The cells' pin capacitance has a range, and the block times its early
# paths with the low end and its late paths with the high end. The timing
# model states only the high end, so the views state both, and the chip's
# driver is timed for hold on the load that the block gives it for hold.
set scene [sta::find_scene $corner]
foreach name $inputs {
    set net [get_nets -quiet [[[$block findBTerm $name] getNet] getName]]
    if {[llength $net] != 1} {
        error "handoff: no timing net on input $name"
    }
    set input_load($name) [lmap side {min max} {expr {[$net capacitance $scene $side] * 1e15}}]
}

# Write the block's own slack at every port
# This is the reference that check_views holds the Liberty views to.
if {$view eq "ports"} {
    set stream [open $output.new w]
    puts $stream "# port direction setup_slack_ps hold_slack_ps, $corner corner, $sdc_file"
    foreach name [lsort -dictionary [concat $inputs $outputs]] {
        set port [get_ports $name]
        set row [list $name [expr {$name in $inputs ? "input" : "output"}]]
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}]
        }
        puts $stream [join $row " "]
    }
    close $stream
    file rename -force $output.new $output
    puts "handoff: wrote $output, [llength [concat $inputs $outputs]] ports"
    exit
}

# Arrivals and required times at one pin, in ps
# Returns a dictionary from each launching clock to a list of
# {arrival required} pairs, one for each path.
proc pin_times {pin rf side} {
    set times [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || [sta::find_clock $clock] eq "NULL"} {
            continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set required [$path required]
        set required [expr {abs($required) > 1e-3 ? "" : [sta::time_sta_ui [expr {$required - $edge_time}]]}]
        dict lappend times $clock [list [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]] $required]
    }
    $paths finish
    return $times
}

# Find the input pins that a port drives inside the block
proc port_loads {name} {
    global block
    set loads {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] == 0} {
        error "handoff: port $name drives no cell"
    }
    return $loads
}

# Pick the greatest or least of a list, by side
proc extreme {side values} {
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

# Time the clock pins
# The driving cell at a clock pin delays the whole tree. Every arc counts
# from the pin, so that delay is taken out, late where that gives the larger
# arc and early where it gives the smaller one.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set arrivals {}
            foreach pin [port_loads [get_name $port]] {
                foreach pair [dict get [pin_times $pin $rf $side] $clock] {
                    lappend arrivals [lindex $pair 0]
                }
            }
            set pin_delay($clock,$rf,$side) [extreme $side $arrivals]
        }
    }
    puts [format "handoff: %s driver at the pin %.2f ps early, %.2f ps late" $clock \
        $pin_delay($clock,rise,min) $pin_delay($clock,rise,max)]
}

# Find the clock reference of the port budgets
# The budgets count from the register nearest the mean clock arrival, as the
# constraints set them, so the chip's registers stand in for that register.
foreach clock $clocks {
    lassign [at_mean_arrival $clock] -> -> -> pin
    foreach side {max min} {
        set arrivals [lmap pair [dict get [pin_times $pin rise $side] $clock] {lindex $pair 0}]
        set reference($clock,$side) [expr {[extreme $side $arrivals] - $pin_delay($clock,rise,$side)}]
    }
    puts [format "handoff: %s budgets count from %s, %.2f ps early and %.2f ps late after the pin" \
        $clock [get_full_name $pin] $reference($clock,min) $reference($clock,max)]
}

# Measure the insertion delay of every sink
foreach clock $clocks {
    foreach rf {rise fall} {
        foreach side {max min} {
            set insertion($clock,$rf,$side) {}
        }
    }
}
foreach pin [all_registers -clock_pins] {
    foreach rf {rise fall} {
        foreach side {max min} {
            dict for {clock pairs} [pin_times $pin $rf $side] {
                foreach pair $pairs {
                    lappend insertion($clock,$rf,$side) [expr {[lindex $pair 0] - $pin_delay($clock,$rf,$side)}]
                }
            }
        }
    }
}

# Collect the required times at the cells that each input drives
# The reset pins keep the arcs of the timing model, because they are
# asynchronous and left untimed at the top.
set untimed_inputs {rst_walk_n rst_cfg_n}
set timed_inputs {}
sta::find_requireds
foreach name $inputs {
    if {$name in $clocks || $name in $untimed_inputs} {
        continue
    }
    foreach rf {rise fall} {
        foreach side {max min} {
            set launch {}
            set times {}
            foreach pin [port_loads $name] {
                dict for {clock pairs} [pin_times $pin $rf $side] {
                    lappend launch $clock
                    foreach pair $pairs {
                        if {[lindex $pair 1] ne ""} {
                            lappend times [lindex $pair 1]
                        }
                    }
                }
            }
            if {[llength [lsort -unique $launch]] == 1 && [llength $times] > 0} {
                set required($name,$rf,$side) [extreme [expr {$side eq "max" ? "min" : "max"}] $times]
                set arc_clock($name) [lindex $launch 0]
            }
        }
    }
    if {[info exists arc_clock($name)]} {
        dict lappend timed_inputs $arc_clock($name) $name
    }
}

# Measure the clock-to-output of every output at the block's load
# The late view takes the late arrival less the early delay at the clock pin,
# and the early view the reverse.
foreach name $outputs {
    set pin [sta::get_port_pin [get_ports $name]]
    set output_load($name) [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
    foreach rf {rise fall} {
        foreach side {max min} {
            set times [pin_times $pin $rf $side]
            if {[dict size $times] != 1} {
                continue
            }
            set clock [lindex [dict keys $times] 0]
            set arrival [extreme $side [lmap pair [dict get $times $clock] {lindex $pair 0}]]
            set other [expr {$side eq "max" ? "min" : "max"}]
            set clock_to_output($name,$rf,$side) [expr {$arrival - $pin_delay($clock,rise,$other)}]
            set arc_clock($name) $clock
        }
    }
}

# Read the margins of each clock from one checked path
# They are the period less the setup uncertainty, and the hold uncertainty,
# which turn a required time into an arc. The path search clears the
# required times, so it comes after they are all read.
dict for {clock names} $timed_inputs {
    set name [lindex $names 0]
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay $side] 0]
        if {$path_end eq "" || ![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} {
            error "handoff: no checked $side path from $name on $clock"
        }
        set path_required [sta::time_sta_ui [$path_end data_required_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set check [sta::time_sta_ui [$path_end margin]]
        set margin($clock,$side) [expr {$side eq "max" ? $path_required - $latency + $check : $path_required - $latency - $check}]
    }
    puts [format "handoff: %s period less setup uncertainty %.2f ps, hold uncertainty %.2f ps" \
        $clock $margin($clock,max) $margin($clock,min)]
}

# Derive the setup and hold arcs of every input
foreach name [concat {*}[dict values $timed_inputs]] {
    set clock $arc_clock($name)
    foreach rf {rise fall} {
        if {[info exists required($name,$rf,max)]} {
            set arc($name,setup,$rf) [expr {$margin($clock,max) - $required($name,$rf,max) + $pin_delay($clock,rise,max)}]
        }
        if {[info exists required($name,$rf,min)]} {
            set arc($name,hold,$rf) [expr {$required($name,$rf,min) - $margin($clock,min) - $pin_delay($clock,rise,min)}]
        }
    }
}

# Write the timing model
# write_timing_model leaves the derates out and gives each output one
# clock-to-output, so its values are only a frame for the two views below.
set model_file $output.model.new
write_timing_model -scene $corner -library_name chinle_ptw_$corner -cell_name chinle_ptw $model_file
set stream [open $model_file]
set model_text [read $stream]
close $stream
file delete $model_file

# Look up a load in a table row by linear interpolation
proc table_value {index values load} {
    set last [expr {[llength $index] - 1}]
    set upper 1
    while {$upper < $last && [lindex $index $upper] < $load} {
        incr upper
    }
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Write the early and the late view
# Both carry the derated setup and hold arcs of the inputs and the range of
# their loads. The clock-to-output
# tables are moved so that they give the block's own arrival at its load, and
# the clock-tree arcs give the early or late insertion delay. The top adds
# the pin's own capacitance to the load it drives, so the tables are matched
# at the block's load plus that capacitance.
foreach side {min max} label {early late} {
    set file ${output}_$label.lib
    set lines [list "/* Generated by scripts/handoff_timing.tcl (make handoff) from the layout of run $::env(HANDOFF_RUN) */"]
    lappend lines "/* [string totitle $label] view of the $corner corner, for [expr {$side eq "max" ? "setup" : "hold"}] checks, with the block's derates */"
    foreach clock $clocks {
        lappend lines [format "/* Port budgets of %s count from %.2f ps (early) and %.2f ps (late) after the edge at the block's clock pin */" \
            $clock $reference($clock,min) $reference($clock,max)]
    }
    set pin ""
    foreach line [split [string trimright $model_text] \n] {
        regexp {^\s*pin\("(.+)"\)} $line -> pin
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        regexp {^\s*related_pin : "(.+)";} $line -> related
        regexp {^\s*timing_type : (\w+);} $line -> type
        regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_capacitance
        regexp {^\s*(\w+)\(\w+\) \{} $line -> table
        if {[regexp {^(\s*)capacitance : [0-9.]+;$} $line -> indent] && [info exists input_load($pin)]} {
            lassign $input_load($pin) low high
            if {abs($high - $pin_capacitance) > 1e-4} {
                error [format "handoff: the timing model gives %s %.4f fF, the block %.4f fF" $pin $pin_capacitance $high]
            }
            lappend lines [format "%scapacitance : %.4f;" $indent $high]
            foreach rf {rise fall} {
                lappend lines [format "%s%s_capacitance : %.4f;" $indent $rf $high]
                lappend lines [format "%s%s_capacitance_range (%.4f, %.4f);" $indent $rf $low $high]
            }
            continue
        } elseif {[regexp {^(\s*library\s*\()chinle_ptw_\w+(\).*)$} $line -> head tail]} {
            set line "${head}chinle_ptw_${corner}_$label$tail"
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^(\s*)values\("(.*)"\);} $line -> indent numbers]} {
            set values [split [string map {" " ""} $numbers] ,]
            set rf [lsearch -inline -regexp [split $table _] {^(rise|fall)$}]
            switch -glob -- $type,$table {
                setup_rising,*_constraint - hold_rising,*_constraint {
                    set check [lindex [split $type _] 0]
                    if {$pin in $untimed_inputs} {
                        set values {}
                    } elseif {![info exists arc($pin,$check,$rf)] || $arc_clock($pin) ne $related} {
                        error "handoff: no derated $check arc on $pin for $rf from $related"
                    } else {
                        set values [list $arc($pin,$check,$rf)]
                    }
                }
                rising_edge,cell_* {
                    if {![info exists clock_to_output($pin,$rf,$side)] || $arc_clock($pin) ne $related} {
                        error "handoff: no $label clock-to-output on $pin for $rf from $related"
                    }
                    set load [expr {$output_load($pin) + $pin_capacitance}]
                    set shift [expr {$clock_to_output($pin,$rf,$side) - [table_value $index $values $load]}]
                    set values [lmap value $values {expr {$value + $shift}}]
                }
                rising_edge,*_transition {
                    set values {}
                }
                min_clock_tree_path,cell_* - max_clock_tree_path,cell_* {
                    set values [list [tcl::mathfunc::[string range $type 0 2] {*}$insertion($pin,$rf,$side)]]
                }
                default {
                    error "handoff: the timing model has a $type arc on $pin with a $table table, which the views do not carry"
                }
            }
            if {[llength $values] > 0} {
                set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
            }
        }
        lappend lines $line
    }
    set stream [open $file.new w]
    puts $stream [join $lines \n]
    close $stream
    file rename -force $file.new $file
    puts "handoff: wrote $file, [file size $file] bytes"
}
