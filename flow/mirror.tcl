# ==============================================================================
# mirror.tcl
# The detailed placer's mirroring step in a process of its own
# ==============================================================================

# OpenROAD's mirroring step takes nets whose boxes tie in the order of their
# addresses, so its result follows the layout of the heap, which the stage's
# threads and the address space randomization change from run to run
# (runs/rp1_repeatability.rst). A process that only reads the database and
# mirrors, with the randomization off (FLOW_RUNNER), lays out its heap the
# same way each time.

read_db $::env(MIRROR_ODB)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_ODB)
