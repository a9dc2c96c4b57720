# Liberty models and constraints of the final block, at the corner in CORNER (ss or ff)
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

# Functional constraints
set source [open $sdc_file]
set text [read $source]
close $source

# OCV derates
# write_timing_model leaves set_timing_derate out of every arc, so the cell derates are moved
# into scaled copies of the cell libraries, read as the early and late libraries of the corner.
set derates {}
set matches [regexp -all -inline -line \
  {^set_timing_derate -(early|late) ([0-9.]+) -(cell_delay|net_delay)(?: \[get_lib_cells \{([^\}]*)\}\])?\s*$} $text]
foreach {line side value type cells} $matches {
  if {$type eq "net_delay"} {
    dict set derates net $side $value
  } elseif {$cells eq ""} {
    dict set derates cell $side $value
  } else {
    foreach cell $cells {
      dict set derates [regsub {^[^/]*/} $cell {}] $side $value
    }
  }
}
set lines [regexp -all -line {^\s*set_timing_derate\M} $text]
if {[llength $matches] / 5 != $lines || ![dict exists $derates cell early] || ![dict exists $derates cell late]} {
  error "$sdc_file: of $lines set_timing_derate lines, [expr {[llength $matches] / 5}] read as an early or late cell or net derate"
}

proc derated_liberty {source target side factor} {
  set channel [open $source rb]
  if {[string match *.gz $source]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set text [read $channel]
  close $channel

  # Delay tables only, row by row. Transitions and check tables stay as characterized.
  set pieces {}
  set done 0
  foreach match [regexp -all -inline -indices {\mcell_(?:rise|fall) *\(} $text] {
    set values [string first values $text [lindex $match 0]]
    set open [string first ( $text $values]
    set close [string first ) $text $open]
    set rows {}
    foreach {gap row} [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] \"] {
      if {$row ne ""} {
        lappend rows "\"[join [lmap number [split $row ,] {format %.6g [expr {$number * $factor}]}] {, }]\""
      }
    }
    lappend pieces [string range $text $done $open] "[join $rows {, }])"
    set done [expr {$close + 1}]
  }
  lappend pieces [string range $text $done end]
  set text [join $pieces {}]

  # Own library names, since OpenSTA warns on a second library of the same name
  if {![regsub -line {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text "library (\\1_$side)" text]} {
    error "$source has no library group"
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

set libs {}
foreach vt $vt_flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
  }
}
set derated $build/derated_$corner
file mkdir $derated
define_corners $corner
foreach lib [concat $libs $macro_libs] {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set cells [lsort -unique [lmap {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)} [read $channel]] {set cell}]]
  close $channel
  set own [lsort -unique [lmap cell $cells {expr {[dict exists $derates $cell] ? $cell : "cell"}}]]
  if {[llength $own] != 1} {
    error "$lib mixes cells of different derates: $cells"
  }
  foreach side {early late} {
    set copy $derated/[regsub {\.lib(\.gz)?$} [file tail $lib] {}]_$side.lib
    derated_liberty $lib $copy $side [dict get $derates $own $side]
    read_liberty -corner $corner [dict get {early -min late -max} $side] $copy
  }
}

read_db $build/9_final.odb

# The net derates go into early and late copies of the parasitics, as resistance scaled by
# the derate, which scales the RC wire delays alike. The copies are deleted once read.
set source [open $build/9_final.spef]
set header {}
while {[gets $source line] >= 0 && ![regexp {^\*R_UNIT ([0-9.eE+-]+) (\S+)} $line -> unit name]} {
  lappend header $line
}
if {![info exists unit]} {
  error "$build/9_final.spef has no R_UNIT"
}
set body [tell $source]
foreach side {early late} {
  set factor [expr {[dict exists $derates net $side] ? [dict get $derates net $side] : 1.0}]
  set copy $derated/9_final_$side.spef
  set target [open $copy w]
  puts $target [join $header \n]
  puts $target "*R_UNIT [format %.6g [expr {$unit * $factor}]] $name"
  seek $source $body
  fcopy $source $target
  close $target
  read_spef -corner $corner [dict get {early -min late -max} $side] $copy
  file delete $copy
}
close $source

