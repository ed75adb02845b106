# Walpole-ARQ blockages of the final stage's violation passes
#
# FIX_MODE block: reads FIX_ODB and puts a V1 blockage over each cut that
# flow/via_corners.py listed in FIX_CUTS, grown by FIX_GROW_UM on each side,
# so that the router, which keeps its 18 nm cut spacing to a blockage, sets
# the net's via at least that much further off. FIX_MODE unblock: reads
# FIX_ODB and removes exactly those blockages again. Either writes FIX_OUT
# (.odb and .def).
source flow/common.tcl

read_db $::env(FIX_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer V1]
if {$layer eq "NULL"} {
  error "the technology has no layer V1"
}
set grow [expr {int(round([um $::env(FIX_GROW_UM)]))}]

set boxes {}
set handle [open $::env(FIX_CUTS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line net x0 y0 x1 y1
  lappend boxes [list [expr {int(round([um $x0])) - $grow}] [expr {int(round([um $y0])) - $grow}] \
    [expr {int(round([um $x1])) + $grow}] [expr {int(round([um $y1])) + $grow}]]
}
close $handle

if {$::env(FIX_MODE) eq "block"} {
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "route_fix: [llength $boxes] V1 blockages placed"
} elseif {$::env(FIX_MODE) eq "unblock"} {
  set removed 0
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[[$bbox getTechLayer] getName] ne "V1"} {
      continue
    }
    set key [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[lsearch -exact $boxes $key] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    error "route_fix: $removed of [llength $boxes] V1 blockages found to remove"
  }
  puts "route_fix: $removed V1 blockages removed"
} else {
  error "FIX_MODE must be block or unblock"
}
write_db $::env(FIX_OUT).odb
write_def $::env(FIX_OUT).def
