# shift mode: test mode on
# Wrong: scan_en is left free, so the scan flops may take D and the lanes' clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]

# operations of column 2
set_false_path -hold -from [get_ports {op_t2_valid[*] op_t2_word[*] op_t6_valid[*] op_t6_word[*]}]
