# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock hookup and post-tree repair
# ==============================================================================

read_db $::env(BUILD_DIR)/7_place.odb
source $::env(PROJECT_ROOT)/flow/timing.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is M2's; the tree is routed on M5 and up
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {[$block findBTerm core_clk] ni [$net getBTerms]} {
        error "cts: [$inst getName] is not clocked straight from core_clk"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock gate strength
# ------------------------------------------------------------------------------

# Each gate drives the root of its gated tree, and ICGx1 left up to 150 ps of
# slew at TT on the leaf buffers that it fed directly
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $strong_gate
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

repair_clock_inverters

# Clusters of 16 registers and BUFx4 to BUFx12 (the r08 tree). Run r10's
# clusters of 30 on BUFx8 to BUFx16f were shallower but left 196 network pins
# over 60 ps at TT, on branch nets that fed up to 16 large leaf buffers
# (runs/r10_closure.rst, Clocks).
clock_tree_synthesis \
    -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 40 \
    -distance_between_buffers     40 \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Long branch wires from the macro tree to the gates left 100 ps of slew at TT
repair_clock_nets -max_wire_length 60

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# A leaf is a core_clk tree buffer that drives register clock pins with no
# clock gate between it and the port, so each SRAM takes the arrival of
# nearby registers.
proc gated_leaf {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[[ord::get_db_block] findBTerm core_clk] ni [$net getBTerms]}]
        }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            return 1
        }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            error "cts: [$driver_inst getName] in the clock path is no buffer, inverter or clock gate"
        }
        set net [$input getNet]
    }
    return 0
}

proc register_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set drives_registers 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" &&
                [string match {*DF*} [[[$load getInst] getMaster] getName]]} {
                set drives_registers 1
            }
        }
        if {$drives_registers && ![gated_leaf $inst]} {
            lappend leaves $inst
        }
    }
    return $leaves
}

set leaves [register_leaves]
if {[llength $leaves] == 0} {
    error "cts: no ungated register leaf found for the SRAM clock pins"
}

set hookup [open $reports/8_sram_clock.txt w]
foreach entry $sram_clock_pins {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best      ""
    set best_dist 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      $leaf
            set best_dist $dist
        }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm connect $leaf_net
    puts $hookup [format "%-40s %-28s %-28s %7.1f um" [[$iterm getInst] getName] [$best getName] \
        [$leaf_net getName] [expr {double($best_dist) / $dbu}]]
}
close $hookup

# ------------------------------------------------------------------------------
# Gated branches onto the register tree
# ------------------------------------------------------------------------------

