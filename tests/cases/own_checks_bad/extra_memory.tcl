# a fifth memory in the engine, beyond what its outline holds
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist]
set memory [odb::dbInst_create $block $master u_extra_memory]
$memory setLocation 0 0
$memory setPlacementStatus PLACED
write_db $::env(DAMAGED)