# Model constraints
# The model is written without input drivers, since the driver's delay would otherwise
# sit in every arc and the top adds its own. The derates are in the libraries and parasitics above.
set model_sdc $build/views_${corner}_input.sdc
set copy [open $model_sdc w]
puts -nonewline $copy [regsub -all -line {^(set_driving_cell|set_timing_derate) .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc

# The clock ports take the slew that the driving cell gives them in the final timing at this
# corner. The model's arcs have no clock transition axis, and from an ideal edge the first tree
# buffer was about 10 ps faster at SS than on the layout.
set slews_file $build/reports/9_final_${corner}_clock_ports.txt
set source [open $slews_file]
set clock_ports 0
foreach line [split [read $source] \n] {
  if {$line eq ""} continue
  lassign $line port side edge slew
  if {![string is double -strict $slew]} {
    error "$slews_file: no slew in \"$line\""
  }
  set_input_transition -$side -$edge $slew [get_ports $port]
  incr clock_ports
}
close $source
if {$clock_ports != 4 * [llength [all_clocks]]} {
  error "$slews_file: $clock_ports slews for [llength [all_clocks]] clocks"
}

# The constraints of the model, for the record
file mkdir $build/reports
set record $build/reports/views_$corner.sdc
write_sdc -no_timestamp -digits 3 $record
set constraints [open $record]
set written [read $constraints]
close $constraints
foreach command {set_driving_cell set_timing_derate} {
  if {[regexp -line "^$command" $written]} {
    error "$model_sdc still has $command"
  }
}

# Early and late clock-to-output delays at the constraint's output load
worst_slack -max
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
        set key [list $name $clock $clock_edge $edge $side]
        if {[dict exists $arrivals $key]} {
          set delay [tcl::mathfunc::$side $delay [dict get $arrivals $key]]
        }
        dict set arrivals $key $delay
      }
      $paths finish
    }
  }
}

file mkdir $build/views
set late_model $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $late_model
set model [open $late_model]
set late_text [read $model]
close $model

# Clock-to-output tables
# write_timing_model writes the late clock-to-output delay only, and a Liberty timing group has
# one delay for both sides, so the early delays go into a second library that the top reads
# with read_liberty -min. The written tables also count the port's set_load twice, in the
# arrival and again on the load axis. Both libraries therefore take the delay measured above
# at the constraint's load, and keep the written tables' rise with load, scaled by the early
# to late cell derate on the early side.
set output_loads [regexp -all -inline -line {^set_load ([0-9.]+) \[all_outputs\]\s*$} $text]
if {[llength $output_loads] != 2 || [regexp -all -line {^\s*set_load\M} $text] != 1} {
  error "$sdc_file: one set_load on all outputs expected"
}
set load [lindex $output_loads 1]
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $late_text -> axis]} {
  error "$late_model has no load axis"
}
set axis [split $axis ,]

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc edge_tables {text side arrivals axis load scale} {
  set pieces {}
  set done 0
  foreach match [regexp -all -inline -indices {timing\(\) \{} $text] {
    set start [lindex $match 1]
    set end [string first "\n      \}" $text $start]
    set tables [string range $text $start $end]
    if {![regexp {timing_type : (\w+);} $tables -> type]} {
      error "a timing group without a type"
    }
    if {$type in {setup_rising hold_rising setup_falling hold_falling min_clock_tree_path max_clock_tree_path}} continue
    regexp {related_pin : "([^"]+)";} $tables -> clock
    regexp {pin\("([^"]+)"\)} [string range $text [string last "pin(\"" $text $start] $start] -> pin
    if {$type ni {rising_edge falling_edge}} {
      error "$pin has a $type arc, which has no early delay"
    }
    set clock_edge [dict get {rising_edge rise falling_edge fall} $type]
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {(cell_EDGE\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\);)}]
      if {![regexp $pattern $tables -> head values tail]} continue
      set key [list $pin $clock $clock_edge $edge $side]
      if {![dict exists $arrivals $key]} {
        error "$pin has a $type arc from $clock, but no $side $edge path"
      }
      set delay [dict get $arrivals $key]
      set values [split $values ,]
      set at_load [interpolate $axis $values $load]
      set values [lmap value $values {format %.5f [expr {$delay + ($value - $at_load) * $scale}]}]
      regsub $pattern $tables "\\1[join $values ,]\\3" tables
    }
    lappend pieces [string range $text $done [expr {$start - 1}]] $tables
    set done [expr {$end + 1}]
  }
  lappend pieces [string range $text $done end]
  join $pieces {}
}

set scale [expr {[dict get $derates cell early] / [dict get $derates cell late]}]
set min_model $build/views/${design}_${corner}_min.lib
set min_text [edge_tables $late_text min $arrivals $axis $load $scale]
regsub {^library \([^)]*\)} $min_text "library (${design}_${corner}_min)" min_text
set late_text [edge_tables $late_text max $arrivals $axis $load 1.0]
foreach {file content} [list $late_model $late_text $min_model $min_text] {
  set model [open $file w]
  puts -nonewline $model $content
  close $model
}

# Every port a pin of both models, with setup and clock-to-output arcs
foreach {file text} [list $late_model $late_text $min_model $min_text] {
  set pins [regexp -all {pin\("[^"]+"\)} $text]
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $ports} {
    error "$file has $pins pins for $ports ports"
  }
  foreach arc {setup_rising hold_rising rising_edge} {
    if {![regexp "timing_type : $arc;" $text]} {
      error "$file has no $arc arc"
    }
  }
}
