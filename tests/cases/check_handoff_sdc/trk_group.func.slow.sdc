# deliberately bad hand-off SDC: smp_valid misspelled, so its budgets reach no port
# make check-handoff-sdc HANDOFF_SDC_CASE=tests/cases/check_handoff_sdc must fail here
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_input_delay -clock core_clk -max 6.463681 [get_ports smp_vaild]
set_input_delay -clock core_clk -min 1.624282 [get_ports smp_vaild]
set_propagated_clock [all_clocks]
