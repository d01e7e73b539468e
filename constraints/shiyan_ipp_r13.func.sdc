# Release 1.3 of the top: release 1.2's constraints with the window of cfg_clk's arrival modelled on the
# crossings rather than as source latency (the specification, Release 1.3, The cfg_clk window). The block's own
# port budgets are the specification's, and their early side stays at 0 ps.
source constraints/shiyan_ipp.func.sdc

# The chip's divider delays cfg_clk by 0 to 80 ps at the pins, and the AXI4-Lite master and every cfg_clk
# register of the block see the same delay, so a path inside cfg_clk keeps none of it. As source latency the
# window would count at both ends of such a path, 80 ps early at the launch and late at the capture, since
# reconvergence pessimism removal does not reach a clock's source. The window therefore counts only where
# the two clocks meet: a core_clk to cfg_clk path is captured up to 80 ps later (hold), and a cfg_clk to
# core_clk path launched up to 80 ps later (setup), on top of the clocks' own uncertainty.
set_clock_latency -source 0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 88 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 108 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
