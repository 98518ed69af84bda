# level: partition
# expect: 1 plain outside the synchronizers
set core [$block getCoreArea]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] planted_flop]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED
