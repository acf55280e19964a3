# Mersey-NSD parasitic extraction of the final layout (OpenRCX), for the hand-off and
# for the project's own clock checks. One extraction corner: the platform's rules hold
# a single nominal model, so the slow and fast timing corners of the own checks use the
# same wires; sign-off extracts its own.

source flow/setup.tcl
read_db $build/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/6_final.spef
