# Port registers

# Find the register behind each port: for an output, the flop that drives it through buffers and
# inverters alone; for an input, the one flop data pin that it reaches through single-load buffers
# and inverters. Scan outputs are left out, since the stitcher picks the last flop of each chain.
proc port_registers {} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set flop ""
    if {[$bterm getIoType] eq "OUTPUT"} {
      for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
          set flop $inst
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    } else {
      for {set depth 0} {$depth < 12} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
          set flop $inst
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
          break
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
    }
    if {$flop ne ""} {
      lappend result [list $bterm $flop]
    }
  }
  return $result
}

# Middle of a port's pin, in database units
proc pin_middle {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
