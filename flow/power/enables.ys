hierarchy -top arq_top
proc
flatten -noscopeinfo
memory
opt -nosdff
opt_dff -nosdff
opt_clean
stat
