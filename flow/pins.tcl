# ==============================================================================
# pins.tcl
# Pins by interface and edge
# ==============================================================================

read_db $::env(BUILD_DIR)/3_macros.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# East end of the SRAM row
set row_end 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_end [expr {max($row_end, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set half     [expr {$die_width / 2}]
set edge_gap 5.0

# AXI4 read manager, north edge, west half
set_io_pin_constraint -pin_names [port_names {axi_rd_*}] \
    -region top:[expr {$edge_gap}]-[expr {$half - $edge_gap}]

# AXI4 write manager, north edge, east half
set_io_pin_constraint -pin_names [port_names {axi_wr_*}] \
    -region top:[expr {$half + $edge_gap}]-[expr {$die_width - $edge_gap}]

# Detector stream, south edge beyond the SRAM row
set_io_pin_constraint -pin_names [port_names {det_*}] \
    -region bottom:[expr {$row_end + $edge_gap}]-[expr {$die_width - $edge_gap}]

# Register port, clocks, resets, test and scan, west edge
set_io_pin_constraint -pin_names [port_names {reg_* core_* test_mode scan_*}] \
    -region left:[expr {$edge_gap}]-[expr {$die_height - $edge_gap}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}

write_db $::env(BUILD_DIR)/4_pins.odb
