# Clock latency, port register latency and leakage of the final layout for the integration guide
source flow/settings.tcl

set step [expr {[info exists ::env(FIGURES_STEP)] ? $::env(FIGURES_STEP) : "figures"}]
foreach variable {LAYOUT_DB SPEF VIEWS REPORT} {
  if {![info exists ::env($variable)]} {
    error "integration_figures: set $variable"
  }
}
foreach variable {LAYOUT_DB SPEF VIEWS} {
  if {![file exists $::env($variable)]} {
    error "integration_figures: $variable $::env($variable) does not exist"
  }
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set work [file rootname $::env(REPORT)]_sessions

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

# Clocks of the functional constraints, as name and source port
proc sdc_clocks {} {
  global sdc_file
  set source [open $sdc_file]
  set text [read $source]
  close $source
  set clocks [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports (\w+)\]\s*$} $text]
  if {![llength $clocks]} {
    error "$sdc_file has no create_clock on a port"
  }
  lmap {line name port} $clocks {list $name $port}
}

# Ports of each register group in the integration guide
set port_groups {
  {s_axis inputs}  input  s_axis_*
  s_axis_tready    output s_axis_tready
  {m_axis outputs} output m_axis_*
  m_axis_tready    input  m_axis_tready
  {mv outputs}     output mv_*
  mv_ready         input  mv_ready
  {APB inputs}     input  apb_*
  {APB outputs}    output apb_*
  scan_in          input  scan_in*
  scan_out         output scan_out*
}

if {$step eq "model"} {
  # Liberty insertion delay of the model alone, with a clock on each clock pin and no driver
  set corner $::env(CORNER)
  set late $::env(VIEWS)/${design}_$corner.lib
  set early $::env(VIEWS)/${design}_${corner}_min.lib
  read_liberty -max $late
  read_liberty -min $early

  set clocks [sdc_clocks]
  set wrapper [open $work/model_$corner.v w]
  set ports [lmap clock $clocks {lindex $clock 1}]
  puts $wrapper "module ${design}_alone ([join $ports {, }]);"
  puts $wrapper "  input [join $ports {, }];"
  puts $wrapper "  $design u_$design ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/model_$corner.v
  link_design ${design}_alone

  foreach clock $clocks {
    lassign $clock name port
    # The period has no part in the insertion delay
    create_clock -name $name -period 1000 [get_ports $port]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $name -digits 3
    set text [sta::redirect_string_end]
    # The first section is rise to rise
    if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) internal clock latency} $text -> low high]} {
      error "$late: no clock tree path on $port"
    }
    puts [list liberty $name $corner $low $high]
  }
  exit 0
}

if {$step eq "layout"} {
  # Final layout with its parasitics and the functional constraints, one corner
  set corner $::env(CORNER)
  set_thread_count $threads
  suppress_message STA 1212
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(LAYOUT_DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Arrival at each register clock pin, midway between early and late, rising edge
  set arrival {}
  set clock_of {}
  set kind_of {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set instance [get_full_name $cell]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "[get_full_name $pin] has no clock arrival"
      }
      dict set arrival $instance [expr {($early + $late) / 2.0}]
      dict set clock_of $instance $name
      dict set kind_of $instance [expr {[get_property $cell ref_name] in $macro_masters ? "srams" : "registers"}]
    }
  }

  proc spread {times} {
    if {![llength $times]} {
      return none
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
  }

  set sram_pins 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach kind {registers srams} {
      set times {}
      dict for {instance time} $arrival {
        if {[dict get $clock_of $instance] eq $name && [dict get $kind_of $instance] eq $kind} {
          lappend times $time
        }
      }
      if {$kind eq "registers" && ![llength $times]} {
        error "clock $name reaches no register"
      }
      if {$kind eq "srams"} {
        incr sram_pins [llength $times]
      }
      puts [list latency $name $corner $kind {*}[spread $times]]
    }
  }
  set srams [llength [get_cells -filter "ref_name =~ fakeram_*"]]
  if {$sram_pins != $srams} {
    error "$sram_pins of the $srams SRAM clock pins have an arrival"
  }

  # Flip-flops behind each input group and in front of each output group
  foreach {group direction pattern} $port_groups {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      error "no $direction port matches $pattern"
    }
    if {$direction eq "input"} {
      set cells [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $ports -startpoints_only -only_cells]
    }
    set times {}
    foreach cell $cells {
      set instance [get_full_name $cell]
      if {[dict exists $arrival $instance] && [dict get $kind_of $instance] eq "registers"} {
        dict lappend times [dict get $clock_of $instance] [dict get $arrival $instance]
      }
    }
    if {![dict size $times]} {
      error "no register at the $group ($direction $pattern)"
    }
    dict for {clock clock_times} $times {
      puts [list group $group $clock $corner {*}[spread $clock_times]]
    }
  }
  exit 0
}

