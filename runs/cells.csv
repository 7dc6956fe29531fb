level,unit,cells,area_um2
frx_lane,(top level),3,0.2
frx_lane,u_deskew_fifo,6503,966.9
frx_lane,u_input,766,116.1
frx_lane,u_partials,2748,443.4
frx_lane,u_registers,1001,126.3
frx_lane,total,11021,1652.9
chasm_frx,(top level),1090,48.1
chasm_frx,u_acknak_port,755,78.2
chasm_frx,u_clock_acknak,13,2.3
chasm_frx,u_clock_assembly,16,2.9
chasm_frx,u_clock_decision,24,4.3
chasm_frx,u_clock_east_stack,21,3.9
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
chasm_frx,u_clock_west_stack,21,3.9
chasm_frx,u_decision,10220,1291.6
chasm_frx,u_deskew_control,945,123.8
chasm_frx,u_flit_assembly,8244,1601.6
chasm_frx,u_flit_check,9199,1041.9
chasm_frx,u_hold_buffer,7376,1591.5
chasm_frx,u_slot_table,8464,2208.7
chasm_frx,u_top_registers,2069,315.7
chasm_frx,total,48672,8361.3
