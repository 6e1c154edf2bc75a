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
