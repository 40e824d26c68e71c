# HOLD BETWEEN THE CORE CLOCKS
# The three core clocks part at the top's hub gates and reach the lane's pins through branches of their own, which the
# lane alone does not see: flat timing of the top derates those branches separately and sees their offsets at the lane's
# pins. The allowance is the top's alignment target at the lane's pins (20 ps) and the early and late derates of its
# branches from the hub to a lane's pins (5% each of about 150 ps at FF), 35 ps in all (specification, section "Timing").
# Hold between two different core clocks carries it on top of the 10 ps of every clock. Setup takes no allowance here:
# flat timing met setup on every path between two core clocks inside the lanes.
foreach launch {clk_core clk_div2 clk_div4} {
  foreach capture {clk_core clk_div2 clk_div4} {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold 45 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
