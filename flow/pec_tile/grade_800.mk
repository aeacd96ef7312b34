# 800 MHz grade: the port registers keep the tree's clock, since hooking them early moved the worst
# port path to a register with a long output wire and lost 2.5 ps there
export PORT_CLOCK_LEAD = 0
