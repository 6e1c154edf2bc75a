# ==============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synchronizer stages, by instance name. None may end a chain, because its
# output would then reach a port beside the next stage.
set synchronizer_patterns {*synchronizer/* *_reset/stage*}

# Chain bands 5 um high, snaking east and west within a chain's slice
set band_height 5.0

# Placed scan flip-flops of one clock, as {inst x y}; SRAMs and clock gates stay out
proc scan_flops {clock} {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "scan stitch: [$inst getName] on $clock is no scan flip-flop"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return $flops
}

proc synchronizer_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Chain order within a slice: bands from south to north, alternating direction
proc snake {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set core_flops [lsort -integer -index 1 [scan_flops core_clk]]
set reg_flops  [scan_flops reg_clk]
set band [expr {round($band_height * $dbu)}]

set core_chains 15
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last] $band]
}
lappend chains [snake $reg_flops $band]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $::env(BUILD_DIR)/reports/7_scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock length last]

set chain 0
foreach flops $chains {
    set clock [expr {$chain < $core_chains ? "core_clk" : "reg_clk"}]

    # Move the last ordinary flop to the end if a synchronizer stage is there
    set tail [lindex $flops end]
    if {[synchronizer_stage $tail $synchronizer_patterns]} {
        for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $flops $index]
            if {![synchronizer_stage $candidate $synchronizer_patterns]} break
        }
        if {$index < 0} {
            error "scan stitch: chain $chain holds only synchronizer stages"
        }
        set flops [concat [lreplace $flops $index $index] [list $candidate]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low; its tie cell goes once nothing else uses it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $report [format "%-6d %-9s %6d  %s" $chain $clock [llength $flops] [[lindex $flops end] getName]]
    incr chain
}
close $report
puts [exec cat $::env(BUILD_DIR)/reports/7_scan_chains.txt]
