# ==============================================================================
# clock_split.tcl
# Clock leaves that clock an SRAM, or whose registers stay over the slew limit
# once their driver is at its largest size: part of the leaf moves to a clone
# of its buffer
# ==============================================================================
#
# Sourced by eco.tcl, on the extracted tree of revision A, after the clock
# buffers are upsized. Run r18's tree left two leaves beside the SRAMs, each
# driven by BUFx24, with 9 register pins up to 65.0 ps at TT in sign-off,
# against 60. Upsizing cannot help: the wire binds, not the driver. Those
# leaves also drive an SRAM's clock pin (flow/cts.tcl hangs each SRAM on the nearest
# register leaf), whose 25 fF in the SRAM's view weighs as much as 54
# register clock pins and sits on the leaf's wire.
#
# The loads move to a new buffer of the same size as the leaf's, driven from
# the same branch net, so that they keep their depth in the tree and no stage
# is added:
# - a leaf that drives an SRAM gives the SRAM's clock pin the new buffer,
#   beside the pin, whatever the leaf's slew;
# - any other leaf is cut in two along the longer side of its registers'
#   box, with as many registers on each side; the half nearer the driver
#   stays on it, and the new buffer stands at the other half's centre.
#
# Branch nets are left as they are. Run r18's branch nets of conductance
# lane 1's gated tree, whose registers spread over most of the block's
# width, drove seven leaf buffers over 150 um of wire from one BUFx24, 132.6
# ps at their inputs at SS (revision B's limit is 100 ps). A clone of such a
# driver stood 158 um from it, and would move that wire onto the branch above.
#
# Run r19 moved slow loads to a new buffer below the leaf's own, at their
# centre or halfway to them: the added stage made those registers up to 57 ps
# later at FF, and the scan paths into them missed hold by up to 27.9 ps
# after the ECO's reroute, against +10.0 ps on the repair's estimate.

# Clock pins of a net's loads: register and SRAM clocks, gate and buffer inputs
proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend loads $iterm
    }
    return $loads
}

proc clock_pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centre_of {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [iterm_center $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A leaf net drives clock pins of registers and SRAMs only
proc is_clock_leaf {loads} {
    if {[llength $loads] == 0} {
        return 0
    }
    foreach load $loads {
        set master [[[$load getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            return 0
        }
    }
    return 1
}

# The two halves of a leaf's loads, cut across the longer side of their box:
# {near far}, near being the half whose centre lies nearer the point x y
proc halves_of {loads x y} {
    set keyed {}
    set x_lo Inf
    set x_hi -Inf
    set y_lo Inf
    set y_hi -Inf
    foreach load $loads {
        lassign [iterm_center $load] lx ly
        set x_lo [expr {min($x_lo, $lx)}]
        set x_hi [expr {max($x_hi, $lx)}]
        set y_lo [expr {min($y_lo, $ly)}]
        set y_hi [expr {max($y_hi, $ly)}]
        lappend keyed [list $lx $ly $load]
    }
    set axis [expr {($x_hi - $x_lo) >= ($y_hi - $y_lo) ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -real -index $axis $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set cut [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    lassign [centre_of $low]  low_x low_y
    lassign [centre_of $high] high_x high_y
    set low_distance  [expr {abs($low_x - $x) + abs($low_y - $y)}]
    set high_distance [expr {abs($high_x - $x) + abs($high_y - $y)}]
    if {$low_distance <= $high_distance} {
        return [list $low $high]
    }
    return [list $high $low]
}

# One round over every leaf net driven by a buffer. Returns a list of
# {driver new_buffer moved_loads all_loads worst_slew distance_um}.
proc split_clock_nets {limit round} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # The nets are collected first, since splitting creates nets
    set candidates {}
    foreach inst [$block getInsts] {
        # The trunk, the H-tree and the gates' drivers (flow/cts.tcl) are
        # balanced by their layout, and drive no registers
        if {[string match {core_clk_trunk_*} [$inst getName]]
            || [string match {core_clk_htree_*} [$inst getName]]
            || [string match {core_clk_gate_*} [$inst getName]]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set in_net [[$inst findITerm A] getNet]
        if {$in_net eq "NULL"} continue
        lappend candidates [list $inst $out $net $in_net]
    }
    set splits {}
    set index 0
    foreach candidate $candidates {
        lassign $candidate driver out net in_net
        set loads [clock_net_loads $net]
        if {![is_clock_leaf $loads] || [llength $loads] < 2} continue
        set worst 0.0
        set sram  0
        foreach load $loads {
            set worst [expr {max($worst, [clock_pin_slew $load])}]
            if {[[[$load getInst] getMaster] isBlock]} {
                set sram 1
            }
        }
        # A leaf that clocks an SRAM gives it a buffer of its own whatever
        # its slew reads here: run r20's leaf clknet_leaf_21_core_clk_htree_3_2
        # was under the limit on this estimate, after its driver's upsizing,
        # and its registers read up to 74.7 ps at TT after the reroute
        if {$worst <= $limit && !$sram} continue

        lassign [iterm_center $out] dx dy
        set far {}
        foreach load $loads {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend far $load
            }
        }
        if {[llength $far] > 0} {
            # Outside the SRAM, level with its clock pin, on the side the pin
            # faces; detailed placement moves the buffer onto a site
            set sram [[[lindex $far 0] getInst] getBBox]
            lassign [iterm_center [lindex $far 0]] x y
            set width [[$driver getMaster] getWidth]
            if {abs($x - [$sram xMin]) <= abs($x - [$sram xMax])} {
                set x [expr {[$sram xMin] - $width - 0.5 * $dbu}]
            } else {
                set x [expr {[$sram xMax] + 0.5 * $dbu}]
            }
        } else {
            lassign [halves_of $loads $dx $dy] near far
            lassign [centre_of $far] x y
        }
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]

        while {[$block findInst clkbuf_split_${round}_$index] ne "NULL"} {
            incr index
        }
        set name clkbuf_split_${round}_$index
        set inst [odb::dbInst_create $block [$driver getMaster] $name]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block clknet_split_${round}_$index]
        $new_net setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            $new_net setNonDefaultRule $rule
        }
        foreach load $far {
            $load disconnect
            $load connect $new_net
        }
        [$inst findITerm A] connect $in_net
        [$inst findITerm Y] connect $new_net
        incr index
        lappend splits [list [$driver getName] $name [llength $far] [llength $loads] $worst $distance]
    }
    return $splits
}
