proc register_leaf {name} {
  regsub {\$.*$} [lindex [split $name .] end] {} leaf
  return $leaf
}

proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

# registers that a net reaches, apart from scan inputs, through up to three levels of gates (the inverters that
# mapping puts around QN, and the gate of a synchronous reset)
proc register_loads {net {levels 3}} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$load getInst]
    if {[is_flop $inst] || $levels == 0} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set found [concat $found [register_loads [$iterm getNet] [expr {$levels - 1}]]]
      }
    }
  }
  return $found
}

# the first stage of a synchronizer: a flop whose own name is stage1 and whose output feeds only one flop of the
# same instance, as in sync_bit and reset_sync (synthesis names the second stage after the output it drives)
proc synchronizer_first_stage {inst} {
  if {[register_leaf [$inst getName]] ne "stage1"} {
    return 0
  }
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [concat $loads [register_loads [$iterm getNet]]]
    }
  }
  if {![llength $loads]} {
    return 0
  }
  foreach other $loads {
    if {![is_flop $other] || $other ne [lindex $loads 0]} {
      return 0
    }
    if {[string range [$other getName] 0 [string last . [$other getName]]] ne $prefix} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# the clock port behind a register clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $inst]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}
