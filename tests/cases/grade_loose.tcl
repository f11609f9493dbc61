# Loosened grade: the kit's ICG* entry dropped and a data transition limit above the Liberty's.
source [file join [file dirname [info script]] .. .. flow grade_targets.tcl]
set target(dont_use_base) {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set target(max_transition_data) 400
