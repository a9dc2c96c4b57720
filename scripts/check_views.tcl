# Hand-off LEF and Liberty views of mctf against the final layout
source flow/settings.tcl

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "check"}]
if {![info exists ::env(WORK)]} {
  error "check_views: set WORK to a scratch folder"
}
set work $::env(WORK)

# Worst slack of the port's paths on each side, with the clock of its budget
proc port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
        set clock_property startpoint_clock
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
        set clock_property endpoint_clock
      }
      set worst ""
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set clock [get_name [get_property $end $clock_property]]
        }
      }
      if {$worst ne ""} {
        puts $out [list slack $name $direction $side $clock $worst]
      }
    }
  }
  close $out
}

# Clock arrival at the reference register of each clock's port budgets, early and late
proc reference_arrivals {base} {
  write_sdc -no_timestamp $base.sdc
  set constraints [open $base.sdc]
  set text [read $constraints]
  close $constraints
  set references {}
  set ports {}
  foreach {match clock pin port} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
    dict set ports $port 1
  }
  worst_slack -max
  set out [open ${base}_reference.txt w]
  puts $out [list ports {*}[dict keys $ports]]
  dict for {clock pin} $references {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set arrival {}
    foreach side {min max} {
      set times {}
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
      dict set arrival $side [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
    }
    puts $out [list reference $clock $pin [dict get $arrival min] [dict get $arrival max]]
  }
  close $out
}

proc corner_libs {corner} {
  global vt_flavors lib_dir macro_libs
  set libs {}
  foreach vt $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
    }
  }
  concat $libs $macro_libs
}

if {$step eq "flat"} {
  # Final layout with its parasitics, one corner, loaded as the final timing stage does
  set corner $::env(CORNER)
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(LAYOUT_DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file

  reference_arrivals $work/flat_$corner
  port_slacks $work/flat_$corner.txt
  exit 0
}

if {$step eq "model"} {
  # The Liberty model as a cell placed alone, under the functional constraints
  set corner $::env(CORNER)
  suppress_msg 1212
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  # Late and early models, as the top reads them
  read_liberty -max $::env(LIBERTY)
  read_liberty -min $::env(LIBERTY_MIN)

  set cells [get_lib_cells */$design]
  if {[llength $cells] != 2} {
    error "$::env(LIBERTY) and $::env(LIBERTY_MIN) do not have one cell $design each"
  }
  set cell [lindex $cells 0]
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] {}] : ""}]
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [open $work/model_$corner.v w]
  puts $wrapper "module ${design}_alone ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design u_$design ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/model_$corner.v
  link_design ${design}_alone

  set ::clock_tree_built 1
  read_sdc $sdc_file
  # The model's arcs were written under the same derates, so its own arcs are not derated twice
  set_timing_derate -early 1.0 -cell_delay $cells
  set_timing_derate -late 1.0 -cell_delay $cells

  reference_arrivals $work/model_$corner
  port_slacks $work/model_$corner.txt
  exit 0
}

# Checks
set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

foreach variable {LAYOUT_DB SPEF VIEWS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "check_views: set $variable to an existing file or folder"
  }
}
set views $::env(VIEWS)
set corners {ss ff}
set lef $views/$design.lef
foreach file [concat $lef [lmap corner $corners {file join $views ${design}_$corner.lib}] \
  [lmap corner $corners {file join $views ${design}_${corner}_min.lib}]] {
  if {![file exists $file]} {
    error "check_views: $file is missing"
  }
}
file mkdir $work
# The views are written without input drivers, so the clock port's slew into the first tree
# buffer is missing from every model arc. That alone puts the pclk arcs 8 to 10 ps from the
# layout at SS, close to the 10 ps tolerance.
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 10.0}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Timing sessions, one a corner and a view
set script [file normalize [info script]]
set running 0
set exits {}
proc drain {name channel log} {
  global running exits
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    dict set exits $name [expr {[catch {close $channel} message] ? $message : ""}]
    close $log
    incr running -1
  }
}
proc start_session {name binary step settings} {
  global script work running
  foreach {variable value} [concat [list VIEWS_STEP $step WORK [file normalize $work]] $settings] {
    set ::env($variable) $value
  }
  set channel [open "|$binary $script 2>@1" r]
  set log [open $work/$name.log w]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list drain $name $channel $log]
  incr running
}
proc wait_sessions {} {
  global running
  while {$running > 0} {
    vwait running
  }
}

