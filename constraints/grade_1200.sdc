# 1.2 GHz grade: core clock period and port budgets, in ps
# Each budget keeps its share of the 1.0625 GHz grade's period, rounded up.
set clock_period 833
set west_budget 417
set east_budget 377
set index_budget 332
set notify_budget 293
set lite_budget 664