if {$step eq "leakage"} {
  # Leakage of every instance at the tool's default signal probabilities. Parasitics do not
  # change leakage, so the SPEF is not read.
  set corner $::env(CORNER)
  set_thread_count $threads
  suppress_message STA 1212
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(LAYOUT_DB)
  set ::clock_tree_built 1
  read_sdc $sdc_file

  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  foreach row {Macro Total} {
    if {![regexp -line "^$row\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> watts($row)] || ![string is double -strict $watts($row)]} {
      error "report_power has no $row row"
    }
  }
  if {$watts(Total) <= 0 || $watts(Macro) <= 0} {
    error "leakage at $corner: total $watts(Total) W, SRAMs $watts(Macro) W"
  }
  puts [list leakage $corner [expr {$watts(Total) * 1e3}] [expr {$watts(Macro) * 1e3}]]
  exit 0
}

# Sessions, one at a time
foreach corner {ss ff} {
  foreach file [list $::env(VIEWS)/${design}_$corner.lib $::env(VIEWS)/${design}_${corner}_min.lib] {
    if {![file exists $file]} {
      error "integration_figures: $file does not exist"
    }
  }
}
file mkdir $work
set script [file normalize [info script]]
set lines {}
foreach {step corner binary} {
  model   ss {sta -no_init -no_splash -exit}
  model   ff {sta -no_init -no_splash -exit}
  layout  ss {openroad -no_init -exit}
  layout  ff {openroad -no_init -exit}
  leakage ss {openroad -no_init -exit}
  leakage tt {openroad -no_init -exit}
} {
  set ::env(FIGURES_STEP) $step
  set ::env(CORNER) $corner
  set log $work/${step}_$corner.log
  set started [clock seconds]
  if {[catch {exec {*}$binary $script >& $log} message]} {
    error "integration_figures: $step session at $corner failed, see $log"
  }
  puts "$step $corner: [expr {[clock seconds] - $started}] s"
  set source [open $log]
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] in {liberty latency group leakage}} {
      lappend lines $line
    }
  }
  close $source
}

# Tables
proc figure {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}
set out {}
lappend out "Figures of [file tail $::env(LAYOUT_DB)] and [file tail $::env(VIEWS)]/, clock arrival in ps at the\
  rising edge, midway between early and late"
lappend out "" [format "%-6s %-6s %17s %7s %23s %6s %17s" clock corner "Liberty min/max" registers "min / mean / max" srams "min / max"]
set liberty {}
set latency {}
set groups {}
set leakage {}
foreach line $lines {
  switch [lindex $line 0] {
    liberty {dict set liberty [lrange $line 1 2] [lrange $line 3 4]}
    latency {dict set latency [lrange $line 1 3] [lrange $line 4 end]}
    group {dict set groups [lrange $line 1 2] [lindex $line 3] [lrange $line 4 end]}
    leakage {dict set leakage [lindex $line 1] [lrange $line 2 3]}
  }
}
foreach key [dict keys $latency] {
  lassign $key clock corner kind
  if {$kind ne "registers"} continue
  if {![dict exists $liberty [list $clock $corner]]} {
    error "integration_figures: no Liberty insertion delay of $clock at $corner"
  }
  lassign [dict get $liberty [list $clock $corner]] low high
  lassign [dict get $latency $key] count first mean last
  set srams [dict get $latency [list $clock $corner srams]]
  if {$srams eq "none"} {
    set sram_text [format "%6d %17s" 0 -]
  } else {
    lassign $srams sram_count sram_first - sram_last
    set sram_text [format "%6d %17s" $sram_count "[figure $sram_first] / [figure $sram_last]"]
  }
  lappend out [format "%-6s %-6s %17s %7d %23s %s" $clock $corner "[figure $low] / [figure $high]" $count \
    "[figure $first] / [figure $mean] / [figure $last]" $sram_text]
}

lappend out "" [format "%-16s %-6s %9s %23s %23s" "registers at" clock registers "SS min / mean / max" "FF min / mean / max"]
foreach {group direction pattern} $port_groups {
  set rows {}
  foreach key [lsort -index 1 [dict keys $groups]] {
    if {[lindex $key 0] eq $group} {
      lappend rows $key
    }
  }
  if {![llength $rows]} {
    error "integration_figures: no figures for the $group"
  }
  foreach key $rows {
    foreach corner {ss ff} {
      if {![dict exists $groups $key $corner]} {
        error "integration_figures: no $corner figures for the $key"
      }
    }
    lassign [dict get $groups $key ss] count
    set row [format "%-16s %-6s %9d" $group [lindex $key 1] $count]
    foreach corner {ss ff} {
      lassign [dict get $groups $key $corner] count_corner first mean last
      if {$count_corner != $count} {
        error "integration_figures: the $key has $count registers at SS and $count_corner at FF"
      }
      append row [format " %23s" "[figure $first] / [figure $mean] / [figure $last]"]
    }
    lappend out $row
  }
}

lappend out "" [format "%-8s %11s %11s %11s %8s" leakage "total mW" "cells mW" "SRAMs mW" "SRAMs"]
foreach corner {ss tt} {
  lassign [dict get $leakage $corner] total srams
  lappend out [format "%-8s %11.3f %11.3f %11.3f %7.1f%%" $corner $total [expr {$total - $srams}] $srams \
    [expr {100.0 * $srams / $total}]]
}

set text [join $out \n]
puts $text
set report [open $::env(REPORT) w]
puts $report $text
close $report
