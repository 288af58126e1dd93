yosys -import

proc read_design {top} {
  foreach lib $::env(CONTROL_LIBS) {
    read_liberty -lib $lib
  }
  read_slang --top $top --blackboxed-module fakeregfile_128x64 --blackboxed-module dfu_datapath {*}$::env(CONTROL_RTL)
}

set lib_args {}
foreach lib $::env(CONTROL_LIBS) {
  lappend lib_args -liberty $lib
}

foreach top {dfu_issue dfu_fpr dfu_checker dfu_completion dfu_load_stage dfu_reset_sync dfu} {
  design -reset
  read_design $top
  synth -flatten -top $top
  dfflibmap -dont_use *x4* -dont_use *x3* {*}$lib_args
  abc -D 1250 {*}$lib_args
  opt_clean -purge
  tee -q -o $::env(CONTROL_BUILD)/stat_$top.txt stat {*}$lib_args
  write_json $::env(CONTROL_BUILD)/netlist_$top.json
}
