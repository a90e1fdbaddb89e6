# Adds one plain flop, outside every chain, to a copy of a database.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] unscanned_flop]
lassign [[$block findInst scan_in_buffer_0] getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
write_db $::env(BAD_DB)
