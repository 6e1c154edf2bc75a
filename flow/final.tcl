# ==============================================================================
# final.tcl
# Final database, netlist, DEF and parasitics
# ==============================================================================

# Revision B's final stage starts from its slew-fix stage
set input_odb $::env(BUILD_DIR)/10_vt.odb
if {[info exists ::env(FINAL_INPUT_ODB)] && $::env(FINAL_INPUT_ODB) ne ""} {
    set input_odb $::env(FINAL_INPUT_ODB)
}
read_db $input_odb
source $::env(PROJECT_ROOT)/flow/timing.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports

# Revision B gives its own constraints
set sdc_file $::env(PROJECT_ROOT)/constraints/adonara_fed.sdc
if {[info exists ::env(FINAL_SDC)] && $::env(FINAL_SDC) ne ""} {
    set sdc_file $::env(FINAL_SDC)
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db      $build/11_final.odb
write_def     $build/11_final.def
write_verilog $build/11_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/11_final.spef

# The SDC is read on the extracted parasitics, as sign-off reads it, so that
# at_mean_arrival takes the reference register of each port budget on the
# routed tree (flow/eco.tcl, load_timing), and the SPEF again after it for
# the SDC's set_load
read_spef -corner slow $build/11_final.spef
read_spef -corner fast $build/11_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner slow $build/11_final.spef
read_spef -corner fast $build/11_final.spef

utl::teeStringBegin
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set summary [utl::teeStringEnd]

set file [open $reports/11_final.txt w]
puts $file $summary
close $file

report_checks -path_delay max -fields {slew capacitance fanout} > $reports/11_worst_setup.txt
report_checks -path_delay min -fields {slew capacitance fanout} > $reports/11_worst_hold.txt
