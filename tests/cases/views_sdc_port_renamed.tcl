# Test mode port misnamed in the functional constraints

edit_view sdc_func {set_case_analysis 0 \[get_ports \{test_mode\}\]} {set_case_analysis 0 [get_ports {test_mode_n}]}
