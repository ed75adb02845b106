# Walpole-ARQ net names apart from instance names
#
# A SPEF lists nets and instances in one name map, and the sign-off timer
# read the parasitics of a net that shares its name with an instance as
# partial (route-03: the second ECO round named its delay buffers and their
# output nets alike, and seven clock nets lost their wires in the timing).
# Every such net takes the suffix _net. Nothing else changes: no cell moves
# and no wire is touched.
source flow/common.tcl

read_db $::env(ECO2_ROUTE_DIR)/$design.odb
set block [ord::get_db_block]
set out_dir $::env(NET_NAMES_DIR)

set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "net $new exists already"
    }
    $net rename $new
    lappend renamed "$name $new"
  }
}
write_summary $out_dir/renamed.txt $renamed
puts "[llength $renamed] nets renamed"

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
