# 1.0625 GHz grade: core clock period and port budgets, in ps
set clock_period 941
set west_budget 470
set east_budget 425
set index_budget 375
set notify_budget 330
set lite_budget 750
