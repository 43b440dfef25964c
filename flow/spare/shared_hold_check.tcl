proc give_up {message} {
  puts "FAIL shared hold: $message"
  exit 2
}

proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* $master]} {
    return 0
  }
  # an unused spare delay cell carries no hold delay
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# inputs
set threshold [expr {[info exists ::env(CHECK_SETUP_SLACK)] ? $::env(CHECK_SETUP_SLACK) : 0.3}]
foreach name {CHECK_LAYOUT CHECK_SDC CHECK_SPEF_DIR CHECK_LIBS_SLOW CHECK_LIBS_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set files [concat $::env(CHECK_LAYOUT) $::env(CHECK_SDC) $::env(CHECK_LIBS_SLOW) $::env(CHECK_LIBS_FAST)]
foreach corner {slow fast} {
  lappend files [file join $::env(CHECK_SPEF_DIR) $corner.spef]
}
if {[file extension $::env(CHECK_LAYOUT)] eq ".def"} {
  if {![info exists ::env(CHECK_LEFS)]} {
    give_up "a DEF needs CHECK_LEFS"
  }
  set files [concat $files $::env(CHECK_LEFS)]
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing $file"
  }
}

# routed top at both corners
if {[catch {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env(CHECK_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  if {[file extension $::env(CHECK_LAYOUT)] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_LAYOUT)
  } else {
    read_db $::env(CHECK_LAYOUT)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(CHECK_SPEF_DIR) $corner.spef]
  }
} message]} {
  give_up "reading the layout: $message"
}
set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst] || abs($worst) > 1} {
  give_up "no setup path is timed"
}

proc shared_nets {threshold} {
  set block [ord::get_db_block]

  # hold cells by the net that they delay
  # a chain of hold cells is followed back to the first driver that is not
  # one, whose net is the one reported
  set groups [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
      continue
    }
    incr count
    set net [[input_of $inst] getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [hold_cell [$driver getInst]]} {
      set net [[input_of [$driver getInst]] getNet]
      set driver [driver_of $net]
    }
    dict lappend groups [$net getName] $inst
  }
  puts "shared hold: $count hold cells on [dict size $groups] nets, setup threshold $threshold ns"

  # setup through each group
  # the slack at a hold cell's output is that of the worst path through it, so
  # an endpoint behind the cell, directly or through a buffer tree and logic,
  # counts
  set found 0
  dict for {name insts} $groups {
    set least ""
    set through ""
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set slack [get_property [get_pins [pin_name $iterm]] slack_max]
        if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
          set least $slack
          set through [pin_name $iterm]
        }
      }
    }
    if {$least eq "" || $least >= $threshold} {
      continue
    }
    incr found
    set path [lindex [find_timing_paths -through [get_pins $through] -path_delay max -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set cells [lmap inst $insts {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]
    puts [format "shared hold: %s carries %s, setup %.3f ns through %s to %s" \
      $name [join $cells ", "] $least $through $endpoint]
  }
  return $found
}

if {[catch {shared_nets $threshold} found]} {
  give_up "the check stopped: $found"
}
if {$found} {
  puts "FAIL shared hold: $found nets carry hold cells ahead of endpoints under $threshold ns of setup"
  exit 1
}
puts "PASS shared hold: no hold cell lies ahead of an endpoint under $threshold ns of setup"
