# HOLD REPAIR OPTIONS
# Without -hold_missed_only the layout tool's hold repair also pads ends that
# meet the hold margin narrowly. On the top's global routes 2,972 of its
# 3,429 hold buffers went to ends that already met the 10 ps margin.
set ::hold_repair_options {-hold_missed_only}
