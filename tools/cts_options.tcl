# Clock tree options of the router

# No skew on purpose: with a bound of 0.25 ns the tree builder and the later setup repair spent skew on timing by
# their own measure, and the routed tree then spread the register clocks over 0.397 ns at the slow corner, above
# the specification's 0.25 ns. With 0 the tree is only balanced and setup repair leaves it as it is.
set cts_tool_options {-max_skew 0}
