# Written by make answer-pins from release 1.0's 3_2_place_iop.tcl
#Edge: BOTTOM
#Edge: RIGHT
#Edge: TOP
#Edge: LEFT
place_pin -pin_name cap_data[0] -layer M4 -location {0.042 54.06} -force_to_die_boundary
place_pin -pin_name cap_data[10] -layer M4 -location {0.042 44.364} -force_to_die_boundary
place_pin -pin_name cap_data[11] -layer M4 -location {0.042 42.156} -force_to_die_boundary
place_pin -pin_name cap_data[12] -layer M4 -location {0.042 41.964} -force_to_die_boundary
place_pin -pin_name cap_data[13] -layer M4 -location {0.042 41.388} -force_to_die_boundary
place_pin -pin_name cap_data[14] -layer M4 -location {0.042 42.444} -force_to_die_boundary
place_pin -pin_name cap_data[15] -layer M4 -location {0.042 41.868} -force_to_die_boundary
place_pin -pin_name cap_data[16] -layer M4 -location {0.042 43.212} -force_to_die_boundary
place_pin -pin_name cap_data[17] -layer M4 -location {0.042 40.524} -force_to_die_boundary
place_pin -pin_name cap_data[18] -layer M4 -location {0.042 40.716} -force_to_die_boundary
place_pin -pin_name cap_data[19] -layer M4 -location {0.042 41.292} -force_to_die_boundary
place_pin -pin_name cap_data[1] -layer M4 -location {0.042 46.572} -force_to_die_boundary
place_pin -pin_name cap_data[20] -layer M4 -location {0.042 40.332} -force_to_die_boundary
place_pin -pin_name cap_data[21] -layer M4 -location {0.042 42.636} -force_to_die_boundary
place_pin -pin_name cap_data[22] -layer M4 -location {0.042 43.308} -force_to_die_boundary
place_pin -pin_name cap_data[23] -layer M4 -location {0.042 44.652} -force_to_die_boundary
place_pin -pin_name cap_data[24] -layer M4 -location {0.042 44.556} -force_to_die_boundary
place_pin -pin_name cap_data[25] -layer M4 -location {0.042 46.668} -force_to_die_boundary
place_pin -pin_name cap_data[26] -layer M4 -location {0.042 47.244} -force_to_die_boundary
place_pin -pin_name cap_data[27] -layer M4 -location {0.042 45.996} -force_to_die_boundary
place_pin -pin_name cap_data[28] -layer M4 -location {0.042 46.284} -force_to_die_boundary
place_pin -pin_name cap_data[29] -layer M4 -location {0.042 45.42} -force_to_die_boundary
place_pin -pin_name cap_data[2] -layer M4 -location {0.042 46.38} -force_to_die_boundary
place_pin -pin_name cap_data[30] -layer M4 -location {0.042 47.436} -force_to_die_boundary
place_pin -pin_name cap_data[31] -layer M4 -location {0.042 47.628} -force_to_die_boundary
place_pin -pin_name cap_data[32] -layer M4 -location {0.042 47.34} -force_to_die_boundary
place_pin -pin_name cap_data[33] -layer M4 -location {0.042 47.82} -force_to_die_boundary
place_pin -pin_name cap_data[34] -layer M4 -location {0.042 47.916} -force_to_die_boundary
place_pin -pin_name cap_data[35] -layer M4 -location {0.042 48.396} -force_to_die_boundary
place_pin -pin_name cap_data[36] -layer M4 -location {0.042 47.532} -force_to_die_boundary
place_pin -pin_name cap_data[37] -layer M4 -location {0.042 48.204} -force_to_die_boundary
place_pin -pin_name cap_data[38] -layer M4 -location {0.042 47.148} -force_to_die_boundary
place_pin -pin_name cap_data[39] -layer M4 -location {0.042 49.164} -force_to_die_boundary
place_pin -pin_name cap_data[3] -layer M4 -location {0.042 45.324} -force_to_die_boundary
place_pin -pin_name cap_data[40] -layer M4 -location {0.042 48.684} -force_to_die_boundary
place_pin -pin_name cap_data[41] -layer M4 -location {0.042 51.66} -force_to_die_boundary
place_pin -pin_name cap_data[42] -layer M4 -location {0.042 53.196} -force_to_die_boundary
place_pin -pin_name cap_data[43] -layer M4 -location {0.042 54.636} -force_to_die_boundary
place_pin -pin_name cap_data[44] -layer M4 -location {0.042 55.212} -force_to_die_boundary
place_pin -pin_name cap_data[45] -layer M4 -location {0.042 58.284} -force_to_die_boundary
place_pin -pin_name cap_data[46] -layer M4 -location {0.042 57.132} -force_to_die_boundary
place_pin -pin_name cap_data[47] -layer M4 -location {0.042 56.364} -force_to_die_boundary
place_pin -pin_name cap_data[48] -layer M4 -location {0.042 57.708} -force_to_die_boundary
place_pin -pin_name cap_data[49] -layer M4 -location {0.042 55.5} -force_to_die_boundary
place_pin -pin_name cap_data[4] -layer M4 -location {0.042 45.708} -force_to_die_boundary
place_pin -pin_name cap_data[50] -layer M4 -location {0.042 56.46} -force_to_die_boundary
place_pin -pin_name cap_data[51] -layer M4 -location {0.042 56.076} -force_to_die_boundary
place_pin -pin_name cap_data[52] -layer M4 -location {0.042 57.42} -force_to_die_boundary
place_pin -pin_name cap_data[53] -layer M4 -location {0.042 57.036} -force_to_die_boundary
place_pin -pin_name cap_data[54] -layer M4 -location {0.042 55.788} -force_to_die_boundary
place_pin -pin_name cap_data[55] -layer M4 -location {0.042 57.804} -force_to_die_boundary
place_pin -pin_name cap_data[56] -layer M4 -location {0.042 56.652} -force_to_die_boundary
place_pin -pin_name cap_data[57] -layer M4 -location {0.042 57.516} -force_to_die_boundary
place_pin -pin_name cap_data[58] -layer M4 -location {0.042 58.38} -force_to_die_boundary
place_pin -pin_name cap_data[59] -layer M4 -location {0.042 56.94} -force_to_die_boundary
place_pin -pin_name cap_data[5] -layer M4 -location {0.042 44.076} -force_to_die_boundary
place_pin -pin_name cap_data[60] -layer M4 -location {0.042 56.844} -force_to_die_boundary
place_pin -pin_name cap_data[61] -layer M4 -location {0.042 58.86} -force_to_die_boundary
place_pin -pin_name cap_data[62] -layer M4 -location {0.042 58.476} -force_to_die_boundary
place_pin -pin_name cap_data[63] -layer M4 -location {0.042 55.308} -force_to_die_boundary
place_pin -pin_name cap_data[6] -layer M4 -location {0.042 42.732} -force_to_die_boundary
place_pin -pin_name cap_data[7] -layer M4 -location {0.042 43.116} -force_to_die_boundary
place_pin -pin_name cap_data[8] -layer M4 -location {0.042 43.596} -force_to_die_boundary
place_pin -pin_name cap_data[9] -layer M4 -location {0.042 45.228} -force_to_die_boundary
place_pin -pin_name cap_last -layer M4 -location {0.042 70.284} -force_to_die_boundary
place_pin -pin_name cap_ready -layer M4 -location {0.042 70.188} -force_to_die_boundary
place_pin -pin_name cap_valid -layer M4 -location {0.042 70.092} -force_to_die_boundary
place_pin -pin_name fab_clk -layer M4 -location {0.042 103.02} -force_to_die_boundary
place_pin -pin_name fab_rst_n -layer M4 -location {0.042 87.084} -force_to_die_boundary
place_pin -pin_name flush_req -layer M4 -location {0.042 103.116} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M4 -location {0.042 102.828} -force_to_die_boundary
place_pin -pin_name ring_rst_n -layer M4 -location {0.042 89.004} -force_to_die_boundary
place_pin -pin_name ring_rx_data[0] -layer M4 -location {0.042 96.492} -force_to_die_boundary
place_pin -pin_name ring_rx_data[1] -layer M4 -location {0.042 97.356} -force_to_die_boundary
place_pin -pin_name ring_rx_data[2] -layer M4 -location {0.042 101.484} -force_to_die_boundary
place_pin -pin_name ring_rx_data[3] -layer M4 -location {0.042 101.388} -force_to_die_boundary
place_pin -pin_name ring_rx_data[4] -layer M4 -location {0.042 101.676} -force_to_die_boundary
place_pin -pin_name ring_rx_data[5] -layer M4 -location {0.042 100.524} -force_to_die_boundary
place_pin -pin_name ring_rx_data[6] -layer M4 -location {0.042 99.564} -force_to_die_boundary
place_pin -pin_name ring_rx_data[7] -layer M4 -location {0.042 99.18} -force_to_die_boundary
place_pin -pin_name ring_rx_frame -layer M4 -location {0.042 89.1} -force_to_die_boundary
place_pin -pin_name ring_tx_data[0] -layer M4 -location {0.042 84.876} -force_to_die_boundary
place_pin -pin_name ring_tx_data[1] -layer M4 -location {0.042 86.508} -force_to_die_boundary
place_pin -pin_name ring_tx_data[2] -layer M4 -location {0.042 85.356} -force_to_die_boundary
place_pin -pin_name ring_tx_data[3] -layer M4 -location {0.042 83.628} -force_to_die_boundary
place_pin -pin_name ring_tx_data[4] -layer M4 -location {0.042 82.092} -force_to_die_boundary
place_pin -pin_name ring_tx_data[5] -layer M4 -location {0.042 79.692} -force_to_die_boundary
place_pin -pin_name ring_tx_data[6] -layer M4 -location {0.042 80.748} -force_to_die_boundary
place_pin -pin_name ring_tx_data[7] -layer M4 -location {0.042 79.404} -force_to_die_boundary
place_pin -pin_name ring_tx_frame -layer M4 -location {0.042 88.524} -force_to_die_boundary
place_pin -pin_name scan_en -layer M4 -location {0.042 102.924} -force_to_die_boundary
place_pin -pin_name scan_in[0] -layer M4 -location {0.042 76.332} -force_to_die_boundary
place_pin -pin_name scan_in[1] -layer M4 -location {0.042 47.052} -force_to_die_boundary
place_pin -pin_name scan_in[2] -layer M4 -location {0.042 96.108} -force_to_die_boundary
place_pin -pin_name scan_in[3] -layer M4 -location {0.042 46.764} -force_to_die_boundary
place_pin -pin_name scan_in[4] -layer M4 -location {0.042 103.212} -force_to_die_boundary
place_pin -pin_name scan_in[5] -layer M4 -location {0.042 99.948} -force_to_die_boundary
place_pin -pin_name scan_in[6] -layer M4 -location {0.042 99.372} -force_to_die_boundary
place_pin -pin_name scan_in[7] -layer M4 -location {0.042 87.18} -force_to_die_boundary
place_pin -pin_name scan_in[8] -layer M4 -location {0.042 88.332} -force_to_die_boundary
place_pin -pin_name scan_mode -layer M4 -location {0.042 51.564} -force_to_die_boundary
place_pin -pin_name scan_out[0] -layer M4 -location {0.042 52.428} -force_to_die_boundary
place_pin -pin_name scan_out[1] -layer M4 -location {0.042 52.044} -force_to_die_boundary
place_pin -pin_name scan_out[2] -layer M4 -location {0.042 52.236} -force_to_die_boundary
place_pin -pin_name scan_out[3] -layer M4 -location {0.042 51.852} -force_to_die_boundary
place_pin -pin_name scan_out[4] -layer M4 -location {0.042 52.332} -force_to_die_boundary
place_pin -pin_name scan_out[5] -layer M4 -location {0.042 52.14} -force_to_die_boundary
place_pin -pin_name scan_out[6] -layer M4 -location {0.042 51.756} -force_to_die_boundary
place_pin -pin_name scan_out[7] -layer M4 -location {0.042 51.948} -force_to_die_boundary
place_pin -pin_name scan_out[8] -layer M4 -location {0.042 52.524} -force_to_die_boundary
place_pin -pin_name trig_pwr_good -layer M4 -location {0.042 73.356} -force_to_die_boundary
place_pin -pin_name trig_pwr_req -layer M4 -location {0.042 84.204} -force_to_die_boundary
