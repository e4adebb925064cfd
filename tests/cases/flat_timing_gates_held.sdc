# every clock gate's test enable held at 1, as the shift constraints hold it
set_case_analysis 1 [get_pins -hierarchical */SE]
