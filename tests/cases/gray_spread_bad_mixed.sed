# one bit of a count launched on another clock than its neighbours
/^bit u_link\.u_engine\.complete_gray\[3\]/s/ launch flash_clk / launch apb_clk /
