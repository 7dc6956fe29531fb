level,unit,cells,area_um2
frx_lane,(top level),3,0.2
frx_lane,u_deskew_fifo,6794,958.9
frx_lane,u_input,766,116.1
frx_lane,u_partials,2748,443.4
frx_lane,u_registers,934,118.2
frx_lane,total,11245,1636.8
chasm_frx,(top level),10,0.7
chasm_frx,u_acknak_port,175,21.0
chasm_frx,u_clock_divider,20,2.6
chasm_frx,u_decision,6277,735.1
chasm_frx,u_deskew_control,218,29.5
chasm_frx,u_flit_assembly,10409,1728.1
chasm_frx,u_flit_check,9295,1063.1
chasm_frx,u_hold_buffer,5635,954.6
chasm_frx,u_reset_control,69,8.2
chasm_frx,u_slot_table,13925,2920.1
chasm_frx,u_top_registers,2477,320.2
chasm_frx,total,48510,7783.2