# The models take seconds and run beside the LEF check, the layout sessions after them
set started [clock seconds]
foreach corner $corners {
  start_session model_$corner {sta -no_init -no_splash -exit} model \
    [list CORNER $corner LIBERTY [file normalize $views/${design}_$corner.lib] \
      LIBERTY_MIN [file normalize $views/${design}_${corner}_min.lib]]
}

# LEF abstract against the die and pins of the layout
set layout [odb::dbDatabase_create]
odb::read_db $layout $::env(LAYOUT_DB)
set block [[$layout getChip] getBlock]
set layout_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $layout_dbu}]
set die_height [expr {double([$die dy]) / $layout_dbu}]

read_lef $tech_lef
read_lef $lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "check_views: $lef has no macro $design"
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $lef_dbu}]
set height [expr {double([$master getHeight]) / $lef_dbu}]
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "LEF size %.3f x %.3f um, die of the layout %.3f x %.3f um" $width $height $die_width $die_height]

# The keep-out is open in the abstract on M1 to M7 and the cuts between them, and the rest of the die obstructed
# on those metal layers as on the others
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "check_views: [llength $blockages] placement blockages in the layout, the keep-out alone expected"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_box [lmap {value origin} [list [$keepout xMin] [$die xMin] [$keepout yMin] [$die yMin] \
  [$keepout xMax] [$die xMin] [$keepout yMax] [$die yMin]] {expr {double($value - $origin) / $layout_dbu}}]
set tech [[ord::get_db] getTech]
set open_layers $keepout_layers
foreach name $keepout_layers {
  set cut [[$tech findLayer $name] getUpperLayer]
  if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL" && [[$cut getUpperLayer] getName] in $keepout_layers} {
    lappend open_layers [$cut getName]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $lef_dbu}}]
}
# The tool obstructs each layer over the extent of its shapes, so every metal layer is held to the extent of all
set extent {}
foreach name $keepout_layers {
  if {![dict exists $obstructions $name]} continue
  foreach rect [dict get $obstructions $name] {
    if {$extent eq ""} {
      set extent $rect
    }
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
      [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
  }
}
if {$extent eq ""} {
  error "check_views: $lef has no obstruction on [join $keepout_layers {, }]"
}
lassign $extent extent_x0 extent_y0 extent_x1 extent_y1
set blocked {}
set uncovered {}
foreach name $open_layers {
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set xs [list $extent_x0 $extent_x1 {*}[lmap index {0 2} {lindex $keepout_box $index}]]
  set ys [list $extent_y0 $extent_y1 {*}[lmap index {1 3} {lindex $keepout_box $index}]]
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -real -unique [lmap x $xs {expr {min(max($x, $extent_x0), $extent_x1)}}]]
  set ys [lsort -real -unique [lmap y $ys {expr {min(max($y, $extent_y0), $extent_y1)}}]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      lassign $keepout_box kx0 ky0 kx1 ky1
      set inside [expr {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1}]
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered 1
          break
        }
      }
      if {$inside && $covered} {
        dict set blocked $name 1
      } elseif {!$inside && !$covered && $name in $keepout_layers} {
        dict set uncovered $name 1
      }
    }
  }
}
verdict [expr {![dict size $blocked]}] [format "LEF keep-out %.3f %.3f %.3f %.3f open on %s%s" {*}$keepout_box \
  [join $open_layers {, }] [expr {[dict size $blocked] ? ", obstructed on [join [dict keys $blocked] {, }]" : ""}]]
verdict [expr {![dict size $uncovered]}] [format "LEF obstructs %.3f %.3f %.3f %.3f outside the keep-out on %s%s" \
  {*}$extent [join $keepout_layers {, }] [expr {[dict size $uncovered] ? ", open on [join [dict keys $uncovered] {, }]" : ""}]]

set layout_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $layout_dbu}]}]]
    }
  }
  dict set layout_pins [$bterm getName] $boxes
}

