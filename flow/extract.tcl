# Mersey-NSD parasitic extraction of the final layout (OpenRCX)

source flow/setup.tcl

# The flow's own run writes 6_final.spef for the project's checks with the platform's
# rules, which hold a single nominal model, so their slow and fast corners use the same
# wires (sign-off extracts its own). The ECO and the hand-off views name the database,
# the kit's rules of one extraction corner and the output in EXTRACT_DB, EXTRACT_RULES
# and EXTRACT_SPEF.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

read_db [setting EXTRACT_DB $build/6_final.odb]

# Cut resistances
# The technology LEF gives the cut layers no resistance, so without these the vias
# would add none. The values are the kit's typical resistance per cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting EXTRACT_RULES $platform/rcx_patterns.rules]
write_spef [setting EXTRACT_SPEF $build/6_final.spef]
