# cells and nets for the cases, found by query so that a case reads alike
# on every build and on both levels

# a spare of this master with every input still on its tie
proc case_spare {master} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [is_spare $inst]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  foreach spare [lsort -index 0 $spares] {
    set inst [lindex $spare 1]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
          && [$iterm getNet] ne "NULL" && ![tie_driven [$iterm getNet]]} {
        set free 0
      }
    }
    if {$free} {
      return [$inst getName]
    }
  }
  error "case: no free spare $master"
}

# a scan flop of the design
proc case_register {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![is_spare $inst]} {
      return [$inst getName]
    }
  }
  error "case: no register"
}

# a functional net that a design cell drives, with this many loads, not
# held and not a clock
proc case_net {loads} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [load_count $net] != $loads
        || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![is_spare [$iterm getInst]]
          && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        return [$net getName]
      }
    }
  }
  error "case: no net with $loads loads"
}

# a net held with dont_touch that a design cell drives; the partition holds
# none, so one is held here as the top's hold-apart step holds it
proc case_held_net {} {
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch] && ![spare_driven $net] && [load_count $net] < 8} {
      return [$net getName]
    }
  }
  set net [net_of [case_net 3]]
  $net setDoNotTouch 1
  return [$net getName]
}
