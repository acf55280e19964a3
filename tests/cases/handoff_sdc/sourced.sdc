# Bad input for the hand-off constraint check, appended to the func SDC: a port budget
# taken from the sign-off installation's at_mean_arrival again instead of written out.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 5.0 [get_ports fft_valid]
