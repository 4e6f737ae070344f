# Release 2.2 on release 2.1's routed top: the pins that the change connects.
# Each line is INSTANCE PIN SOURCE, where SOURCE is one of
#   signal NAME    the net that carries NAME of signals.txt (NAME.0 and NAME.1 for the two
#                  nets of a pair), or signal ~NAME for the net that carries its complement
#   pin INST PIN   the net on that pin in release 2.1
#   net NAME       a new net, eco_NAME
#   low, high      the spare group's tie-low or tie-high net
# Registers go by their RTL names. Spares are chosen by place in the ECO plan.

# SWEEP_DONE pending, on clk (spare_g11_flop)
spare_g01_mux2      A0  low
spare_g01_mux2      A1  signal phase.0
spare_g01_mux2      S   signal phase.1
spare_g01_mux2      X   net phase
spare_g42_nand2     A   net phase
spare_g42_nand2     B   signal cfg_rst_n
spare_g42_nand2     Y   net not_take
spare_g11_xor2      A   pin u_csr.u_perf.scrub_sweeps[0] D
spare_g11_xor2      B   pin u_csr.u_perf.scrub_sweeps[0] Q
spare_g11_xor2      X   net sweep_counted
spare_g11_a21oi     A1  pin spare_g11_flop Q
spare_g11_a21oi     A2  net not_take
spare_g11_a21oi     B1  net sweep_counted
spare_g11_a21oi     Y   net pending_next_n
spare_g11_inv       A   signal core_rst_n
spare_g11_inv       Y   net core_reset
spare_g11_nor2      A   net pending_next_n
spare_g11_nor2      B   net core_reset
spare_g11_nor2      Y   net pending_next
spare_g11_flop      D   net pending_next

# IRQ_STATUS.SWEEP_DONE, on clk_cfg (spare_g42_flop_cfg)
spare_g42_a21oi     A1  signal core_rst_n
spare_g42_a21oi     A2  pin spare_g11_flop Q
spare_g42_a21oi     B1  low
spare_g42_a21oi     Y   net not_pending
spare_g42_o21ai     A1  signal ~write_irq_status
spare_g42_o21ai     A2  signal ~write_data_5
spare_g42_o21ai     B1  pin spare_g42_flop_cfg Q
spare_g42_o21ai     Y   net not_kept
spare_g01_o21ai     A1  net not_take
spare_g01_o21ai     A2  net not_pending
spare_g01_o21ai     B1  net not_kept
spare_g01_o21ai     Y   net status_set_or_kept
spare_g42_mux2      A0  low
spare_g42_mux2      A1  net status_set_or_kept
spare_g42_mux2      S   signal cfg_rst_n
spare_g42_mux2      X   net status_next
spare_g42_flop_cfg  D   net status_next

# IRQ_ENABLE bit 5, on clk_cfg (spare_g43_flop_cfg)
# The write select is formed in group 01, beside the write decode, whose weak drivers
# would not reach group 43.
spare_g01_inv       A   signal write_irq_enable.0
spare_g01_inv       Y   net enable_write_term_n
spare_g01_nor2      A   net enable_write_term_n
spare_g01_nor2      B   signal ~write_irq_enable.1
spare_g01_nor2      Y   net enable_write
spare_g43_mux2      A0  pin spare_g43_flop_cfg Q
spare_g43_mux2      A1  signal write_data_5
spare_g43_mux2      S   net enable_write
spare_g43_mux2      X   net enable_written
spare_g43_a21oi     A1  signal cfg_rst_n
spare_g43_a21oi     A2  net enable_written
spare_g43_a21oi     B1  low
spare_g43_a21oi     Y   net not_enable_next
spare_g43_xor2      A   net not_enable_next
spare_g43_xor2      B   high
spare_g43_xor2      X   net enable_next
spare_g43_flop_cfg  D   net enable_next

# irq: the core reset level while bit 5 is set and enabled
spare_g10_nand2     A   pin spare_g42_flop_cfg Q
spare_g10_nand2     B   pin spare_g43_flop_cfg Q
spare_g10_nand2     Y   net not_sweep_irq
spare_g10_mux2      A0  signal core_rst_n
spare_g10_mux2      A1  pin u_csr.irq D
spare_g10_mux2      S   net not_sweep_irq
spare_g10_mux2      X   net irq_next
u_csr.irq           D   net irq_next

# read data bit 5 of IRQ_STATUS and IRQ_ENABLE
spare_g00_nand2     A   signal read_irq_status
spare_g00_nand2     B   pin spare_g42_flop_cfg Q
spare_g00_nand2     Y   net not_read_status
spare_g00_o21ai     A1  signal read_irq_enable
spare_g00_o21ai     A2  low
spare_g00_o21ai     B1  pin spare_g43_flop_cfg Q
spare_g00_o21ai     Y   net not_read_enable
spare_g00_a21oi     A1  net not_read_status
spare_g00_a21oi     A2  net not_read_enable
spare_g00_a21oi     B1  signal ~read_take
spare_g00_a21oi     Y   net read_bit_5
spare_g00_mux2      A0  pin u_csr.u_slave.rdata_q[5] D
spare_g00_mux2      A1  signal cfg_rst_n
spare_g00_mux2      S   net read_bit_5
spare_g00_mux2      X   net read_data_5
u_csr.u_slave.rdata_q[5]  D  net read_data_5

# revision 0x03: the two tie cells of bit 0 swap nets, so the bit's net moves to the
# tie-high cell and the tie-low cell takes the open net
u_csr.u_revision.g_bit[0].u_high  L_HI  pin u_csr.u_revision.g_bit[0].u_low L_LO
u_csr.u_revision.g_bit[0].u_low   L_LO  pin u_csr.u_revision.g_bit[0].u_high L_HI
