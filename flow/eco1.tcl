# Chinle-PTW functional ECO 1 on spare cells

set corners {slow fast}
set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/reports.tcl
source $flow_dir/hold.tcl
source $flow_dir/scan_restitch.tcl
source $flow_dir/guides.tcl
set pnr_dir $::env(PNR_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir $eco_dir/logs
read_db $pnr_dir/6_final.odb
setup_design
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the bridge's nets
# Every net is found from a named register, a named net or a cell between
# them, and each query must match exactly one object, so that a change of the
# base netlist stops the script instead of wiring the wrong net.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

proc pin_of {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name/$pin is not connected"
    }
    return $iterm
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco1: [$net getName] has no driver"
    }
    return $driver
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Return the single output net of an inverter among the loads of a net
proc inverted {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [$net getName] drives [llength $found] inverters, expected one"
    }
    return [lindex $found 0]
}

# Return the input pin of a cell that sits on a net
proc input_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [$inst getName] has [llength $found] inputs on [$net getName], expected one"
    }
    return [lindex $found 0]
}

set bridge u_cfg_bridge
set ack_n [[pin_of "$bridge/acknowledge_level\$_SDFF_PP0_" QN] getNet]
set valid_n [[pin_of "$bridge/access_valid\$_SDFF_PP0_" QN] getNet]
set capture_n [[pin_of "$bridge/capture_pending\$_SDFF_PP0_" QN] getNet]
set capture [inverted $capture_n]
set delayed_n [[pin_of "$bridge/reset_delayed\$_DFF_P_" QN] getNet]
set cfg_ack [inverted [[pin_of "$bridge/cfg_ack\$_SDFFE_PP0P_" QN] getNet]]
set access_write [inverted [[pin_of "$bridge/access_write\$_DFFE_PP_" QN] getNet]]
set request_seen [find_net $bridge/request_seen]
set cfg_reset_n [find_net u_reset_cfg_walk/rst_n_synced]

# Find the start of an access
# It is the one cell whose inputs hold the acknowledge, strobe and capture
# flops' inverted outputs and request_seen. Its fifth input is the hold-off's
# end.
set start_cells {}
foreach iterm [$ack_n getITerms] {
    set inst [$iterm getInst]
    set nets [input_nets $inst]
    if {[$iterm isInputSignal] && [lsearch $nets $valid_n] >= 0 && [lsearch $nets $capture_n] >= 0
            && [lsearch $nets $request_seen] >= 0} {
        lappend start_cells $inst
    }
}
if {[llength $start_cells] != 1} {
    error "eco1: [llength $start_cells] cells start an access, expected one"
}
set start_cell [lindex $start_cells 0]
set settled {}
foreach net [input_nets $start_cell] {
    if {[lsearch [list $ack_n $valid_n $capture_n $request_seen] $net] < 0} {
        lappend settled $net
    }
}
if {[llength $settled] != 1} {
    error "eco1: [$start_cell getName] has [llength $settled] other inputs, expected the hold-off's end"
}
set settled [lindex $settled 0]
set settled_n [inverted $settled]
set start_old [[$start_cell getFirstOutput] getNet]

