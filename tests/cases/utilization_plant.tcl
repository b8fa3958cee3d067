# Outline fault for the utilization check

# Take the top tenth of the rows out of the core, which raises its aspect and utilization
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [expr {[$core yMax] - [$core dy] / 10}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $limit} {
    odb::dbRow_destroy $row
    incr removed
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $limit]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts [format "utilization_plant: removed %d rows, core top moved to %.3f um" $removed [expr {$limit / $dbu}]]
write_db $::env(FAULT_DB)
