# OUTPUT STREAM
# Flat timing across both levels takes the outputs' budget from the mean
# clock arrival of every register, the tiles' included. In R23 that stood
# 73 ps before the output registers of m_axis, and m_axis_tdata[63] missed
# by 1.6 ps at SS, where the top's own timing kept about 35 ps. The repair
# stages give the output stream 50 ps less than its budget.
set_output_delay {*}[at_mean_arrival clk] -max 505 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
