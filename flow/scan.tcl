# ==============================================================================
# scan.tcl
# Tap cells and scan flip-flop swap
# ==============================================================================

read_db $::env(BUILD_DIR)/5_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   2 \
    -halo_width_y   2 \
    -row_min_width  14

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

# The flow's scan_replace crashes on asap7, so each DFFHQN is rebuilt as the
# SDFH of the same size and Vt here. SI is left open for the stitch after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr remaining
        puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
if {$remaining} {
    error "scan: $remaining registers left without scan"
}

global_connect

set report [open $::env(BUILD_DIR)/reports/6_scan.txt w]
puts $report [format "%-24s %8d" "scan flip-flops" $swapped]
close $report
puts [exec cat $::env(BUILD_DIR)/reports/6_scan.txt]

write_db $::env(BUILD_DIR)/6_scan.odb
