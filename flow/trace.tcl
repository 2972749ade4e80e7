# netlist tracing shared by the scan stitch and the floorplan check

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# the port that a clock net traces back to, through repeaters and clock gates
proc clock_source {net} {
  if {[info exists ::clock_sources($net)]} {
    return $::clock_sources($net)
  }
  lassign [net_driver $net] kind driver
  set source none
  if {$kind eq "port"} {
    set source $driver
  } elseif {$kind eq "cell"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[is_repeater $inst]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set ::clock_sources($net) $source
  return $source
}

# the clock gate nearest a flop on its clock net, or none
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return none
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    if {![is_repeater $gate]} {
      return none
    }
    set net [[$gate findITerm A] getNet]
  }
  return none
}

proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  return [clock_source $net]
}

# a flop whose data come straight from a flop of another clock
proc first_synchronizer_stage {inst} {
  set domain [flop_domain $inst]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[flop_domain $source] ne $domain}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
