set constraint_mode shift
source constraints/arq_top.sdc