set supply_layers {}
set misplaced {}
set unmatched {}
set moved {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $lef_dbu}]}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict set supply_layers $name [lindex $box 0] 1
    }
    continue
  }
  lappend lef_pins $name
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
    continue
  }
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set placed [expr {[llength $boxes] > 0}]
  foreach box $boxes {
    lassign $box box_layer x0 y0 x1 y1
    set on_edge [switch $side {
      west {expr {abs($x0) < 0.001}}
      east {expr {abs($x1 - $width) < 0.001}}
      south {expr {abs($y0) < 0.001}}
      north {expr {abs($y1 - $height) < 0.001}}
    }]
    if {$box_layer ne $layer || !$on_edge} {
      set placed 0
    }
  }
  if {!$placed} {
    lappend misplaced "$name ($side, $layer)"
  }
  if {[dict exists $layout_pins $name] && [lsort [dict get $layout_pins $name]] ne [lsort $boxes]} {
    lappend moved $name
  }
}
set missing {}
foreach name [dict keys $layout_pins] {
  if {$name ni $lef_pins} {
    lappend missing $name
  }
}
set extra {}
foreach name $lef_pins {
  if {![dict exists $layout_pins $name]} {
    lappend extra $name
  }
}
verdict [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $lef_pins] LEF signal pins for [dict size $layout_pins] layout ports[expr {[llength $missing] ? ", missing [join [lrange $missing 0 4] {, }]" : ""}][expr {[llength $extra] ? ", extra [join [lrange $extra 0 4] {, }]" : ""}]"
verdict [expr {![llength $unmatched]}] "every LEF pin has an edge in the pin settings[expr {[llength $unmatched] ? ", not [join [lrange $unmatched 0 4] {, }]" : ""}]"
verdict [expr {![llength $misplaced]}] \
  "LEF pins on their edge and layer[expr {[llength $misplaced] ? ", misplaced [llength $misplaced]: [join [lrange $misplaced 0 4] {, }]" : ""}]"
verdict [expr {![llength $moved]}] \
  "LEF pin shapes equal the layout's[expr {[llength $moved] ? ", differing [llength $moved]: [join [lrange $moved 0 4] {, }]" : ""}]"
foreach supply {VDD VSS} {
  verdict [expr {[dict exists $supply_layers $supply] && [dict keys [dict get $supply_layers $supply]] eq "M7"}] \
    "$supply pins on M7 only, found [expr {[dict exists $supply_layers $supply] ? [dict keys [dict get $supply_layers $supply]] : "none"}]"
}

wait_sessions
foreach corner $corners {
  start_session flat_$corner {openroad -no_init -exit} flat \
    [list CORNER $corner THREADS [expr {max(1, $threads / 2)}] LAYOUT_DB $::env(LAYOUT_DB) SPEF $::env(SPEF)]
}
wait_sessions
set elapsed [expr {[clock seconds] - $started}]
set broken 0
dict for {name message} $exits {
  verdict [expr {$message eq ""}] "session $name ended cleanly[expr {$message eq "" ? "" : ", see $work/$name.log"}]"
  if {$message ne ""} {
    incr broken
  }
}
if {$broken} {
  error "check_views: $broken timing session(s) failed"
}

proc read_results {file} {
  set results {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] eq "slack"} {
      lassign $line - port direction side clock slack
      dict set results [list $port $side] [list $direction $clock $slack]
    }
  }
  close $source
  return $results
}

# The budgets count from the clock at a reference register, which on the layout sits near the
# mean of the tree and in the model session is the model's own clock pin. The model's slack is
# moved by the difference, early or late as the check uses it.
proc reference_offset {flat model direction side clock} {
  lassign [dict get $flat $clock] - flat_early flat_late
  lassign [dict get $model $clock] - model_early model_late
  set early [expr {$flat_early - $model_early}]
  set late [expr {$flat_late - $model_late}]
  dict get [dict create input,max [expr {-$late}] input,min $early output,max $late output,min [expr {-$early}]] $direction,$side
}

proc read_references {file} {
  set references {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    switch [lindex $line 0] {
      reference {dict set references [lindex $line 1] [lrange $line 2 4]}
      ports {dict set references ports [lrange $line 1 end]}
    }
  }
  close $source
  return $references
}

# The reset inputs are bounded by set_max_delay -ignore_clock_latency, but the model folds the
# synchronizer's clock latency into its setup arc, so their slack is listed and not compared.
set unmodelled {rst_n presetn}

