yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build $::env(BUILD)
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl

# kit views as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach view [glob $sram_views/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  read_liberty -lib $view
}

# elaboration
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# an instance of a black box carries every parameter that the elaborator saw in the module, local parameters and
# generate indices included, and the timing tools cannot read them from the netlist, so they are taken off
foreach module $blackboxes {
  tee -q -o $build/blackbox_$module.txt dump t:$module
  set file [open $build/blackbox_$module.txt]
  set names [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {set name}]]
  close $file
  foreach name $names {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
memory_map
opt -purge

# registers keep their names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# mapping
set excluded {}
foreach pattern [concat $dont_use $synthesis_dont_use] {
  lappend excluded -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$excluded
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$excluded -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $build/1_synth_check.rpt check -assert -mapped
tee -o $build/1_synth_stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