# The tree builder clocks the gates from a macro tree and balances it only
# coarsely, so gated registers came about 100 ps ahead of the rest at SS.
# Buffers ahead of each gate's clock pin bring its registers' mean arrival
# to that of the ungated registers, which also gives the enable that time.
proc clock_sinks {net} {
    set sinks {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# The walk stops at the gates, so every register found from the port is ungated
set ungated_sinks [clock_sinks [[$block findBTerm core_clk] getNet]]
set gated_sinks   {}
foreach gate $gates {
    dict set gated_sinks [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
}

# ------------------------------------------------------------------------------
# Late gates onto a higher tree level
# ------------------------------------------------------------------------------

# Buffers can only delay a gate. A gate whose registers arrive more than
# 15 ps after the ungated mean takes its clock from the tree net whose
# driver is earlier by at least that much, and the buffers left without a
# load are removed. On run r11, conductance lane 0's registers were 45 ps
# late, and two scan chains started there.
proc driver_output_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

estimate_parasitics -placement
set target [mean_arrival $ungated_sinks]
set levels {}
foreach gate $gates {
    set name [$gate getName]
    dict set levels $name 0
    set late [expr {[mean_arrival [dict get $gated_sinks $name]] - $target}]
    if {$late <= 15.0} continue

    set clock_pin   [$gate findITerm CLK]
    set old_net     [$clock_pin getNet]
    set pin_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set net         $old_net
    set climbed     0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_arrival [driver_output_arrival $upper]
        if {$upper_arrival eq ""} break
        set net $upper
        incr climbed
        if {$pin_arrival - $upper_arrival >= $late} break
    }
    if {$climbed == 0} continue

    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set now_late [expr {[mean_arrival [dict get $gated_sinks $name]] - $target}]
    if {$now_late < $late} {
        remove_unloaded_buffers $old_net
        dict set levels $name $climbed
    } else {
        $clock_pin disconnect
        $clock_pin connect $old_net
    }
    puts [format "cts: %s %.1f ps late, %d levels up %.1f ps" $name $late $climbed $now_late]
}

# ------------------------------------------------------------------------------
# Early gates delayed
# ------------------------------------------------------------------------------

set balance [open $reports/8_gate_balance.txt w]
puts $balance [format "%-44s %6s %7s %10s %10s" gate levels buffers "start ps" "end ps"]

proc delay_gate {name count} {
    global inserted
    for {set index 0} {$index < $count} {incr index} {
        incr inserted
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
            -buffer_name gate_delay_$inserted -net_name gate_delay_net_$inserted
    }
}

# One buffer each measures the step, then the rest go in at once
estimate_parasitics -placement
set target   [mean_arrival $ungated_sinks]
set inserted 0
set start    {}
foreach gate $gates {
    set name [$gate getName]
    dict set start $name [expr {$target - [mean_arrival [dict get $gated_sinks $name]]}]
    if {[dict get $start $name] > 15.0} {
        delay_gate $name 1
    }
}

estimate_parasitics -placement
set counts {}
foreach gate $gates {
    set name [$gate getName]
    set shortfall [expr {$target - [mean_arrival [dict get $gated_sinks $name]]}]
    set step      [expr {[dict get $start $name] - $shortfall}]
    set count     [expr {[dict get $start $name] > 15.0}]
    if {$count && $step > 1.0} {
        set more [expr {min(8, max(0, int(round($shortfall / $step))))}]
        delay_gate $name $more
        incr count $more
    }
    dict set counts $name $count
}

estimate_parasitics -placement
foreach gate $gates {
    set name [$gate getName]
    puts $balance [format "%-44s %6d %7d %10.1f %10.1f" $name [dict get $levels $name] [dict get $counts $name] [dict get $start $name] \
        [expr {$target - [mean_arrival [dict get $gated_sinks $name]]}]]
}
puts $balance [format "ungated mean arrival at SS %.1f ps over %d registers" $target [llength $ungated_sinks]]
close $balance
puts [exec cat $reports/8_gate_balance.txt]

# ------------------------------------------------------------------------------
# Clock buffer drive
# ------------------------------------------------------------------------------

# Two rounds, since a larger buffer loads the net above it more. Leaf buffers
# stop at BUFx12: larger ones loaded their branch nets past the limit on r10.
foreach round {1 2} {
    estimate_parasitics -placement
    set weak [weak_clock_drivers 55.0 BUFx12_ASAP7_75t_L]
    foreach driver $weak {
        lassign $driver name size
        replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    }
    puts "cts: round $round upsized [llength $weak] clock buffers"
}

# ------------------------------------------------------------------------------
# Trunk and branches
# ------------------------------------------------------------------------------

# The clock ports' nets run from the west edge to the roots, and the branch
# nets between tree buffers are up to 60 um long. Their slew is set by the
# wire, so each takes double width and spacing. Leaf nets stay at the default
# rule.
create_ndr -name clock_trunk \
    -width   {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
    -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
set branches 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ni {core_clk reg_clk}} continue
    set leaf 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr branches
    }
}
puts "cts: $branches clock trunk and branch nets on the double-width rule"

# The tree before repair, for the clock reports
write_db $::env(BUILD_DIR)/8_cts_tree.odb

# ------------------------------------------------------------------------------
# Post-tree repair at SS and FF
# ------------------------------------------------------------------------------

# Port budgets now count from the propagated mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/adonara_fed.sdc

estimate_parasitics -placement
repair_design_live
repair_timing -setup -setup_margin 20 -max_passes 10

# A 5 ps margin leaves part of the revision B hold uncertainty repaired here
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

detailed_placement

# With FLOW_MIRROR_APART=1 the mirroring step runs after this script, in a
# process of its own (flow/mirror.tcl)
if {![info exists ::env(FLOW_MIRROR_APART)] || $::env(FLOW_MIRROR_APART) ne "1"} {
    optimize_mirroring
}
check_placement -verbose
global_connect

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

utl::teeStringBegin
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
set summary [utl::teeStringEnd]

set file [open $reports/8_cts.txt w]
puts $file $summary
close $file

report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $reports/8_worst_setup.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} > $reports/8_worst_hold.txt

write_db $::env(BUILD_DIR)/8_cts.odb
