# Walpole-ARQ cell mirroring, in a session of its own
#
# optimize_mirroring gave different results from one run to the next on a
# database still in memory after the repairs (62,944 and 62,949 cells
# mirrored from one input at a pinned thread count), and the same result
# every time on a database read from disk, so each stage that mirrors cells
# writes its database first and mirrors it here.
source flow/common.tcl

read_db $::env(MIRROR_ODB)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_ODB)
if {[info exists ::env(MIRROR_DEF)]} {
  write_def $::env(MIRROR_DEF)
}
