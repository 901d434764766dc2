# Netlist queries on the database

# Return the output iterm that drives a net, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return the input port of a net, or NULL
proc net_input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# Return the signal input iterms of an instance
proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_clock_gate { master_name } {
  return [string match ICG* $master_name]
}

proc is_storage { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Trace a clock net back to the roots that it comes from. A root is an input
# port or an instance pin (INSTANCE/PIN) named in roots. The trace goes through
# buffers, inverters, muxes and other gates, and through a clock gate's CLK
# pin only. It stops at storage and at unnamed ports.
proc clock_roots { net roots { depth 0 } } {
  if { $net eq "NULL" || $depth > 64 } {
    return {}
  }
  set port [net_input_port $net]
  if { $port ne "NULL" } {
    if { [lsearch -exact $roots [$port getName]] >= 0 } {
      return [list [$port getName]]
    }
    return {}
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
  if { [lsearch -exact $roots $pin_name] >= 0 } {
    return [list $pin_name]
  }
  if { [is_storage $inst] } {
    return {}
  }
  if { [is_clock_gate [[$inst getMaster] getName]] } {
    set inputs [list [$inst findITerm CLK]]
  } else {
    set inputs [signal_inputs $inst]
  }
  set found {}
  foreach iterm $inputs {
    foreach root [clock_roots [$iterm getNet] $roots [expr { $depth + 1 }]] {
      if { [lsearch -exact $found $root] < 0 } {
        lappend found $root
      }
    }
  }
  return $found
}
