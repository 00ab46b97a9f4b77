# The constraints hold scan_en at 0, which hides its net of some 14,000
# scan flops from repair. The case is lifted for this step, so that
# repair_design builds a buffer tree for the shift enable.
unset_case_analysis [get_ports scan_en]
