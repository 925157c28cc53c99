set constraint_mode func
source constraints/arq_slice.sdc
