# Liberty model and constraints of the final block, at the corner in CORNER (ss or ff)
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

# One corner per session. With both loaded, the fast model takes the slow clock-to-output.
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

# The model is written without input drivers, since the driver's delay would otherwise
# sit in every arc and the top adds its own. The functional constraints are copied without
# their set_driving_cell line.
set source [open $sdc_file]
set text [read $source]
close $source
set model_sdc $build/views_${corner}_input.sdc
set copy [open $model_sdc w]
puts -nonewline $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc

# The constraints of the model, for the record
file mkdir $build/reports
set record $build/reports/views_$corner.sdc
write_sdc -no_timestamp -digits 3 $record
set constraints [open $record]
set drivers [regexp -all -line {^set_driving_cell} [read $constraints]]
close $constraints
if {$drivers} {
  error "$model_sdc still sets $drivers input drivers"
}

file mkdir $build/views
write_timing_model -library_name mctf_$corner -cell_name $design $build/views/${design}_$corner.lib

# Every port a pin of the model, with setup and clock-to-output arcs
set model [open $build/views/${design}_$corner.lib]
set text [read $model]
close $model
set pins [regexp -all {pin\("[^"]+"\)} $text]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$pins != $ports} {
  error "the model has $pins pins for $ports ports"
}
foreach arc {setup_rising hold_rising rising_edge} {
  if {![regexp "timing_type : $arc;" $text]} {
    error "the model has no $arc arc"
  }
}
