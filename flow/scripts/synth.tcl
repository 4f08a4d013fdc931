# =============================================================================
# synth.tcl : Yosys synthesis of one level
# =============================================================================

yosys -import

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
file mkdir $reports
source flow/$design.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use  {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
read_liberty -lib $slow_lib
foreach lib $synth_macro_libs {
  read_liberty -lib $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
# A module named in synth_kept_modules is mapped on its own, each instance
# apart, to the delay target synth_kept_delay_ps, and flattened after
# mapping: its logic then shares no gate with its neighbours' and can be
# placed beside the register it feeds.
if {![info exists synth_kept_modules]} {
  set synth_kept_modules {}
}
if {[llength $synth_kept_modules]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args -I $::env(RTL_DIR) {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -check -top $design
foreach module $synth_kept_modules {
  select -assert-min 1 "${module}\$*"
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
synth -top $design -flatten -run :fine
synth -top $design -run fine:
chformal -remove

# Name each flop after the register it holds, so that netlists before and
# after layout can be matched by name.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*SR*} {t:$_DLATCH*}
opt -purge

# A latch stops the synthesis (select's list is not returned to Tcl, so the
# selection itself is asserted).
select -assert-none {t:$_DLATCH*}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_abc_driver"
puts $file "set_load $synth_abc_load"
close $file

# The kept modules first, each mapped for delay against its own target
# ({D} stands for the -D option in the script).
foreach module $synth_kept_modules {
  abc -D $synth_kept_delay_ps -constr $constraints -liberty $slow_lib {*}$dont_use \
    -script "+strash;dch;map {D};topo;stime -c;buffer -c;upsize {D} -c;dnsize {D} -c" \
    "${module}\$*"
}

# The delay-oriented script: the default one leaves logic about a nanosecond
# slower on this kit at the same clock. This script has no {D}, so -D does
# not reach the mapper here.
abc -D $synth_period_ps -constr $constraints -liberty $slow_lib {*}$dont_use \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

if {[llength $synth_kept_modules]} {
  setattr -mod -unset keep_hierarchy
  flatten
  hierarchy -top $design
}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $synth_macro_libs {list -liberty $lib}]]
tee -o $reports/synth_buffers.txt stat -liberty $slow_lib t:sg13g2_buf_*

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
