# ==============================================================================
# report_vt.tcl
# Standard cells by threshold flavour
# ==============================================================================

read_db $::env(REPORT_ODB)

set counts {LVT 0 RVT 0 SLVT 0}
set total  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {_ASAP7_75t_SL$} $name]} {
        dict incr counts SLVT
    } elseif {[regexp {_ASAP7_75t_L$} $name]} {
        dict incr counts LVT
    } elseif {[regexp {_ASAP7_75t_R$} $name]} {
        dict incr counts RVT
    } else {
        error "report_vt: $name has no threshold suffix"
    }
    incr total
}

set report [open $::env(REPORT_TXT) w]
foreach flavour {LVT RVT SLVT} {
    puts $report [format "%-5s %8d %6.2f %%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $report [format "%-5s %8d" total $total]
close $report
puts [exec cat $::env(REPORT_TXT)]

if {[dict get $counts SLVT] > 0.25 * $total} {
    error "report_vt: SLVT cells exceed 25% of the standard cells"
}
