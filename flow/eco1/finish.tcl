# Slice ECO 1 finish

# The slice's own finish stage fills, checks, times and streams the ECO's database from the
# ECO's build folder.
source [file join [file dirname [info script]] .. slice finish.tcl]
