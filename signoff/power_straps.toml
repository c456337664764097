# POWER
# The supply is fed over the whole length of every M7 strap, as the chip's grid above the block feeds it.

[power]
mode = "func"
workload = "test=workload"
