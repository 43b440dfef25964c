set passed 0
set failed 0

proc verdict {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# layout of LAYOUT, a database or a DEF over LEF_FILES
proc read_design {} {
  set layout $::env(LAYOUT)
  if {[file extension $layout] eq ".def"} {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $layout
  } else {
    read_db $layout
  }
}

# drivers with loads but no extracted wire
# a driver without loads, such as the unused tap table bits, carries no
# wire in any SPEF and is not counted
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split [string trim $annotation] "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      error "unparsed annotation report line: $line"
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr count
    }
  }
  return $count
}

# design, libraries and parasitics at CORNER
# without a SPEF the wires are estimated from placement with the platform's
# RC, and every figure says so
proc read_layout {subject} {
  set corner $::env(CORNER)
  define_corners $corner
  foreach library $::env(LIB_FILES) {
    read_liberty -corner $corner $library
  }
  read_design

  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::parasitics "extracted ($::env(SPEF))"
    set count [unannotated_drivers]
    verdict [expr {$count == 0}] "$subject parasitics: $count drivers without extracted wires"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
  }
  set ::label [expr {[string match estimated* $::parasitics] ? " (pre-route estimate)" : ""}]
}
