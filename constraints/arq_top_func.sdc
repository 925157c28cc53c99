set constraint_mode func
source constraints/arq_top.sdc
