# Timing of the final database with its extracted parasitics, at the corner in CORNER (ss or ff)
source flow/settings.tcl

set build $::env(BUILD)
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# One corner per session, so that each reads the parasitics for itself
set libs {}
foreach vt $vt_flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
  }
}
define_corners $corner
foreach lib [concat $libs $macro_libs] {
  read_liberty -corner $corner $lib
}

read_db $build/9_final.odb
read_spef $build/9_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

set reports $build/reports
file mkdir $reports

# Parasitics on every net with loads. The tree's dummy loads drive no net and are listed too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "unannotated driver $name is in no net of the database"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers without parasitics, the first [lindex $unannotated 0]"
}

# Slew at the clock ports behind the constraints' driving cell, in ps. The views are written
# without drivers and take these as their clock transition.
set slews [open $reports/9_final_${corner}_clock_ports.txt w]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    foreach side {min max} {
      foreach edge {rise fall} {
        puts $slews [list [get_full_name $port] $side $edge [get_property $port slew_${side}_$edge]]
      }
    }
  }
}
close $slews

# Slack summary, then the worst paths of the check that binds at this corner, in ps
set scene [sta::find_scene $corner]
set report $reports/9_final_$corner.rpt
set summary [open $report w]
puts $summary [format "%-10s %9s %9s" "$corner" wns tns]
foreach {check side} {setup max hold min} {
  set wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  puts $summary [format "%-10s %9.2f %9.2f" $check $wns $tns]
  puts "worst $check $corner [format %.2f $wns]"
  puts "tns $check $corner [format %.2f $tns]"
}
close $summary
set binding [dict get {ss max ff min} $corner]
report_checks -path_delay $binding -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Constraints as timed, with the reference pins that this corner chose. write_sdc leaves out
# the units, which are ps and fF here.
write_sdc -no_timestamp -digits 3 $build/9_final_$corner.sdc
set constraints [open $build/9_final_$corner.sdc]
set text [read $constraints]
close $constraints
if {![regsub {current_design \S+\n} $text "&set_units -time ps -capacitance fF\n" text]} {
  error "write_sdc gave no current_design line"
}
set constraints [open $build/9_final_$corner.sdc w]
puts -nonewline $constraints $text
close $constraints
