# trch_mux synthesis
#
# The functional mode's constraints, with the asynchronous resets and the scan controls written as timed inputs
# (see the resets in trch_mux.sdc). Synthesis alone reads this file; the layout and the sign-off read
# trch_mux_func.sdc and trch_mux_shift.sdc.

set synthesis 1
source constraints/trch_mux_func.sdc
