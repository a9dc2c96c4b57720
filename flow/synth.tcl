# Synthesis with Yosys: flat except mctf_regfile, SS corner, LVT then SLVT
yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set file_list $::env(RTL_FILES)
file mkdir $build/lib

# Liberty for abc, uncompressed
set abc_libs {}
foreach lib $slow_libs {
  set plain $build/lib/[file rootname [file tail $lib]].lib
  if {[file extension $lib] eq ".gz"} {
    set plain $build/lib/[file rootname [file tail $lib]]
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend abc_libs $plain
}
set seq_lib [lindex $abc_libs 0]

foreach lib [concat $abc_libs $macro_libs] {
  read_liberty -lib $lib
}

# Elaboration
read_slang -f $file_list --top $design --keep-hierarchy \
  -D SYNTHESIS --ignore-assertions
hierarchy -check -top $design

# The register file stays a module, so its cells carry the u_regfile prefix
set regfile_module [string trim [tee -q -s result.string select -list-mod mctf_regfile*]]
setattr -mod -set keep_hierarchy 1 $regfile_module

synth -top $design -flatten -noabc
opt -purge
yosys rename -wire

# Flops, then logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $abc_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $min_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/abc.script -D $clock_period_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

yosys rename $regfile_module mctf_regfile
chtype -map $regfile_module mctf_regfile $design

tee -o $build/synth_check.rpt check
tee -o $build/synth_stat.rpt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Copy named after nearby signals, read only by the per-unit cell count
autoname
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth_named.v
