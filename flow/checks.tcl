# ==============================================================================
# checks.tcl
# Stops the flow on an unsound placed database
# ==============================================================================

read_db $::env(CHECK_ODB)
source $::env(PROJECT_ROOT)/flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set findings [utl::teeStringEnd]
if {[string trim $findings] ne ""} {
    error "checks: unclocked or unconstrained points"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

check_placement -verbose

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "checks: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "checks: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "checks: macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

puts "checks: clean"
