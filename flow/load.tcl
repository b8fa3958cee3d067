# Views and settings shared by the stages

set build $::env(BUILD)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# Silence the kit's known Liberty warning about a timing group on an output port
suppress_message STA 1212

# Slow corner Liberty, standard cells first so that times are in ps and loads in fF. Stages that
# repair hold name their corners in CORNERS, and the register files' typical view serves each.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read a stage's checkpoint, and bar the cells that repair may not use
proc read_stage {name} {
  read_db $::build/$name.odb
  puts "stage: read $name.odb"
  foreach pattern $::env(REPAIR_DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Repair hold with the kit's delay cells, which the flow bars elsewhere with the other weak cells.
# HB4xp67 gives several times a BUFx2's delay for its area, so a path needs fewer cells: the third
# pass, on BUFx2 alone, held 9,621 hold buffers.
proc repair_hold {args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Write a stage's checkpoint
proc write_stage {name} {
  write_db $::build/$name.odb
  puts "stage: wrote $name.odb after [expr {[clock seconds] - $::stage_start}] s"
}

# Set the collar cells, and the flops that drive them, back to RVT where repair or synthesis chose a
# faster flavour, since faster ones lose SRAM input hold
proc collars_to_rvt {} {
  set db [ord::get_db]
  set swapped 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set collar [$driver getInst]
      set cells [list $collar]
      foreach input [$collar getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
          set source [[[$input getNet] getFirstOutput] getInst]
          if {[string match SDFH* [[$source getMaster] getName]]} {
            lappend cells $source
          }
        }
      }
      foreach cell $cells {
        if {[regsub {_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName] {_ASAP7_75t_R} rvt_name]} {
          $cell swapMaster [$db findMaster $rvt_name]
          incr swapped
        }
      }
    }
  }
  puts "collars: $swapped collar cells and flops set to RVT"
}

# Fill and decap cells. Each threshold flavour has its own implant layer, so each gets fill of its
# own flavour.
proc flow_fillers {} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  return $fillers
}

# Wire parasitics and routing layers for estimates before routing
proc set_parasitics {} {
  source $::env(RC_TCL)
  source flow/wire_rc.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read constraints, and stop on any name in them that matches nothing
proc read_constraints {file} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
  set code [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$code} {
    error "constraints: $file: $result"
  }
  if {[llength $::unmatched]} {
    error "constraints: [llength $::unmatched] names in $file match nothing"
  }
  puts "constraints: read $file"
}

# Stop on an endpoint, port or register that the constraints leave out. Scan inputs that no chain
# reaches yet are counted apart, since the chains are stitched after placement.
proc check_constrained {} {
  set failures 0
  set waiting 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*unconstrained endpoints*" [lindex $error 0]]} {
      set left {}
      foreach name $objects {
        set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst ne "NULL" && [string match */SI $name] && [[$inst findITerm SI] getNet] eq "NULL"} {
          incr waiting
        } else {
          lappend left $name
        }
      }
      set objects $left
      if {![llength $objects]} {
        continue
      }
    }
    puts "constraints: [lindex $error 0]"
    foreach name [lrange $objects 0 19] {
      puts "  $name"
    }
    incr failures
  }
  puts "constraints: $waiting unstitched scan inputs left unconstrained"
  if {$failures} {
    error "constraints: check_setup found $failures kinds of fault"
  }
}
