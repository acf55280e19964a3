# Mersey-NSD synthesis, run by OpenROAD-flow-scripts in place of its own script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine synthesis, flat
# The units of FAST_MODULES keep their hierarchy until their logic is mapped by a script
# of their own, and are flattened after it.
set fast_modules $::env(FAST_MODULES)
foreach module $fast_modules { setattr -mod -set keep_hierarchy 1 $module }
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}

# Registers keep the names of their RTL signals, which equivalence relies on
renames -wire
opt -purge

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
# Area-flow mapping at ss (ABC_SCRIPT) gave a third fewer cells than release 1.0's
# mapping, but the covariance unit's error sums came out 0.6 ns slower after placement
# (run R30). The units of FAST_MODULES keep 1.0's mapping (FAST_ABC_SCRIPT at tt).
# Yosys replaces a script's {D} only in its own scripts, so the delay target goes into
# a copy.
proc map_logic {script liberty delay selection tag} {
  set abc_args {}
  foreach lib $liberty { lappend abc_args -liberty $lib }
  foreach arg $::lib_dont_use_args { lappend abc_args $arg }
  set script_file [open $script]
  set abc_script [string map [list "{D}" $delay] [read $script_file]]
  close $script_file
  set script_file [open $::env(OBJECTS_DIR)/abc_$tag.script w]
  puts -nonewline $script_file $abc_script
  close $script_file
  log_cmd abc -script $::env(OBJECTS_DIR)/abc_$tag.script {*}$abc_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $delay {*}$selection
}
map_logic $::env(ABC_SCRIPT) $::env(ABC_LIBERTY) $::env(ABC_DELAY_PS) $::env(DESIGN_NAME) area_flow
map_logic $::env(FAST_ABC_SCRIPT) $::env(FAST_ABC_LIBERTY) $::env(FAST_ABC_DELAY_PS) $fast_modules fast
foreach module $fast_modules { setattr -mod -unset keep_hierarchy $module }
flatten
splitnets
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
