# Patched RTL in which a counted sweep never sets IRQ_STATUS.SWEEP_DONE
s/assign irq_set\[5\] = take \&\& sweep_pending;/assign irq_set[5] = 1'b0;/
