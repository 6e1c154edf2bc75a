# ==============================================================================
# macros.tcl
# SRAM row along the south core edge
# ==============================================================================

read_db $::env(BUILD_DIR)/2_floorplan.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# ------------------------------------------------------------------------------
# SRAMs by buffer and bank
# ------------------------------------------------------------------------------

# Buffer and bank come from the crossbar's generate blocks
# (crossbar/tile_buffer[k].bank[b]... and crossbar/g_buffer[b]...)
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {tile_buffer\[([0-2])\]\.bank\[([0-3])\]} $name -> buffer bank]} {
        dict set srams "L$buffer $bank" $inst
    } elseif {[regexp {g_buffer\[([0-1])\]} $name -> bank]} {
        dict set srams "G $bank" $inst
    } else {
        error "macros: $name belongs to no buffer"
    }
}
if {[dict size $srams] != 14} {
    error "macros: found [dict size $srams] fakeram_256x64 instances, expected 14"
}

# ------------------------------------------------------------------------------
# Row order
# ------------------------------------------------------------------------------

# Seven facing pairs, west to east. A pair holds two banks of one buffer and
# puts both macros' pins into the channel between them. The conductance pair
# sits in the middle, under the lane array.
#
#   buffer  bank  orientation
set macro_row {
    L0      0     MY
    L0      1     R0
    L1      0     MY
    L1      1     R0
    L2      0     MY
    L2      1     R0
    G       0     MY
    G       1     R0
    L0      2     MY
    L0      3     R0
    L1      2     MY
    L1      3     R0
    L2      2     MY
    L2      3     R0
}

set sram_master  [[dict get $srams {G 0}] getMaster]
set macro_width  [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set site_width   0.054

# 278 pins a pair leave on M3, M5 and M7 tracks through the channel
set channel      9.072
set back_gap     1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Offsets from the row's west end, on the site grid
set offsets {}
set offset  0.0
foreach {buffer bank orientation} $macro_row {
    lappend offsets $offset
    set gap    [expr {$orientation eq "MY" ? $channel : $back_gap}]
    set offset [expr {ceil(($offset + $macro_width + $gap) / $site_width - 1e-6) * $site_width}]
}
set row_length [expr {[lindex $offsets end] + $macro_width}]

# The row is centred, so the conductance pair lies under the middle of the strip
set core_width [expr {double([$core dx]) / $dbu}]
set row_start  [expr {$core_x + round(($core_width - $row_length) / 2 / $site_width) * $site_width}]

set channels {}
foreach {buffer bank orientation} $macro_row offset $offsets {
    set inst [dict get $srams "$buffer $bank"]
    set x    [expr {$row_start + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation

    # FIRM is written as FIXED in DEF
    $inst setPlacementStatus FIRM

    if {$orientation eq "R0"} {
        lappend channels [list $east_edge $x]
    }
    set east_edge [expr {$x + $macro_width}]
}
set row_end $east_edge

# ------------------------------------------------------------------------------
# Rows and blockages
# ------------------------------------------------------------------------------

# Rows in the channels and beside the macros are too short to tap
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

set macro_top [expr {$core_y + $macro_height}]
foreach channel_span $channels {
    lassign $channel_span west east

    # Channel kept free of cells
    odb::dbBlockage_create $block \
        [expr {round($west * $dbu)}] [expr {round($core_y * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($macro_top * $dbu)}]

    # Channel mouth left to the slices and hold buffers after global placement
    set mouth [odb::dbBlockage_create $block \
        [expr {round(($west - 2.0) * $dbu)}] [expr {round($macro_top * $dbu)}] \
        [expr {round(($east + 2.0) * $dbu)}] [expr {round(($macro_top + 3.0) * $dbu)}]]
    $mouth setSoft
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(BUILD_DIR)/reports/3_macros.txt w]
foreach {buffer bank orientation} $macro_row {
    set inst [dict get $srams "$buffer $bank"]
    lassign [$inst getLocation] x y
    puts $report [format "%-48s %-3s bank %d  %-3s x %8.3f  y %7.3f" [$inst getName] $buffer $bank \
        [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report [format "row from %.3f to %.3f um in a core from %.3f to %.3f um" \
    $row_start $row_end $core_x [expr {$core_x + $core_width}]]
close $report
puts [exec cat $::env(BUILD_DIR)/reports/3_macros.txt]

write_db $::env(BUILD_DIR)/3_macros.odb
