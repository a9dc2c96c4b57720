# Setup slack of the register-file read, select flops to the readers' row registers, at SS
source flow/load_corners.tcl

foreach variable {LAYOUT_DB REPORT} {
  if {![info exists ::env($variable)]} {
    error "regfile_read_slack: set $variable"
  }
}
read_db $::env(LAYOUT_DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
  set parasitics "extracted"
} else {
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc $sdc_file
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set selects [get_cells -quiet {u_regfile*g_port*select*}]
if {![llength $selects]} {
  error "no register-file select flops in $::env(LAYOUT_DB)"
}
set stream [open $::env(REPORT) w]
puts $stream "register-file read, $::env(LAYOUT_DB), $parasitics, [llength $selects] select flops"
foreach port {0 1 2 3 4} {
  set flops {}
  foreach cell $selects {
    if {[string first "g_port\[$port\]" [get_full_name $cell]] >= 0} {
      lappend flops $cell
    }
  }
  # A path object lives only until the next search, so its figures are read at once
  set read [lindex [find_timing_paths -from $flops -path_delay max -scenes ss] 0]
  if {$read eq ""} {
    error "no path from the select flops of port $port"
  }
  set read_slack [expr {[$read slack] * 1e12}]
  set read_end [get_full_name [$read pin]]
  set load [lindex [find_timing_paths -to $flops -path_delay max -scenes ss] 0]
  if {$load eq ""} {
    error "no path into the select flops of port $port"
  }
  set load_slack [expr {[$load slack] * 1e12}]
  puts $stream [format "port %d  %3d select flops  read %8.2f ps to %s  select load %8.2f ps" $port [llength $flops] \
    $read_slack $read_end $load_slack]
}
close $stream
