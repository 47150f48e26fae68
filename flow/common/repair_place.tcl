# SETUP REPAIR AFTER PLACEMENT
# The clock is ideal until the tree is built, so this repair aims at the
# placed paths alone; detailed placement then legalizes what it added.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max
report_tns
