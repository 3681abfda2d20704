# Unit spare cells

source flow/lib/spare_group.tcl

# Places: name, group count, where the groups stand (grid, spine, or among
# the registers that the patterns match) and the flops' clock port
set spare_places {
    {force   12 {force_data*_reg u_force_drain.taken_reg} clk}
    {sf      3  {sf_data*_reg u_sf_drain.taken_reg} clk}
    {control 5  {u_control.u_regs.* u_jobs.* u_control.response_rdata*} clk}
    {ahb     1  {u_control.u_ahb.*} hclk}
    {spine   3  spine clk}
}
