# nets named like an instance
# the scan stitch names each lockup latch and its output net alike, and
# Verilog keeps nets and instances in one name space, so the net is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}
