yosys -import

set digits $::env(MUL_DIGITS)
set lib_dir $::env(DP_LIB_DIR)
set out_dir $::env(DP_OUT_DIR)
set vt $::env(DP_VT)

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set libs {}
foreach tag $vt {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${tag}_SS_*.lib]] {
    lappend libs $lib
  }
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
foreach lib $libs {
  read_liberty -lib $lib
}

set sources [list rtl/dfu_pkg.sv rtl/dfu_clock_gate.sv]
foreach pattern {dfu_dpd_* dfu_bcd_* dfu_dp_* dfu_mul* dfu_datapath} {
  foreach file [lsort [glob rtl/$pattern.sv]] {
    lappend sources $file
  }
}
read_slang --top dfu_datapath -G MUL_DIGITS=$digits {*}$sources

hierarchy -check -top dfu_datapath
synth -top dfu_datapath -flatten
opt

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constr_file $out_dir/abc.constr
set handle [open $constr_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1250 -constr $constr_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean
autoname

tee -o $out_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr $out_dir/netlist.v
