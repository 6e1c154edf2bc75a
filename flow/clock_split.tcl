# ==============================================================================
# clock_split.tcl
# Clock nets whose loads stay over the slew limit once their driver is at
# its largest size: the slow loads move to a new buffer
# ==============================================================================
#
# Sourced by eco.tcl, on the extracted tree of revision A, after the clock
# buffers are upsized. Run r18's tree left two kinds of net over the limit:
#
# - leaves whose registers stand in a column about 60 um tall beside the
#   SRAMs, driven by BUFx24 from near the column's top: 9 register pins up
#   to 65.0 ps at TT in sign-off, against 60;
# - the branch nets of conductance lane 1's gated tree, whose registers
#   spread over most of the block's width: one BUFx24 drove seven leaf
#   buffers over 150 um of wire, 132.8 ps at their inputs at TT, over
#   revision B's 100 ps limit, which the frozen tree of revision B cannot
#   mend.
#
# Upsizing cannot help either: the wire binds, not the driver. Each such
# net's loads over the limit move to a new BUFx24. Where they lie near the
# driver, the buffer stands at their centre and splits the leaf; where they
# lie further away, it stands halfway, as a repeater on the wire to them.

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
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# One round over every clock net driven by a buffer or a clock gate. Returns
# a list of {driver new_buffer moved_loads worst_slew kind distance_um}.
proc split_clock_nets {limit round {reach_um 20.0} {master BUFx24_ASAP7_75t_L}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster $master]
    if {$buffer eq "NULL"} {
        error "split_clock_nets: no master $master"
    }
    # The nets are collected first, since splitting creates nets
    set candidates {}
    foreach inst [$block getInsts] {
        # The trunk, the H-tree and the gates' drivers (flow/cts.tcl) are
        # balanced by their layout: a buffer on one of their nets would delay
        # a part of the block against the rest. On run r18's routed tree the
        # root net's loads read up to 98.0 ps at SS on this estimate, and
        # under revision B's 100 ps limit in sign-off.
        if {[string match {core_clk_trunk_*} [$inst getName]]
            || [string match {core_clk_htree_*} [$inst getName]]
            || [string match {core_clk_gate_*} [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            set out [$inst findITerm Y]
        } elseif {[string match ICG* $name]} {
            set out [$inst findITerm GCLK]
        } else {
            continue
        }
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend candidates [list $inst $out $net]
    }
    set splits {}
    set index 0
    foreach candidate $candidates {
        lassign $candidate driver out net
        set slow {}
        set worst 0.0
        foreach load [clock_net_loads $net] {
            set slew [clock_pin_slew $load]
            if {$slew > $limit} {
                lappend slow $load
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {[llength $slow] == 0} continue

        # Centre of the slow loads, and the driver's
        set sum_x 0.0
        set sum_y 0.0
        foreach load $slow {
            lassign [iterm_center $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {$sum_x / [llength $slow]}]
        set cy [expr {$sum_y / [llength $slow]}]
        lassign [iterm_center $out] dx dy
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
        if {$distance > $reach_um} {
            set kind repeater
            set x [expr {($dx + $cx) / 2.0}]
            set y [expr {($dy + $cy) / 2.0}]
        } else {
            set kind split
            set x $cx
            set y $cy
        }

        while {[$block findInst clkbuf_split_${round}_$index] ne "NULL"} {
            incr index
        }
        set name clkbuf_split_${round}_$index
        set inst [odb::dbInst_create $block $buffer $name]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block clknet_split_${round}_$index]
        $new_net setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            $new_net setNonDefaultRule $rule
        }
        foreach load $slow {
            $load disconnect
            $load connect $new_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        incr index
        lappend splits [list [$driver getName] $name [llength $slow] $worst $kind $distance]
    }
    return $splits
}
