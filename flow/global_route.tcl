# Chinle-PTW global route

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/guides.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
read_db $pnr_dir/4_cts.odb
setup_design
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# Route
# Overflow stops the stage here, since global_route fails without
# -allow_congestion. The congestion report then shows where.
set congestion_report $report_dir/5_1_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on routed wires
# Extracted wires of run 4 left 30 pins over the slow corner's 320 ps slew
# limit, by up to 100 ps, so slew and capacitance are repaired with a margin
# before timing.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup, then hold
# Run 4 lost 40 ps of setup and 12 ps of hold from these estimates to the
# extracted wires of the detailed route, so the margins cover that change.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set scan_links [scan_links]
report_scan_links 5_1_grt $scan_links
repair_scan_hold grt {same_leaf 4 cross_leaf 6 long_wire 10} $scan_links
repair_hold_except_scan grt $scan_links -hold_margin 15

# Reroute the moved cells
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
global_connect

# Check antennas
# The kit's LEF has no antenna rules, so this only confirms there is nothing to repair.
check_antennas -report_file $report_dir/5_1_antennas.txt

# Report and save
estimate_parasitics -global_routing
report_stage 5_1_grt
sort_guides
write_db $pnr_dir/5_1_grt.odb
puts "global_route: wrote $pnr_dir/5_1_grt.odb"
