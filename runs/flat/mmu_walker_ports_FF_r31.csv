port,u_walker_setup,u_walker_hold
clk,,
ev_cas,923.0,34.2
l2_req_addr[3],378.0,66.4
l2_req_addr[4],373.6,70.7
l2_req_addr[5],377.3,67.0
l2_req_addr[6],378.1,66.4
l2_req_addr[7],378.9,65.3
l2_req_addr[8],379.2,65.2
l2_req_addr[9],358.9,83.2
l2_req_addr[10],359.8,82.3
l2_req_addr[11],360.1,81.9
l2_req_addr[12],378.9,65.9
l2_req_addr[13],370.0,73.8
l2_req_addr[14],378.3,66.5
l2_req_addr[15],379.8,64.7
l2_req_addr[16],379.6,65.1
l2_req_addr[17],378.5,66.1
l2_req_addr[18],373.4,70.6
l2_req_addr[19],378.1,66.7
l2_req_addr[20],377.2,67.4
l2_req_addr[21],380.7,64.2
l2_req_addr[22],365.2,77.5
l2_req_addr[23],380.5,64.1
l2_req_addr[24],377.4,66.9
l2_req_addr[25],373.0,70.9
l2_req_addr[26],377.4,67.6
l2_req_addr[27],370.5,73.5
l2_req_addr[28],379.5,65.4
l2_req_addr[29],374.5,70.3
l2_req_addr[30],372.3,71.6
l2_req_addr[31],370.7,73.4
l2_req_addr[32],375.9,68.6
l2_req_addr[33],375.5,69.3
l2_req_addr[34],377.3,67.0
l2_req_addr[35],376.8,68.0
l2_req_addr[36],379.9,64.6
l2_req_addr[37],377.8,66.8
l2_req_addr[38],378.4,66.1
l2_req_addr[39],376.4,68.3
l2_req_addr[40],380.8,63.9
l2_req_addr[41],378.4,66.2
l2_req_addr[42],380.3,64.2
l2_req_addr[43],380.6,64.3
l2_req_addr[44],378.5,65.9
l2_req_addr[45],378.6,66.6
l2_req_addr[46],381.8,63.0
l2_req_addr[47],381.4,63.5
l2_req_addr[48],378.1,66.9
l2_req_addr[49],380.9,64.4
l2_req_addr[50],379.6,65.6
l2_req_addr[51],374.9,69.5
l2_req_addr[52],379.2,66.1
l2_req_addr[53],370.8,73.0
l2_req_addr[54],380.8,64.4
l2_req_addr[55],377.1,67.0
l2_req_cmp[0],367.9,74.9
l2_req_cmp[1],366.2,76.7
l2_req_cmp[2],367.2,75.8
l2_req_cmp[3],367.1,75.6
l2_req_cmp[4],363.3,78.9
l2_req_cmp[5],364.3,78.2
l2_req_cmp[6],363.1,79.4
l2_req_cmp[7],367.6,75.6
l2_req_cmp[8],367.3,75.9
l2_req_cmp[9],362.3,79.7
l2_req_cmp[10],367.4,75.6
l2_req_cmp[11],364.0,78.7
l2_req_cmp[12],364.8,77.5
l2_req_cmp[13],367.9,74.8
l2_req_cmp[14],363.1,78.8
l2_req_cmp[15],370.1,73.0
l2_req_cmp[16],361.8,80.3
l2_req_cmp[17],368.8,74.3
l2_req_cmp[18],362.8,79.4
l2_req_cmp[19],368.4,74.4
l2_req_cmp[20],361.5,80.6
l2_req_cmp[21],363.7,78.6
l2_req_cmp[22],370.7,72.6
l2_req_cmp[23],360.3,81.7
l2_req_cmp[24],376.6,67.1
l2_req_cmp[25],370.2,72.8
l2_req_cmp[26],374.9,68.3
l2_req_cmp[27],359.6,82.2
l2_req_cmp[28],356.3,85.2
l2_req_cmp[29],365.7,76.8
l2_req_cmp[30],369.7,73.7
l2_req_cmp[31],377.2,66.1
l2_req_cmp[32],377.0,66.6
l2_req_cmp[33],375.5,67.9
l2_req_cmp[34],371.1,71.7
l2_req_cmp[35],373.2,70.0
l2_req_cmp[36],373.9,69.4
l2_req_cmp[37],373.7,69.3
l2_req_cmp[38],371.9,71.3
l2_req_cmp[39],373.2,70.0
l2_req_cmp[40],371.3,71.8
l2_req_cmp[41],371.3,71.8
l2_req_cmp[42],374.9,68.4
l2_req_cmp[43],373.6,69.5
l2_req_cmp[44],373.1,70.1
l2_req_cmp[45],373.6,69.4
l2_req_cmp[46],373.0,70.0
l2_req_cmp[47],373.0,70.5
l2_req_cmp[48],379.0,64.7
l2_req_cmp[49],373.7,70.0
l2_req_cmp[50],374.0,69.7
l2_req_cmp[51],374.1,69.5
l2_req_cmp[52],377.8,66.0
l2_req_cmp[53],377.6,66.3
l2_req_cmp[54],375.0,68.9
l2_req_cmp[55],378.6,65.3
l2_req_cmp[56],375.4,68.5
l2_req_cmp[57],376.2,67.8
l2_req_cmp[58],379.8,64.4
l2_req_cmp[59],376.0,67.8
l2_req_cmp[60],378.6,65.4
l2_req_cmp[61],378.4,65.7
l2_req_cmp[62],370.4,72.7
l2_req_cmp[63],370.4,72.7
l2_req_id[0],343.4,92.7
l2_req_id[1],330.4,106.6
l2_req_id[2],365.6,78.2
l2_req_id[3],366.1,77.4
l2_req_op[0],345.6,93.9
l2_req_op[1],,
l2_req_ready,244.6,32.8
l2_req_swap[0],378.5,65.4
l2_req_swap[1],374.8,69.1
l2_req_swap[2],372.4,71.2
l2_req_swap[3],366.3,76.3
l2_req_swap[4],371.9,71.2
l2_req_swap[5],364.8,77.8
l2_req_swap[6],364.3,78.3
l2_req_swap[7],370.1,74.4
l2_req_swap[8],,
l2_req_swap[9],373.9,69.4
l2_req_swap[10],376.9,67.0
l2_req_swap[11],373.0,70.7
l2_req_swap[12],374.6,68.8
l2_req_swap[13],378.0,65.8
l2_req_swap[14],372.8,70.2
l2_req_swap[15],373.5,69.9
l2_req_swap[16],372.2,71.1
l2_req_swap[17],373.9,69.9
l2_req_swap[18],369.3,73.7
l2_req_swap[19],376.4,67.3
l2_req_swap[20],368.4,74.5
l2_req_swap[21],362.3,79.7
l2_req_swap[22],368.1,74.9
l2_req_swap[23],369.6,73.5
l2_req_swap[24],367.5,75.2
l2_req_swap[25],365.3,77.3
l2_req_swap[26],363.7,78.3
l2_req_swap[27],356.6,84.8
l2_req_swap[28],354.3,86.9
l2_req_swap[29],373.1,70.1
l2_req_swap[30],368.7,74.5
l2_req_swap[31],367.4,74.9
l2_req_swap[32],364.9,77.3
l2_req_swap[33],365.8,76.5
l2_req_swap[34],359.1,82.3
l2_req_swap[35],365.2,77.1
l2_req_swap[36],364.9,77.4
l2_req_swap[37],365.4,76.7
l2_req_swap[38],360.6,81.2
l2_req_swap[39],364.1,78.0
l2_req_swap[40],360.6,81.3
l2_req_swap[41],359.8,82.0
l2_req_swap[42],365.6,76.6
l2_req_swap[43],363.8,78.2
l2_req_swap[44],362.4,79.7
l2_req_swap[45],364.1,77.9
l2_req_swap[46],362.5,79.4
l2_req_swap[47],363.3,79.2
l2_req_swap[48],374.0,69.2
l2_req_swap[49],364.6,78.1
l2_req_swap[50],363.6,78.9
l2_req_swap[51],365.3,77.3
l2_req_swap[52],369.7,73.3
l2_req_swap[53],367.7,75.1
l2_req_swap[54],364.5,78.3
l2_req_swap[55],371.1,72.0
l2_req_swap[56],365.3,77.5
l2_req_swap[57],369.1,74.1
l2_req_swap[58],370.0,73.1
l2_req_swap[59],369.0,74.1
l2_req_swap[60],369.0,73.9
l2_req_swap[61],368.9,74.1
l2_req_swap[62],369.5,73.4
l2_req_swap[63],363.6,78.7
l2_req_valid,349.9,89.7
l2_rsp_data[0],310.4,37.3
l2_rsp_data[1],321.8,27.5
l2_rsp_data[2],321.6,27.7
l2_rsp_data[3],321.6,27.8
l2_rsp_data[4],322.6,26.7
l2_rsp_data[5],317.8,31.5
l2_rsp_data[6],320.2,29.4
l2_rsp_data[7],315.9,33.5
l2_rsp_data[8],311.1,36.7
l2_rsp_data[9],319.1,30.4
l2_rsp_data[10],321.9,27.9
l2_rsp_data[11],320.0,29.6
l2_rsp_data[12],320.3,29.4
l2_rsp_data[13],309.9,37.7
l2_rsp_data[14],320.7,28.1
l2_rsp_data[15],320.7,29.0
l2_rsp_data[16],310.8,36.9
l2_rsp_data[17],318.0,30.5
l2_rsp_data[18],313.6,33.1
l2_rsp_data[19],321.5,27.5
l2_rsp_data[20],319.6,28.2
l2_rsp_data[21],314.1,33.1
l2_rsp_data[22],319.7,29.0
l2_rsp_data[23],312.5,34.0
l2_rsp_data[24],319.9,27.6
l2_rsp_data[25],309.4,37.0
l2_rsp_data[26],320.6,27.5
l2_rsp_data[27],311.3,35.2
l2_rsp_data[28],312.6,34.1
l2_rsp_data[29],321.4,26.5
l2_rsp_data[30],320.7,27.2
l2_rsp_data[31],308.5,37.7
l2_rsp_data[32],311.2,35.4
l2_rsp_data[33],313.0,33.6
l2_rsp_data[34],309.6,36.9
l2_rsp_data[35],312.6,34.2
l2_rsp_data[36],311.4,35.0
l2_rsp_data[37],311.9,34.6
l2_rsp_data[38],308.9,37.2
l2_rsp_data[39],312.4,34.4
l2_rsp_data[40],309.3,37.2
l2_rsp_data[41],311.1,35.5
l2_rsp_data[42],320.7,26.8
l2_rsp_data[43],310.6,36.1
l2_rsp_data[44],311.5,35.4
l2_rsp_data[45],309.4,36.7
l2_rsp_data[46],310.8,35.9
l2_rsp_data[47],309.9,36.8
l2_rsp_data[48],311.0,35.8
l2_rsp_data[49],310.4,36.5
l2_rsp_data[50],308.7,37.8
l2_rsp_data[51],311.0,35.6
l2_rsp_data[52],312.8,34.2
l2_rsp_data[53],311.8,35.1
l2_rsp_data[54],322.8,26.7
l2_rsp_data[55],311.4,35.4
l2_rsp_data[56],313.6,33.5
l2_rsp_data[57],311.5,35.3
l2_rsp_data[58],310.3,36.6
l2_rsp_data[59],320.6,28.6
l2_rsp_data[60],311.1,37.0
l2_rsp_data[61],311.0,37.1
l2_rsp_data[62],313.2,33.7
l2_rsp_data[63],314.3,32.7
l2_rsp_err,313.0,33.9
l2_rsp_id[0],224.6,28.9
l2_rsp_id[1],223.8,32.1
l2_rsp_id[2],216.3,34.1
l2_rsp_id[3],216.0,34.0
l2_rsp_ready,328.1,109.5
l2_rsp_valid,317.0,30.9
ptcr_base[0],851.6,100.4
ptcr_base[1],852.9,99.7
ptcr_base[2],871.8,82.0
ptcr_base[3],851.1,100.9
ptcr_base[4],876.0,79.4
ptcr_base[5],868.0,85.2
ptcr_base[6],865.0,88.1
ptcr_base[7],864.7,87.1
ptcr_base[8],863.0,90.6
ptcr_base[9],862.5,89.7
ptcr_base[10],874.7,79.8
ptcr_base[11],870.2,83.9
ptcr_base[12],866.2,87.5
ptcr_base[13],858.6,93.6
ptcr_base[14],844.2,106.9
ptcr_base[15],857.5,95.1
ptcr_base[16],867.7,86.1
ptcr_base[17],866.8,87.2
ptcr_base[18],870.6,83.1
ptcr_base[19],862.1,91.1
ptcr_base[20],870.5,82.2
ptcr_base[21],866.3,87.3
ptcr_base[22],871.2,81.9
ptcr_base[23],874.7,79.3
ptcr_base[24],869.4,84.2
ptcr_base[25],872.9,81.2
ptcr_base[26],871.2,83.0
ptcr_base[27],851.9,100.3
ptcr_base[28],855.0,97.3
ptcr_base[29],844.4,106.6
ptcr_base[30],863.5,88.8
ptcr_base[31],868.4,84.3
ptcr_base[32],867.5,86.1
ptcr_base[33],863.4,88.9
ptcr_base[34],855.7,93.7
ptcr_base[35],853.1,96.5
ptcr_base[36],855.7,94.2
ptcr_base[37],867.1,84.4
ptcr_base[38],849.6,99.2
ptcr_base[39],853.4,96.2
ptcr_base[40],861.9,89.4
ptcr_base[41],869.1,82.4
ptcr_base[42],864.5,88.2
ptcr_base[43],865.6,84.5
ptcr_size[0],859.9,90.5
ptcr_size[1],870.6,80.5
ptcr_size[2],869.8,82.1
ptcr_size[3],872.7,80.7
ptcr_size[4],867.6,83.3
rst_n,928.7,29.8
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
walk_enable,847.3,100.1
wd_entry[0],865.1,129.5
wd_entry[1],860.1,133.6
wd_entry[2],858.2,136.5
wd_entry[3],857.1,136.5
wd_entry[4],864.0,131.1
wd_entry[5],866.5,128.6
wd_entry[6],863.9,131.7
wd_entry[7],889.3,107.1
wd_entry[8],883.1,112.1
wd_entry[9],875.0,119.9
wd_entry[10],901.1,94.3
wd_entry[11],875.0,120.0
wd_entry[12],900.2,96.5
wd_entry[13],878.6,116.8
wd_entry[14],880.1,115.5
wd_entry[15],875.0,119.9
wd_entry[16],896.5,98.6
wd_entry[17],886.7,110.0
wd_entry[18],902.3,93.1
wd_entry[19],866.7,128.1
wd_entry[20],890.6,104.6
wd_entry[21],897.1,98.3
wd_entry[22],893.1,102.7
wd_entry[23],887.0,108.6
wd_entry[24],867.2,128.4
wd_entry[25],877.4,118.9
wd_entry[26],868.4,127.1
wd_entry[27],867.5,128.0
wd_entry[28],898.6,96.4
wd_entry[29],865.5,129.3
wd_entry[30],890.9,105.1
wd_entry[31],866.6,128.6
wd_entry[32],868.3,126.9
wd_entry[33],870.3,124.8
wd_entry[34],865.6,129.0
wd_entry[35],869.1,125.7
wd_entry[36],870.7,124.7
wd_entry[37],879.8,116.5
wd_entry[38],880.2,114.0
wd_entry[39],870.9,124.7
wd_entry[40],899.3,96.5
wd_entry[41],871.5,124.2
wd_entry[42],887.5,108.4
wd_entry[43],869.9,125.4
wd_entry[44],881.0,113.3
wd_entry[45],872.7,123.0
wd_entry[46],883.3,111.5
wd_entry[47],888.8,107.2
wd_entry[48],871.6,123.8
wd_entry[49],876.8,120.3
wd_entry[50],873.3,122.1
wd_entry[51],869.1,125.9
wd_entry[52],875.7,120.9
wd_entry[53],875.8,120.7
wd_entry[54],875.0,120.4
wd_entry[55],872.1,123.0
wd_entry[56],873.7,121.6
wd_entry[57],890.3,104.7
wd_entry[58],860.8,134.0
wd_entry[59],888.8,106.6
wd_entry[60],888.4,106.4
wd_entry[61],896.6,99.6
wd_entry[62],869.2,125.7
wd_entry[63],873.7,121.7
wd_entry[64],879.6,116.8
wd_entry[65],883.2,113.6
wd_entry[66],882.1,116.3
wd_entry[67],873.9,122.7
wd_entry[68],886.7,112.2
wd_entry[69],884.6,114.0
wd_entry[70],883.7,112.0
wd_entry[71],890.1,107.0
wd_entry[72],900.4,95.6
wd_entry[73],893.1,103.7
wd_entry[74],894.4,101.8
wd_entry[75],885.8,111.4
wd_entry[76],894.7,101.5
wd_entry[77],886.7,111.6
wd_entry[78],902.1,94.2
wd_entry[79],893.3,100.6
wd_entry[80],896.1,99.6
wd_entry[81],888.3,109.3
wd_entry[82],896.9,98.1
wd_entry[83],894.4,100.5
wd_entry[84],897.0,56.1
wd_entry[85],897.2,97.0
wd_entry[86],896.6,100.3
wd_entry[87],895.1,99.3
wd_entry[88],888.0,109.3
wd_entry[89],877.5,119.8
wd_entry[90],902.0,94.9
wd_entry[91],901.6,95.3
wd_entry[92],880.8,116.9
wd_entry[93],875.5,121.6
wd_entry[94],879.3,118.2
wd_entry[95],876.4,120.9
wd_entry[96],877.7,119.4
wd_entry[97],883.5,114.5
wd_entry[98],880.1,116.3
wd_entry[99],897.9,99.9
wd_entry[100],887.2,111.7
wd_entry[101],881.5,116.2
wd_entry[102],881.8,115.0
wd_entry[103],881.5,115.8
wd_entry[104],882.4,115.5
wd_entry[105],895.7,101.0
wd_entry[106],896.5,100.8
wd_entry[107],883.9,114.1
wd_entry[108],895.9,101.2
wd_entry[109],880.8,116.3
wd_entry[110],902.3,95.6
wd_entry[111],895.8,101.3
wd_entry[112],881.5,115.7
wd_entry[113],880.7,115.8
wd_entry[114],889.9,107.8
wd_entry[115],887.4,110.6
wd_entry[116],886.8,110.6
wd_entry[117],884.4,112.4
wd_entry[118],886.5,110.7
wd_entry[119],884.2,112.7
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],886.3,111.1
wd_entry[127],889.7,108.4
wd_id[0],516.4,148.6
wd_id[1],527.3,84.2
wd_id[2],538.4,146.7
wd_id[3],531.9,141.2
wd_id[4],534.3,131.1
wd_ready,891.4,57.2
wd_status[0],885.6,57.0
wd_status[1],881.9,52.6
wd_valid,617.6,128.8
wi_done,912.2,44.0
wi_epn[0],,
wi_epn[1],768.6,204.4
wi_epn[2],921.9,65.4
wi_epn[3],874.1,74.3
wi_epn[4],904.8,80.9
wi_epn[5],910.4,76.5
wi_epn[6],875.7,74.7
wi_epn[7],884.3,66.7
wi_epn[8],865.8,82.0
wi_epn[9],879.9,145.7
wi_epn[10],902.1,125.4
wi_epn[11],897.4,86.9
wi_epn[12],850.0,100.1
wi_epn[13],912.2,73.7
wi_epn[14],864.6,82.6
wi_epn[15],876.4,69.5
wi_epn[16],912.0,115.4
wi_epn[17],941.0,48.2
wi_epn[18],893.4,56.3
wi_epn[19],892.3,56.9
wi_epn[20],891.9,57.4
wi_epn[21],928.9,58.1
wi_epn[22],913.0,74.0
wi_epn[23],892.2,56.8
wi_epn[24],881.7,67.4
wi_epn[25],931.8,55.5
wi_epn[26],920.6,65.7
wi_epn[27],923.8,63.0
wi_epn[28],924.6,62.1
wi_epn[29],915.7,69.9
wi_epn[30],919.2,66.7
wi_epn[31],878.1,69.8
wi_epn[32],919.2,63.1
wi_epn[33],920.8,66.5
wi_epn[34],929.1,58.6
wi_epn[35],924.5,106.0
wi_epn[36],907.7,73.3
wi_epn[37],928.7,59.0
wi_epn[38],921.5,59.9
wi_epn[39],920.6,60.4
wi_hold,913.7,42.6
wi_kind[0],930.2,52.9
wi_kind[1],893.3,56.9
wi_lpid[0],927.2,60.3
wi_lpid[1],898.0,54.0
wi_lpid[2],956.6,34.5
wi_lpid[3],928.8,59.3
wi_lpid[4],897.2,54.6
wi_lpid[5],896.3,55.7
wi_lpid[6],948.0,41.9
wi_lpid[7],955.9,39.5
wi_lpid[8],950.6,39.0
wi_lpid[9],936.0,51.6
wi_lpid[10],954.2,36.1
wi_lpid[11],955.2,40.0
wi_pid[0],896.6,87.6
wi_pid[1],932.2,55.6
wi_pid[2],936.4,51.2
wi_pid[3],915.1,70.8
wi_pid[4],926.6,54.6
wi_pid[5],965.0,31.3
wi_pid[6],957.6,33.8
wi_pid[7],955.6,35.6
wi_pid[8],956.7,34.3
wi_pid[9],954.4,36.1
wi_pid[10],954.2,36.5
wi_pid[11],967.5,28.8
wi_pid[12],953.3,37.2
wi_pid[13],935.7,51.9
wi_pid[14],908.1,76.3
wi_pid[15],955.8,34.7
wi_pid[16],889.1,137.8
wi_pid[17],954.5,36.1
wi_pid[18],958.8,32.6
wi_pid[19],926.6,60.1
wi_ready,826.7,146.0
wi_size[0],889.7,60.6
wi_size[1],869.5,74.2
wi_valid,938.2,37.1
wr_acc[0],805.7,136.6
wr_acc[1],821.5,122.9
wr_epn[0],885.3,66.3
wr_epn[1],859.9,88.2
wr_epn[2],835.9,110.3
wr_epn[3],822.0,122.2
wr_epn[4],850.9,96.5
wr_epn[5],844.9,102.1
wr_epn[6],854.5,92.5
wr_epn[7],817.3,125.6
wr_epn[8],844.9,100.7
wr_epn[9],812.4,128.1
wr_epn[10],802.0,139.3
wr_epn[11],861.9,85.2
wr_epn[12],809.6,131.6
wr_epn[13],866.0,84.9
wr_epn[14],814.5,124.8
wr_epn[15],824.9,118.0
wr_epn[16],830.4,114.4
wr_epn[17],861.0,89.1
wr_epn[18],817.8,123.5
wr_epn[19],766.2,165.9
wr_epn[20],824.5,120.7
wr_epn[21],824.8,120.0
wr_epn[22],809.4,134.1
wr_epn[23],857.8,90.5
wr_epn[24],802.7,136.4
wr_epn[25],833.3,110.8
wr_epn[26],808.4,133.6
wr_epn[27],845.0,102.5
wr_epn[28],815.1,128.0
wr_epn[29],840.1,105.3
wr_epn[30],886.4,66.1
wr_epn[31],867.1,78.9
wr_epn[32],862.7,85.7
wr_epn[33],828.0,114.1
wr_epn[34],842.4,103.7
wr_epn[35],785.2,150.1
wr_epn[36],818.7,123.8
wr_epn[37],860.6,87.7
wr_epn[38],824.8,120.4
wr_epn[39],828.5,115.5
wr_id[0],839.8,102.1
wr_id[1],837.3,104.4
wr_id[2],866.0,80.7
wr_id[3],877.0,69.8
wr_id[4],846.7,91.7
wr_lpid[0],839.8,107.4
wr_lpid[1],797.1,143.3
wr_lpid[2],769.1,163.2
wr_lpid[3],816.1,120.9
wr_lpid[4],796.5,145.0
wr_lpid[5],807.4,129.3
wr_lpid[6],819.3,125.7
wr_lpid[7],820.6,120.6
wr_lpid[8],856.0,89.7
wr_lpid[9],845.3,98.8
wr_lpid[10],790.7,145.2
wr_lpid[11],830.0,113.8
wr_pid[0],773.0,160.3
wr_pid[1],806.8,129.4
wr_pid[2],784.8,148.5
wr_pid[3],856.0,89.5
wr_pid[4],774.4,156.9
wr_pid[5],818.2,122.4
wr_pid[6],851.0,92.9
wr_pid[7],784.7,148.0
wr_pid[8],828.3,112.4
wr_pid[9],833.9,108.9
wr_pid[10],865.5,82.1
wr_pid[11],827.0,115.3
wr_pid[12],799.7,138.4
wr_pid[13],831.3,109.2
wr_pid[14],813.3,124.2
wr_pid[15],853.9,91.7
wr_pid[16],780.6,155.0
wr_pid[17],793.0,142.5
wr_pid[18],741.9,185.6
wr_pid[19],824.7,116.2
wr_priv,824.8,119.0
wr_ready,721.9,47.5
wr_valid,888.5,79.0
