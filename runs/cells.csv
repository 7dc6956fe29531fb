level,unit,cells,area_um2
frx_lane,(top level),3,0.2
frx_lane,u_deskew_fifo,6496,966.2
frx_lane,u_input,766,115.9
frx_lane,u_partials,2745,442.9
frx_lane,u_registers,1001,126.3
frx_lane,total,11011,1651.4
chasm_frx,(top level),1092,48.2
chasm_frx,u_acknak_port,686,72.0
chasm_frx,u_clock_acknak,13,2.3
chasm_frx,u_clock_assembly,16,2.9
chasm_frx,u_clock_decision,24,4.3
chasm_frx,u_clock_east_stack,21,3.8
chasm_frx,u_clock_entry,92,19.2
chasm_frx,u_clock_flit_output,19,3.5
chasm_frx,u_clock_lane0,13,2.5
chasm_frx,u_clock_lane1,13,2.5
chasm_frx,u_clock_lane2,13,2.5
chasm_frx,u_clock_lane3,13,2.5
chasm_frx,u_clock_lane4,13,2.5
chasm_frx,u_clock_lane5,13,2.5
chasm_frx,u_clock_lane6,13,2.5
chasm_frx,u_clock_lane7,13,2.5
chasm_frx,u_clock_west_stack,21,3.8
chasm_frx,u_decision,10290,1296.8
chasm_frx,u_deskew_control,430,61.6
chasm_frx,u_flit_assembly,8248,1603.4
chasm_frx,u_flit_check,9195,1044.0
chasm_frx,u_hold_buffer,7311,1585.0
chasm_frx,u_slot_table,8559,2215.4
chasm_frx,u_top_registers,2079,316.2
chasm_frx,total,48200,8302.8
