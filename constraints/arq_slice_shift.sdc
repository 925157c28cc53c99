set constraint_mode shift
source constraints/arq_slice.sdc
