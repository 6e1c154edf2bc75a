# ==============================================================================
# place.tcl
# Placement, scan stitch and repair
# ==============================================================================

read_db $::env(BUILD_DIR)/6_scan.odb
source $::env(PROJECT_ROOT)/flow/timing.tcl

set reports $::env(BUILD_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signals route on M2 to M7, M1 holds only cell pins
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven mode is off. It rebuffered every net at each timing pass and
# had not finished the first of two after 25 minutes at 170,000 cells.
global_placement -routability_driven -density 0.60

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair on ideal clocks at both corners
repair_timing -setup -setup_margin 0 -max_passes 10

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Port and repair buffers take their supplies
global_connect

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -path_group core_clk -fields {slew capacitance fanout} \
    > $reports/7_worst_path.txt

utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]

# Worst 20 core_clk paths at SS by start and end unit
set paths  [find_timing_paths -path_delay max -scenes slow -path_group core_clk -group_path_count 20]
set worst  [get_property [lindex $paths 0] slack]
set table  [open $reports/7_worst_paths.txt w]
puts $table [format "%9s  %-14s %-14s %s" "slack ps" "start unit" "end unit" "start -> end"]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $table [format "%9.1f  %-14s %-14s %s -> %s" [get_property $path slack] \
        [lindex [split $start /] 0] [lindex [split $end /] 0] $start $end]
}
close $table

set summary [open $reports/7_place.txt w]
puts $summary [format "%-36s %8.1f ps" "worst setup slack core_clk at SS" $worst]
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/7_place.txt $reports/7_worst_paths.txt]

write_db $::env(BUILD_DIR)/7_place.odb

save_image -resolution 0.25 $::env(BUILD_DIR)/7_place.png
