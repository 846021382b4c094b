# Chinle-PTW power grid

source [file dirname [info script]]/load.tcl
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/1_floorplan.odb
setup_design

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The block is fed from above, so its supply pins are the M9 straps. M6 and
# M7 straps at a 21.6 um pitch left 4% of static drop on VSS with bump
# feeds, mostly in the macro channels and at the tag macros, so they run at
# the 10.8 um pitch of M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Join the layers
# Via arrays between M6 and M8 are spread to the V6 and V7 spacing, and those
# between M8 and M9 to the pitch that the GDS check accepts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the M4 supply stripes of every SRAM and join the M6 straps above.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x34} \
    -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid
pdngen

# Check every supply
# Only the macros are placed yet, so cells are not required on the rails.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Save
write_db $pnr_dir/2_pdn.odb
puts "pdn: wrote $pnr_dir/2_pdn.odb"
