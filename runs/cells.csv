level,unit,cells,area_um2
frx_lane,(top level),3,0.2
frx_lane,u_deskew_fifo,6503,966.9
frx_lane,u_input,766,116.1
frx_lane,u_partials,2748,443.4
frx_lane,u_registers,1001,126.3
frx_lane,total,11021,1652.9
chasm_frx,(top level),1093,48.2
chasm_frx,u_acknak_port,720,76.8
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
chasm_frx,u_decision,10187,1287.5
chasm_frx,u_deskew_control,947,126.2
chasm_frx,u_flit_assembly,8248,1603.6
chasm_frx,u_flit_check,9186,1041.2
chasm_frx,u_hold_buffer,7378,1591.0
chasm_frx,u_slot_table,8486,2209.9
chasm_frx,u_top_registers,2073,316.0
chasm_frx,total,48628,8360.7
