# Top power grid stage

set input 2_3_scan.odb
source flow/common/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source flow/top/grid.tcl

write_db $results/2_4_pdn.odb