set report [open $work/check_views.rpt w]
puts $report "Port slack of the Liberty models against flat timing of the layout, tolerance $tolerance ps"
foreach corner $corners {
  set flat [read_results $work/flat_$corner.txt]
  set model [read_results $work/model_$corner.txt]
  set flat_references [read_references $work/flat_${corner}_reference.txt]
  set model_references [read_references $work/model_${corner}_reference.txt]
  puts $report ""
  foreach {view references} [list layout $flat_references model $model_references] {
    dict for {clock reference} [dict remove $references ports] {
      puts $report [format "%s %s reference of %s: %s, early %.2f ps, late %.2f ps" $corner $view $clock {*}$reference]
    }
  }

  # Both views, port by port
  set one_sided {}
  set groups {}
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key port side
    if {![dict exists $flat $key] || ![dict exists $model $key]} {
      lappend one_sided "$port $side"
      continue
    }
    lassign [dict get $flat $key] direction clock flat_slack
    lassign [dict get $model $key] - model_clock model_slack
    if {$model_clock ne $clock} {
      lappend one_sided "$port $side ($clock, $model_clock)"
      continue
    }
    if {$port in [dict get $flat_references ports]} {
      if {$port ni [dict get $model_references ports]} {
        lappend one_sided "$port $side (no reference in the model session)"
        continue
      }
      set model_slack [expr {$model_slack + [reference_offset $flat_references $model_references $direction $side $clock]}]
    }
    regsub {\[[0-9]+\]$} $port {} group
    if {$group in {scan_in scan_out}} {
      set group "$group $clock"
    }
    dict lappend groups [list $group $direction $side] [list $port $model_slack $flat_slack]
  }
  set compared 0
  dict for {key entries} $groups {
    incr compared [llength $entries]
  }
  verdict [expr {$compared > 0 && ![llength $one_sided]}] \
    "$corner $compared port paths timed in both views[expr {[llength $one_sided] ? ", in one only: [join [lrange $one_sided 0 4] {, }]" : ""}]"

  # Worst slack and largest difference of each group
  puts $report "\n$corner, slack in ps"
  puts $report [format "%-18s %-6s %-5s %5s %9s %9s %8s  %s" group dir check ports model flat diff "largest at"]
  set totals {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction side
    set check [dict get {max setup min hold} $side]
    set model_worst Inf
    set flat_worst Inf
    set largest 0.0
    set largest_port ""
    foreach entry [dict get $groups $key] {
      lassign $entry port model_slack flat_slack
      set model_worst [expr {min($model_worst, $model_slack)}]
      set flat_worst [expr {min($flat_worst, $flat_slack)}]
      if {abs($model_slack - $flat_slack) >= abs($largest)} {
        set largest [expr {$model_slack - $flat_slack}]
        set largest_port $port
      }
    }
    set line [format "%-18s %-6s %-5s %5d %9.2f %9.2f %8.2f  %s" $group $direction $check \
      [llength [dict get $groups $key]] $model_worst $flat_worst $largest $largest_port]
    if {$group in $unmodelled} {
      puts $report "$line (not compared)"
      continue
    }
    puts $report $line
    verdict [expr {abs($largest) <= $tolerance}] [format "%s %s %s: model %.2f ps, flat %.2f ps, largest difference %.2f ps at %s" \
      $corner $group $check $model_worst $flat_worst $largest $largest_port]
    set total [list $direction $check]
    if {![dict exists $totals $total]} {
      dict set totals $total [list Inf Inf 0.0]
    }
    lassign [dict get $totals $total] model_total flat_total largest_total
    dict set totals $total [list [expr {min($model_total, $model_worst)}] [expr {min($flat_total, $flat_worst)}] \
      [expr {abs($largest) > abs($largest_total) ? $largest : $largest_total}]]
  }
  puts $report ""
  foreach total [lsort [dict keys $totals]] {
    lassign [dict get $totals $total] model_total flat_total largest_total
    set summary [format "%s %s %s worst slack: model %.2f ps, flat %.2f ps, largest difference %.2f ps" \
      $corner {*}$total $model_total $flat_total $largest_total]
    puts $report $summary
    puts $summary
  }
}
close $report
puts "check_views: timing sessions took $elapsed s, report in $work/check_views.rpt"

if {$failures} {
  error "check_views: $failures check(s) failed"
}
puts "check_views: all checks passed"
