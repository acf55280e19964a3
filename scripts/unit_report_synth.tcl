# Mersey-NSD unit report: a second synthesis of the RTL, for what the flat one cannot tell
#
# Run by `make unit-report-synth` as ORFS's SYNTH_SCRIPT, in place of
# $FLOW_HOME/scripts/synth.tcl and with the flow's own settings (flow/config.mk): the
# same coarse and fine steps, the same flip-flop mapping and the same ABC area script.
# Two things differ:
#   - every RTL module (nsd_*) is kept as a module, so that ABC maps each unit, and
#     each multiplier, synchroniser and clock gate wrapper inside it, on its own;
#   - every $alu and $macc cell left by the coarse step (adders, subtractors,
#     comparators, counters and multipliers) is wrapped in a module of its own, and
#     the cells that ABC maps inside one are named arith_N.
# The mapped design is written twice, as it is (1_2_yosys.v, hierarchical) and
# flattened with the RTL scope of each cell (unit_report_flat.v), and with the cell
# statistics of each module (reports/.../unit_report_stat.txt). The flat netlist of the
# flow (1_synth.v) stays the reference: this run differs from it by the optimisation
# that module boundaries stop, which scripts/unit_report.py reports.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

set kept [tee -q -s result.string select -list-mod nsd_*]
if { [llength $kept] == 0 } {
  error "unit report synthesis: no nsd_* module to keep"
}
puts "unit report synthesis: keeping [llength $kept] modules: $kept"
setattr -mod -set keep_hierarchy 1 nsd_*

# As synth.tcl without SYNTH_OPERATIONS_ARGS
set synth_full_args [concat [env_var_or_empty SYNTH_ARGS] \
  "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]

synth -flatten -run :fine {*}$synth_full_args

# Arithmetic operators, each in a module of its own
set operators [tee -q -s result.string select -list t:\$alu t:\$macc t:\$macc_v2 t:\$mul]
puts "unit report synthesis: wrapping [llength $operators] arithmetic cells"
if { [llength $operators] == 0 } {
  error "unit report synthesis: no arithmetic cell to wrap"
}
wrapcell -setattr unit_report_arith -name unit_report_alu_{A_WIDTH}_{A_SIGNED}_{B_WIDTH}_{B_SIGNED}_{Y_WIDTH}{%unused} \
  t:\$alu
wrapcell -setattr unit_report_arith -name unit_report_macc_{Y_WIDTH}_{%unused} t:\$macc t:\$macc_v2 t:\$mul
setattr -mod -set keep_hierarchy 1 A:unit_report_arith

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args

# The rest as synth.tcl (no adder map, no wrapped operators of ORFS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
if { [env_var_exists_and_non_empty DFF_LIB_FILE] } {
  dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
} else {
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
}
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/unit_report_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# Flat copy: each operator instance gets a public name (operator_N) and the cells
# inside it are named arith_N, so that the flat names show them; every other cell keeps
# the RTL scope that it was mapped in (scopename, or its own name when public).
yosys rename -enumerate -pattern operator_% t:unit_report_*
foreach module [tee -q -s result.string select -list-mod A:unit_report_arith] {
  yosys rename -enumerate -pattern arith_% $module/c:*
}
setattr -mod -unset keep_hierarchy *
flatten -scopename
opt_clean -purge
write_verilog -nohex -nodec $::env(RESULTS_DIR)/unit_report_flat.v
