# Outline and utilization check

foreach name {DB FLOORPLAN_DB UTILIZATION_TARGET UTILIZATION_TOLERANCE ASPECT_TARGET ASPECT_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-utilization: FAIL environment variable $name is not set"
    exit 1
  }
}

# Fill, decap and tap cells are counted apart from the logic
proc physical_only {master} {
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || $type in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Measure one database, read into a database of its own
proc measure {path} {
  if {![file exists $path]} {
    error "database $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set result [dict create \
    die_width [expr {[$die dx] / $dbu}] die_height [expr {[$die dy] / $dbu}] \
    core_width [expr {[$core dx] / $dbu}] core_height [expr {[$core dy] / $dbu}] \
    cells 0 cell_area 0.0 physical 0 physical_area 0.0 macros 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr result macros
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
    } elseif {[physical_only $master]} {
      dict incr result physical
      dict set result physical_area [expr {[dict get $result physical_area] + $area}]
    } else {
      dict incr result cells
      dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    }
  }
  if {[dict get $result core_width] <= 0 || [dict get $result core_height] <= 0} {
    error "$path has no core area"
  }
  if {[dict get $result cells] == 0} {
    error "$path has no standard cells"
  }
  dict set result core_area [expr {[dict get $result core_width] * [dict get $result core_height]}]
  dict set result die_area [expr {[dict get $result die_width] * [dict get $result die_height]}]
  dict set result utilization [expr {100.0 * ([dict get $result cell_area] + [dict get $result macro_area]) / [dict get $result core_area]}]
  dict set result utilization_all [expr {100.0 * ([dict get $result cell_area] + [dict get $result physical_area] + [dict get $result macro_area]) / [dict get $result core_area]}]
  odb::dbDatabase_destroy $db
  return $result
}

proc report {stage path figures} {
  dict with figures {
    puts "check-utilization: $stage $path"
    foreach outline {die core} {
      set width [set ${outline}_width]
      set height [set ${outline}_height]
      puts [format "check-utilization:   %-4s %9.3f x %8.3f um, %10.1f um2, aspect %.4f" $outline $width $height [expr {$width * $height}] [expr {$width / $height}]]
    }
    puts [format "check-utilization:   standard cells %d, %.1f um2 without fill, decap and tap; %d of those, %.1f um2; %.1f um2 in all" \
      $cells $cell_area $physical $physical_area [expr {$cell_area + $physical_area}]]
    puts [format "check-utilization:   macros %d, %.1f um2" $macros $macro_area]
    puts [format "check-utilization:   utilization %.2f%% (cells and macros over core), %.2f%% with fill, decap and tap" $utilization $utilization_all]
  }
}

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check-utilization: PASS $text"
  } else {
    puts "check-utilization: FAIL $text"
    incr ::failures
  }
}

if {[catch {
  set start [measure $::env(FLOORPLAN_DB)]
  set final [measure $::env(DB)]
} message]} {
  puts "check-utilization: FAIL $message"
  exit 1
}
report floorplan $::env(FLOORPLAN_DB) $start
report measured $::env(DB) $final

# Starting utilization and aspect of the floorplan
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set utilization [dict get $start utilization]
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "starting utilization %.2f%%, target %.1f%% +-%.1f points" $utilization $target $tolerance]

# Aspect of the core and of the die
set aspect_target $::env(ASPECT_TARGET)
foreach {stage figures} [list floorplan $start measured $final] {
  foreach outline {core die} {
    set aspect [expr {[dict get $figures ${outline}_width] / [dict get $figures ${outline}_height]}]
    set deviation [expr {round(10000.0 * ($aspect / $aspect_target - 1.0)) / 100.0}]
    verdict [expr {abs($deviation) <= $::env(ASPECT_TOLERANCE)}] \
      [format "%s %s aspect %.4f, %+.2f%% from %.2f (limit +-%.1f%%)" $stage $outline $aspect $deviation $aspect_target $::env(ASPECT_TOLERANCE)]
  }
}

# Outline unchanged since the floorplan
foreach key {die_width die_height core_width core_height} {
  verdict [expr {abs([dict get $start $key] - [dict get $final $key]) < 0.001}] \
    [format "%s %.3f um at the floorplan, %.3f um measured" $key [dict get $start $key] [dict get $final $key]]
}

puts [format "check-utilization: final utilization %.2f%%, %.2f%% with fill, decap and tap" \
  [dict get $final utilization] [dict get $final utilization_all]]
if {$failures} {
  puts "check-utilization: FAIL ($failures checks)"
  exit 1
}
puts "check-utilization: PASS"
