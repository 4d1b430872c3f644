# interrupt status and enable keep no reset, so irq stays unknown
/^[[:space:]]*int_status <= 2'd0;/d
/^[[:space:]]*int_enable <= 2'd0;/d
