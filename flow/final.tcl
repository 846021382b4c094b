# Chinle-PTW final views

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
read_db $pnr_dir/5_3_eco.odb
setup_design
set block [ord::get_db_block]

# Fill the rows
# The kit's fillers and decaps in every Vt, widest first.
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Write the layout
# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $pnr_dir/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v in $pnr_dir"

# Extract the routed wires
# The extraction rules have one corner, so the same SPEF is read for both.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/6_final.spef
}
read_constraints $::env(SDC_FILE)

# Report
report_stage 6_final
report_scan_links 6_final [scan_links]
report_wire_length -summary -detailed_route
report_cell_usage

# Summarize the run
# The overflow table comes from the global route log and the violations from
# the router's last report, so the summary holds every figure of the run.
set summary [open $report_dir/6_final_summary.txt w]
set channel [open $pnr_dir/logs/5_1_grt.log]
set lines [split [read $channel] \n]
close $channel
set start [lindex [lsearch -all -exact $lines {[INFO GRT-0096] Final congestion report:}] end]
set end [lsearch -start [expr {$start + 1}] -glob $lines {Total *}]
if {$start eq "" || $end < 0} {
    error "final: no congestion table in $pnr_dir/logs/5_1_grt.log"
}
puts $summary "Global route, last congestion table"
puts $summary "[join [lrange $lines [expr {$start + 1}] $end] \n]\n"

set drc_report $report_dir/5_3_eco_drc.rpt
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts $summary "Detailed route: $violations violations in $drc_report\n"

set channel [open $report_dir/6_final_timing.txt]
set lines [split [read $channel] \n]
close $channel
puts $summary [join [lrange $lines 0 [lsearch -glob $lines {clock pin slew*}]] \n]
puts $summary "\nMode func holds scan_en at 0. Mode free leaves it free at the func period,\
so its setup figures include the scan enable tree, which is timed in the shift\
mode at 10 ns instead, and only its hold figures count."
close $summary
puts [exec head -60 $report_dir/6_final_summary.txt]
