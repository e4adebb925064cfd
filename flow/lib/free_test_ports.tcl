# scan_en and test_mode are held at 0 in the functional constraints, and repair_design leaves a held net alone,
# so they are freed in this session to get their fanout trees. They stay out of timing here, since the test
# constraints time them. Freeing them before global placement instead crashed the timing-driven rebuffering (RSZ-2008).
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
