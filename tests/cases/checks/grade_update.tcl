# Faults for the fixed-die floorplan check of a speed grade, written over
# a copy of the grade's globally placed update partition: the die one row
# taller than the released outline, as an outline sized from the
# synthesized area gave (Design review, G4), and 120 um2 of unconnected
# cells, 3.8 points of the core, as growth past the 3 points allowed.

set file $env(BAD_DIR)/3_1_place_gp.odb
read_db $file
set block [ord::get_db_block]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
set count [expr {int(ceil(120.0 / $area))}]
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master grade_fault_$i]
    $inst setLocation [$die xMin] [$die yMin]
    $inst setPlacementStatus PLACED
}
puts "die one row taller, $count BUFx24 added"
write_db $file
