# Chinle-PTW global placement

source [file dirname [info script]]/load.tcl
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/2_pdn.odb
setup_design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Insert tap cells
# The kit spaces taps 25 um apart, inside the 30 um that a well may reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
global_connect

# Swap every flop for its scan twin
# SDFH has two pins more than DFFHQN, which odb will not swap in place, so each
# flop is rebuilt under its own name on the same D, CLK and QN nets. SE joins
# scan_en here, and SI is stitched once the flops have a place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "global_place: $master_name [$inst getName] has no scan twin"
    }
}
global_connect
puts "global_place: swapped $swapped flops to SDFH"

# Place in the functional mode
# Synthesis buffers are taken out first and rebuilt by repair_design on the
# placed wires. scan_en is held low while the placer weighs timing, because
# the SE pins only shift at 100 MHz, and released again for the checks.
remove_buffers
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density 0.60
unset_case_analysis [get_ports scan_en]

# Add the spare cell groups
source [file dirname [info script]]/spares.tcl
estimate_parasitics -placement

# Stitch the scan chains
source [file dirname [info script]]/scan_chains.tcl
global_connect
estimate_parasitics -placement

# Check the constraints
# An unclocked or unconstrained endpoint is an error at this stage. The D
# pins of the spare flops are tied low, so the timer lists them as
# unconstrained, and they alone are let through.
tee -variable setup_log {check_setup -verbose}
set spare_ends [regexp -all -line {^\s+spare_\d+_(?:cfg)?flop\d/D$} $setup_log]
set setup_log [regsub -all -line {^\s+spare_\d+_(?:cfg)?flop\d/D\n?} $setup_log {}]
set setup_log [regsub -line "^Warning: There are $spare_ends unconstrained endpoints\\.\n?" $setup_log {}]
if {[regexp {\S} $setup_log]} {
    puts $setup_log
    error "global_place: check_setup found problems"
}
puts "global_place: check_setup lists only the $spare_ends spare flop D pins, which are tied low"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "global_place: macro $name is [$inst getPlacementStatus], not FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global_place: macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "global_place: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "global_place: macros $name and [$other getName] overlap"
        }
    }
}
puts "global_place: [llength $macros] macros inside the core, on grid and apart"

# Check the supplies
# Every supply pin must sit on its net, and each net must form one grid.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {[incr floating] <= 10} {
                puts "global_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$floating > 0} {
    error "global_place: $floating supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Report and save
report_design_area
report_worst_slack -max
report_tns
write_db $pnr_dir/3_gpl.odb
puts "global_place: wrote $pnr_dir/3_gpl.odb"
