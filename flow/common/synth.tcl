# Synthesis

yosys -import
source flow/common/settings.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports $out_dir/synth

# Read the kit and the memories as blackboxes
foreach corner_lib $cell_libs(slow) {
  read_liberty -lib -overwrite -setattr liberty_cell $corner_lib
}
foreach memory_lib $memory_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $memory_lib
}

# Collect the sources in list order, relative to the root or to the list
# A hardened partition's own list follows, for the sources that the level's list leaves out.
set sources {}
set lists [list $::env(FILE_LIST)]
if {[info exists ::env(BLACKBOX_LIST)]} {
  lappend lists $::env(BLACKBOX_LIST)
}
foreach list_file $lists {
  foreach line [split [read [open $list_file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file pathtype $line] eq "relative" && ![file exists $line]} {
      set line [file join [file dirname $list_file] $line]
    }
    if {$line ni $sources} {
      lappend sources $line
    }
  }
}

# Elaborate; a hardened partition stays a blackbox at the level above
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach blackbox [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  lappend slang_args --blackboxed-module $blackbox
}
if {[info exists ::env(PACKAGE_OVERRIDE)] && $::env(PACKAGE_OVERRIDE) ne ""} {
  set sources [lreplace $sources 0 0 $::env(PACKAGE_OVERRIDE)]
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# Keep every register and its RTL name through generic synthesis
# Otherwise opt_merge folds a register into an equal twin (u_tracker.pending_data into u_data.data3),
# opt_mem_widen joins the words of small arrays and fsm recodes state registers, and sign-off's rtl
# check then finds no partner for them. The RTL's own keep registers stay apart after the release.
yosys proc
memory -nordff -nowiden
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff} {t:$dlatch}

# Map generic logic without ABC, with fast carry chains
synth -flatten -top $design -noabc -nofsm -run :fine -extra-map $fast_adders
synth -top $design -noabc -run fine: -extra-map $fast_adders
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Release the registers, so that unread ones go
setattr -unset keep {t:$_*DFF*} {t:$_DLATCH*}
opt_clean -purge

# Map latches and flops
# Leave full adders to ABC, since the kit's adder cells are slow at 800 MHz.
techmap -map $platform_dir/yoSys/cells_latch_L.v
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map combinational logic for the core period at the slow corner
set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream
set lib_args {}
foreach corner_lib $cell_libs(slow) {
  lappend lib_args -liberty $corner_lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $core_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
set memory_lib_args {}
foreach memory_lib $memory_libs {
  lappend memory_lib_args -liberty $memory_lib
}
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args {*}$memory_lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/synth/$design.v
