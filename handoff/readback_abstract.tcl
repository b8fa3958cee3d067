# Read back the abstract and the timing models
set views $::env(HANDOFF_VIEWS)
set failures 0
proc fail {message} {
  puts "readback: FAIL $message"
  incr ::failures
}

# Read the signal ports from the pin order
set ports {}
set file [open $views/rop_slice_pins.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(south|east|north|west)\s+\d+\s+(\S+)} $line -> edge port]} {
    lappend ports $port
  }
}
close $file
set ports [lsort $ports]
puts "readback: [llength $ports] signal ports in rop_slice_pins.txt"

# Read the abstract as the chip's floorplan would, after the kit's technology
read_lef $::env(TECH_LEF)
if {[catch {read_lef $views/rop_slice.lef} message]} {
  fail "rop_slice.lef: read_lef stopped with $message"
}
set master [[ord::get_db] findMaster rop_slice]
if {$master eq "NULL"} {
  fail "rop_slice.lef holds no macro rop_slice"
} else {
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  if {[lsort $signals] ne $ports} {
    fail "rop_slice.lef has [llength $signals] signal pins, the pin order [llength $ports]"
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "rop_slice.lef has supply pins [list $supplies], not VDD and VSS"
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail "rop_slice.lef has no blockage on $layer"
    }
  }
  puts "readback: rop_slice.lef, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $signals] signal pins, [llength $supplies] supply pins, blockages on [join [lsort -unique $blocked] {, }]"
}

# Read each timing model and compare its pins with the pin order
foreach corner {SS TT FF} {
  set model $views/rop_slice_$corner.lib
  if {[catch {read_liberty $model} message]} {
    fail "rop_slice_$corner.lib: read_liberty stopped with $message"
    continue
  }
  set library [sta::find_liberty rop_slice_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell rop_slice]}]
  if {$cell eq "NULL"} {
    fail "rop_slice_$corner.lib holds no cell rop_slice in a library rop_slice_$corner"
    continue
  }
  set pins {}
  set arcs 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [get_name [$members next]]
      }
      $members finish
    } elseif {[get_name $port] ni {VDD VSS}} {
      lappend pins [get_name $port]
    }
  }
  $iterator finish
  set arc_sets [$cell timing_arc_sets]
  if {[lsort $pins] ne $ports} {
    fail "rop_slice_$corner.lib has [llength $pins] signal pins, the pin order [llength $ports]"
  }
  if {![llength $arc_sets]} {
    fail "rop_slice_$corner.lib has no timing arcs"
  }
  puts "readback: rop_slice_$corner.lib, [llength $pins] signal pins, [llength $arc_sets] arc sets"
}

if {$failures} {
  puts "readback: FAIL $failures problems in the abstract and timing models"
  exit 1
}
puts "readback: PASS abstract and timing models"
