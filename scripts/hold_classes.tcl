# Hold buffers by the path they serve
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Follow a net through further hold buffers to its real sinks
proc sinks_of {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend result $bterm
  }
  return $result
}

# Find the first cell ahead of a chain of hold buffers
proc source_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    return none
  }
  set inst [$driver getInst]
  if {[string match hold* [$inst getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [source_of [$input getNet]]
      }
    }
  }
  return [[$inst getMaster] getName]/[[$driver getMTerm] getName]
}

# Name what a logic cell drives, one level on
proc logic_class {inst} {
  set classes {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]]} {
      lappend classes output_port
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend classes sram_input
      } elseif {[string match SDF* [$master getName]]} {
        lappend classes flop
      } else {
        lappend classes logic
      }
    }
  }
  return [join [lsort -unique $classes] /]
}

# Count the hold buffers behind a net
proc chain_length {net} {
  set length 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr length [expr {1 + [chain_length [$output getNet]]}]
        }
      }
    }
  }
  return $length
}
array set count {}
array set buffers {}
set total 0
set heads 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }

  # Classify each chain once, at its first buffer
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  incr heads
  set sink_classes {}
  foreach sink [sinks_of $output_net] {
    if {[string match *dbBTerm* $sink]} {
      lappend sink_classes output_port
      continue
    }
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master isBlock]} {
      lappend sink_classes sram_input
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend sink_classes scan_in
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend sink_classes flop_data
    } elseif {[string match ICG* [$master getName]]} {
      lappend sink_classes clock_gate
    } elseif {[string match DLL* [$master getName]] || [string match DHL* [$master getName]]} {
      lappend sink_classes latch
    } else {
      lappend sink_classes logic>[logic_class [$sink getInst]]
    }
  }
  set source [source_of $input_net]
  set class [join [lsort -unique $sink_classes] +]
  if {$source eq "port"} {
    set class input_port>$class
  }
  set key $class
  if {![info exists count($key)]} {
    set count($key) 0
    set buffers($key) 0
  }
  incr count($key)
  incr buffers($key) [expr {1 + [chain_length $output_net]}]
}

puts "hold: $total hold buffers, $heads chains"
foreach key [lsort [array names count]] {
  puts [format "hold: %-40s %6d chains %6d buffers" $key $count($key) $buffers($key)]
}