# Find the reset start
# The hold-off counter loads at rst_walk & ~reset_delayed, from the one AND
# gate on reset_delayed's inverted output.
set reset_start {}
foreach iterm [$delayed_n getITerms] {
    if {[$iterm isInputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_start [[[$iterm getInst] getFirstOutput] getNet]
    }
}
if {[llength $reset_start] != 1} {
    error "eco1: [llength $reset_start] reset start gates, expected one"
}
set reset_start [lindex $reset_start 0]
set reset_start_n [inverted $reset_start]

# Find the pins that change
# The start net reaches its loads through one buffer. The strobe's D cone
# and the acknowledge's D cone each take it or capture_pending on one pin.
set start_buffer {}
foreach iterm [$start_old getITerms] {
    if {[$iterm isInputSignal]} {
        lappend start_buffer $iterm
    }
}
if {[llength $start_buffer] != 1 || ![string match BUF* [[[[lindex $start_buffer 0] getInst] getMaster] getName]]} {
    error "eco1: the start net does not feed one buffer"
}
set start_buffer [lindex $start_buffer 0]
set start_loads [[[$start_buffer getInst] findITerm Y] getNet]
set valid_d_cell [[driver_of [[pin_of "$bridge/access_valid\$_SDFF_PP0_" D] getNet]] getInst]
set valid_start_pin [input_on $valid_d_cell $start_loads]
set ack_d_cell [[driver_of [[pin_of "$bridge/acknowledge_level\$_SDFF_PP0_" D] getNet]] getInst]
set ack_capture_pin [input_on $ack_d_cell $capture]
set settle_two [find_inst "$bridge/settle_count\\\[2\\\]\$_SDFFE_PP0P_"]
set settle_two_pin [$settle_two findITerm D]
puts "eco1: start of an access at [$start_cell getName], strobe D at [$valid_d_cell getName],\
acknowledge D at [$ack_d_cell getName]"

# Name the base signals of the change
set signals [dict create]
foreach {name net} [list start_old $start_old start_loads $start_loads capture $capture capture_n $capture_n \
        valid_n $valid_n ack_n $ack_n settled $settled settled_n $settled_n reset_start $reset_start \
        reset_start_n $reset_start_n access_write $access_write request_seen $request_seen \
        cfg_reset_n $cfg_reset_n cfg_ack $cfg_ack settle_two_old [$settle_two_pin getNet]] {
    dict set signals $name $net
}

# Base pins that the change takes over
set base_sinks [dict create \
    start_new [list $start_buffer] \
    strobe [list $valid_start_pin] \
    capture_ack [list $ack_capture_pin] \
    settle_two_d [list $settle_two_pin]]

# The change, mapped to the spare types
# Registers keep the names that synthesis gives the patched RTL. SDFHx1 has
# only QN, so each register's true output is an inverter. The three-input and
# wider gates of the patched netlist are split into two-input gates, each
# AO22 mux becomes an AOI22 whose inversion is taken up by the NOR2 that
# applies the register port reset, and AOI22 with both B pins on reset_start
# stands for the missing AOI21.
set flops [list \
    replay "$bridge/replay_pending\$_SDFFE_PP0P_" replay_d replay_n \
    taken "$bridge/level_taken\$_SDFFE_PP0P_" taken_d taken_n \
    since "$bridge/acknowledged_since\$_SDFF_PP0_" since_d since_n \
    first "$bridge/u_cfg_ack_sync/first_stage\$_DFF_P_" cfg_ack first_n \
    second "$bridge/u_cfg_ack_sync/q\$_DFF_P_" first_q seen_n]

set gates {
    replay_inv     INVx1   {A replay_n}                                    replay_q
    taken_inv      INVx1   {A taken_n}                                     taken_q
    first_inv      INVx1   {A first_n}                                     first_q
    start_free     NOR2x1  {A replay_q B taken_q}                          start_free
    start          AND2x2  {A start_old B start_free}                      start_new
    allowed        AO21x1  {A1 taken_q A2 seen_n B access_write}           allowed
    idle           AND2x2  {A valid_n B capture_n}                         idle
    ready          NOR2x1  {A replay_n B settled_n}                        ready
    replay_go      AND2x2  {A idle B ready}                                replay_go
    strobe         AO21x1  {A1 replay_go A2 allowed B start_loads}         strobe
    capture_ack    OA21x2  {A1 replay_n A2 taken_q B capture}              capture_ack
    made           NAND2x1 {A idle B ack_n}                                made
    since_next     AOI22x1 {A1 since_n A2 seen_n B1 reset_start B2 reset_start} since_d
    replay_kept    AND2x2  {A replay_q B since_n}                          replay_kept
    replay_record  OA21x2  {A1 replay_kept A2 made B seen_n}               replay_record
    replay_waiting NOR2x1  {A replay_n B capture}                          replay_waiting
    replay_hold    OA21x2  {A1 allowed A2 settled_n B replay_waiting}      replay_hold
    replay_next    AOI22x1 {A1 reset_start_n A2 replay_hold B1 reset_start B2 replay_record} replay_next_n
    cfg_reset      INVx1   {A cfg_reset_n}                                 cfg_reset
    replay_clear   NOR2x1  {A replay_next_n B cfg_reset}                   replay_d
    settle_load    OR2x2   {A settle_two_old B reset_start}                settle_two_d
    taken_record   OR2x2   {A taken_q B made}                              taken_record
    taken_held     AND2x2  {A taken_q B request_seen}                      taken_held
    taken_next     AOI22x1 {A1 reset_start_n A2 taken_held B1 reset_start B2 taken_record} taken_next_n
    taken_clear    NOR2x1  {A taken_next_n B cfg_reset}                    taken_d
}

# Index the change
# Each function has its kind, its inputs by pin and its output signal.
set kind [dict create]
set inputs [dict create]
set output [dict create]
set register_name [dict create]
foreach {name register d q} $flops {
    dict set kind $name SDFHx1
    dict set inputs $name [list D $d]
    dict set output $name $q
    dict set register_name $name $register
}
foreach {name master pins out} $gates {
    dict set kind $name $master
    dict set inputs $name $pins
    dict set output $name $out
}
set producer [dict create]
set consumers [dict create]
dict for {name out} $output {
    dict set producer $out $name
}
dict for {name pins} $inputs {
    foreach {pin symbol} $pins {
        if {![dict exists $signals $symbol] && ![dict exists $producer $symbol]} {
            error "eco1: $name reads $symbol, which nothing drives"
        }
        dict lappend consumers $symbol $name
    }
}
puts "eco1: the change has [llength [dict keys $kind]] functions, [expr {[llength $flops] / 4}] of them registers"

# Collect the spare groups
# A group's place is the centre of its cells. Only groups within 30 um of
# the bridge's centroid, computed as flow/spares.tcl does, take logic.
set spare_radius 30.0
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match $bridge/* [$inst getName]]} {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set bridge_point [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
set group_cells [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare_group]
    if {$property ne "NULL"} {
        dict lappend group_cells [$property getValue] $inst
    }
}
if {[dict size $group_cells] == 0} {
    error "eco1: the base has no spare cells"
}
set near_groups {}
foreach group [lsort [dict keys $group_cells]] {
    set point [centroid [dict get $group_cells $group]]
    dict set group_point $group $point
    set gap [expr {hypot([lindex $point 0] - [lindex $bridge_point 0], [lindex $point 1] - [lindex $bridge_point 1]) / $dbu}]
    dict set group_distance $group $gap
    if {$gap <= $spare_radius} {
        lappend near_groups $group
    }
}
puts [format "eco1: %d spare groups, %d within %.0f um of the bridge at %.1f %.1f um: %s" [dict size $group_cells] \
    [llength $near_groups] $spare_radius [expr {[lindex $bridge_point 0] / double($dbu)}] \
    [expr {[lindex $bridge_point 1] / double($dbu)}] [join $near_groups {, }]]

# Trace a clock net back to its port
# Only clock buffers and inverters are passed, so a leaf behind a clock gate
# traces to the gate and not to the port.
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Read the chains
# Each scan flop's SI is traced back through its link buffers to the flop or
# port that feeds it.
proc read_chains {} {
    global link_buffers
    set link_buffers [dict create]
    set next [dict create]
    set first [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [scan_source [[$inst findITerm SI] getNet]]
        switch -- [lindex $source 0] {
            flop {dict set next [lindex $source 1] $inst}
            port {dict set first [lindex $source 1] $inst}
            default {error "eco1: the scan input of [$inst getName] is fed by neither a flop nor a port"}
        }
    }
    set chains {}
    foreach port [lsort -dictionary [dict keys $first]] {
        set inst [dict get $first $port]
        set members {}
        while {1} {
            lappend members $inst
            if {![dict exists $next $inst]} {
                break
            }
            set inst [dict get $next $inst]
        }
        lappend chains $port $members
    }
    return [list $chains $next]
}
lassign [read_chains] base_chains scan_next

# Find the free spares
# A gate is free while every input sits on its group's tie nets and its
# output is open. A flop is free while D is tied low, and it takes logic only
# on an ungated clk_walk leaf.
proc tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_[0-9]+_(lo|hi)$} [$net getName]]}]
}
set free [dict create]
set cell_group [dict create]
dict for {group cells} $group_cells {
    foreach inst $cells {
        dict set cell_group $inst $group
        set master [[$inst getMaster] getName]
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![string match SDFH* $master] && ![tie_net [$iterm getNet]]} {
                set open 0
            }
            if {[$iterm isOutputSignal] && ![string match SDFH* $master] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {[string match SDFH* $master]} {
            set open [expr {[tie_net [[$inst findITerm D] getNet]]
                && [clock_port [[$inst findITerm CLK] getNet]] eq "clk_walk"}]
        }
        if {$open && ![regexp {^TIE} $master]} {
            dict set free $inst [lindex [split $master _] 0]
        }
    }
}
puts "eco1: [dict size $free] free spare cells"

# Place the change for binding
# Each function is drawn to the base pins that it reads and drives and to
# the functions next to it, which are moved in turn until their places
# settle. Base nets count at their driver.
proc source_point {symbol} {
    global signals producer position
    if {[dict exists $signals $symbol]} {
        return [location [[driver_of [dict get $signals $symbol]] getInst]]
    }
    return [dict get $position [dict get $producer $symbol]]
}

proc load_points {symbol} {
    global base_sinks consumers position
    set points {}
    if {[dict exists $base_sinks $symbol]} {
        foreach iterm [dict get $base_sinks $symbol] {
            lappend points [location [$iterm getInst]]
        }
    }
    if {[dict exists $consumers $symbol]} {
        foreach name [dict get $consumers $symbol] {
            lappend points [dict get $position $name]
        }
    }
    return $points
}

proc mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

proc connection_points {name} {
    global inputs output
    set points {}
    foreach {pin symbol} [dict get $inputs $name] {
        lappend points [source_point $symbol]
    }
    return [concat $points [load_points [dict get $output $name]]]
}

set position [dict create]
foreach name [dict keys $kind] {
    dict set position $name $bridge_point
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach name [dict keys $kind] {
        dict set position $name [mean_point [connection_points $name]]
    }
}

# Bind a function to a spare
set binding [dict create]
proc bind {name inst} {
    global binding free position
    dict set binding $name $inst
    dict unset free $inst
    dict set position $name [location $inst]
}

proc free_of {master groups} {
    global free cell_group
    set found {}
    dict for {inst type} $free {
        if {$type eq $master && [lsearch -exact $groups [dict get $cell_group $inst]] >= 0} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc nearest {insts point} {
    set best ""
    foreach inst $insts {
        set gap [distance [location $inst] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

# Bind the synchronizer
# Both stages and the inverter between them go to one group, the one nearest
# the loads of the second stage. The first stage takes a flop with a
# successor on its chain, so no chain ends on it.
set sync_best ""
foreach group $near_groups {
    set group_flops [free_of SDFHx1 [list $group]]
    set group_inverters [free_of INVx1 [list $group]]
    if {[llength $group_flops] < 2 || [llength $group_inverters] < 1} {
        continue
    }
    set first_choice ""
    foreach inst $group_flops {
        if {[dict exists $scan_next $inst]} {
            set first_choice $inst
            break
        }
    }
    if {$first_choice eq ""} {
        continue
    }
    set second_choice [lindex [lsearch -all -inline -not -exact $group_flops $first_choice] 0]
    set gap [distance [location $second_choice] [mean_point [load_points seen_n]]]
    if {$sync_best eq "" || $gap < [lindex $sync_best 0]} {
        set sync_best [list $gap $first_choice $second_choice [lindex $group_inverters 0]]
    }
}
if {$sync_best eq ""} {
    error "eco1: no spare group near the bridge has two free clk_walk flops and an inverter for the synchronizer"
}
lassign $sync_best gap first_choice second_choice inverter_choice
bind first $first_choice
bind second $second_choice
bind first_inv $inverter_choice

# Bind the other registers
# Each goes to the free clk_walk spare flop nearest its loads.
foreach {name register d q} $flops {
    if {[dict exists $binding $name]} {
        continue
    }
    set inst [nearest [free_of SDFHx1 $near_groups] [mean_point [load_points $q]]]
    if {$inst eq ""} {
        error "eco1: no free clk_walk spare flop near the bridge for $register"
    }
    bind $name $inst
}

# Bind the gates
# The gate with the most bound or base connections goes first, each to the
# nearest free spare of its type.
set unbound [lmap {name master pins out} $gates {
    if {[dict exists $binding $name]} continue
    set name
}]
while {[llength $unbound] > 0} {
    set pick ""
    foreach name $unbound {
        set known 0
        foreach {pin symbol} [dict get $inputs $name] {
            if {[dict exists $signals $symbol] || [dict exists $binding [dict get $producer $symbol]]} {
                incr known
            }
        }
        set out [dict get $output $name]
        if {[dict exists $base_sinks $out]} {
            incr known [llength [dict get $base_sinks $out]]
        }
        if {[dict exists $consumers $out]} {
            foreach consumer [dict get $consumers $out] {
                incr known [dict exists $binding $consumer]
            }
        }
        if {$pick eq "" || $known > $pick_known} {
            set pick $name
            set pick_known $known
        }
    }
    set inst [nearest [free_of [dict get $kind $pick] $near_groups] [mean_point [connection_points $pick]]]
    if {$inst eq ""} {
        error "eco1: no free [dict get $kind $pick] spare near the bridge for $pick"
    }
    bind $pick $inst
    set unbound [lsearch -all -inline -not -exact $unbound $pick]
}

# Record the base layout
set base_masters [dict create]
set base_locations [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
    dict set base_locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Wire the spares
# A used spare loses its dont_touch mark, and each tie net it leaves loses
# its mark until routing is done, since odb refuses to connect a pin to a
# dont_touch net. Every used spare carries an eco_stage property naming the
# ECO, which make added_cells reads.
global_route -start_incremental
set touched [dict create]
set tie_nets [dict create]

proc attach {iterm net} {
    global touched tie_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            dict set tie_nets [$old getName] 1
            $old setDoNotTouch 0
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

proc use_spare {inst} {
    $inst setDoNotTouch 0
    if {[odb::dbStringProperty_find $inst eco_stage] eq "NULL"} {
        odb::dbStringProperty_create $inst eco_stage eco1
    }
}

# Nets of the registers' outputs are the spare flops' scan links, which
# now feed the logic as well
set nets [dict create]
dict for {name net} $signals {
    dict set nets $name $net
}
foreach {name register d q} $flops {
    set inst [dict get $binding $name]
    use_spare $inst
    dict set nets $q [pin_net [$inst findITerm QN] [$inst getName]_qn]
}
foreach {name master pins out} $gates {
    set net [odb::dbNet_create $block $bridge/eco1_$out]
    if {$net eq "NULL"} {
        error "eco1: net $bridge/eco1_$out exists already"
    }
    dict set nets $out $net
}

foreach {name master pins out} $gates {
    set inst [dict get $binding $name]
    use_spare $inst
    foreach {pin symbol} $pins {
        attach [$inst findITerm $pin] [dict get $nets $symbol]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
            error "eco1: $name leaves [$inst getName]/[[$iterm getMTerm] getName] tied"
        }
    }
    attach [$inst getFirstOutput] [dict get $nets $out]
}
foreach {name register d q} $flops {
    attach [[dict get $binding $name] findITerm D] [dict get $nets $d]
}
dict for {symbol iterms} $base_sinks {
    foreach iterm $iterms {
        attach $iterm [dict get $nets $symbol]
    }
}
puts "eco1: [dict size $binding] spares bound, [dict size $touched] nets touched"

# Check that the chains are unchanged
lassign [read_chains] eco_chains
if {$eco_chains ne $base_chains} {
    error "eco1: the scan chains changed"
}

# Run a script in an OpenROAD session of its own
# Extraction rewrites the wires of the database it runs on, and a second
# detailed_route in one session starts from the first one's markers, so each
# runs apart from the database edited here.
proc run_session {name script} {
    global eco_dir
    set file $eco_dir/$name.tcl
    set channel [open $file w]
    puts $channel $script
    close $channel
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $file \
        > $eco_dir/logs/$name.log 2>@1}]
    set channel [open $eco_dir/logs/$name.log]
    set log [read $channel]
    close $channel
    return [list $failed $log]
}

# Route the changed nets
# The router can stop on a pin that has lost its access point (DRT-1231),
# also on a net that was not edited. That net's wires are destroyed too and
# the route runs again.
set rerouted [dict create]
proc route_changes {round} {
    global block touched rerouted eco_dir flow_dir
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        dict set rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched [dict create]
    global_route -end_incremental
    sort_guides
    check_placement -verbose
    global_connect
    foreach category [$block getMarkerCategories] {
        if {[$category getSource] eq "DRT"} {
            odb::dbMarkerCategory_destroy $category
        }
    }
    for {set attempt 1} {1} {incr attempt} {
        write_db $eco_dir/eco1_placed.odb
        puts "eco1: routing round $round, attempt $attempt"
        lassign [run_session eco1_route_${round}_$attempt [subst -nocommands {
            source $flow_dir/load.tcl
            read_db $eco_dir/eco1_placed.odb
            setup_design
            detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -verbose 1
            check_antennas -report_file $eco_dir/reports/eco1_antennas.txt
            puts "eco1: all nets routed [design_is_routed]"
            write_db $eco_dir/eco1_routed.odb
        }]] failed log
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0 || $attempt == 4} {
            error "eco1: detailed_route failed in round $round, attempt $attempt, see $eco_dir/logs"
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin match inst_name terminal
            set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
            puts "eco1: no access point on $pin, rerouting [$net getName]"
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {![regexp {eco1: all nets routed 1} $log]} {
        error "eco1: nets are left unrouted in round $round"
    }
    global_route -start_incremental
}

# Extract the routed layout and time it
proc time_routed {round} {
    global eco_dir platform corners
    lassign [run_session eco1_extract_$round [subst -nocommands {
        read_db $eco_dir/eco1_routed.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $eco_dir/eco1_routed.spef
    }]] failed
    if {$failed} {
        error "eco1: extraction failed in round $round"
    }
    foreach corner $corners {
        read_spef -corner $corner $eco_dir/eco1_routed.spef
    }
}

# List the end points that miss
# Setup is timed with scan_en at 0 at SS, and hold with scan_en free at FF
# and SS. Each miss carries the instances on its path.
proc misses {setup_margin hold_margin} {
    set found {}
    set_case_analysis 0 [get_ports scan_en]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
        lappend found setup [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [path_instances $path]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
            lappend found hold [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                [path_instances $path]
        }
    }
    return $found
}

proc path_instances {path} {
    set insts {}
    foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            lappend insts [$iterm getInst]
        }
    }
    return [lsort -unique $insts]
}

# Tell whether the ECO touched a path
# A path is touched where it passes a bound spare or a net that the ECO
# rerouted.
proc touched_path {insts} {
    global binding rerouted hold_spares
    set used [concat [dict values $binding] $hold_spares]
    foreach inst $insts {
        if {[lsearch -exact $used $inst] >= 0} {
            return 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $rerouted [$net getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Route, time and repair hold
# Only the paths that the ECO touched are repaired, and only with free spare
# hold cells and buffers, nearest the end pin first: HB1xp67 counts 17 ps at
# FF and BUFx2 10 ps. Each is put in front of the end pin on a net of its
# own. A miss on an untouched path stops the script if it is below 0, and so
# does a touched setup miss, because a metal-only ECO cannot resize a cell.
set setup_target 4.0
set hold_margin 3.0
set hold_delays {HB1xp67 17 BUFx2 10}
set hold_spares {}
for {set round 1} {1} {incr round} {
    route_changes $round
    time_routed $round
    set repairs {}
    foreach {check pin slack insts} [misses $setup_target $hold_margin] {
        set on_change [touched_path $insts]
        puts [format "eco1: round %d, %s %s %.1f ps, %s" $round $check $pin $slack \
            [expr {$on_change ? "touched by the ECO" : "not touched"}]]
        if {$check eq "setup" && ($on_change || $slack < $setup_target)} {
            error "eco1: $pin is at [format %.1f $slack] ps of setup at SS, below the target of $setup_target ps"
        } elseif {$on_change} {
            lappend repairs $pin $slack
        } elseif {$slack < 0} {
            error "eco1: $pin misses $check by [expr {-$slack}] ps on a path that the ECO did not touch"
        }
    }
    puts "eco1: round $round, [expr {[llength $repairs] / 2}] touched end points below the hold margin"
    if {[llength $repairs] == 0} {
        break
    }
    if {$round == 3} {
        error "eco1: touched end points still miss hold after three rounds"
    }
    foreach {pin_name slack} $repairs {
        set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
        set shortfall [expr {$hold_margin - $slack}]
        while {$shortfall > 0} {
            set candidates {}
            dict for {inst type} $free {
                if {[dict exists $hold_delays $type]} {
                    lappend candidates $inst
                }
            }
            set spare [nearest $candidates [location [$iterm getInst]]]
            if {$spare eq ""} {
                error "eco1: no free spare buffer left for hold at $pin_name"
            }
            dict unset free $spare
            lappend hold_spares $spare
            use_spare $spare
            odb::dbStringProperty_create $spare hold_stage eco1
            set net [$iterm getNet]
            set held [odb::dbNet_create $block $bridge/eco1_hold_[llength $hold_spares]]
            attach [$spare findITerm A] $net
            attach [$spare findITerm Y] $held
            attach $iterm $held
            set shortfall [expr {$shortfall - [dict get $hold_delays [lindex [split [[$spare getMaster] getName] _] 0]]}]
            puts [format "eco1: %s of %s at %s, %.1f um away" [$spare getName] [dict get $cell_group $spare] $pin_name \
                [expr {double([distance [location $spare] [location [$iterm getInst]]]) / $dbu}]]
        }
    }
}

# Time the typical corner
# load.tcl reads SS and FF, so TT hold is timed in a session of its own on
# the routed database, with scan_en free.
lassign [run_session eco1_typical [subst -nocommands {
    set_thread_count $::env(THREADS)
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort -unique [lmap file [glob -nocomplain $lib_dir/asap7sc7p5t_\${group}_\${vt}_TT_nldm_*.lib*] {
                file normalize [expr {[file type \$file] eq "link" ? [file join $lib_dir [file readlink \$file]] : \$file}]
            }]]
            if {[llength \$found] != 1} {
                error "eco1: expected one \$group \$vt TT view, found [llength \$found]"
            }
            read_liberty [lindex \$found 0]
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_256x34.lib
    read_db $eco_dir/eco1_routed.odb
    source $platform/setRC.tcl
    read_spef $eco_dir/eco1_routed.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    puts "eco1: TT hold [format %.2f [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]] ps"
    set_case_analysis 0 [get_ports scan_en]
    puts "eco1: TT setup [format %.2f [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]] ps"
}]] failed log
if {$failed || ![regexp {eco1: TT hold (\S+) ps} $log match typical_hold]
        || ![regexp {eco1: TT setup (\S+) ps} $log match typical_setup]} {
    error "eco1: the TT timing session failed, see $eco_dir/logs/eco1_typical.log"
}
if {$typical_hold < 0} {
    error "eco1: hold at TT is $typical_hold ps"
}

# Final timing
set_case_analysis 0 [get_ports scan_en]
set final_setup {}
foreach corner $corners {
    lappend final_setup [lindex [corner_slack $corner max] 0]
}
unset_case_analysis [get_ports scan_en]
set final_hold {}
foreach corner $corners {
    lappend final_hold [lindex [corner_slack $corner min] 0]
}
puts [format "eco1: setup %.2f ps at SS, %.2f at TT, %.2f at FF; hold %.2f ps at SS, %.2f at TT, %.2f at FF" \
    [lindex $final_setup 0] $typical_setup [lindex $final_setup 1] [lindex $final_hold 0] $typical_hold [lindex $final_hold 1]]

# Write the layout
# The database is written before extraction, which drops the router's
# patches, as the final stage does. The tie nets that still feed spares get
# their dont_touch marks back.
set tie_names [dict keys $tie_nets]
lassign [run_session eco1_write [subst -nocommands {
    read_db $eco_dir/eco1_routed.odb
    foreach name {$tie_names} {
        set net [[ord::get_db_block] findNet \$name]
        if {[llength [\$net getITerms]] > 1} {
            \$net setDoNotTouch 1
        }
    }
    write_db $eco_dir/6_final.odb
    write_def $eco_dir/6_final.def
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [\$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
                lappend physical_only [\$master getName]
            }
        }
    }
    write_verilog -remove_cells \$physical_only $eco_dir/6_final.v
}]] failed
if {$failed} {
    error "eco1: writing the layout failed"
}
file copy -force $eco_dir/eco1_routed.spef $eco_dir/6_final.spef

# Compare the written layout with the base
# Both are read into databases of their own. Every cell, fill and taps
# included, must keep its name, master, place and orientation.
proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set base_block [read_block $pnr_dir/6_final.odb]
set eco_block [read_block $eco_dir/6_final.odb]
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name]} {
        incr added
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $base_masters $name]} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_locations $name]} {
        incr moved
    }
}
set removed [expr {[dict size $base_masters] - ([llength [$eco_block getInsts]] - $added)}]
if {$added + $removed + $moved + $resized > 0} {
    error "eco1: cells changed: $added added, $removed removed, $moved moved, $resized resized"
}

# Compare the shapes of each layer
# A net's wire is read as its sequence of paths, points, vias and patches,
# and each element counts on its layer, a via on its cut and both metals.
# Special wires count box by box. A layer whose elements differ in any net
# needs a new mask. The count errs towards a change: equal shapes written in
# another order count as one, and so does a via enclosure that lies inside a
# pin. A patch counts by its place alone, since odb gives its size only by
# reference.
set via_layers [dict create]
proc via_layers {via} {
    global via_layers
    set key [$via getName]
    if {![dict exists $via_layers $key]} {
        dict set via_layers $key [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
    }
    return [dict get $via_layers $key]
}

set decoder [odb::dbWireDecoder]
proc layer_shapes {net} {
    global decoder
    set shapes [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set layer ""
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            switch -- $op \
                $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set layer [[$decoder getLayer] getName]
                    dict lappend shapes $layer "path $op"
                } \
                $odb::dbWireDecoder_POINT {
                    dict lappend shapes $layer [$decoder getPoint]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    dict lappend shapes $layer [$decoder getPoint_ext]
                } \
                $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                    set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                    foreach via_layer [via_layers $via] {
                        dict lappend shapes $via_layer "via [$via getName]"
                    }
                    set layer [[$decoder getLayer] getName]
                } \
                $odb::dbWireDecoder_RECT {
                    dict lappend shapes $layer rect
                }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach via_layer [via_layers $via] {
                    dict lappend shapes $via_layer "via [$via getName] $coordinates"
                }
            } else {
                dict lappend shapes [[$box getTechLayer] getName] $coordinates
            }
        }
    }
    return $shapes
}

set mask_layers {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set changed_layers [dict create]
set changed_nets [dict create]
set net_names [dict create]
foreach side [list $base_block $eco_block] {
    foreach net [$side getNets] {
        dict set net_names [$net getName] 1
    }
}
foreach name [lsort [dict keys $net_names]] {
    set before [$base_block findNet $name]
    set after [$eco_block findNet $name]
    set shapes_before [expr {$before eq "NULL" ? {} : [layer_shapes $before]}]
    set shapes_after [expr {$after eq "NULL" ? {} : [layer_shapes $after]}]
    foreach layer [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
        set old [expr {[dict exists $shapes_before $layer] ? [dict get $shapes_before $layer] : {}}]
        set new [expr {[dict exists $shapes_after $layer] ? [dict get $shapes_after $layer] : {}}]
        if {$old ne $new} {
            dict incr changed_layers $layer
            dict set changed_nets $name 1
        }
    }
}
foreach layer [dict keys $changed_layers] {
    if {[lsearch -exact $mask_layers $layer] < 0} {
        error "eco1: shapes changed on $layer, which is no metal or via layer"
    }
}
set masks {}
foreach layer $mask_layers {
    if {[dict exists $changed_layers $layer]} {
        lappend masks $layer
    }
}
puts "eco1: shapes changed in [dict size $changed_nets] nets, masks [join $masks {, }]"

# Report
report_stage eco1
report_scan_links eco1 [scan_links]

# List the chains
# The list has the form of the chain stage's report, one flop a line with
# its chain, position, clock, leaf and name.
set walk_flops [dict create]
foreach cell [all_registers -clock [get_clocks clk_walk] -cells] {
    dict set walk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set channel [open $report_dir/scan_chains.txt w]
set chain 0
foreach {port members} $eco_chains {
    set clock [expr {[dict exists $walk_flops [[lindex $members 0] getName]] ? "clk_walk" : "clk_cfg"}]
    set position_on_chain 0
    foreach inst $members {
        puts $channel "$chain $position_on_chain $clock [[[$inst findITerm CLK] getNet] getName] [$inst getName]"
        incr position_on_chain
    }
    incr chain
}
close $channel

# Write the binding report
# The distance is from the spare's centre to the centre of its loads, scan
# inputs left out, in um along x plus y.
proc load_distance {inst} {
    global dbu
    set points {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend points [location [$iterm getInst]]
        }
    }
    if {[llength $points] == 0} {
        return {0.0 0}
    }
    return [list [expr {double([distance [location $inst] [mean_point $points]]) / $dbu}] [llength $points]]
}

set channel [open $report_dir/eco1_binding.txt w]
puts $channel "eco1 on spare cells of $pnr_dir/6_final.odb\n"
puts $channel [format "%-52s %-18s %-20s %-9s %9s %5s" function spare master group "to loads" loads]
foreach name [concat [lmap {name register d q} $flops {set name}] [lmap {name master pins out} $gates {set name}]] {
    set inst [dict get $binding $name]
    set label [expr {[dict exists $register_name $name] ? [dict get $register_name $name] : "$bridge/eco1_$name"}]
    lassign [load_distance $inst] gap loads
    puts $channel [format "%-52s %-18s %-20s %-9s %9.1f %5d" $label [$inst getName] [[$inst getMaster] getName] \
        [dict get $cell_group $inst] $gap $loads]
}
puts $channel "\nhold spares"
foreach inst $hold_spares {
    lassign [load_distance $inst] gap loads
    puts $channel [format "%-52s %-18s %-20s %-9s %9.1f %5d" hold [$inst getName] [[$inst getMaster] getName] \
        [dict get $cell_group $inst] $gap $loads]
}
puts $channel "\nspare groups used"
foreach group [lsort -unique [lmap inst [concat [dict values $binding] $hold_spares] {dict get $cell_group $inst}]] {
    puts $channel [format "  %s %5.1f um from the bridge" $group [dict get $group_distance $group]]
}
puts $channel "\nshapes by layer against the base"
foreach layer $mask_layers {
    puts $channel [format "  %-3s %s" $layer [expr {[dict exists $changed_layers $layer] ?
        "changed in [dict get $changed_layers $layer] nets" : "unchanged"}]]
}
puts $channel "\nmasks changed: [llength $masks] ([join $masks {, }])"
close $channel

set channel [open $report_dir/eco1.txt w]
puts $channel "eco1, metal-only ECO on $pnr_dir/6_final.odb\n"
puts $channel "cells added         $added"
puts $channel "cells removed       $removed"
puts $channel "cells moved         $moved"
puts $channel "cells resized       $resized"
puts $channel "spares bound        [dict size $binding]"
puts $channel "spares for hold     [llength $hold_spares]"
puts $channel "nets touched        [dict size $rerouted]"
puts $channel "nets with new shapes  [dict size $changed_nets]"
puts $channel "routing rounds      $round"
puts $channel "masks changed       [join $masks {, }]\n"
puts $channel [format "setup, func: %.2f ps at SS, %.2f at TT, %.2f at FF" [lindex $final_setup 0] $typical_setup \
    [lindex $final_setup 1]]
puts $channel [format "hold, scan_en free: %.2f ps at SS, %.2f at TT, %.2f at FF" [lindex $final_hold 0] $typical_hold \
    [lindex $final_hold 1]]
close $channel
puts [exec cat $report_dir/eco1.txt]
puts [exec cat $report_dir/eco1_binding.txt]
file delete $eco_dir/eco1_placed.odb
