# two address pins of the data port trade places in a copy of the reference abstract
s/^  PIN ahb_d_haddr\[0\]$/  PIN ahb_d_haddr_swap_a/
s/^  END ahb_d_haddr\[0\]$/  END ahb_d_haddr_swap_a/
s/^  PIN ahb_d_haddr\[1\]$/  PIN ahb_d_haddr[0]/
s/^  END ahb_d_haddr\[1\]$/  END ahb_d_haddr[0]/
s/^  PIN ahb_d_haddr_swap_a$/  PIN ahb_d_haddr[1]/
s/^  END ahb_d_haddr_swap_a$/  END ahb_d_haddr[1]/
