# Prints the technology, cell and macro LEFs of flow/settings.tcl on one line, for KLayout
source flow/settings.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs]]
