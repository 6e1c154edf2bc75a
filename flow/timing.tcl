# ==============================================================================
# timing.tcl
# Slow and fast corners, constraints and wire parasitics
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

# The kit's SS and FF views split some XOR and half-adder arcs differently
suppress_message STA 1111

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners slow fast

foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The SRAM's one typical view serves both corners
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing, so any warning here stops the stage
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/adonara_fed.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING [A-Z]+-[0-9]+} $sdc_messages]} {
    error "constraints: the SDC read with warnings"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# OpenRCX on the routed run r08 gave 0.185 fF and 25 ohm per um of net span
# (median of 7,122 two-pin nets over 20 um). The platform's 0.173 fF left
# every stage before routing optimistic.
set_wire_rc -signal -resistance 2.5E-02 -capacitance 1.85E-01

# ------------------------------------------------------------------------------
# Repair with every signal net live
# ------------------------------------------------------------------------------

# The flow SDC holds test_mode at 0, which hides its nets from buffering and
# slew repair although they switch in the test modes
proc repair_design_live {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Clock buffer drive
# ------------------------------------------------------------------------------

# Each clock buffer whose loads see more than limit ps of slew, with the next
# size up
proc weak_clock_drivers {limit {leaf_cap BUFx24_ASAP7_75t_L}} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set leaf_top [lsearch -exact $sizes $leaf_cap]
    if {$leaf_top < 0} {
        error "weak_clock_drivers: $leaf_cap is not a clock buffer size"
    }
    set weak    {}
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        incr buffers
        set worst 0.0
        set leaf  0
        foreach load [$net getITerms] {
            if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} continue
            if {[[$load getMTerm] getName] eq "CLK"} { set leaf 1 }
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        # A leaf buffer grown past the cap loads its branch net more than it
        # helps its own registers
        if {$leaf && $size >= $leaf_top} continue
        if {$worst > $limit} {
            lappend weak [list [$inst getName] [lindex $sizes [expr {$size + 1}]]]
        }
    }
    if {$buffers == 0} {
        error "no buffer drives a net of type CLOCK"
    }
    return $weak
}
