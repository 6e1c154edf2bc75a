# ==============================================================================
# vt_swap.tcl
# Threshold swaps for the last setup misses on the routed block
# ==============================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/10_eco.odb
source $::env(PROJECT_ROOT)/flow/timing.tcl

set sdc_file $::env(PROJECT_ROOT)/constraints/adonara_fed.sdc
if {[info exists ::env(FINAL_SDC)] && $::env(FINAL_SDC) ne ""} {
    set sdc_file $::env(FINAL_SDC)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

define_process_corner -ext_model_index 0 X
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc load_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc extract {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    load_parasitics $spef
}

proc figures {} {
    return [list [format "%.1f" [sta::worst_slack -max]] [sta::endpoint_violation_count max] \
        [format "%.1f" [sta::worst_slack -min]] [sta::endpoint_violation_count min]]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The ECO's full reroute moves setup by about 20 ps from the repair's
# estimate, so a few endpoints can end a few ps short. A cell of another
# threshold flavour has the same footprint and pins, so swapping it needs no
# new placement or routing. The cells are swapped here one by one with
# replace_cell, since repair_timing crashed on the routed block (signal 11
# in the global router's addDirtyNet).
#
# The SDC is read on the extracted parasitics, as sign-off reads it, so that
# at_mean_arrival takes the reference register of each port budget on the
# routed tree (flow/eco.tcl, load_timing); the SPEF is read again after it
# for the SDC's set_load.
load_parasitics $build/10_eco.spef
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics $build/10_eco.spef
set rows [list [list routed 0 {*}[figures]]]

proc faster {master} {
    if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
        return $faster
    }
    return ""
}

# The path starts with its launch clock, whose buffers stay as the tree built them
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The worst path's cells, endpoint first, swapped one at a time; a swap that
# takes hold below zero (or below where it was) is undone and not tried again.
# The launch register comes last: on run r17 the conductance engine's worst
# path was SLVT but for its launch register, so its clock-to-output was the
# one delay left to lower.
set target  2.0
set swapped {}
set tried   {}
# A path with nothing left to swap is passed over for the next one under the
# target, so that one SLVT path does not end the stage.
proc path_instances {path_end} {
    set instances {}
    set launch NULL
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [clock_cell $inst]} continue
        if {[[$inst getMaster] isSequential]} {
            if {[get_property $pin direction] eq "output"} {
                set launch $inst
            }
            continue
        }
        lappend instances $inst
    }
    if {$launch ne "NULL"} {
        lappend instances $launch
    }
    return $instances
}

for {set pass 0} {$pass < 100 && [sta::worst_slack -max] < $target} {incr pass} {
    set candidates {}
    set endpoint   NULL
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                          -slack_max $target -sort_by_slack] {
        foreach inst [path_instances $path_end] {
            set name [$inst getName]
            if {[dict exists $tried $name] || [faster [[$inst getMaster] getName]] eq ""} continue
            dict set tried $name 1
            lappend candidates $inst
        }
        if {[llength $candidates] > 0} {
            set endpoint [$path_end pin]
            break
        }
    }
    if {[llength $candidates] == 0} break

    foreach inst $candidates {
        set master [[$inst getMaster] getName]
        set hold   [sta::worst_slack -min]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[faster $master]] 0]
        set new_hold [sta::worst_slack -min]
        if {$new_hold < 0 && $new_hold < $hold} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            continue
        }
        dict set swapped [$inst getName] $master
        if {[get_property $endpoint slack_max] >= $target} break
    }
}
lappend rows [list "swapped, estimated" [dict size $swapped] {*}[figures]]

# A hold miss that the reroute left is mended the other way: the cells of
# the worst hold path, launch clock aside, take the next slower flavour (SL
# to L, L to R), one at a time, and a swap that takes setup below zero (or
# below where it was), or worsens hold, is undone. On run r13 the ECO's
# reroute left one endpoint 4.8 ps short of hold at FF. The launch register
# comes last, and the path is listed from its endpoint back: on
# the release build the two short scan paths held only RVT hold buffers,
# which have no slower flavour, so its clock-to-output is the one delay
# left to raise.
proc slower {master} {
    if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R slower]} {
        return $slower
    }
    return ""
}

set slowed {}
set tried  {}
for {set pass 0} {$pass < 100 && [sta::worst_slack -min] < 0} {incr pass} {
    set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set pins [[$path_end path] pins]
    set launch NULL
    foreach pin $pins {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![clock_cell $inst] && [[$inst getMaster] isSequential]} {
            set launch $inst
        }
    }
    set instances {}
    foreach pin [lreverse $pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [clock_cell $inst]} continue
        lappend instances $inst
    }
    if {$launch ne "NULL"} {
        lappend instances $launch
    }
    set candidates {}
    foreach inst $instances {
        set name [$inst getName]
        if {[dict exists $tried $name] || [slower [[$inst getMaster] getName]] eq ""} continue
        dict set tried $name 1
        lappend candidates $inst
    }
    if {[llength $candidates] == 0} break

    foreach inst $candidates {
        set master [[$inst getMaster] getName]
        set setup  [sta::worst_slack -max]
        set hold   [sta::worst_slack -min]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[slower $master]] 0]
        set new_setup [sta::worst_slack -max]
        if {($new_setup < 0 && $new_setup < $setup) || [sta::worst_slack -min] < $hold} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            continue
        }
        dict set slowed [$inst getName] $master
        if {[sta::worst_slack -min] >= 0} break
    }
}
if {[dict size $slowed] > 0} {
    lappend rows [list "slowed for hold, est." [dict size $slowed] {*}[figures]]
}

# The database is written ahead of the extraction, because the written
# database lost 272,693 of its 273,667 patch rectangles when it followed
# one (run r12), which sign-off lvs found as wires missing from the GDS.
# The wires are unchanged, and the figures after a new extraction decide.
write_db $build/10_vt.odb
extract $build/10_vt.spef
lappend rows [list "swapped, extracted" [expr {[dict size $swapped] + [dict size $slowed]}] {*}[figures]]
set swapped_total [dict size $swapped]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set file [open $reports/10_vt.txt w]
puts $file [format "%-24s %8s %10s %10s %10s %10s" "" swapped "setup ps" endpoints "hold ps" endpoints]
foreach row $rows {
    puts $file [format "%-24s %8s %10s %10s %10s %10s" {*}$row]
}
puts $file "cells swapped $swapped_total"
dict for {name master} $swapped {
    puts $file "  $name $master"
}
puts $file "cells slowed for hold [dict size $slowed]"
dict for {name master} $slowed {
    puts $file "  $name $master"
}
close $file
puts [exec cat $reports/10_vt.txt]

lassign [lrange [lindex $rows end] 2 end] setup setup_count hold hold_count
if {$setup < 0 || $hold < 0} {
    set reason ""
    if {$setup < 0} {
        source $::env(PROJECT_ROOT)/flow/path_report.tcl
        set file [open $reports/10_vt.txt a]
        foreach line [describe_setup_path] {
            puts $file $line
            append reason "\n$line"
        }
        close $file
    }
    file delete $build/10_vt.odb
    error "vt swap: setup $setup ps, hold $hold ps after the swaps$reason"
}
