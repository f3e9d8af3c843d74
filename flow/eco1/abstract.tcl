# Slice ECO 1 views for chip integration

# The slice's own views stage writes the ECO's timing model and abstract from the ECO's build folder.
source [file join [file dirname [info script]] .. slice abstract.tcl]
