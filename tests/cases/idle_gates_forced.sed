# Every core_clk clock gate held open. The flash-side gates stay as they are, because the
# engine's gate held open starts a miss one flash cycle early, and the idle run's latency
# checks then fail before any power is measured.
/^ ICGx2_ASAP7_75t_L \\u_(cache|link\.u_fetch|link\.u_tracker_gate|link\.u_fetch_gate|config\.u_core_gate)/s/\.ENA\([^)]*\)/.ENA(1'b1)/
