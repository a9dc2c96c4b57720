# Technology, cells and macros for every OpenROAD stage, slow corner only
source flow/settings.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
