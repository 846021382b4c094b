# Worst setup paths at SS

proc fail {message} {
    puts "FAIL setup_paths: $message"
    exit 1
}

# Read the settings
foreach name {SETUP_DB SETUP_SPEF SDC_FILE PLATFORM THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set path_count 10
if {[info exists ::env(SETUP_PATH_COUNT)]} {
    set path_count $::env(SETUP_PATH_COUNT)
    if {![string is integer -strict $path_count] || $path_count < 1} {
        fail "SETUP_PATH_COUNT is $path_count, not a positive count"
    }
}
set database $::env(SETUP_DB)
set spef $::env(SETUP_SPEF)
if {![file isfile $database]} {
    fail "no database at $database"
}
if {![file isfile $spef] || [file size $spef] == 0} {
    fail "no SPEF at $spef"
}

# Load the slow corner
set corners {slow}
source [file dirname [info script]]/../flow/load.tcl
puts "setup_paths: reading $database"
read_db $database

# Read the extracted wires
proc read_wires {spef} {
    tee -quiet -variable spef_log [list read_spef -corner slow $spef]
    set strays [regexp -all -inline -line {^.*not found.*$} $spef_log]
    if {[llength $strays] > 0} {
        fail "$spef does not match the database ([llength $strays] warnings of names not found), such as\n[join [lrange $strays 0 4] \n]"
    }
}
puts "setup_paths: reading $spef"
read_wires $spef

# Read the constraints with the tree in place
# The SDC measures the clock arrival for the port budgets, so the wires are
# read first. Its set_load comes after them and is timed wrongly until the
# SPEF is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
puts "setup_paths: reading $spef again after the port loads"
read_wires $spef

# Hold scan_en low as in the func mode
set_case_analysis 0 [get_ports scan_en]
puts "setup_paths: timing the slow corner with scan_en at 0"
report_worst_slack -max -digits 1

# Find the worst path to each end point
# Each path group gives its own worst paths, so the groups are merged and
# sorted here.
set path_ends {}
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end_pin]} {
        continue
    }
    dict set seen $end_pin 1
    lappend path_ends [list [get_property $path_end slack] $path_end]
}
if {[llength $path_ends] == 0} {
    fail "no constrained setup paths"
}
set path_ends [lrange [lsort -real -index 0 $path_ends] 0 [expr {$path_count - 1}]]

# Split one path into wire and cell delay
# A step into a load pin is wire delay and a step into a driver pin is cell
# delay. A path from a register or macro starts at its clock pin, so the clock
# to output delay counts as cell delay. Every register and macro of the block
# launches on the rising edge.
proc measure_path {path_end} {
    set points [get_property $path_end points]
    set first [[lindex $points 0] pin]
    set start_time [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    if {![$first is_top_level_port]} {
        set clock_pin ""
        foreach pin [get_pins -of_objects [$first instance]] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            fail "[get_full_name $first] starts a path but its cell has no clock pin"
        }
        set launch [get_property $clock_pin arrival_max_rise]
        set cell_delay [expr {$start_time - $launch}]
        if {$cell_delay <= 0} {
            fail "[get_full_name $clock_pin] is not reached by the rising edge before [get_full_name $first]"
        }
        set start_time $launch
    }
    set wire_delay 0.0
    set longest_wire 0.0
    set cells 0
    set buffers 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_driver]} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            incr cells
            if {[regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
                incr buffers
            }
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
            set longest_wire [expr {max($longest_wire, $arrival - $previous)}]
        }
        set previous $arrival
    }
    return [list [expr {$previous - $start_time}] $wire_delay $cell_delay $longest_wire $cells $buffers]
}

# Print the paths
# The unit is the first level of the instance name, shown as start>end where
# they differ. Depth counts the cells between the start and end points and buf the
# buffers among them. Net is the largest delay of a single wire.
proc unit_of {name} {
    return [expr {[regexp {^([^/]+)/} $name -> unit] ? $unit : "top"}]
}

puts ""
puts "setup_paths: [llength $path_ends] worst setup paths to distinct end points, slow corner, func mode, ps"
puts [format "%3s %7s %7s %6s %6s %6s %5s %4s  %-18s %s" # slack data wire% cell% net depth buf unit "start -> end"]
set rank 0
foreach entry $path_ends {
    lassign $entry slack path_end
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lassign [measure_path $path_end] data wire cell longest_wire cells buffers
    set unit [unit_of $start]
    if {[unit_of $end] ne $unit} {
        set unit "$unit>[unit_of $end]"
    }
    puts [format "%3d %7.1f %7.1f %5.1f%% %5.1f%% %6.1f %5d %4d  %-18s %s -> %s" [incr rank] $slack $data \
        [expr {100 * $wire / $data}] [expr {100 * $cell / $data}] $longest_wire $cells $buffers $unit $start $end]
}
