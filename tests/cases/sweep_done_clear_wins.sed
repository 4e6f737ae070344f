# deliberate test bug: a write of 1 to IRQ_STATUS wins over a set in the same clk_cfg cycle
s/irq_status <= (irq_status & ~irq_clear) | irq_set;/irq_status <= (irq_status | irq_set) \& ~irq_clear;/
