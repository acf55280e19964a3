# Mersey-NSD synthesis, run by OpenROAD-flow-scripts in place of its own script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine synthesis, flat but for the units of FA_MODULES, which keep their
# hierarchy until their sums are mapped to the library's full and half adders. An
# adder cell takes about 1.1 ns at ss, so units with deep sums stay on gates.
set fa_modules [env_var_or_empty FA_MODULES]
foreach module $fa_modules { setattr -mod -set keep_hierarchy 1 $module }

# Units of GATE_MODULES are mapped by a script of their own (GATE_ABC_SCRIPT at
# GATE_ABC_LIBERTY) and flattened after mapping.
set gate_modules [env_var_or_empty GATE_MODULES]
foreach module $gate_modules { setattr -mod -set keep_hierarchy 1 $module }
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
if {[llength $fa_modules]} {
  extract_fa {*}[lmap module $fa_modules { string cat $module /* }]
  techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
  techmap
  foreach module $fa_modules { setattr -mod -unset keep_hierarchy $module }
  flatten
  opt -fast -purge
}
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
# ABC_SCRIPT names the mapping script, ABC_LIBERTY the cell corner that it maps at and
# ABC_DELAY_PS the delay target that the script reads where it has {D}. Yosys replaces
# {D} only in its own scripts, so the target goes into a copy.
proc map_logic {script liberty delay selection tag} {
  set abc_args {}
  foreach lib $liberty { lappend abc_args -liberty $lib }
  foreach arg $::lib_dont_use_args { lappend abc_args $arg }
  foreach cell [env_var_or_empty ABC_DONT_USE] { lappend abc_args -dont_use $cell }
  set script_file [open $script]
  set abc_script [string map [list "{D}" $delay] [read $script_file]]
  close $script_file
  set script_file [open $::env(OBJECTS_DIR)/abc_$tag.script w]
  puts -nonewline $script_file $abc_script
  close $script_file
  log_cmd abc -script $::env(OBJECTS_DIR)/abc_$tag.script {*}$abc_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $delay {*}$selection
}
if {[llength $gate_modules]} {
  map_logic $::env(ABC_SCRIPT) $::env(ABC_LIBERTY) $::env(ABC_DELAY_PS) $::env(DESIGN_NAME) map
  map_logic $::env(GATE_ABC_SCRIPT) $::env(GATE_ABC_LIBERTY) $::env(GATE_ABC_DELAY_PS) $gate_modules gate
  foreach module $gate_modules { setattr -mod -unset keep_hierarchy $module }
  flatten
} else {
  map_logic $::env(ABC_SCRIPT) $::env(ABC_LIBERTY) $::env(ABC_DELAY_PS) {} map
}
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
