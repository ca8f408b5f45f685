# Clock tree options of the router

# Skew bound and sink slew
# The registers sit behind the clock gates that synthesis infers, behind the units' gates, behind both or behind
# none, and the tree builder balances these branches only coarsely. Built with no skew bound (-max_skew 0, as
# before the gates), the routed tree spread the register clocks over 0.413 ns at the slow corner; with a bound of
# 0.1 ns over 0.340 ns; with that bound and register clock slews held to 0.08 ns over 0.276 ns, and the ECO's skew
# trim (flow/skew_trim.tcl) brings that under the 0.25 ns that the layout checks hold. A bound of 0.05 ns built
# the same tree as 0.1 ns.
# A non-default rule on every level of the tree above the registers: without it routing added about 0.14 ns to the
# tree's own skew.
set cts_tool_options {-max_skew 0.1 -apply_ndr full -max_sink_slew 0.08}
