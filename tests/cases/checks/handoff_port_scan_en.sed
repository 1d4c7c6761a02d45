s/^set_case_analysis 1 \[get_pins -of_objects \$scan_flops .*$/set_case_analysis 1 [get_ports scan_en]/
