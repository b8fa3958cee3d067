# SLVT fault for the SLVT share check

# Swap two of every five standard cells for their SLVT twins
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr index
  if {$index % 5 >= 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_plant: $swapped cells swapped to SLVT"
write_db $::env(FAULT_DB)
