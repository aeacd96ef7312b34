# 900 MHz grade: the output port registers are clocked 15 ps ahead of the mean arrival that their
# budgets count from
export PORT_CLOCK_LEAD = 15
