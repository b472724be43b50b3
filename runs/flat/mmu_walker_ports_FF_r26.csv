port,u_walker_setup,u_walker_hold
clk,,
ev_cas,941.4,14.5
l2_req_addr[3],398.9,48.0
l2_req_addr[4],394.6,52.3
l2_req_addr[5],398.3,48.6
l2_req_addr[6],399.1,48.0
l2_req_addr[7],399.9,46.9
l2_req_addr[8],400.1,46.8
l2_req_addr[9],379.9,64.7
l2_req_addr[10],380.8,63.9
l2_req_addr[11],381.0,63.5
l2_req_addr[12],399.9,47.5
l2_req_addr[13],391.0,55.4
l2_req_addr[14],399.3,48.0
l2_req_addr[15],400.8,46.3
l2_req_addr[16],400.6,46.7
l2_req_addr[17],399.5,47.6
l2_req_addr[18],394.3,52.2
l2_req_addr[19],399.0,48.2
l2_req_addr[20],398.2,48.9
l2_req_addr[21],401.6,45.7
l2_req_addr[22],386.2,59.1
l2_req_addr[23],401.5,45.7
l2_req_addr[24],398.4,48.5
l2_req_addr[25],394.0,52.4
l2_req_addr[26],398.4,49.2
l2_req_addr[27],391.5,55.0
l2_req_addr[28],400.5,46.9
l2_req_addr[29],395.5,51.8
l2_req_addr[30],393.3,53.2
l2_req_addr[31],391.6,55.0
l2_req_addr[32],396.9,50.1
l2_req_addr[33],396.5,50.9
l2_req_addr[34],398.2,48.6
l2_req_addr[35],397.7,49.6
l2_req_addr[36],400.8,46.2
l2_req_addr[37],398.7,48.4
l2_req_addr[38],399.4,47.7
l2_req_addr[39],397.4,49.9
l2_req_addr[40],401.8,45.5
l2_req_addr[41],399.4,47.7
l2_req_addr[42],401.3,45.8
l2_req_addr[43],401.6,45.9
l2_req_addr[44],399.4,47.5
l2_req_addr[45],399.6,48.1
l2_req_addr[46],402.8,44.5
l2_req_addr[47],402.3,45.0
l2_req_addr[48],399.1,48.4
l2_req_addr[49],401.9,46.0
l2_req_addr[50],400.6,47.2
l2_req_addr[51],395.9,51.1
l2_req_addr[52],400.2,47.6
l2_req_addr[53],391.8,54.6
l2_req_addr[54],401.7,45.9
l2_req_addr[55],398.1,48.6
l2_req_cmp[0],388.9,56.4
l2_req_cmp[1],387.2,58.2
l2_req_cmp[2],388.2,57.4
l2_req_cmp[3],388.1,57.1
l2_req_cmp[4],384.3,60.5
l2_req_cmp[5],385.2,59.7
l2_req_cmp[6],384.0,60.9
l2_req_cmp[7],388.6,57.1
l2_req_cmp[8],388.3,57.5
l2_req_cmp[9],383.3,61.3
l2_req_cmp[10],388.3,57.1
l2_req_cmp[11],384.9,60.3
l2_req_cmp[12],385.8,59.0
l2_req_cmp[13],388.9,56.4
l2_req_cmp[14],384.1,60.4
l2_req_cmp[15],391.0,54.5
l2_req_cmp[16],382.8,61.9
l2_req_cmp[17],389.8,55.9
l2_req_cmp[18],383.7,61.0
l2_req_cmp[19],389.4,56.0
l2_req_cmp[20],382.5,62.2
l2_req_cmp[21],384.6,60.1
l2_req_cmp[22],391.7,54.1
l2_req_cmp[23],381.3,63.3
l2_req_cmp[24],397.6,48.6
l2_req_cmp[25],391.2,54.4
l2_req_cmp[26],395.9,49.9
l2_req_cmp[27],380.5,63.8
l2_req_cmp[28],377.3,66.7
l2_req_cmp[29],386.7,58.4
l2_req_cmp[30],390.6,55.3
l2_req_cmp[31],398.2,47.7
l2_req_cmp[32],398.0,48.1
l2_req_cmp[33],396.4,49.5
l2_req_cmp[34],392.1,53.3
l2_req_cmp[35],394.2,51.6
l2_req_cmp[36],394.8,50.9
l2_req_cmp[37],394.7,50.9
l2_req_cmp[38],392.9,52.8
l2_req_cmp[39],394.2,51.5
l2_req_cmp[40],392.2,53.4
l2_req_cmp[41],392.3,53.3
l2_req_cmp[42],395.8,49.9
l2_req_cmp[43],394.6,51.1
l2_req_cmp[44],394.1,51.7
l2_req_cmp[45],394.5,51.0
l2_req_cmp[46],394.0,51.5
l2_req_cmp[47],394.0,52.1
l2_req_cmp[48],400.0,46.3
l2_req_cmp[49],394.7,51.6
l2_req_cmp[50],394.9,51.2
l2_req_cmp[51],395.1,51.1
l2_req_cmp[52],398.8,47.6
l2_req_cmp[53],398.5,47.9
l2_req_cmp[54],396.0,50.5
l2_req_cmp[55],399.6,46.9
l2_req_cmp[56],396.4,50.1
l2_req_cmp[57],397.1,49.4
l2_req_cmp[58],400.7,45.9
l2_req_cmp[59],397.0,49.4
l2_req_cmp[60],399.6,46.9
l2_req_cmp[61],399.3,47.3
l2_req_cmp[62],391.4,54.2
l2_req_cmp[63],391.3,54.3
l2_req_id[0],364.4,74.3
l2_req_id[1],351.4,88.2
l2_req_id[2],386.6,59.7
l2_req_id[3],387.1,59.0
l2_req_op[0],366.5,75.5
l2_req_op[1],,
l2_req_ready,236.1,40.2
l2_req_swap[0],399.5,47.0
l2_req_swap[1],395.8,50.7
l2_req_swap[2],393.4,52.7
l2_req_swap[3],387.3,57.8
l2_req_swap[4],392.9,52.8
l2_req_swap[5],385.7,59.3
l2_req_swap[6],385.3,59.9
l2_req_swap[7],391.1,55.9
l2_req_swap[8],,
l2_req_swap[9],394.9,51.0
l2_req_swap[10],397.9,48.6
l2_req_swap[11],394.0,52.3
l2_req_swap[12],395.6,50.4
l2_req_swap[13],398.9,47.4
l2_req_swap[14],393.7,51.8
l2_req_swap[15],394.5,51.5
l2_req_swap[16],393.2,52.6
l2_req_swap[17],394.9,51.4
l2_req_swap[18],390.3,55.3
l2_req_swap[19],397.3,48.9
l2_req_swap[20],389.4,56.1
l2_req_swap[21],383.3,61.3
l2_req_swap[22],389.1,56.5
l2_req_swap[23],390.5,55.1
l2_req_swap[24],388.5,56.7
l2_req_swap[25],386.2,58.8
l2_req_swap[26],384.6,59.9
l2_req_swap[27],377.6,66.4
l2_req_swap[28],375.3,68.5
l2_req_swap[29],394.1,51.7
l2_req_swap[30],389.7,56.1
l2_req_swap[31],388.4,56.5
l2_req_swap[32],385.9,58.9
l2_req_swap[33],386.7,58.1
l2_req_swap[34],380.1,63.9
l2_req_swap[35],386.2,58.7
l2_req_swap[36],385.9,58.9
l2_req_swap[37],386.4,58.3
l2_req_swap[38],381.6,62.8
l2_req_swap[39],385.1,59.6
l2_req_swap[40],381.6,62.8
l2_req_swap[41],380.8,63.6
l2_req_swap[42],386.5,58.2
l2_req_swap[43],384.8,59.8
l2_req_swap[44],383.4,61.3
l2_req_swap[45],385.0,59.4
l2_req_swap[46],383.4,61.0
l2_req_swap[47],384.2,60.7
l2_req_swap[48],395.0,50.7
l2_req_swap[49],385.6,59.7
l2_req_swap[50],384.6,60.5
l2_req_swap[51],386.3,58.9
l2_req_swap[52],390.6,54.9
l2_req_swap[53],388.7,56.6
l2_req_swap[54],385.5,59.9
l2_req_swap[55],392.0,53.6
l2_req_swap[56],386.3,59.0
l2_req_swap[57],390.1,55.6
l2_req_swap[58],390.9,54.7
l2_req_swap[59],390.0,55.6
l2_req_swap[60],390.0,55.5
l2_req_swap[61],389.9,55.7
l2_req_swap[62],390.5,55.0
l2_req_swap[63],384.6,60.3
l2_req_valid,370.9,71.3
l2_rsp_data[0],302.5,44.7
l2_rsp_data[1],301.1,46.2
l2_rsp_data[2],300.9,46.4
l2_rsp_data[3],300.9,46.5
l2_rsp_data[4],301.9,45.4
l2_rsp_data[5],297.1,50.2
l2_rsp_data[6],299.6,48.0
l2_rsp_data[7],308.0,40.9
l2_rsp_data[8],303.1,44.1
l2_rsp_data[9],298.4,49.1
l2_rsp_data[10],301.2,46.5
l2_rsp_data[11],299.2,48.3
l2_rsp_data[12],299.6,48.1
l2_rsp_data[13],301.9,45.1
l2_rsp_data[14],300.0,46.9
l2_rsp_data[15],299.9,47.8
l2_rsp_data[16],302.9,44.3
l2_rsp_data[17],297.3,49.2
l2_rsp_data[18],305.6,40.6
l2_rsp_data[19],300.7,46.3
l2_rsp_data[20],299.0,46.9
l2_rsp_data[21],306.1,40.5
l2_rsp_data[22],299.3,47.4
l2_rsp_data[23],304.6,41.5
l2_rsp_data[24],299.3,46.2
l2_rsp_data[25],301.3,44.6
l2_rsp_data[26],300.1,45.9
l2_rsp_data[27],303.5,42.5
l2_rsp_data[28],304.9,41.3
l2_rsp_data[29],300.7,45.2
l2_rsp_data[30],300.0,45.9
l2_rsp_data[31],300.7,45.1
l2_rsp_data[32],303.4,42.7
l2_rsp_data[33],304.9,41.2
l2_rsp_data[34],301.8,44.2
l2_rsp_data[35],304.7,41.6
l2_rsp_data[36],303.3,42.5
l2_rsp_data[37],303.8,42.1
l2_rsp_data[38],301.0,44.7
l2_rsp_data[39],304.6,41.7
l2_rsp_data[40],301.2,44.8
l2_rsp_data[41],303.2,42.9
l2_rsp_data[42],300.0,45.5
l2_rsp_data[43],302.6,43.6
l2_rsp_data[44],303.6,42.8
l2_rsp_data[45],301.2,44.3
l2_rsp_data[46],302.9,43.4
l2_rsp_data[47],302.0,44.2
l2_rsp_data[48],303.1,43.2
l2_rsp_data[49],302.5,43.8
l2_rsp_data[50],300.9,45.1
l2_rsp_data[51],303.1,43.1
l2_rsp_data[52],305.1,41.5
l2_rsp_data[53],303.8,42.6
l2_rsp_data[54],302.3,45.2
l2_rsp_data[55],303.6,42.7
l2_rsp_data[56],305.9,40.6
l2_rsp_data[57],303.5,42.8
l2_rsp_data[58],302.6,43.8
l2_rsp_data[59],299.8,47.3
l2_rsp_data[60],303.3,44.3
l2_rsp_data[61],303.1,44.5
l2_rsp_data[62],305.3,41.1
l2_rsp_data[63],306.3,40.2
l2_rsp_err,305.0,41.3
l2_rsp_id[0],203.9,47.6
l2_rsp_id[1],215.9,39.4
l2_rsp_id[2],207.8,42.1
l2_rsp_id[3],207.4,41.4
l2_rsp_ready,349.1,91.0
l2_rsp_valid,296.2,49.6
ptcr_base[0],832.0,118.8
ptcr_base[1],839.9,111.2
ptcr_base[2],837.1,113.9
ptcr_base[3],839.1,111.9
ptcr_base[4],855.3,98.3
ptcr_base[5],847.7,104.1
ptcr_base[6],842.9,109.4
ptcr_base[7],837.6,112.4
ptcr_base[8],838.0,113.8
ptcr_base[9],842.7,108.2
ptcr_base[10],856.9,96.3
ptcr_base[11],849.6,102.9
ptcr_base[12],849.1,103.3
ptcr_base[13],831.8,118.4
ptcr_base[14],828.9,121.5
ptcr_base[15],838.5,112.5
ptcr_base[16],848.1,104.4
ptcr_base[17],855.3,97.9
ptcr_base[18],848.5,103.7
ptcr_base[19],848.1,104.4
ptcr_base[20],851.1,100.4
ptcr_base[21],810.8,138.2
ptcr_base[22],843.0,109.0
ptcr_base[23],852.7,99.8
ptcr_base[24],840.2,111.3
ptcr_base[25],856.1,96.9
ptcr_base[26],850.8,101.3
ptcr_base[27],813.4,135.6
ptcr_base[28],834.8,115.9
ptcr_base[29],829.3,120.8
ptcr_base[30],839.7,110.9
ptcr_base[31],849.4,101.9
ptcr_base[32],849.6,102.7
ptcr_base[33],840.7,110.0
ptcr_base[34],836.7,111.4
ptcr_base[35],837.0,111.3
ptcr_base[36],831.6,116.6
ptcr_base[37],847.8,102.4
ptcr_base[38],829.9,117.7
ptcr_base[39],840.4,108.5
ptcr_base[40],842.6,107.3
ptcr_base[41],850.3,100.0
ptcr_base[42],843.4,107.9
ptcr_base[43],842.4,106.1
ptcr_size[0],840.5,108.5
ptcr_size[1],852.8,97.2
ptcr_size[2],850.9,99.9
ptcr_size[3],853.4,98.7
ptcr_size[4],850.5,99.3
rst_n,888.1,67.0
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
walk_enable,829.1,117.2
wd_entry[0],929.8,94.3
wd_entry[1],927.2,96.4
wd_entry[2],925.2,99.3
wd_entry[3],925.8,97.8
wd_entry[4],929.8,94.9
wd_entry[5],932.1,92.5
wd_entry[6],931.6,93.7
wd_entry[7],958.2,32.7
wd_entry[8],953.0,36.8
wd_entry[9],945.0,85.2
wd_entry[10],976.5,18.4
wd_entry[11],944.8,85.5
wd_entry[12],976.6,19.7
wd_entry[13],948.3,42.5
wd_entry[14],951.3,38.4
wd_entry[15],946.7,83.6
wd_entry[16],973.7,21.2
wd_entry[17],956.6,35.4
wd_entry[18],977.4,17.5
wd_entry[19],931.3,93.2
wd_entry[20],960.7,28.4
wd_entry[21],975.5,19.9
wd_entry[22],969.7,25.7
wd_entry[23],957.1,32.4
wd_entry[24],934.4,91.1
wd_entry[25],943.0,83.1
wd_entry[26],935.6,89.8
wd_entry[27],933.6,91.8
wd_entry[28],974.3,20.2
wd_entry[29],931.2,93.2
wd_entry[30],961.3,28.9
wd_entry[31],933.8,90.9
wd_entry[32],935.3,89.5
wd_entry[33],936.1,88.6
wd_entry[34],938.3,86.5
wd_entry[35],935.4,89.0
wd_entry[36],935.0,90.1
wd_entry[37],946.0,41.0
wd_entry[38],949.3,38.9
wd_entry[39],938.0,87.5
wd_entry[40],976.6,19.1
wd_entry[41],936.6,89.0
wd_entry[42],957.6,32.9
wd_entry[43],937.8,87.4
wd_entry[44],951.0,37.4
wd_entry[45],936.7,88.7
wd_entry[46],953.4,35.3
wd_entry[47],958.6,31.9
wd_entry[48],938.4,86.8
wd_entry[49],943.0,83.7
wd_entry[50],938.9,86.3
wd_entry[51],938.3,86.5
wd_entry[52],942.9,83.6
wd_entry[53],943.5,42.4
wd_entry[54],942.0,83.2
wd_entry[55],939.7,85.2
wd_entry[56],938.2,86.8
wd_entry[57],956.5,25.1
wd_entry[58],924.0,100.5
wd_entry[59],955.0,27.1
wd_entry[60],954.1,27.3
wd_entry[61],963.1,19.8
wd_entry[62],936.4,88.3
wd_entry[63],942.2,42.3
wd_entry[64],947.8,37.6
wd_entry[65],948.2,37.3
wd_entry[66],948.2,39.7
wd_entry[67],941.6,44.7
wd_entry[68],951.2,38.7
wd_entry[69],949.7,39.9
wd_entry[70],953.9,36.4
wd_entry[71],961.3,31.1
wd_entry[72],977.6,18.1
wd_entry[73],964.1,28.0
wd_entry[74],970.2,25.6
wd_entry[75],956.4,36.3
wd_entry[76],970.2,25.5
wd_entry[77],957.0,36.8
wd_entry[78],978.0,17.9
wd_entry[79],969.0,24.2
wd_entry[80],972.0,23.1
wd_entry[81],959.1,34.0
wd_entry[82],972.6,21.8
wd_entry[83],970.1,24.0
wd_entry[84],973.3,18.6
wd_entry[85],972.9,20.6
wd_entry[86],961.6,24.4
wd_entry[87],970.6,23.0
wd_entry[88],953.4,35.0
wd_entry[89],942.6,46.1
wd_entry[90],967.3,18.7
wd_entry[91],965.8,20.4
wd_entry[92],946.5,42.5
wd_entry[93],942.1,45.3
wd_entry[94],947.8,39.6
wd_entry[95],945.5,41.4
wd_entry[96],946.6,40.2
wd_entry[97],952.0,35.6
wd_entry[98],949.2,37.0
wd_entry[99],960.4,27.1
wd_entry[100],952.6,37.5
wd_entry[101],946.8,41.5
wd_entry[102],947.1,40.9
wd_entry[103],946.5,41.9
wd_entry[104],948.0,41.0
wd_entry[105],958.2,28.3
wd_entry[106],960.5,26.3
wd_entry[107],950.9,37.8
wd_entry[108],960.0,26.6
wd_entry[109],946.0,42.2
wd_entry[110],966.2,21.1
wd_entry[111],959.0,27.9
wd_entry[112],948.9,38.6
wd_entry[113],947.6,38.9
wd_entry[114],957.1,29.6
wd_entry[115],956.4,31.4
wd_entry[116],954.0,32.5
wd_entry[117],952.0,33.8
wd_entry[118],954.7,31.6
wd_entry[119],950.9,35.2
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],953.0,33.3
wd_entry[127],957.1,30.0
wd_id[0],547.4,89.1
wd_id[1],564.0,70.6
wd_id[2],556.1,128.9
wd_id[3],554.8,82.0
wd_id[4],552.8,81.6
wd_ready,853.6,91.7
wd_status[0],950.8,16.1
wd_status[1],946.3,11.9
wd_valid,644.8,90.8
wi_done,929.5,25.4
wi_epn[0],,
wi_epn[1],739.1,232.5
wi_epn[2],901.7,90.1
wi_epn[3],855.0,134.9
wi_epn[4],889.0,138.4
wi_epn[5],886.7,140.6
wi_epn[6],863.7,127.7
wi_epn[7],862.4,129.0
wi_epn[8],852.4,137.4
wi_epn[9],831.7,155.5
wi_epn[10],886.0,140.0
wi_epn[11],876.8,148.3
wi_epn[12],830.1,156.1
wi_epn[13],886.2,97.5
wi_epn[14],851.1,95.5
wi_epn[15],854.8,132.1
wi_epn[16],891.2,134.2
wi_epn[17],921.4,108.9
wi_epn[18],874.4,116.4
wi_epn[19],872.8,117.7
wi_epn[20],872.1,118.4
wi_epn[21],909.8,75.9
wi_epn[22],893.7,134.4
wi_epn[23],876.4,114.5
wi_epn[24],861.9,128.4
wi_epn[25],911.3,74.4
wi_epn[26],901.8,125.8
wi_epn[27],905.1,122.9
wi_epn[28],904.3,81.0
wi_epn[29],900.0,127.3
wi_epn[30],905.0,122.8
wi_epn[31],860.7,129.1
wi_epn[32],903.0,78.5
wi_epn[33],904.6,81.8
wi_epn[34],913.6,73.2
wi_epn[35],907.8,121.4
wi_epn[36],888.7,132.0
wi_epn[37],904.5,124.2
wi_epn[38],902.9,77.5
wi_epn[39],903.5,76.7
wi_hold,932.4,22.7
wi_kind[0],910.8,70.8
wi_kind[1],878.1,71.3
wi_lpid[0],910.5,76.1
wi_lpid[1],882.6,69.0
wi_lpid[2],936.6,53.2
wi_lpid[3],912.1,75.0
wi_lpid[4],882.5,69.1
wi_lpid[5],880.5,71.0
wi_lpid[6],929.4,59.1
wi_lpid[7],894.3,57.9
wi_lpid[8],930.4,57.7
wi_lpid[9],919.4,67.7
wi_lpid[10],934.9,54.0
wi_lpid[11],894.5,57.7
wi_pid[0],880.0,103.4
wi_pid[1],915.5,71.5
wi_pid[2],920.8,66.3
wi_pid[3],892.5,91.9
wi_pid[4],909.6,70.9
wi_pid[5],903.7,48.7
wi_pid[6],939.6,50.6
wi_pid[7],935.6,54.2
wi_pid[8],936.5,53.1
wi_pid[9],898.3,53.1
wi_pid[10],936.3,53.2
wi_pid[11],907.8,44.9
wi_pid[12],934.3,55.0
wi_pid[13],916.1,70.2
wi_pid[14],885.9,139.5
wi_pid[15],936.8,52.4
wi_pid[16],831.7,155.9
wi_pid[17],935.6,53.6
wi_pid[18],939.9,50.3
wi_pid[19],911.0,75.1
wi_ready,844.6,128.4
wi_size[0],872.3,77.2
wi_size[1],852.1,128.4
wi_valid,918.8,55.1
wr_acc[0],780.4,160.0
wr_acc[1],799.4,143.2
wr_epn[0],865.5,85.0
wr_epn[1],834.1,112.0
wr_epn[2],818.0,127.0
wr_epn[3],800.9,141.6
wr_epn[4],829.0,116.6
wr_epn[5],820.8,124.3
wr_epn[6],833.9,111.4
wr_epn[7],794.2,146.7
wr_epn[8],824.1,119.8
wr_epn[9],793.5,146.0
wr_epn[10],784.1,155.2
wr_epn[11],841.3,104.5
wr_epn[12],792.9,147.8
wr_epn[13],838.7,109.7
wr_epn[14],794.7,143.3
wr_epn[15],803.8,137.3
wr_epn[16],817.8,127.4
wr_epn[17],841.9,107.3
wr_epn[18],796.9,142.9
wr_epn[19],742.4,186.9
wr_epn[20],800.5,142.5
wr_epn[21],809.8,134.7
wr_epn[22],793.8,148.5
wr_epn[23],838.5,108.6
wr_epn[24],787.9,150.9
wr_epn[25],816.2,126.3
wr_epn[26],786.9,153.8
wr_epn[27],822.0,123.6
wr_epn[28],786.4,153.6
wr_epn[29],819.7,124.2
wr_epn[30],859.3,90.5
wr_epn[31],843.5,101.4
wr_epn[32],844.0,103.2
wr_epn[33],808.5,132.7
wr_epn[34],826.0,119.2
wr_epn[35],769.7,165.4
wr_epn[36],805.2,137.9
wr_epn[37],841.3,105.4
wr_epn[38],812.7,133.0
wr_epn[39],807.2,135.5
wr_id[0],822.9,117.9
wr_id[1],818.0,122.4
wr_id[2],837.7,107.3
wr_id[3],853.3,91.8
wr_id[4],824.2,112.7
wr_lpid[0],821.3,124.9
wr_lpid[1],787.6,153.0
wr_lpid[2],750.0,181.4
wr_lpid[3],793.7,141.8
wr_lpid[4],779.4,161.2
wr_lpid[5],792.4,143.5
wr_lpid[6],796.4,146.3
wr_lpid[7],784.6,153.2
wr_lpid[8],823.7,118.4
wr_lpid[9],825.6,117.1
wr_lpid[10],769.3,164.8
wr_lpid[11],810.7,132.3
wr_pid[0],746.7,184.3
wr_pid[1],788.7,146.1
wr_pid[2],759.7,171.5
wr_pid[3],830.1,113.2
wr_pid[4],757.2,173.1
wr_pid[5],802.0,138.0
wr_pid[6],834.7,108.4
wr_pid[7],759.7,170.6
wr_pid[8],815.9,125.4
wr_pid[9],813.3,128.2
wr_pid[10],843.4,102.8
wr_pid[11],815.0,126.6
wr_pid[12],765.6,168.4
wr_pid[13],818.5,122.1
wr_pid[14],782.1,151.5
wr_pid[15],835.3,109.3
wr_pid[16],766.1,169.4
wr_pid[17],770.5,163.9
wr_pid[18],721.6,204.3
wr_pid[19],807.1,132.7
wr_priv,805.3,137.1
wr_ready,745.4,26.5
wr_valid,872.5,94.3
