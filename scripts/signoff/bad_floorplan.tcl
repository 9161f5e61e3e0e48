read_db $::env(VCQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition: unplaced buffers worth 3 points of utilization
if {[$block getName] eq "vcq_part"} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set core [$block getCoreArea]
  set count [expr {int(ceil(0.03 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])))}]
  for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master extra_buffer_$i
  }
  puts "added $count [$master getName]"
}

# top: the last partition 20 um further east, and one port on the north edge
if {[$block getName] eq "vcq_unit"} {
  set inst [$block findInst u_part7]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  $inst setLocation [expr {[$box xMin] + 20 * $dbu}] [$box yMin]
  place_pin -pin_name jtag_tdo -layer M5 -location [list [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}] \
    [expr {[[$block getDieArea] yMax] / double($dbu)}]] -force_to_die_boundary
  puts "moved u_part7 and jtag_tdo"
}

write_db $::env(VCQ_BAD)
