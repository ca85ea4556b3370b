# test_mode is held constant in every mode, and repair leaves constant nets alone, so its wide fanout would stay
# unbuffered. This repair alone sees it free.
unset_case_analysis [get_ports test_mode]
