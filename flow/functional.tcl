error "functional.tcl: not written yet"
