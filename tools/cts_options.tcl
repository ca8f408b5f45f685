# Clock tree options of the router

# No skew on purpose: with a bound of 0.25 ns the tree builder and the later setup repair spent skew on timing by
# their own measure, and the routed tree then spread the register clocks over 0.397 ns at the slow corner, above
# the 0.25 ns that the layout checks hold. With 0 the tree is only balanced and setup repair leaves it as it is.
# A non-default rule on every level of the tree above the registers: without it routing added about 0.14 ns to the
# tree's own 0.12 ns of skew, and the registers spread over 0.261 ns; with it over 0.219 ns.
set cts_tool_options {-max_skew 0 -apply_ndr full}
