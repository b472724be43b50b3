port,u_walker_setup,u_walker_hold
clk,,
ev_cas,941.6,14.5
l2_req_addr[3],398.1,48.8
l2_req_addr[4],393.8,53.1
l2_req_addr[5],397.5,49.4
l2_req_addr[6],398.3,48.9
l2_req_addr[7],399.1,47.8
l2_req_addr[8],399.4,47.7
l2_req_addr[9],379.1,65.6
l2_req_addr[10],380.0,64.8
l2_req_addr[11],380.2,64.4
l2_req_addr[12],399.1,48.4
l2_req_addr[13],390.1,56.3
l2_req_addr[14],398.5,48.9
l2_req_addr[15],400.0,47.2
l2_req_addr[16],399.8,47.5
l2_req_addr[17],398.7,48.5
l2_req_addr[18],393.6,53.1
l2_req_addr[19],398.3,49.1
l2_req_addr[20],397.4,49.8
l2_req_addr[21],400.9,46.6
l2_req_addr[22],385.4,60.0
l2_req_addr[23],400.7,46.6
l2_req_addr[24],397.6,49.4
l2_req_addr[25],393.2,53.3
l2_req_addr[26],397.5,50.1
l2_req_addr[27],390.7,55.9
l2_req_addr[28],399.7,47.8
l2_req_addr[29],394.7,52.7
l2_req_addr[30],392.5,54.1
l2_req_addr[31],390.8,55.9
l2_req_addr[32],396.1,51.0
l2_req_addr[33],395.7,51.8
l2_req_addr[34],397.5,49.5
l2_req_addr[35],396.9,50.5
l2_req_addr[36],400.0,47.1
l2_req_addr[37],397.9,49.2
l2_req_addr[38],398.6,48.6
l2_req_addr[39],396.6,50.8
l2_req_addr[40],401.0,46.3
l2_req_addr[41],398.6,48.6
l2_req_addr[42],400.5,46.6
l2_req_addr[43],400.8,46.7
l2_req_addr[44],398.6,48.4
l2_req_addr[45],398.8,49.0
l2_req_addr[46],402.0,45.4
l2_req_addr[47],401.5,45.9
l2_req_addr[48],398.3,49.3
l2_req_addr[49],401.1,46.8
l2_req_addr[50],399.8,48.1
l2_req_addr[51],395.1,51.9
l2_req_addr[52],399.4,48.5
l2_req_addr[53],391.0,55.5
l2_req_addr[54],400.9,46.8
l2_req_addr[55],397.3,49.5
l2_req_cmp[0],388.1,57.3
l2_req_cmp[1],386.4,59.1
l2_req_cmp[2],387.4,58.3
l2_req_cmp[3],387.3,58.0
l2_req_cmp[4],383.5,61.4
l2_req_cmp[5],384.4,60.6
l2_req_cmp[6],383.2,61.8
l2_req_cmp[7],387.7,58.0
l2_req_cmp[8],387.5,58.4
l2_req_cmp[9],382.5,62.2
l2_req_cmp[10],387.5,58.0
l2_req_cmp[11],384.1,61.2
l2_req_cmp[12],385.0,59.9
l2_req_cmp[13],388.1,57.3
l2_req_cmp[14],383.3,61.3
l2_req_cmp[15],390.2,55.4
l2_req_cmp[16],382.0,62.8
l2_req_cmp[17],389.0,56.8
l2_req_cmp[18],383.0,61.9
l2_req_cmp[19],388.6,56.9
l2_req_cmp[20],381.7,63.1
l2_req_cmp[21],383.8,61.0
l2_req_cmp[22],390.9,55.0
l2_req_cmp[23],380.5,64.2
l2_req_cmp[24],396.8,49.5
l2_req_cmp[25],390.4,55.3
l2_req_cmp[26],395.1,50.8
l2_req_cmp[27],379.7,64.7
l2_req_cmp[28],376.5,67.6
l2_req_cmp[29],385.9,59.3
l2_req_cmp[30],389.8,56.2
l2_req_cmp[31],397.4,48.6
l2_req_cmp[32],397.2,49.0
l2_req_cmp[33],395.6,50.4
l2_req_cmp[34],391.3,54.2
l2_req_cmp[35],393.4,52.5
l2_req_cmp[36],394.0,51.8
l2_req_cmp[37],393.9,51.8
l2_req_cmp[38],392.1,53.7
l2_req_cmp[39],393.4,52.4
l2_req_cmp[40],391.4,54.3
l2_req_cmp[41],391.5,54.2
l2_req_cmp[42],395.0,50.8
l2_req_cmp[43],393.8,51.9
l2_req_cmp[44],393.3,52.6
l2_req_cmp[45],393.7,51.9
l2_req_cmp[46],393.2,52.4
l2_req_cmp[47],393.2,53.0
l2_req_cmp[48],399.2,47.2
l2_req_cmp[49],393.9,52.5
l2_req_cmp[50],394.1,52.1
l2_req_cmp[51],394.3,52.0
l2_req_cmp[52],398.0,48.5
l2_req_cmp[53],397.7,48.7
l2_req_cmp[54],395.2,51.4
l2_req_cmp[55],398.8,47.8
l2_req_cmp[56],395.6,51.0
l2_req_cmp[57],396.3,50.2
l2_req_cmp[58],399.9,46.8
l2_req_cmp[59],396.1,50.3
l2_req_cmp[60],398.8,47.8
l2_req_cmp[61],398.5,48.1
l2_req_cmp[62],390.6,55.1
l2_req_cmp[63],390.5,55.2
l2_req_id[0],363.6,75.2
l2_req_id[1],350.6,89.1
l2_req_id[2],385.8,60.6
l2_req_id[3],386.3,59.9
l2_req_op[0],365.8,76.4
l2_req_op[1],,
l2_req_ready,237.1,39.5
l2_req_swap[0],398.7,47.9
l2_req_swap[1],395.0,51.6
l2_req_swap[2],392.6,53.6
l2_req_swap[3],386.5,58.7
l2_req_swap[4],392.1,53.7
l2_req_swap[5],384.9,60.2
l2_req_swap[6],384.5,60.8
l2_req_swap[7],390.3,56.8
l2_req_swap[8],,
l2_req_swap[9],394.1,51.9
l2_req_swap[10],397.1,49.5
l2_req_swap[11],393.2,53.2
l2_req_swap[12],394.8,51.3
l2_req_swap[13],398.1,48.3
l2_req_swap[14],392.9,52.7
l2_req_swap[15],393.7,52.4
l2_req_swap[16],392.4,53.5
l2_req_swap[17],394.1,52.3
l2_req_swap[18],389.5,56.2
l2_req_swap[19],396.5,49.8
l2_req_swap[20],388.5,57.0
l2_req_swap[21],382.5,62.2
l2_req_swap[22],388.3,57.4
l2_req_swap[23],389.7,56.0
l2_req_swap[24],387.7,57.6
l2_req_swap[25],385.4,59.7
l2_req_swap[26],383.8,60.8
l2_req_swap[27],376.8,67.2
l2_req_swap[28],374.5,69.4
l2_req_swap[29],393.3,52.6
l2_req_swap[30],388.9,57.0
l2_req_swap[31],387.6,57.3
l2_req_swap[32],385.1,59.8
l2_req_swap[33],385.9,59.0
l2_req_swap[34],379.3,64.7
l2_req_swap[35],385.4,59.6
l2_req_swap[36],385.1,59.8
l2_req_swap[37],385.6,59.2
l2_req_swap[38],380.8,63.7
l2_req_swap[39],384.3,60.4
l2_req_swap[40],380.8,63.7
l2_req_swap[41],380.0,64.5
l2_req_swap[42],385.7,59.1
l2_req_swap[43],384.0,60.6
l2_req_swap[44],382.6,62.1
l2_req_swap[45],384.2,60.3
l2_req_swap[46],382.6,61.9
l2_req_swap[47],383.4,61.6
l2_req_swap[48],394.2,51.6
l2_req_swap[49],384.8,60.6
l2_req_swap[50],383.8,61.4
l2_req_swap[51],385.5,59.8
l2_req_swap[52],389.8,55.8
l2_req_swap[53],387.9,57.5
l2_req_swap[54],384.7,60.8
l2_req_swap[55],391.2,54.5
l2_req_swap[56],385.5,59.9
l2_req_swap[57],389.3,56.5
l2_req_swap[58],390.1,55.5
l2_req_swap[59],389.2,56.5
l2_req_swap[60],389.2,56.4
l2_req_swap[61],389.1,56.6
l2_req_swap[62],389.7,55.9
l2_req_swap[63],383.8,61.2
l2_req_valid,370.1,72.2
l2_rsp_data[0],303.4,44.0
l2_rsp_data[1],302.1,45.5
l2_rsp_data[2],301.9,45.7
l2_rsp_data[3],301.9,45.8
l2_rsp_data[4],302.9,44.7
l2_rsp_data[5],298.0,49.5
l2_rsp_data[6],300.5,47.4
l2_rsp_data[7],296.2,51.5
l2_rsp_data[8],304.1,43.4
l2_rsp_data[9],299.4,48.4
l2_rsp_data[10],302.2,45.8
l2_rsp_data[11],300.2,47.6
l2_rsp_data[12],300.6,47.4
l2_rsp_data[13],302.9,44.4
l2_rsp_data[14],301.0,46.1
l2_rsp_data[15],300.9,47.1
l2_rsp_data[16],303.8,43.6
l2_rsp_data[17],298.2,48.6
l2_rsp_data[18],306.7,39.7
l2_rsp_data[19],301.6,45.6
l2_rsp_data[20],299.9,46.2
l2_rsp_data[21],307.1,39.8
l2_rsp_data[22],300.3,46.7
l2_rsp_data[23],305.6,40.7
l2_rsp_data[24],300.2,45.5
l2_rsp_data[25],302.3,43.9
l2_rsp_data[26],301.1,45.2
l2_rsp_data[27],304.5,41.8
l2_rsp_data[28],305.9,40.5
l2_rsp_data[29],301.7,44.5
l2_rsp_data[30],301.0,45.2
l2_rsp_data[31],301.7,44.3
l2_rsp_data[32],304.4,42.0
l2_rsp_data[33],305.9,40.5
l2_rsp_data[34],302.7,43.5
l2_rsp_data[35],305.7,40.9
l2_rsp_data[36],304.3,41.8
l2_rsp_data[37],304.8,41.4
l2_rsp_data[38],302.0,44.0
l2_rsp_data[39],305.6,41.0
l2_rsp_data[40],302.2,44.0
l2_rsp_data[41],304.1,42.2
l2_rsp_data[42],301.0,44.8
l2_rsp_data[43],303.6,42.8
l2_rsp_data[44],304.6,42.1
l2_rsp_data[45],302.2,43.6
l2_rsp_data[46],303.8,42.7
l2_rsp_data[47],303.0,43.5
l2_rsp_data[48],304.0,42.5
l2_rsp_data[49],303.4,43.1
l2_rsp_data[50],301.8,44.4
l2_rsp_data[51],304.1,42.3
l2_rsp_data[52],306.0,40.8
l2_rsp_data[53],304.8,41.9
l2_rsp_data[54],303.3,44.5
l2_rsp_data[55],304.6,42.0
l2_rsp_data[56],306.9,39.9
l2_rsp_data[57],304.5,42.1
l2_rsp_data[58],303.5,43.1
l2_rsp_data[59],300.8,46.6
l2_rsp_data[60],304.3,43.6
l2_rsp_data[61],304.1,43.8
l2_rsp_data[62],306.2,40.4
l2_rsp_data[63],294.5,50.7
l2_rsp_err,306.0,40.6
l2_rsp_id[0],204.9,46.9
l2_rsp_id[1],204.0,50.0
l2_rsp_id[2],208.8,41.4
l2_rsp_id[3],208.4,40.7
l2_rsp_ready,348.3,91.9
l2_rsp_valid,297.2,48.9
ptcr_base[0],833.1,117.9
ptcr_base[1],836.9,114.2
ptcr_base[2],834.0,117.0
ptcr_base[3],831.0,119.8
ptcr_base[4],855.8,98.3
ptcr_base[5],850.3,102.0
ptcr_base[6],848.9,103.6
ptcr_base[7],843.4,107.2
ptcr_base[8],840.5,111.9
ptcr_base[9],835.9,114.7
ptcr_base[10],854.4,99.0
ptcr_base[11],850.1,102.9
ptcr_base[12],842.3,109.8
ptcr_base[13],835.5,115.4
ptcr_base[14],824.8,125.4
ptcr_base[15],838.1,113.1
ptcr_base[16],849.0,104.0
ptcr_base[17],857.1,96.4
ptcr_base[18],853.4,99.5
ptcr_base[19],843.1,109.1
ptcr_base[20],855.4,96.5
ptcr_base[21],846.5,105.8
ptcr_base[22],856.3,96.3
ptcr_base[23],855.7,97.4
ptcr_base[24],839.6,112.1
ptcr_base[25],856.4,96.9
ptcr_base[26],851.1,101.5
ptcr_base[27],831.4,119.8
ptcr_base[28],835.0,116.1
ptcr_base[29],831.1,119.4
ptcr_base[30],840.0,110.6
ptcr_base[31],847.7,103.6
ptcr_base[32],847.7,105.0
ptcr_base[33],845.4,106.2
ptcr_base[34],831.9,116.0
ptcr_base[35],837.5,110.9
ptcr_base[36],834.8,113.7
ptcr_base[37],846.0,104.2
ptcr_base[38],829.6,117.9
ptcr_base[39],831.4,116.7
ptcr_base[40],839.8,110.3
ptcr_base[41],852.9,97.9
ptcr_base[42],848.6,103.3
ptcr_base[43],831.1,116.9
ptcr_size[0],839.1,110.1
ptcr_size[1],850.1,100.0
ptcr_size[2],850.4,100.6
ptcr_size[3],853.8,98.7
ptcr_size[4],849.4,100.6
rst_n,911.4,46.5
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
walk_enable,824.3,121.8
wd_entry[0],881.8,113.1
wd_entry[1],878.2,116.0
wd_entry[2],875.3,119.7
wd_entry[3],878.7,115.7
wd_entry[4],878.7,116.5
wd_entry[5],882.5,112.8
wd_entry[6],887.0,109.0
wd_entry[7],904.7,91.9
wd_entry[8],898.8,96.9
wd_entry[9],885.1,110.2
wd_entry[10],909.6,86.1
wd_entry[11],885.4,110.0
wd_entry[12],908.8,88.4
wd_entry[13],888.6,107.2
wd_entry[14],909.6,88.2
wd_entry[15],887.3,108.1
wd_entry[16],908.6,86.9
wd_entry[17],897.9,99.2
wd_entry[18],910.4,85.7
wd_entry[19],888.9,106.5
wd_entry[20],905.7,89.9
wd_entry[21],909.1,47.2
wd_entry[22],913.7,44.3
wd_entry[23],915.9,42.1
wd_entry[24],889.9,106.2
wd_entry[25],901.0,96.1
wd_entry[26],890.3,105.7
wd_entry[27],889.1,106.9
wd_entry[28],920.1,37.3
wd_entry[29],884.5,110.7
wd_entry[30],906.8,50.3
wd_entry[31],884.3,111.2
wd_entry[32],886.7,108.8
wd_entry[33],888.2,107.2
wd_entry[34],886.3,108.9
wd_entry[35],886.6,108.5
wd_entry[36],890.7,105.2
wd_entry[37],894.6,102.1
wd_entry[38],908.4,48.4
wd_entry[39],890.2,105.8
wd_entry[40],910.9,85.4
wd_entry[41],892.1,104.1
wd_entry[42],904.4,91.9
wd_entry[43],887.4,108.4
wd_entry[44],909.6,47.1
wd_entry[45],892.7,103.5
wd_entry[46],911.7,45.6
wd_entry[47],918.6,40.5
wd_entry[48],891.7,104.2
wd_entry[49],893.4,103.9
wd_entry[50],890.3,105.4
wd_entry[51],887.9,107.5
wd_entry[52],894.0,103.1
wd_entry[53],896.3,100.9
wd_entry[54],893.3,102.5
wd_entry[55],889.9,105.6
wd_entry[56],891.2,104.5
wd_entry[57],907.0,88.5
wd_entry[58],885.0,110.0
wd_entry[59],905.4,90.4
wd_entry[60],905.2,90.1
wd_entry[61],915.0,41.1
wd_entry[62],886.8,108.5
wd_entry[63],892.1,103.6
wd_entry[64],897.1,99.5
wd_entry[65],900.2,96.9
wd_entry[66],900.1,98.6
wd_entry[67],891.0,105.8
wd_entry[68],906.7,55.3
wd_entry[69],904.0,95.0
wd_entry[70],912.6,45.7
wd_entry[71],901.0,96.5
wd_entry[72],926.0,31.5
wd_entry[73],903.2,94.0
wd_entry[74],917.7,41.3
wd_entry[75],896.2,101.4
wd_entry[76],930.0,29.9
wd_entry[77],897.1,101.6
wd_entry[78],925.4,33.2
wd_entry[79],916.3,39.1
wd_entry[80],919.2,38.5
wd_entry[81],899.0,99.1
wd_entry[82],920.3,37.1
wd_entry[83],917.5,39.5
wd_entry[84],920.6,33.5
wd_entry[85],919.8,35.9
wd_entry[86],916.1,41.9
wd_entry[87],918.8,37.3
wd_entry[88],911.9,85.6
wd_entry[89],898.8,98.9
wd_entry[90],921.3,36.7
wd_entry[91],920.0,38.2
wd_entry[92],903.0,95.2
wd_entry[93],894.1,103.4
wd_entry[94],897.6,100.3
wd_entry[95],894.8,102.8
wd_entry[96],895.7,101.9
wd_entry[97],901.8,96.5
wd_entry[98],899.5,97.3
wd_entry[99],915.9,43.6
wd_entry[100],907.3,92.0
wd_entry[101],897.5,100.6
wd_entry[102],902.4,94.9
wd_entry[103],901.3,96.4
wd_entry[104],902.7,95.6
wd_entry[105],913.1,45.3
wd_entry[106],914.8,44.0
wd_entry[107],901.2,97.3
wd_entry[108],914.3,44.2
wd_entry[109],900.4,97.1
wd_entry[110],920.7,38.6
wd_entry[111],912.8,46.0
wd_entry[112],900.4,97.2
wd_entry[113],899.0,97.8
wd_entry[114],909.5,88.7
wd_entry[115],906.2,92.3
wd_entry[116],905.3,92.5
wd_entry[117],903.2,94.0
wd_entry[118],904.2,93.3
wd_entry[119],902.1,95.4
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],904.4,93.4
wd_entry[127],907.5,90.9
wd_id[0],522.0,84.5
wd_id[1],544.2,64.5
wd_id[2],546.7,126.1
wd_id[3],536.2,82.0
wd_id[4],554.2,70.9
wd_ready,881.3,67.0
wd_status[0],910.4,25.3
wd_status[1],907.0,35.2
wd_valid,619.9,120.7
wi_done,931.6,23.5
wi_epn[0],,
wi_epn[1],740.8,230.5
wi_epn[2],898.3,129.5
wi_epn[3],850.3,139.1
wi_epn[4],887.0,140.0
wi_epn[5],889.1,138.3
wi_epn[6],852.1,138.2
wi_epn[7],867.5,83.0
wi_epn[8],843.5,145.3
wi_epn[9],828.6,158.3
wi_epn[10],881.4,144.1
wi_epn[11],839.1,150.3
wi_epn[12],828.8,157.5
wi_epn[13],843.3,146.9
wi_epn[14],838.0,149.8
wi_epn[15],855.2,132.0
wi_epn[16],891.6,133.9
wi_epn[17],921.5,108.8
wi_epn[18],872.3,118.4
wi_epn[19],869.3,120.8
wi_epn[20],868.8,121.4
wi_epn[21],910.5,75.3
wi_epn[22],823.6,162.8
wi_epn[23],870.9,119.4
wi_epn[24],861.0,129.3
wi_epn[25],909.7,75.9
wi_epn[26],899.2,127.8
wi_epn[27],902.4,125.1
wi_epn[28],907.3,78.2
wi_epn[29],897.1,129.6
wi_epn[30],902.8,124.5
wi_epn[31],861.6,128.3
wi_epn[32],900.2,121.5
wi_epn[33],899.0,86.9
wi_epn[34],910.8,75.6
wi_epn[35],906.0,122.8
wi_epn[36],885.9,134.4
wi_epn[37],905.8,80.2
wi_epn[38],901.3,78.7
wi_epn[39],900.9,119.6
wi_hold,932.4,22.8
wi_kind[0],911.1,70.8
wi_kind[1],873.4,75.7
wi_lpid[0],906.1,80.0
wi_lpid[1],875.6,75.2
wi_lpid[2],936.2,53.5
wi_lpid[3],905.9,80.6
wi_lpid[4],878.2,72.9
wi_lpid[5],874.3,76.5
wi_lpid[6],926.8,61.5
wi_lpid[7],894.1,58.4
wi_lpid[8],929.1,58.9
wi_lpid[9],915.9,70.6
wi_lpid[10],933.3,55.4
wi_lpid[11],893.0,59.3
wi_pid[0],880.0,103.0
wi_pid[1],910.5,75.8
wi_pid[2],917.0,69.5
wi_pid[3],884.9,98.4
wi_pid[4],906.2,73.7
wi_pid[5],900.3,52.0
wi_pid[6],937.2,52.6
wi_pid[7],934.0,55.6
wi_pid[8],935.1,54.2
wi_pid[9],896.2,55.3
wi_pid[10],933.8,55.4
wi_pid[11],904.5,48.1
wi_pid[12],932.4,56.8
wi_pid[13],915.1,71.0
wi_pid[14],882.1,142.5
wi_pid[15],935.6,53.5
wi_pid[16],826.5,160.2
wi_pid[17],933.1,55.9
wi_pid[18],935.7,53.9
wi_pid[19],905.5,122.1
wi_ready,846.3,126.9
wi_size[0],870.3,79.0
wi_size[1],853.2,127.3
wi_valid,916.6,57.2
wr_acc[0],786.1,155.4
wr_acc[1],794.7,147.3
wr_epn[0],864.9,85.8
wr_epn[1],837.8,109.0
wr_epn[2],815.1,129.9
wr_epn[3],802.2,140.7
wr_epn[4],829.8,116.9
wr_epn[5],822.6,123.1
wr_epn[6],833.2,112.2
wr_epn[7],795.5,145.9
wr_epn[8],823.0,120.9
wr_epn[9],781.3,155.4
wr_epn[10],794.1,146.4
wr_epn[11],840.7,105.4
wr_epn[12],790.7,149.7
wr_epn[13],837.7,111.3
wr_epn[14],793.0,145.0
wr_epn[15],801.0,140.2
wr_epn[16],812.5,132.0
wr_epn[17],839.1,109.7
wr_epn[18],793.7,145.6
wr_epn[19],734.9,194.3
wr_epn[20],803.1,141.1
wr_epn[21],806.3,138.0
wr_epn[22],797.8,145.6
wr_epn[23],835.2,111.5
wr_epn[24],778.7,160.2
wr_epn[25],821.3,122.2
wr_epn[26],796.8,146.8
wr_epn[27],835.8,110.5
wr_epn[28],787.9,153.1
wr_epn[29],819.2,124.8
wr_epn[30],865.1,85.8
wr_epn[31],844.3,100.4
wr_epn[32],844.1,103.3
wr_epn[33],808.1,133.1
wr_epn[34],821.5,123.3
wr_epn[35],770.6,165.1
wr_epn[36],806.7,137.1
wr_epn[37],840.9,106.3
wr_epn[38],810.4,135.7
wr_epn[39],808.8,134.4
wr_id[0],823.9,117.0
wr_id[1],815.0,125.6
wr_id[2],844.5,101.1
wr_id[3],854.3,91.1
wr_id[4],823.1,113.7
wr_lpid[0],815.6,129.3
wr_lpid[1],786.0,154.8
wr_lpid[2],745.4,185.8
wr_lpid[3],794.7,141.4
wr_lpid[4],773.5,166.1
wr_lpid[5],787.9,147.6
wr_lpid[6],799.2,144.9
wr_lpid[7],797.5,141.9
wr_lpid[8],829.6,113.1
wr_lpid[9],821.6,121.1
wr_lpid[10],768.1,165.7
wr_lpid[11],810.6,132.3
wr_pid[0],760.5,173.2
wr_pid[1],790.3,145.4
wr_pid[2],765.8,166.9
wr_pid[3],826.9,116.1
wr_pid[4],760.7,170.7
wr_pid[5],798.8,141.1
wr_pid[6],832.2,111.0
wr_pid[7],761.7,169.0
wr_pid[8],816.8,124.7
wr_pid[9],812.7,129.0
wr_pid[10],842.1,103.7
wr_pid[11],817.5,125.2
wr_pid[12],778.7,158.8
wr_pid[13],823.8,118.4
wr_pid[14],787.2,148.2
wr_pid[15],834.6,109.7
wr_pid[16],766.4,169.8
wr_pid[17],771.0,162.8
wr_pid[18],723.1,203.4
wr_pid[19],799.2,139.6
wr_priv,795.1,145.2
wr_ready,740.6,25.8
wr_valid,845.4,98.0
