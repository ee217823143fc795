# LIBRARY AND LAYOUT
source [file join [file dirname [info script]] .. flow read_lefs.tcl]
read_def $::env(FDE_DEF)

# PICTURE

save_image -resolution 0.4 $::env(FDE_PNG)
