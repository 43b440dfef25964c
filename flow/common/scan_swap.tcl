source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# scan twins in place of the plain flops
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain] || [scan_exempt $inst]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $output
    dict set nets Q $output
  }
  [$inst findITerm SCE] connect $scan_enable
  # the scan input holds the flop's own output until the chains are stitched
  [$inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan swap: $swapped flops"
