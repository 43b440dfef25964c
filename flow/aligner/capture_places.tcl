# history read capture at the memory outputs
# the timing-driven placer pulls each capture register toward the correlator
# it feeds, which left up to 0.8 ns of wire between a memory output and its
# register. Each register, and the gate ahead of its D pin, is moved into the
# pin channel beside the output that it captures, before legalization.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round(([plan_env ALIGNER_MACRO_HALO 10] + 2.0) * $dbu)}]

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_adapt\.u_history\.capture\[(\d+)\]\[(\d+)\]\[(\d+)\]} $name -> stream bank bit]
      || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set macro [$block findInst "u_adapt.u_history.g_memory\\\[$stream\\\].g_bank\\\[$bank\\\].u_sram.u_macro"]
  if {$macro eq "NULL"} {
    utl::error FLW 951 "capture places: no memory for $name"
  }
  set pin [$macro findITerm "A_DOUT\[$bit\]"]
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  # pins face the pair's channel: up from the lower macro, down from the upper
  if {[$pin_box yMin] - [$macro_box yMin] > [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMax] + $clearance}]
  } else {
    set y [expr {[$macro_box yMin] - $clearance - [[$inst getMaster] getHeight]}]
  }
  place_at $inst $x $y
  incr moved

  # the cells back from D and the reset tie, as far as each has one load,
  # since buffers from the timing-driven placement stand where the register was
  set pins [list [$inst findITerm D] [$inst findITerm RESET_B]]
  while {[llength $pins]} {
    set net [[lindex $pins 0] getNet]
    set pins [lrange $pins 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    place_at [$driver getInst] $x $y
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
}
if {$moved != 12 * 48} {
  utl::error FLW 952 "capture places: moved $moved registers, expected [expr {12 * 48}]"
}
puts "capture places: $moved history capture registers moved beside their memory outputs"
