# ============================================================================
# add_spare_cell.tcl  Final partition with one buffer of no class
# ============================================================================

read_db $::env(CELL_BAD_SOURCE)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set spare  [odb::dbInst_create $block $master spare_buffer]
$spare setLocation 0 0
$spare setPlacementStatus PLACED
puts "Added [$spare getName]"

write_db $::env(CELL_BAD_ODB)
