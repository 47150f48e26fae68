# expect: FLAT TIMING func SS FAIL
source constraints/scu_func.sdc

# Hold uncertainty above the worst flat hold slack
set_clock_uncertainty -hold 60 [all_clocks]
