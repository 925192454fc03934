# Reference registers of the top's port budgets as the top's own timing takes them, with the lanes
# as their views: FLAT_MODE=func FLAT_LANE_VIEWS=DIR FLAT_REFERENCES=FILE $(LAYOUT) -no_init scripts/flat_references.tcl
set flat_references_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
puts "FLAT REFERENCES written to $references"
