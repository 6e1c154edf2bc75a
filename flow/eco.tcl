# ==============================================================================
# eco.tcl
# Post-route repair on extracted parasitics
# ==============================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Revision A's values, each of which a later ECO can override from the environment
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input_odb      [eco_setting ECO_INPUT_ODB      $build/10_route.odb]
set output_odb     [eco_setting ECO_OUTPUT_ODB     $build/10_eco.odb]
set sdc_file       [eco_setting ECO_SDC            $::env(PROJECT_ROOT)/constraints/adonara_fed.sdc]

# The block is routed again in full after repair, which on run r08 moved
# setup by 18 ps and left 160 pins up to 21 ps over the slew limit, so each
# repair keeps that much margin. A 20% slew margin still left one pin 0.2 ps
# over on run r10, so slew keeps 30%.
set setup_margin   [eco_setting ECO_SETUP_MARGIN   25]
set hold_margin    [eco_setting ECO_HOLD_MARGIN    10]
set slew_margin    [eco_setting ECO_SLEW_MARGIN    30]
set max_transition [eco_setting ECO_MAX_TRANSITION 150]
set hold_buffers   [eco_setting ECO_HOLD_BUFFERS   2]
# Clock buffers whose loads read more than this slew at SS (ps) on the routed
# extraction are upsized, to hold sign-off's 60 ps on register clock pins,
# which it reads at TT; 0 leaves the tree as it is (revision B freezes it).
set clock_slew     [eco_setting ECO_CLOCK_SLEW     60]
# Leaves whose loads still read above this slew at SS (ps) once their buffer
# is upsized are cut in two, and every SRAM clock pin gets a buffer of its own
# (flow/clock_split.tcl). The 10% under the upsizing limit is for the reroute,
# which can take a pin that reads under 60 ps at SS here over 60 ps at TT.
set clock_split    [eco_setting ECO_CLOCK_SPLIT    54]
# Port registers further than this from the mean clock arrival at SS (ps,
# derated) move to a leaf of the same clock gate nearer the mean, within
# ECO_PORT_REACH um; 0 leaves them (revision B freezes the tree)
set port_skew      [eco_setting ECO_PORT_SKEW      25]
set port_reach     [eco_setting ECO_PORT_REACH     60]
set port_per_leaf  [eco_setting ECO_PORT_PER_LEAF  4]
set step           [eco_setting ECO_STEP           all]
set route_keepout  [eco_setting ECO_ROUTE_KEEPOUT  ""]

set stage       [file rootname [file tail $output_odb]]
set report_file $reports/$stage.txt
set checkpoint  [file rootname $output_odb]_placed.odb
set rcx_rules   $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc load_constraints {sdc_file max_transition} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_max_transition $max_transition [current_design]
}

# OpenRCX gives one set of rules on ASAP7, so both corners read the same SPEF
proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc load_parasitics {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_parasitics $spef
}

# Each port budget counts from the register that the SDC's at_mean_arrival
# finds nearest the mean clock arrival as the SDC is read, so the SDC is read
# on the extracted parasitics, as sign-off reads it, and the SPEF once more
# after it, since the SDC's set_load is timed only from the next read. Read
# before the parasitics, the SDC took a register whose late arrival at SS is
# 19.5 ps earlier than sign-off's (run r17, det_ready to writer/det_data[47]:
# +19.0 ps here against -0.5 ps in sign-off).
proc load_timing {sdc_file max_transition spef} {
    load_parasitics $spef
    load_constraints $sdc_file $max_transition
    read_parasitics $spef
}

