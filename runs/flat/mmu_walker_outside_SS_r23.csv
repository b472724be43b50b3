port,u_walker_max,u_walker_min
clk,,
ev_cas,67.6,-24.1
l2_req_addr[3],583.3,37.1
l2_req_addr[4],580.9,36.5
l2_req_addr[5],583.0,36.9
l2_req_addr[6],582.2,36.4
l2_req_addr[7],582.5,36.4
l2_req_addr[8],582.4,36.4
l2_req_addr[9],581.6,37.7
l2_req_addr[10],581.5,37.8
l2_req_addr[11],581.0,37.8
l2_req_addr[12],582.6,36.7
l2_req_addr[13],582.6,37.7
l2_req_addr[14],582.7,36.8
l2_req_addr[15],582.7,36.7
l2_req_addr[16],582.9,36.9
l2_req_addr[17],582.8,37.0
l2_req_addr[18],583.4,37.6
l2_req_addr[19],582.5,37.0
l2_req_addr[20],583.2,37.4
l2_req_addr[21],582.0,36.4
l2_req_addr[22],581.5,37.5
l2_req_addr[23],582.0,36.3
l2_req_addr[24],582.6,37.3
l2_req_addr[25],582.1,37.3
l2_req_addr[26],584.5,38.4
l2_req_addr[27],582.1,37.4
l2_req_addr[28],582.8,37.0
l2_req_addr[29],586.6,40.3
l2_req_addr[30],582.4,37.7
l2_req_addr[31],582.9,37.5
l2_req_addr[32],583.1,37.7
l2_req_addr[33],586.5,40.1
l2_req_addr[34],582.8,36.9
l2_req_addr[35],583.7,37.7
l2_req_addr[36],582.8,36.9
l2_req_addr[37],582.9,37.1
l2_req_addr[38],584.4,38.1
l2_req_addr[39],583.5,37.9
l2_req_addr[40],583.2,37.1
l2_req_addr[41],582.9,37.1
l2_req_addr[42],582.5,36.7
l2_req_addr[43],582.5,36.8
l2_req_addr[44],583.6,37.4
l2_req_addr[45],581.7,36.7
l2_req_addr[46],582.7,36.7
l2_req_addr[47],583.0,36.9
l2_req_addr[48],582.5,36.8
l2_req_addr[49],581.9,36.4
l2_req_addr[50],582.3,36.7
l2_req_addr[51],583.8,38.1
l2_req_addr[52],582.4,36.9
l2_req_addr[53],582.8,37.2
l2_req_addr[54],582.7,36.8
l2_req_addr[55],584.3,37.9
l2_req_cmp[0],590.5,45.8
l2_req_cmp[1],590.5,44.5
l2_req_cmp[2],586.2,41.5
l2_req_cmp[3],586.0,39.7
l2_req_cmp[4],589.3,44.1
l2_req_cmp[5],579.5,37.8
l2_req_cmp[6],579.1,37.7
l2_req_cmp[7],583.0,38.0
l2_req_cmp[8],583.3,37.9
l2_req_cmp[9],591.2,46.4
l2_req_cmp[10],589.7,44.5
l2_req_cmp[11],589.8,44.4
l2_req_cmp[12],589.7,45.2
l2_req_cmp[13],589.2,44.7
l2_req_cmp[14],589.0,44.7
l2_req_cmp[15],587.1,41.7
l2_req_cmp[16],590.9,45.5
l2_req_cmp[17],588.0,43.0
l2_req_cmp[18],588.7,43.5
l2_req_cmp[19],588.3,43.0
l2_req_cmp[20],587.6,42.6
l2_req_cmp[21],579.0,37.8
l2_req_cmp[22],585.7,39.5
l2_req_cmp[23],589.7,44.9
l2_req_cmp[24],583.0,37.3
l2_req_cmp[25],581.8,37.8
l2_req_cmp[26],583.1,37.1
l2_req_cmp[27],579.6,38.1
l2_req_cmp[28],579.8,38.1
l2_req_cmp[29],587.6,43.1
l2_req_cmp[30],587.1,41.3
l2_req_cmp[31],583.0,37.1
l2_req_cmp[32],582.6,36.5
l2_req_cmp[33],582.6,36.6
l2_req_cmp[34],582.4,37.3
l2_req_cmp[35],582.7,36.8
l2_req_cmp[36],582.7,36.6
l2_req_cmp[37],582.0,37.2
l2_req_cmp[38],582.4,36.7
l2_req_cmp[39],582.8,37.3
l2_req_cmp[40],582.6,36.7
l2_req_cmp[41],582.0,36.5
l2_req_cmp[42],582.6,36.6
l2_req_cmp[43],582.7,36.8
l2_req_cmp[44],583.0,36.9
l2_req_cmp[45],583.1,37.1
l2_req_cmp[46],583.0,37.1
l2_req_cmp[47],583.0,37.1
l2_req_cmp[48],583.0,37.1
l2_req_cmp[49],583.0,37.2
l2_req_cmp[50],583.2,37.2
l2_req_cmp[51],583.2,37.5
l2_req_cmp[52],583.2,37.3
l2_req_cmp[53],582.9,36.9
l2_req_cmp[54],582.8,36.9
l2_req_cmp[55],582.6,36.8
l2_req_cmp[56],582.5,36.6
l2_req_cmp[57],582.8,37.0
l2_req_cmp[58],582.6,36.6
l2_req_cmp[59],582.5,37.2
l2_req_cmp[60],582.8,36.8
l2_req_cmp[61],582.8,36.8
l2_req_cmp[62],585.4,39.6
l2_req_cmp[63],583.6,37.9
l2_req_id[0],594.2,48.0
l2_req_id[1],597.7,50.7
l2_req_id[2],578.4,36.7
l2_req_id[3],578.0,36.7
l2_req_op[0],588.2,44.5
l2_req_op[1],,
l2_req_ready,733.4,44.7
l2_req_swap[0],582.8,37.1
l2_req_swap[1],583.1,37.2
l2_req_swap[2],582.6,37.6
l2_req_swap[3],586.6,40.3
l2_req_swap[4],583.1,37.1
l2_req_swap[5],579.7,38.1
l2_req_swap[6],579.3,38.0
l2_req_swap[7],589.7,43.0
l2_req_swap[8],,
l2_req_swap[9],582.7,36.9
l2_req_swap[10],582.9,36.8
l2_req_swap[11],582.9,37.3
l2_req_swap[12],582.6,37.3
l2_req_swap[13],582.7,36.9
l2_req_swap[14],582.5,37.2
l2_req_swap[15],584.6,39.0
l2_req_swap[16],582.6,36.7
l2_req_swap[17],584.4,39.0
l2_req_swap[18],584.1,38.4
l2_req_swap[19],582.8,36.6
l2_req_swap[20],583.1,37.5
l2_req_swap[21],579.2,38.0
l2_req_swap[22],587.8,41.5
l2_req_swap[23],583.1,37.5
l2_req_swap[24],589.9,44.9
l2_req_swap[25],585.3,41.6
l2_req_swap[26],591.0,46.4
l2_req_swap[27],579.8,38.2
l2_req_swap[28],579.9,38.2
l2_req_swap[29],582.8,37.5
l2_req_swap[30],587.8,42.1
l2_req_swap[31],589.5,44.8
l2_req_swap[32],592.3,47.4
l2_req_swap[33],590.2,44.9
l2_req_swap[34],591.3,47.1
l2_req_swap[35],589.1,43.5
l2_req_swap[36],589.1,43.8
l2_req_swap[37],587.4,43.3
l2_req_swap[38],591.9,46.2
l2_req_swap[39],589.0,44.3
l2_req_swap[40],591.2,45.6
l2_req_swap[41],591.4,45.9
l2_req_swap[42],589.4,44.2
l2_req_swap[43],590.4,45.3
l2_req_swap[44],590.5,45.6
l2_req_swap[45],590.4,45.4
l2_req_swap[46],589.9,45.4
l2_req_swap[47],591.1,45.6
l2_req_swap[48],586.4,40.9
l2_req_swap[49],590.1,44.8
l2_req_swap[50],590.3,45.4
l2_req_swap[51],589.8,44.7
l2_req_swap[52],588.7,43.7
l2_req_swap[53],590.5,45.5
l2_req_swap[54],590.1,45.2
l2_req_swap[55],588.2,43.0
l2_req_swap[56],591.0,45.4
l2_req_swap[57],587.9,42.5
l2_req_swap[58],589.9,44.8
l2_req_swap[59],586.8,42.2
l2_req_swap[60],589.9,44.9
l2_req_swap[61],590.1,44.7
l2_req_swap[62],586.3,40.4
l2_req_swap[63],588.2,43.0
l2_req_valid,590.7,45.5
l2_rsp_data[0],722.8,33.6
l2_rsp_data[1],722.5,33.3
l2_rsp_data[2],723.0,33.8
l2_rsp_data[3],723.2,34.0
l2_rsp_data[4],722.9,33.7
l2_rsp_data[5],723.0,33.8
l2_rsp_data[6],723.0,33.8
l2_rsp_data[7],751.7,55.8
l2_rsp_data[8],722.6,33.4
l2_rsp_data[9],723.1,34.0
l2_rsp_data[10],722.2,33.0
l2_rsp_data[11],722.4,33.2
l2_rsp_data[12],722.4,33.2
l2_rsp_data[13],722.7,33.5
l2_rsp_data[14],722.6,33.4
l2_rsp_data[15],722.2,33.0
l2_rsp_data[16],722.6,33.4
l2_rsp_data[17],723.5,34.3
l2_rsp_data[18],723.0,33.9
l2_rsp_data[19],723.4,34.2
l2_rsp_data[20],723.8,34.6
l2_rsp_data[21],723.3,34.1
l2_rsp_data[22],723.4,34.2
l2_rsp_data[23],723.0,33.8
l2_rsp_data[24],723.4,34.2
l2_rsp_data[25],723.6,34.5
l2_rsp_data[26],723.2,34.0
l2_rsp_data[27],723.6,34.5
l2_rsp_data[28],723.4,34.2
l2_rsp_data[29],723.1,33.9
l2_rsp_data[30],723.8,34.6
l2_rsp_data[31],723.9,34.7
l2_rsp_data[32],723.7,34.5
l2_rsp_data[33],723.2,34.0
l2_rsp_data[34],723.6,34.4
l2_rsp_data[35],723.7,34.5
l2_rsp_data[36],723.1,33.8
l2_rsp_data[37],723.2,33.9
l2_rsp_data[38],723.5,34.3
l2_rsp_data[39],723.3,34.2
l2_rsp_data[40],723.1,33.9
l2_rsp_data[41],723.0,33.8
l2_rsp_data[42],723.1,33.9
l2_rsp_data[43],723.0,33.8
l2_rsp_data[44],723.1,33.9
l2_rsp_data[45],723.6,34.5
l2_rsp_data[46],723.3,34.1
l2_rsp_data[47],723.2,34.0
l2_rsp_data[48],723.4,34.2
l2_rsp_data[49],723.5,34.3
l2_rsp_data[50],722.6,33.4
l2_rsp_data[51],723.4,34.2
l2_rsp_data[52],723.0,33.8
l2_rsp_data[53],722.7,33.4
l2_rsp_data[54],723.0,33.7
l2_rsp_data[55],722.1,32.8
l2_rsp_data[56],722.6,33.3
l2_rsp_data[57],723.0,33.8
l2_rsp_data[58],723.1,34.0
l2_rsp_data[59],722.6,33.4
l2_rsp_data[60],722.4,33.2
l2_rsp_data[61],722.7,33.5
l2_rsp_data[62],722.9,33.7
l2_rsp_data[63],750.6,54.7
l2_rsp_err,722.6,33.4
l2_rsp_id[0],754.8,59.2
l2_rsp_id[1],751.2,55.3
l2_rsp_id[2],723.5,34.4
l2_rsp_id[3],722.4,33.2
l2_rsp_ready,586.7,42.1
l2_rsp_valid,751.1,55.4
ptcr_base[0],241.9,142.2
ptcr_base[1],248.0,146.9
ptcr_base[2],244.3,138.6
ptcr_base[3],254.3,150.8
ptcr_base[4],217.3,119.2
ptcr_base[5],227.6,127.1
ptcr_base[6],232.9,135.2
ptcr_base[7],242.4,142.7
ptcr_base[8],223.5,123.8
ptcr_base[9],235.0,132.6
ptcr_base[10],220.2,122.5
ptcr_base[11],211.6,114.4
ptcr_base[12],241.2,141.2
ptcr_base[13],231.9,129.4
ptcr_base[14],250.9,147.1
ptcr_base[15],247.7,145.3
ptcr_base[16],224.7,125.5
ptcr_base[17],223.7,124.6
ptcr_base[18],220.6,121.4
ptcr_base[19],234.8,131.5
ptcr_base[20],222.4,123.8
ptcr_base[21],232.1,129.3
ptcr_base[22],219.7,122.2
ptcr_base[23],221.7,121.8
ptcr_base[24],223.5,124.9
ptcr_base[25],215.0,118.2
ptcr_base[26],228.2,128.4
ptcr_base[27],224.8,125.0
ptcr_base[28],224.0,123.5
ptcr_base[29],228.9,130.5
ptcr_base[30],245.4,144.6
ptcr_base[31],227.3,127.6
ptcr_base[32],238.0,139.4
ptcr_base[33],233.2,133.9
ptcr_base[34],247.5,141.2
ptcr_base[35],232.1,133.5
ptcr_base[36],241.4,137.0
ptcr_base[37],227.9,129.2
ptcr_base[38],247.8,147.6
ptcr_base[39],231.0,128.9
ptcr_base[40],220.6,121.3
ptcr_base[41],212.7,114.8
ptcr_base[42],223.9,126.0
ptcr_base[43],235.1,134.0
ptcr_size[0],228.2,126.6
ptcr_size[1],219.2,121.5
ptcr_size[2],212.7,118.8
ptcr_size[3],221.6,126.3
ptcr_size[4],215.6,118.4
rst_n,135.0,54.8
scan_en,,
scan_in[0],,
scan_in[1],,
scan_in[2],,
scan_in[3],,
scan_in[4],,
scan_in[5],,
scan_out[0],,
scan_out[1],,
scan_out[2],,
scan_out[3],,
scan_out[4],,
scan_out[5],,
test_mode,,
walk_enable,267.7,156.8
wd_entry[0],60.9,87.8
wd_entry[1],68.1,87.8
wd_entry[2],75.9,97.3
wd_entry[3],65.7,84.7
wd_entry[4],77.1,98.4
wd_entry[5],73.9,96.1
wd_entry[6],65.0,85.4
wd_entry[7],35.1,64.7
wd_entry[8],39.6,68.2
wd_entry[9],55.2,82.1
wd_entry[10],11.3,49.5
wd_entry[11],55.4,80.9
wd_entry[12],13.1,48.1
wd_entry[13],48.5,78.3
wd_entry[14],31.9,57.9
wd_entry[15],51.5,80.5
wd_entry[16],11.2,49.7
wd_entry[17],53.9,80.4
wd_entry[18],6.4,45.8
wd_entry[19],55.7,75.6
wd_entry[20],27.8,56.4
wd_entry[21],7.8,45.8
wd_entry[22],11.8,46.6
wd_entry[23],29.1,55.2
wd_entry[24],58.4,77.2
wd_entry[25],46.8,68.7
wd_entry[26],55.6,75.7
wd_entry[27],55.8,74.5
wd_entry[28],6.3,-20.0
wd_entry[29],49.8,75.8
wd_entry[30],31.5,60.0
wd_entry[31],56.4,80.1
wd_entry[32],62.3,80.0
wd_entry[33],62.6,80.0
wd_entry[34],60.1,77.5
wd_entry[35],60.9,79.5
wd_entry[36],55.7,76.3
wd_entry[37],59.6,79.1
wd_entry[38],29.0,58.9
wd_entry[39],48.9,72.8
wd_entry[40],6.8,48.4
wd_entry[41],47.5,70.1
wd_entry[42],31.7,63.8
wd_entry[43],60.0,81.1
wd_entry[44],25.7,54.4
wd_entry[45],46.4,70.3
wd_entry[46],24.9,57.8
wd_entry[47],32.1,-3.4
wd_entry[48],54.9,76.3
wd_entry[49],59.4,77.8
wd_entry[50],57.5,78.7
wd_entry[51],58.1,77.7
wd_entry[52],55.8,74.2
wd_entry[53],54.7,74.3
wd_entry[54],56.8,75.0
wd_entry[55],60.1,77.7
wd_entry[56],56.3,75.8
wd_entry[57],31.7,52.7
wd_entry[58],64.4,83.9
wd_entry[59],30.2,52.8
wd_entry[60],31.4,51.3
wd_entry[61],30.8,49.9
wd_entry[62],50.1,75.7
wd_entry[63],49.0,72.6
wd_entry[64],50.5,71.8
wd_entry[65],50.0,71.7
wd_entry[66],52.2,81.5
wd_entry[67],57.6,76.9
wd_entry[68],46.5,15.3
wd_entry[69],46.3,75.3
wd_entry[70],30.9,56.8
wd_entry[71],46.7,72.0
wd_entry[72],1.2,-23.0
wd_entry[73],44.6,72.3
wd_entry[74],5.5,47.6
wd_entry[75],44.0,75.5
wd_entry[76],4.5,-19.5
wd_entry[77],41.3,74.3
wd_entry[78],0.8,-23.0
wd_entry[79],0.5,38.7
wd_entry[80],5.2,40.8
wd_entry[81],46.0,72.9
wd_entry[82],1.1,-22.0
wd_entry[83],2.3,42.9
wd_entry[84],11.8,-19.3
wd_entry[85],-9.9,37.9
wd_entry[86],22.6,47.4
wd_entry[87],1.5,39.2
wd_entry[88],37.9,59.7
wd_entry[89],48.8,68.5
wd_entry[90],20.2,-20.0
wd_entry[91],22.0,-18.2
wd_entry[92],45.7,65.5
wd_entry[93],50.6,75.8
wd_entry[94],46.7,72.3
wd_entry[95],52.3,77.8
wd_entry[96],53.9,72.8
wd_entry[97],52.6,71.4
wd_entry[98],48.8,72.3
wd_entry[99],27.8,-13.8
wd_entry[100],45.9,66.0
wd_entry[101],53.1,72.4
wd_entry[102],45.1,69.9
wd_entry[103],46.3,66.6
wd_entry[104],47.4,67.2
wd_entry[105],22.6,47.3
wd_entry[106],25.9,-16.1
wd_entry[107],48.7,70.8
wd_entry[108],28.3,-14.6
wd_entry[109],47.4,67.4
wd_entry[110],22.9,-16.1
wd_entry[111],28.0,-14.7
wd_entry[112],48.7,69.1
wd_entry[113],44.3,68.6
wd_entry[114],44.7,65.4
wd_entry[115],49.0,69.5
wd_entry[116],46.9,67.0
wd_entry[117],40.0,65.1
wd_entry[118],47.3,66.9
wd_entry[119],42.0,67.2
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],49.3,68.5
wd_entry[127],51.0,72.8
wd_id[0],853.9,176.9
wd_id[1],813.7,70.5
wd_id[2],799.6,175.0
wd_id[3],799.1,165.5
wd_id[4],794.9,74.6
wd_ready,236.4,131.8
wd_status[0],68.2,-15.2
wd_status[1],90.3,19.6
wd_valid,477.7,28.2
wi_done,73.6,-14.5
wi_epn[0],,
wi_epn[1],365.8,250.5
wi_epn[2],191.2,101.0
wi_epn[3],203.0,109.4
wi_epn[4],208.6,114.5
wi_epn[5],199.4,106.7
wi_epn[6],208.0,112.9
wi_epn[7],190.0,100.0
wi_epn[8],213.0,117.3
wi_epn[9],249.5,150.8
wi_epn[10],254.5,147.6
wi_epn[11],264.2,155.0
wi_epn[12],265.5,157.2
wi_epn[13],261.8,153.2
wi_epn[14],265.0,156.3
wi_epn[15],220.4,120.4
wi_epn[16],228.0,126.5
wi_epn[17],155.3,70.9
wi_epn[18],170.4,81.5
wi_epn[19],173.8,83.2
wi_epn[20],175.7,83.9
wi_epn[21],171.3,82.7
wi_epn[22],295.3,181.4
wi_epn[23],174.7,84.7
wi_epn[24],194.5,108.2
wi_epn[25],173.7,83.0
wi_epn[26],187.4,94.0
wi_epn[27],181.8,90.1
wi_epn[28],178.8,87.3
wi_epn[29],192.0,97.7
wi_epn[30],178.0,84.1
wi_epn[31],185.3,89.4
wi_epn[32],178.6,92.2
wi_epn[33],185.3,96.4
wi_epn[34],170.7,79.5
wi_epn[35],177.0,90.7
wi_epn[36],228.2,129.7
wi_epn[37],176.8,90.6
wi_epn[38],179.6,87.8
wi_epn[39],178.7,85.8
wi_hold,97.0,4.3
wi_kind[0],160.2,73.0
wi_kind[1],181.4,90.5
wi_lpid[0],188.9,99.1
wi_lpid[1],193.3,102.1
wi_lpid[2],152.0,67.3
wi_lpid[3],190.8,100.7
wi_lpid[4],185.8,96.2
wi_lpid[5],191.4,100.8
wi_lpid[6],166.4,76.2
wi_lpid[7],161.5,73.4
wi_lpid[8],154.3,67.7
wi_lpid[9],177.6,84.4
wi_lpid[10],153.5,67.1
wi_lpid[11],164.5,74.7
wi_pid[0],234.8,128.4
wi_pid[1],195.8,103.6
wi_pid[2],169.0,78.6
wi_pid[3],223.7,114.3
wi_pid[4],164.2,74.4
wi_pid[5],144.3,61.7
wi_pid[6],143.2,60.9
wi_pid[7],142.2,59.8
wi_pid[8],146.7,62.7
wi_pid[9],148.5,64.2
wi_pid[10],143.7,61.0
wi_pid[11],147.8,63.7
wi_pid[12],146.4,63.8
wi_pid[13],167.9,76.8
wi_pid[14],230.1,118.7
wi_pid[15],143.0,60.1
wi_pid[16],267.2,171.9
wi_pid[17],143.0,59.9
wi_pid[18],144.6,62.0
wi_pid[19],190.2,92.2
wi_ready,66.9,43.8
wi_size[0],195.8,103.7
wi_size[1],216.5,120.0
wi_valid,165.1,76.7
wr_acc[0],320.7,215.5
wr_acc[1],273.1,173.4
wr_epn[0],193.8,101.3
wr_epn[1],227.6,130.7
wr_epn[2],280.6,177.2
wr_epn[3],296.2,181.5
wr_epn[4],246.1,149.1
wr_epn[5],268.2,160.8
wr_epn[6],237.4,140.7
wr_epn[7],330.2,219.0
wr_epn[8],238.8,142.7
wr_epn[9],307.2,199.1
wr_epn[10],307.9,195.6
wr_epn[11],209.3,109.8
wr_epn[12],309.2,202.2
wr_epn[13],222.1,121.2
wr_epn[14],306.1,198.5
wr_epn[15],311.8,200.0
wr_epn[16],277.1,175.9
wr_epn[17],230.8,133.4
wr_epn[18],288.1,189.0
wr_epn[19],374.7,259.3
wr_epn[20],290.1,187.2
wr_epn[21],272.9,171.6
wr_epn[22],296.6,194.7
wr_epn[23],239.0,134.3
wr_epn[24],340.4,227.5
wr_epn[25],284.6,177.9
wr_epn[26],302.3,201.6
wr_epn[27],256.1,146.0
wr_epn[28],308.4,204.7
wr_epn[29],269.3,168.0
wr_epn[30],201.6,104.4
wr_epn[31],228.7,126.5
wr_epn[32],219.2,126.8
wr_epn[33],283.9,181.7
wr_epn[34],259.8,159.8
wr_epn[35],337.0,231.8
wr_epn[36],299.3,198.5
wr_epn[37],215.8,113.2
wr_epn[38],286.8,178.0
wr_epn[39],297.7,195.3
wr_id[0],277.4,167.5
wr_id[1],275.6,166.8
wr_id[2],234.5,129.0
wr_id[3],225.6,124.5
wr_id[4],271.5,156.5
wr_lpid[0],257.2,159.2
wr_lpid[1],295.7,189.8
wr_lpid[2],366.7,252.6
wr_lpid[3],276.5,169.1
wr_lpid[4],329.2,214.7
wr_lpid[5],314.7,207.1
wr_lpid[6],328.4,217.7
wr_lpid[7],314.7,211.2
wr_lpid[8],245.6,147.8
wr_lpid[9],265.5,156.8
wr_lpid[10],329.4,219.4
wr_lpid[11],291.9,188.0
wr_pid[0],356.2,242.8
wr_pid[1],295.2,189.7
wr_pid[2],358.0,247.4
wr_pid[3],223.8,122.2
wr_pid[4],341.4,234.3
wr_pid[5],295.3,189.2
wr_pid[6],236.8,140.1
wr_pid[7],341.5,227.3
wr_pid[8],263.6,165.0
wr_pid[9],272.6,160.6
wr_pid[10],215.7,113.2
wr_pid[11],254.4,157.8
wr_pid[12],314.8,212.1
wr_pid[13],244.2,146.4
wr_pid[14],287.8,182.0
wr_pid[15],212.3,111.0
wr_pid[16],336.3,228.4
wr_pid[17],311.8,205.5
wr_pid[18],389.2,266.0
wr_pid[19],285.9,184.1
wr_priv,289.1,181.6
wr_ready,389.2,-6.4
wr_valid,244.2,136.9
