level,unit,cells,area_um2
frx_lane,(top level),3,0.2
frx_lane,u_deskew_fifo,6794,958.9
frx_lane,u_input,766,116.1
frx_lane,u_partials,2748,443.4
frx_lane,u_registers,934,118.2
frx_lane,total,11245,1636.8
chasm_frx,(top level),10,0.7
chasm_frx,u_acknak_port,175,21.0
chasm_frx,u_clock_acknak,27,4.8
chasm_frx,u_clock_assembly,27,4.8
chasm_frx,u_clock_decision,27,4.8
chasm_frx,u_clock_east_stack,27,4.8
chasm_frx,u_clock_entry,201,31.7
chasm_frx,u_clock_flit_output,27,4.8
chasm_frx,u_clock_lane0,27,4.8
chasm_frx,u_clock_lane1,27,4.8
chasm_frx,u_clock_lane2,27,4.8
chasm_frx,u_clock_lane3,27,4.8
chasm_frx,u_clock_lane4,27,4.8
chasm_frx,u_clock_lane5,27,4.8
chasm_frx,u_clock_lane6,27,4.8
chasm_frx,u_clock_lane7,27,4.8
chasm_frx,u_clock_west_stack,27,4.8
chasm_frx,u_decision,6340,738.9
chasm_frx,u_deskew_control,251,33.6
chasm_frx,u_flit_assembly,10399,1727.0
chasm_frx,u_flit_check,9306,1063.2
chasm_frx,u_hold_buffer,9919,1680.3
chasm_frx,u_slot_table,14346,2956.2
chasm_frx,u_top_registers,2477,320.2
chasm_frx,total,53802,8639.9
