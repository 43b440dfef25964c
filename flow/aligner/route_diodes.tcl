# antenna diodes at the partitions
# the partition's abstract stands for its own diodes only, so the top's
# long wires into its inputs, and the gates that its outputs drive through
# the channels, each get a diode beside them before global routing. The
# clock pins are left out, since their nets are the short fixed ends of the
# trunk.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap [expr {round(4.0 * $dbu)}]

proc add_diode {net x y} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $diode "partition_diode_[incr ::diode_count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::diode_count 0
set inputs 0
set loads 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "band"} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + $gap}]
      } else {
        set y [expr {[$outline yMin] - 2 * $gap}]
      }
      add_diode $net $x $y
      incr inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || [$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
        incr loads
      }
    }
  }
}
global_connect
detailed_placement
puts "partition diodes: $inputs at inputs, $loads beside gates that the partitions drive"

source [file join [file dirname [info script]] .. common repair_modes.tcl]
