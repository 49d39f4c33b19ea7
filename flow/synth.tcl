yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)
set period $::env(CLOCK_PERIOD_PS)
set vt_list $::env(SYNTH_VT)
set vt_suffix [dict create LVT L RVT R SLVT SL]

# LIBRARIES
# Every flavour is read as cells, so wrappers can instantiate any kit cell.
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

set map_libs {}
foreach vt $vt_list {
  lappend map_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib]]
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}

# Flops come from the first flavour named. DFFHQx4 has no scan twin, so every
# flop must map to DFFHQN, which the scan step swaps to SDFH.
set flop_vt [dict get $vt_suffix [lindex $vt_list 0]]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_*.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
foreach {name value} $::env(TOP_PARAMS) {
  chparam -set $name $value $design
}
hierarchy -check -top $design
foreach module $::env(BLACKBOXES) {
  blackbox $module
}
hierarchy -check -top $design

# COARSE
# Units keep their hierarchy through mapping, so cells are counted per unit.
synth -top $design -run :fine
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $design
foreach module $::env(BLACKBOXES) {
  setattr -mod -unset keep_hierarchy $module
}

# FINE
# The stock full-adder map is left out: at 900 MHz the Kogge-Stone carry map
# and ABC's delay mapping give faster arithmetic.
set fine_args [list -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_MODE) eq "noabc"} {
  lappend fine_args -noabc
}
synth {*}$fine_args -run fine:check
opt -purge

# Registers take the names of the signals they drive.
yosys rename -wire

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
# Yosys's own delay script upsizes across every flavour and ran for most of an
# hour on one tile, so ABC maps by delay with a shorter script of our own.
abc -D $period -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

# SYNCHRONIZERS
# The first stage of each synchronizer is listed so that no scan chain ends on
# it. The list is taken before flattening, with each instance path prefixed.
set sync_first {}
foreach {module port} {rtu_sync_bit d rtu_sync_reset rst_n_in} {
  if {[tee -q -s result.string select -list-mod =$module] eq ""} continue
  foreach entry [tee -q -s result.string select -list =$module/w:$port %co1:+\[D\] =$module/c:* %i] {
    lappend sync_first $module [lindex [split $entry /] 1]
  }
}

# REPORTS
tee -q -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty_args -top $design

# NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
set channel [open $out_dir/sync_first.txt w]
set names {}
foreach {module cell} $sync_first {
  foreach entry [tee -q -s result.string select -list =$design/c:*.$cell] {
    lappend names [lindex [split $entry /] 1]
  }
}
puts $channel [join [lsort -unique $names] \n]
close $channel
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
