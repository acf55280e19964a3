# Bad input for the hand-off constraint check, appended to the func SDC: an exception on
# the request synchronizer's first stage, named without its bridge prefix, so the pin
# does not exist.
set_false_path -to [get_pins {u_request_sync.first_stage$_DFF_PN0_/D}]