proc timing_figures {} {
    return [list \
        [format "%.1f" [sta::worst_slack -max]] [sta::endpoint_violation_count max] \
        [format "%.1f" [sta::worst_slack -min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [format "%.1f" [sta::max_slew_check_slack]]]
}

proc write_figures {file title figures} {
    lassign $figures setup setup_count hold hold_count slew_count slew_slack
    puts $file [format "%-34s %10s %10s %10s %10s %10s %10s" $title \
        $setup $setup_count $hold $hold_count $slew_count $slew_slack]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Filler and decap are removed and placed again, so they count as no change
proc is_filler {inst} {
    set master [master_of $inst]
    return [expr {[string match DECAP* $master] || [string match FILLER* $master]}]
}

set figure_header [format "%-34s %10s %10s %10s %10s %10s %10s" \
    "" "setup ps" "endpoints" "hold ps" "endpoints" "slew pins" "slew slack"]

# ECO_STEP repair stops at the checkpoint ahead of detailed routing, and
# ECO_STEP route starts from it. ECO_STEP all repairs and routes in one
# process. Both end when the routed database is written: flow/drc_repair.sh
# then checks it afresh and routes again the nets of any violation the
# router missed, and ECO_STEP report extracts and reports the result.
if {$step ni {all repair route report}} {
    error "ECO_STEP must be all, repair, route or report, not $step"
}
if {$step ne "report"} {
if {$step ne "route"} {

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_db $input_odb
source $::env(PROJECT_ROOT)/flow/timing.tcl

# Nets that the repair changes take Steiner estimates, clock nets at the
# platform's 51 ohm/um and 0.145 fF/um. Run r16's extraction gave 24.5 ohm/um
# on the local branches and 68.9 on the leaves (specification, section 8.2),
# and the nets that the ECO changes are mostly leaves. Run r19 estimated them
# at 24.5 ohm/um and missed hold by 27.9 ps at FF after the reroute; its
# first trial, at the platform's value, by 17.7 ps.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

define_process_corner -ext_model_index 0 X
load_timing $sdc_file $max_transition $build/${stage}_input.spef
set before [timing_figures]

# ------------------------------------------------------------------------------
# Snapshot of the routed netlist
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
array set old_master {}
array set old_location {}
set input_count 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    incr input_count
    set old_master([$inst getName])   [master_of $inst]
    set old_location([$inst getName]) [$inst getLocation]
}

# A net that keeps its name can still gain or lose pins (pin swaps, removed buffers)
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set old_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set old_pins([$net getName]) [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# New and changed nets take Steiner estimates, the rest keep their extracted
# values. Global-route trees rebuilt from a routed database miss pins, on which
# repair_design stops (RSZ-0074).
est::set_parasitics_src placement

# On run r11 two scan-in registers sat on a leaf 74 ps after the mean at SS,
# which sign-off's port skew bound (5% of the period) fails. On run r12's
# first ECO one leaf took 25 moved registers from up to 100 um away, so a
# leaf now takes at most four, from no further than the tree's 60 um wire
# limit, and the moves come before the clock buffers are upsized.
set port_moves {}
if {$port_skew > 0} {
    source $::env(PROJECT_ROOT)/flow/port_clocks.tcl
    lassign [move_port_registers $port_skew $port_reach $port_per_leaf] port_mean port_moves
    foreach move $port_moves {
        puts "eco: port register [lindex $move 0] from [lindex $move 1] to [lindex $move 2]"
    }
}

# Leaf buffers are capped at BUFx12 while the tree is built, since larger ones
# loaded their branch nets too much on run r10. A few leaves whose register
# clusters spread wide then miss the limit once the tree is routed (11 pins up
# to 66 ps at TT on one leaf at global routing, run r11): those, and any branch
# that the upsizing loads, take the next size here.
set clock_upsized 0
if {$clock_slew > 0} {
    foreach round {1 2} {
        set weak [weak_clock_drivers $clock_slew BUFx24_ASAP7_75t_L]
        foreach driver $weak {
            lassign $driver name size
            replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
        }
        incr clock_upsized [llength $weak]
    }
}

# Clock leaves still over the limit after upsizing are bound by their wire:
# part of their loads move to a clone of their buffer
# (flow/clock_split.tcl), whose size the next upsizing pass settles
set clock_splits {}
if {$clock_slew > 0} {
    source $::env(PROJECT_ROOT)/flow/clock_split.tcl
    foreach round {1 2} {
        set splits [split_clock_nets $clock_split $round]
        foreach split $splits {
            lassign $split driver name moved count worst distance
            puts [format "eco: clock leaf of %s split, %d of %d loads to %s, worst %.1f ps, %.0f um away (round %d)" \
                $driver $moved $count $name $worst $distance $round]
        }
        lappend clock_splits {*}$splits
        set weak [weak_clock_drivers $clock_slew BUFx24_ASAP7_75t_L]
        foreach driver $weak {
            lassign $driver name size
            replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
        }
        incr clock_upsized [llength $weak]
    }
}

# The flow SDC holds test_mode at 0, which leaves its wire out of slew repair
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]

# Removing a buffer merges two nets' global routes, and routes read back from
# the guides of a routed database fail that merge (GRT-0703)
repair_timing -setup -setup_margin $setup_margin -max_passes 10 -skip_buffer_removal
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent $hold_buffers

# The SDC gives the reset pins no hold relation, which holds in func. In
# capture and shift the tester drives them as data, and on run r08 reg_rst_n
# missed hold into its synchronizer by 4.6 ps at FF there.
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent $hold_buffers
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

set repaired [timing_figures]

# The repair can end short of its margin, for example on a path whose cells
# are SLVT and sized up already; the report then says what limits that path
set short_lines {}
if {[lindex $repaired 0] < $setup_margin} {
    source $::env(PROJECT_ROOT)/flow/path_report.tcl
    set short_lines [list "setup repair ended at [lindex $repaired 0] ps, short of its $setup_margin ps margin" \
        {*}[describe_setup_path]]
    foreach line $short_lines {
        puts "eco: $line"
    }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_master($name)] || $old_master($name) ne [master_of $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

set added   0
set resized 0
set moved   0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_master($name)]} {
        incr added
    } elseif {$old_master($name) ne [master_of $inst]} {
        incr resized
    } elseif {$old_location($name) ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    lappend changed_insts $inst
}
set removed [expr {$input_count + $added - [llength [$block getInsts]]}]

set changed_nets {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}

global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# ------------------------------------------------------------------------------
# Report of the repair
# ------------------------------------------------------------------------------

set percent [expr {100.0 / $input_count}]
set file [open $report_file w]
puts $file "input      $input_odb"
puts $file "sdc        $sdc_file"
puts $file "margins    setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin%, max transition $max_transition ps"
puts $file ""
puts $file [format "%-10s %8s %8s" "cells" "count" "%"]
puts $file [format "%-10s %8d %8s" input   $input_count 100]
puts $file [format "%-10s %8d %8.3f" added   $added   [expr {$added * $percent}]]
puts $file [format "%-10s %8d %8.3f" resized $resized [expr {$resized * $percent}]]
puts $file [format "%-10s %8d %8.3f" moved   $moved   [expr {$moved * $percent}]]
puts $file [format "%-10s %8d %8.3f" removed $removed [expr {$removed * $percent}]]
puts $file ""
puts $file "nets with new pins [dict size $changed_nets], hold buffers inserted [rsz::hold_buffer_count]"
puts $file "port registers moved to another leaf [llength $port_moves], beyond $port_skew ps of the mean"
foreach move $port_moves {
    lassign $move name from to offset_from offset_to
    puts $file [format "  %s: %+.1f ps on %s, %+.1f ps on %s" $name $offset_from $from $offset_to $to]
}
if {$clock_slew > 0} {
    puts $file "clock buffers upsized $clock_upsized, above $clock_slew ps at SS"
    puts $file "clock leaves split [llength $clock_splits], with loads above $clock_split ps at SS after upsizing"
    foreach split $clock_splits {
        lassign $split driver name moved count worst distance
        puts $file [format "  %s: %d of %d loads to %s, worst %.1f ps, %.0f um from the driver" \
            $driver $moved $count $name $worst $distance]
    }
} else {
    puts $file "clock buffers upsized 0, clock drive repair off"
}
puts $file ""
puts $file $figure_header
write_figures $file "routed, extracted"            $before
write_figures $file "repaired, extracted + Steiner"  $repaired
foreach line $short_lines {
    puts $file $line
}
close $file

write_db $checkpoint
if {$step eq "repair"} {
    exit
}

} else {

# ------------------------------------------------------------------------------
# Restart at detailed routing
# ------------------------------------------------------------------------------

read_db $checkpoint
source $::env(PROJECT_ROOT)/flow/timing.tcl
load_constraints $sdc_file $max_transition
set_routing_layers -signal M2-M7 -clock M6-M7
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/fillers.tcl
place_fillers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router takes every net that has guides, and on this block it laid new
# wires over the kept ones (over three million violations in the first pass).
# Every signal wire is therefore destroyed, and the guides are kept, so that
# the whole block is routed again from them.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Keep-outs (ECO_ROUTE_KEEPOUT): a file of markers that a fresh check found
# on an earlier route from this same checkpoint (flow/eco_route.sh). The
# route repeats exactly from the same inputs (run rb5), so each marker's box,
# grown by 9 nm on every side, becomes a routing obstruction on its layer
# for this route, and the obstructions are removed before the database is
# written.
set keepouts {}
if {$route_keepout ne ""} {
    set tech [ord::get_db_tech]
    set dbu  [$block getDbUnitsPerMicron]
    set grow [expr {int(round(0.009 * $dbu))}]
    set fh [open $route_keepout]
    while {[gets $fh line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign $line type layer_name x1 y1 x2 y2 sources
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "keep-out on unknown layer $layer_name: $line" }
        set box [list [expr {int(round($x1 * $dbu)) - $grow}] [expr {int(round($y1 * $dbu)) - $grow}] \
                      [expr {int(round($x2 * $dbu)) + $grow}] [expr {int(round($y2 * $dbu)) + $grow}]]
        lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
        puts "keep-out on $layer_name at $box for $type between $sources"
    }
    close $fh
    if {[llength $keepouts] == 0} { error "no keep-outs in $route_keepout" }
}
utl::teeStringBegin
detailed_route \
    -output_drc           $reports/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      40 \
    -verbose              1
set route_log [utl::teeStringEnd]
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
write_db $output_odb

set drc_count unknown
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {
    set drc_count $count
}
set file [open $report_file a]
puts $file ""
puts $file "DRC violations after detailed route (router's count, [llength $keepouts] keep-outs) $drc_count"
close $file
exit
}

# ------------------------------------------------------------------------------
# Timing on the new wires (ECO_STEP report)
# ------------------------------------------------------------------------------

read_db $output_odb
source $::env(PROJECT_ROOT)/flow/timing.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
define_process_corner -ext_model_index 0 X

load_timing $sdc_file $max_transition $build/${stage}.spef
set after [timing_figures]

set file [open $report_file a]
puts $file ""
puts $file $figure_header
write_figures $file "routed again, extracted" $after
if {[lindex $after 0] < 0} {
    source $::env(PROJECT_ROOT)/flow/path_report.tcl
    foreach line [describe_setup_path] {
        puts $file $line
        puts "eco: $line"
    }
}
puts $file ""
utl::teeStringBegin
report_design_area
puts $file [string trim [utl::teeStringEnd]]
close $file
