# one mode at one corner of one layout, as the stage reports time it:
# setup at the slow corner, hold at the fast one
set corner $::env(CORNER)
set mode $::env(MODE)
set layout $::env(LAYOUT)
define_corners $corner
foreach library $::env(LIB_FILES) {
  read_liberty -corner $corner $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]

proc worst_through {object} {
  set worst ""
  foreach path [find_timing_paths -through $object -path_delay $::side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# a net that the edits made is not in the start layout
set out [open $::env(OUT_FILE) w]
foreach line [read_lines $::env(METAL_NETS)] {
  lassign [split $line " "] name roles
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    if {$layout eq "final"} {
      error "metal paths: no net $name in the final layout"
    }
    set slack absent
  } else {
    set slack [worst_through $net]
  }
  puts $out "net $name $roles $check $mode $layout $slack"

  # a tapped net's loads of the design alone, whose setup the tap's wire
  # takes away
  if {$check eq "setup" && [string match *tapped* $roles] && $net ne "NULL"} {
    set worst ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [regexp {(^|\.)spare_} [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < 1e20 && ($worst eq "" || $pin_slack < $worst)} {
        set worst $pin_slack
      }
    }
    puts $out "design_loads $name - $check $mode $layout [expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}]"
  }
}

# every load of a lifted net, at setup only
if {$check eq "setup"} {
  foreach name [read_lines $::env(METAL_LIFTED)] {
    if {$name eq ""} {
      continue
    }
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      error "metal paths: no lifted net $name in the $layout layout"
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      puts $out "load $name [get_full_name $pin] $check $mode $layout [worst_through $pin]"
    }
  }
}
close $out
puts "metal paths: $layout $mode $corner done"
