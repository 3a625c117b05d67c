route-summary:
	grep "^timing:\|GRT-9010" $(BUILD)/route.log
