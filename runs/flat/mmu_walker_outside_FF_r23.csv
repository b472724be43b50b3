port,u_walker_max,u_walker_min
clk,,
ev_cas,38.7,-19.5
l2_req_addr[3],594.3,24.8
l2_req_addr[4],594.0,24.5
l2_req_addr[5],594.2,24.8
l2_req_addr[6],593.9,24.5
l2_req_addr[7],593.7,24.5
l2_req_addr[8],593.9,24.5
l2_req_addr[9],593.7,24.7
l2_req_addr[10],593.9,24.8
l2_req_addr[11],593.8,24.8
l2_req_addr[12],594.1,24.6
l2_req_addr[13],593.9,24.8
l2_req_addr[14],594.1,24.7
l2_req_addr[15],594.0,24.6
l2_req_addr[16],594.2,24.7
l2_req_addr[17],594.2,24.8
l2_req_addr[18],594.1,24.9
l2_req_addr[19],594.2,24.8
l2_req_addr[20],594.5,25.0
l2_req_addr[21],593.8,24.5
l2_req_addr[22],593.6,24.6
l2_req_addr[23],593.7,24.4
l2_req_addr[24],593.7,24.6
l2_req_addr[25],593.8,24.6
l2_req_addr[26],595.0,25.5
l2_req_addr[27],593.7,24.6
l2_req_addr[28],594.1,24.8
l2_req_addr[29],596.5,26.6
l2_req_addr[30],594.1,24.8
l2_req_addr[31],594.0,24.7
l2_req_addr[32],594.1,24.8
l2_req_addr[33],596.2,26.4
l2_req_addr[34],594.0,24.7
l2_req_addr[35],594.7,25.1
l2_req_addr[36],594.1,24.7
l2_req_addr[37],594.3,24.9
l2_req_addr[38],594.9,25.4
l2_req_addr[39],594.8,25.3
l2_req_addr[40],594.2,24.8
l2_req_addr[41],594.3,24.9
l2_req_addr[42],593.9,24.6
l2_req_addr[43],594.0,24.6
l2_req_addr[44],594.3,25.0
l2_req_addr[45],594.1,24.6
l2_req_addr[46],593.9,24.6
l2_req_addr[47],594.0,24.7
l2_req_addr[48],594.1,24.7
l2_req_addr[49],593.8,24.5
l2_req_addr[50],594.1,24.6
l2_req_addr[51],595.1,25.4
l2_req_addr[52],594.2,24.7
l2_req_addr[53],593.7,24.5
l2_req_addr[54],594.1,24.7
l2_req_addr[55],594.8,25.3
l2_req_cmp[0],600.3,30.2
l2_req_cmp[1],599.4,29.3
l2_req_cmp[2],597.0,27.3
l2_req_cmp[3],595.6,26.1
l2_req_cmp[4],598.9,28.8
l2_req_cmp[5],593.8,24.8
l2_req_cmp[6],593.7,24.7
l2_req_cmp[7],594.3,25.0
l2_req_cmp[8],594.2,25.0
l2_req_cmp[9],600.8,30.5
l2_req_cmp[10],599.1,29.0
l2_req_cmp[11],599.3,29.3
l2_req_cmp[12],599.8,29.7
l2_req_cmp[13],599.1,29.1
l2_req_cmp[14],599.3,29.3
l2_req_cmp[15],597.1,27.4
l2_req_cmp[16],600.2,29.9
l2_req_cmp[17],598.1,28.2
l2_req_cmp[18],598.6,28.6
l2_req_cmp[19],598.0,28.1
l2_req_cmp[20],597.8,27.9
l2_req_cmp[21],593.7,24.7
l2_req_cmp[22],595.5,26.0
l2_req_cmp[23],599.6,29.5
l2_req_cmp[24],593.9,24.7
l2_req_cmp[25],593.9,24.8
l2_req_cmp[26],594.0,24.8
l2_req_cmp[27],594.0,24.9
l2_req_cmp[28],593.9,24.9
l2_req_cmp[29],597.9,28.0
l2_req_cmp[30],596.9,27.2
l2_req_cmp[31],593.8,24.6
l2_req_cmp[32],593.7,24.5
l2_req_cmp[33],593.7,24.5
l2_req_cmp[34],593.7,24.6
l2_req_cmp[35],593.8,24.5
l2_req_cmp[36],593.8,24.5
l2_req_cmp[37],593.7,24.6
l2_req_cmp[38],593.9,24.6
l2_req_cmp[39],593.8,24.6
l2_req_cmp[40],593.8,24.5
l2_req_cmp[41],593.8,24.5
l2_req_cmp[42],593.7,24.5
l2_req_cmp[43],593.8,24.5
l2_req_cmp[44],594.0,24.7
l2_req_cmp[45],593.9,24.7
l2_req_cmp[46],593.9,24.7
l2_req_cmp[47],593.9,24.7
l2_req_cmp[48],593.8,24.7
l2_req_cmp[49],593.9,24.7
l2_req_cmp[50],594.0,24.7
l2_req_cmp[51],594.0,24.7
l2_req_cmp[52],594.0,24.8
l2_req_cmp[53],593.8,24.6
l2_req_cmp[54],593.8,24.6
l2_req_cmp[55],593.6,24.5
l2_req_cmp[56],593.8,24.6
l2_req_cmp[57],593.8,24.6
l2_req_cmp[58],593.6,24.5
l2_req_cmp[59],593.7,24.5
l2_req_cmp[60],593.8,24.6
l2_req_cmp[61],593.8,24.6
l2_req_cmp[62],595.5,26.0
l2_req_cmp[63],594.3,25.0
l2_req_id[0],601.6,31.6
l2_req_id[1],603.2,32.7
l2_req_id[2],594.2,24.6
l2_req_id[3],594.2,24.6
l2_req_op[0],598.9,29.1
l2_req_op[1],,
l2_req_ready,673.8,17.9
l2_req_swap[0],593.7,24.6
l2_req_swap[1],594.2,24.9
l2_req_swap[2],594.0,24.8
l2_req_swap[3],596.1,26.5
l2_req_swap[4],594.0,24.7
l2_req_swap[5],594.0,24.9
l2_req_swap[6],593.9,24.9
l2_req_swap[7],598.6,28.5
l2_req_swap[8],,
l2_req_swap[9],593.8,24.5
l2_req_swap[10],593.8,24.6
l2_req_swap[11],593.8,24.6
l2_req_swap[12],593.8,24.6
l2_req_swap[13],593.7,24.5
l2_req_swap[14],593.7,24.6
l2_req_swap[15],595.0,25.6
l2_req_swap[16],593.8,24.5
l2_req_swap[17],595.1,25.7
l2_req_swap[18],594.6,25.2
l2_req_swap[19],593.8,24.6
l2_req_swap[20],594.0,24.7
l2_req_swap[21],593.8,24.8
l2_req_swap[22],597.1,27.3
l2_req_swap[23],593.9,24.7
l2_req_swap[24],599.7,29.6
l2_req_swap[25],596.8,27.3
l2_req_swap[26],600.5,30.2
l2_req_swap[27],594.0,25.0
l2_req_swap[28],593.9,24.9
l2_req_swap[29],594.0,24.8
l2_req_swap[30],597.5,27.7
l2_req_swap[31],599.3,29.2
l2_req_swap[32],601.5,31.1
l2_req_swap[33],599.7,29.6
l2_req_swap[34],601.3,31.0
l2_req_swap[35],598.6,28.6
l2_req_swap[36],598.6,28.6
l2_req_swap[37],598.2,28.4
l2_req_swap[38],600.6,30.3
l2_req_swap[39],599.1,29.1
l2_req_swap[40],600.3,30.0
l2_req_swap[41],600.0,29.8
l2_req_swap[42],599.1,29.0
l2_req_swap[43],599.9,29.8
l2_req_swap[44],599.7,29.5
l2_req_swap[45],600.0,29.8
l2_req_swap[46],599.5,29.4
l2_req_swap[47],600.2,30.0
l2_req_swap[48],596.4,26.8
l2_req_swap[49],599.5,29.4
l2_req_swap[50],599.6,29.5
l2_req_swap[51],599.5,29.4
l2_req_swap[52],598.4,28.5
l2_req_swap[53],600.1,29.9
l2_req_swap[54],599.4,29.3
l2_req_swap[55],598.1,28.3
l2_req_swap[56],600.0,29.8
l2_req_swap[57],597.8,28.0
l2_req_swap[58],599.5,29.4
l2_req_swap[59],597.3,27.5
l2_req_swap[60],599.6,29.5
l2_req_swap[61],599.5,29.4
l2_req_swap[62],596.3,26.7
l2_req_swap[63],598.1,28.2
l2_req_valid,600.1,29.9
l2_rsp_data[0],667.6,11.9
l2_rsp_data[1],667.4,11.8
l2_rsp_data[2],667.7,12.0
l2_rsp_data[3],667.8,12.1
l2_rsp_data[4],667.6,12.0
l2_rsp_data[5],667.7,12.0
l2_rsp_data[6],667.7,12.0
l2_rsp_data[7],680.8,23.1
l2_rsp_data[8],667.5,11.8
l2_rsp_data[9],667.7,12.1
l2_rsp_data[10],667.2,11.6
l2_rsp_data[11],667.4,11.7
l2_rsp_data[12],667.3,11.7
l2_rsp_data[13],667.6,11.9
l2_rsp_data[14],667.5,11.8
l2_rsp_data[15],667.2,11.6
l2_rsp_data[16],667.5,11.9
l2_rsp_data[17],667.9,12.3
l2_rsp_data[18],667.7,12.0
l2_rsp_data[19],667.8,12.2
l2_rsp_data[20],668.1,12.4
l2_rsp_data[21],667.9,12.2
l2_rsp_data[22],667.9,12.2
l2_rsp_data[23],667.7,12.1
l2_rsp_data[24],667.9,12.2
l2_rsp_data[25],668.0,12.3
l2_rsp_data[26],667.8,12.2
l2_rsp_data[27],668.0,12.3
l2_rsp_data[28],667.9,12.2
l2_rsp_data[29],667.7,12.1
l2_rsp_data[30],668.0,12.4
l2_rsp_data[31],668.1,12.5
l2_rsp_data[32],668.0,12.4
l2_rsp_data[33],667.8,12.1
l2_rsp_data[34],668.1,12.4
l2_rsp_data[35],668.0,12.4
l2_rsp_data[36],667.8,12.2
l2_rsp_data[37],667.9,12.2
l2_rsp_data[38],667.9,12.3
l2_rsp_data[39],667.8,12.2
l2_rsp_data[40],667.8,12.1
l2_rsp_data[41],667.7,12.0
l2_rsp_data[42],667.7,12.1
l2_rsp_data[43],667.7,12.0
l2_rsp_data[44],667.7,12.1
l2_rsp_data[45],668.0,12.3
l2_rsp_data[46],667.8,12.2
l2_rsp_data[47],667.8,12.1
l2_rsp_data[48],667.8,12.2
l2_rsp_data[49],668.0,12.3
l2_rsp_data[50],667.5,11.8
l2_rsp_data[51],667.9,12.2
l2_rsp_data[52],667.7,12.0
l2_rsp_data[53],667.6,12.0
l2_rsp_data[54],667.7,12.1
l2_rsp_data[55],667.3,11.7
l2_rsp_data[56],667.5,11.9
l2_rsp_data[57],667.6,12.0
l2_rsp_data[58],667.7,12.1
l2_rsp_data[59],667.4,11.8
l2_rsp_data[60],667.4,11.7
l2_rsp_data[61],667.5,11.9
l2_rsp_data[62],667.6,12.0
l2_rsp_data[63],680.2,22.6
l2_rsp_err,667.4,11.8
l2_rsp_id[0],682.6,24.8
l2_rsp_id[1],680.5,22.9
l2_rsp_id[2],667.9,12.3
l2_rsp_id[3],667.4,11.8
l2_rsp_ready,595.1,27.5
l2_rsp_valid,680.6,23.0
ptcr_base[0],128.0,72.2
ptcr_base[1],135.3,78.6
ptcr_base[2],134.5,78.0
ptcr_base[3],138.4,80.8
ptcr_base[4],115.9,62.5
ptcr_base[5],121.0,65.7
ptcr_base[6],124.4,69.5
ptcr_base[7],131.0,74.2
ptcr_base[8],119.4,65.4
ptcr_base[9],126.1,69.8
ptcr_base[10],118.7,64.4
ptcr_base[11],112.3,59.1
ptcr_base[12],130.0,74.1
ptcr_base[13],125.5,70.3
ptcr_base[14],135.2,78.1
ptcr_base[15],133.9,76.9
ptcr_base[16],122.8,68.4
ptcr_base[17],117.2,63.7
ptcr_base[18],119.9,65.8
ptcr_base[19],126.9,71.6
ptcr_base[20],118.9,63.7
ptcr_base[21],123.1,68.0
ptcr_base[22],117.6,62.9
ptcr_base[23],118.5,64.1
ptcr_base[24],120.0,65.4
ptcr_base[25],115.7,61.8
ptcr_base[26],122.1,67.1
ptcr_base[27],122.2,68.0
ptcr_base[28],120.1,65.7
ptcr_base[29],124.4,69.3
ptcr_base[30],133.4,76.4
ptcr_base[31],123.9,68.1
ptcr_base[32],125.7,70.6
ptcr_base[33],126.3,70.7
ptcr_base[34],132.4,76.1
ptcr_base[35],126.0,70.1
ptcr_base[36],129.6,73.7
ptcr_base[37],120.9,66.4
ptcr_base[38],134.3,77.2
ptcr_base[39],125.9,70.2
ptcr_base[40],118.4,64.6
ptcr_base[41],113.2,59.8
ptcr_base[42],121.9,66.7
ptcr_base[43],129.5,73.4
ptcr_size[0],121.3,66.5
ptcr_size[1],117.0,62.4
ptcr_size[2],113.5,60.3
ptcr_size[3],118.9,64.3
ptcr_size[4],117.1,62.7
rst_n,69.5,22.0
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
walk_enable,138.1,79.7
wd_entry[0],74.7,59.6
wd_entry[1],72.4,57.3
wd_entry[2],83.1,68.2
wd_entry[3],71.2,56.0
wd_entry[4],84.8,69.8
wd_entry[5],82.3,67.3
wd_entry[6],76.3,60.7
wd_entry[7],58.1,41.0
wd_entry[8],57.2,42.2
wd_entry[9],69.8,54.7
wd_entry[10],47.5,32.4
wd_entry[11],69.9,54.7
wd_entry[12],49.0,33.4
wd_entry[13],70.1,52.8
wd_entry[14],50.7,35.3
wd_entry[15],68.5,53.5
wd_entry[16],47.3,31.9
wd_entry[17],71.3,55.1
wd_entry[18],47.8,30.4
wd_entry[19],66.4,51.1
wd_entry[20],51.1,34.0
wd_entry[21],48.7,-7.8
wd_entry[22],46.9,-7.4
wd_entry[23],50.5,-5.8
wd_entry[24],67.1,51.7
wd_entry[25],64.8,47.5
wd_entry[26],66.3,51.0
wd_entry[27],66.5,51.2
wd_entry[28],46.2,-10.0
wd_entry[29],68.1,51.3
wd_entry[30],51.4,-3.3
wd_entry[31],70.0,53.6
wd_entry[32],69.4,54.3
wd_entry[33],66.9,51.6
wd_entry[34],65.6,49.9
wd_entry[35],67.5,52.3
wd_entry[36],66.3,51.3
wd_entry[37],70.7,54.5
wd_entry[38],50.4,-4.1
wd_entry[39],67.1,50.2
wd_entry[40],46.5,31.3
wd_entry[41],65.5,48.3
wd_entry[42],53.4,38.1
wd_entry[43],68.8,53.8
wd_entry[44],49.9,-6.2
wd_entry[45],65.4,48.3
wd_entry[46],48.7,-6.1
wd_entry[47],53.1,-2.1
wd_entry[48],65.8,51.0
wd_entry[49],67.2,52.1
wd_entry[50],66.9,52.5
wd_entry[51],66.5,51.6
wd_entry[52],63.4,48.2
wd_entry[53],63.4,48.3
wd_entry[54],64.0,48.8
wd_entry[55],65.9,50.7
wd_entry[56],64.1,48.9
wd_entry[57],48.6,33.6
wd_entry[58],69.7,54.8
wd_entry[59],52.2,35.9
wd_entry[60],48.3,33.1
wd_entry[61],49.4,-7.8
wd_entry[62],66.2,49.7
wd_entry[63],63.9,47.1
wd_entry[64],64.0,46.9
wd_entry[65],63.5,46.6
wd_entry[66],71.1,54.9
wd_entry[67],66.9,51.2
wd_entry[68],68.7,14.6
wd_entry[69],69.0,52.1
wd_entry[70],51.8,-3.6
wd_entry[71],65.1,48.4
wd_entry[72],42.1,-14.2
wd_entry[73],65.4,48.8
wd_entry[74],49.0,-7.7
wd_entry[75],67.9,50.8
wd_entry[76],46.7,-10.0
wd_entry[77],67.1,50.1
wd_entry[78],44.2,-12.9
wd_entry[79],41.7,-15.5
wd_entry[80],42.6,-13.1
wd_entry[81],64.0,48.6
wd_entry[82],44.8,-12.4
wd_entry[83],45.3,-12.3
wd_entry[84],46.0,-12.0
wd_entry[85],40.7,-15.8
wd_entry[86],46.7,-8.0
wd_entry[87],42.7,-14.6
wd_entry[88],56.4,40.0
wd_entry[89],62.3,47.1
wd_entry[90],46.7,-9.2
wd_entry[91],47.7,-8.1
wd_entry[92],60.5,45.0
wd_entry[93],68.1,51.2
wd_entry[94],65.9,48.6
wd_entry[95],69.0,52.4
wd_entry[96],64.3,48.8
wd_entry[97],62.7,48.2
wd_entry[98],61.6,46.4
wd_entry[99],48.8,-4.6
wd_entry[100],60.1,45.4
wd_entry[101],64.7,49.2
wd_entry[102],61.1,45.9
wd_entry[103],60.7,45.2
wd_entry[104],61.3,45.9
wd_entry[105],50.4,-5.4
wd_entry[106],47.7,-6.8
wd_entry[107],62.6,47.4
wd_entry[108],48.2,-6.6
wd_entry[109],61.1,45.8
wd_entry[110],46.1,-7.3
wd_entry[111],48.8,-5.5
wd_entry[112],61.2,45.9
wd_entry[113],62.6,45.7
wd_entry[114],57.0,41.8
wd_entry[115],60.9,46.4
wd_entry[116],58.0,42.7
wd_entry[117],59.1,42.1
wd_entry[118],58.6,43.4
wd_entry[119],60.5,43.4
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],58.9,43.6
wd_entry[127],64.1,47.9
wd_id[0],458.2,61.3
wd_id[1],448.4,41.7
wd_id[2],421.9,102.4
wd_id[3],438.2,56.6
wd_id[4],430.9,45.4
wd_ready,111.0,57.2
wd_status[0],71.3,-9.5
wd_status[1],82.0,7.6
wd_valid,277.6,27.6
wi_done,46.3,-13.1
wi_epn[0],,
wi_epn[1],217.1,143.3
wi_epn[2],103.5,51.9
wi_epn[3],109.6,56.8
wi_epn[4],111.5,58.4
wi_epn[5],107.2,54.8
wi_epn[6],111.9,59.0
wi_epn[7],102.0,50.6
wi_epn[8],113.7,60.4
wi_epn[9],128.5,72.5
wi_epn[10],122.4,67.3
wi_epn[11],125.8,70.6
wi_epn[12],133.5,77.0
wi_epn[13],123.8,68.9
wi_epn[14],123.7,69.5
wi_epn[15],109.0,54.6
wi_epn[16],110.3,56.1
wi_epn[17],82.8,33.4
wi_epn[18],89.9,39.4
wi_epn[19],92.4,41.0
wi_epn[20],92.8,41.3
wi_epn[21],91.7,40.5
wi_epn[22],137.2,82.4
wi_epn[23],92.7,41.4
wi_epn[24],101.6,50.2
wi_epn[25],91.8,40.5
wi_epn[26],98.5,46.0
wi_epn[27],95.4,43.6
wi_epn[28],94.5,42.7
wi_epn[29],101.9,48.9
wi_epn[30],95.3,43.1
wi_epn[31],97.3,45.0
wi_epn[32],98.2,46.7
wi_epn[33],100.5,49.1
wi_epn[34],90.0,39.3
wi_epn[35],96.8,45.4
wi_epn[36],117.4,63.5
wi_epn[37],96.9,45.6
wi_epn[38],95.9,44.3
wi_epn[39],95.8,44.0
wi_hold,53.4,-6.1
wi_kind[0],86.6,36.6
wi_kind[1],98.9,46.8
wi_lpid[0],102.6,50.8
wi_lpid[1],105.0,52.8
wi_lpid[2],82.1,32.5
wi_lpid[3],103.0,51.3
wi_lpid[4],102.4,50.1
wi_lpid[5],104.2,52.2
wi_lpid[6],86.5,36.6
wi_lpid[7],85.0,35.5
wi_lpid[8],82.7,33.0
wi_lpid[9],95.8,43.8
wi_lpid[10],82.7,32.9
wi_lpid[11],86.7,36.6
wi_pid[0],122.6,66.5
wi_pid[1],106.6,53.4
wi_pid[2],92.7,41.4
wi_pid[3],113.7,57.5
wi_pid[4],91.2,40.0
wi_pid[5],79.2,30.2
wi_pid[6],78.5,29.6
wi_pid[7],78.1,29.1
wi_pid[8],79.9,30.6
wi_pid[9],81.3,31.8
wi_pid[10],78.9,29.7
wi_pid[11],80.7,31.3
wi_pid[12],79.7,30.8
wi_pid[13],91.2,39.9
wi_pid[14],119.3,61.6
wi_pid[15],78.3,29.1
wi_pid[16],137.9,80.9
wi_pid[17],78.7,29.3
wi_pid[18],78.8,30.0
wi_pid[19],100.7,47.5
wi_ready,41.9,24.1
wi_size[0],105.0,51.8
wi_size[1],117.8,60.0
wi_valid,87.4,36.6
wr_acc[0],178.8,115.2
wr_acc[1],161.0,99.3
wr_epn[0],106.2,52.6
wr_epn[1],127.2,70.0
wr_epn[2],154.6,94.8
wr_epn[3],159.5,98.7
wr_epn[4],136.4,79.1
wr_epn[5],144.2,85.3
wr_epn[6],134.5,75.5
wr_epn[7],175.4,112.3
wr_epn[8],136.2,76.5
wr_epn[9],178.7,110.7
wr_epn[10],168.9,104.1
wr_epn[11],116.3,60.3
wr_epn[12],171.7,108.6
wr_epn[13],125.0,68.7
wr_epn[14],176.1,109.3
wr_epn[15],167.6,104.6
wr_epn[16],154.0,94.5
wr_epn[17],127.2,70.9
wr_epn[18],168.4,103.7
wr_epn[19],224.8,147.5
wr_epn[20],162.3,101.7
wr_epn[21],154.7,93.1
wr_epn[22],165.3,102.8
wr_epn[23],130.2,72.7
wr_epn[24],191.4,124.6
wr_epn[25],155.4,93.6
wr_epn[26],173.8,111.7
wr_epn[27],133.8,75.9
wr_epn[28],172.4,108.6
wr_epn[29],153.0,91.2
wr_epn[30],111.5,57.2
wr_epn[31],129.9,69.4
wr_epn[32],122.4,65.6
wr_epn[33],157.4,94.9
wr_epn[34],145.8,86.9
wr_epn[35],194.1,125.5
wr_epn[36],166.2,104.5
wr_epn[37],121.8,64.5
wr_epn[38],157.4,96.7
wr_epn[39],161.9,100.6
wr_id[0],152.4,89.1
wr_id[1],154.0,90.6
wr_id[2],126.2,67.7
wr_id[3],122.4,63.4
wr_id[4],150.3,83.3
wr_lpid[0],148.5,89.1
wr_lpid[1],170.0,107.5
wr_lpid[2],216.2,142.3
wr_lpid[3],169.3,100.8
wr_lpid[4],184.5,118.0
wr_lpid[5],178.1,112.0
wr_lpid[6],176.4,114.6
wr_lpid[7],175.9,109.8
wr_lpid[8],149.0,86.3
wr_lpid[9],149.9,86.1
wr_lpid[10],192.5,124.0
wr_lpid[11],163.1,99.8
wr_pid[0],203.1,134.2
wr_pid[1],172.3,106.5
wr_pid[2],200.3,131.3
wr_pid[3],131.6,73.9
wr_pid[4],201.4,131.1
wr_pid[5],161.3,99.4
wr_pid[6],134.0,75.3
wr_pid[7],201.1,129.7
wr_pid[8],148.5,88.5
wr_pid[9],146.9,87.0
wr_pid[10],118.7,62.4
wr_pid[11],144.9,86.3
wr_pid[12],180.2,115.2
wr_pid[13],137.2,78.4
wr_pid[14],177.0,110.4
wr_pid[15],120.8,63.7
wr_pid[16],188.4,124.2
wr_pid[17],189.3,119.8
wr_pid[18],231.8,155.3
wr_pid[19],161.5,98.2
wr_priv,167.7,102.6
wr_ready,232.3,-5.3
wr_valid,127.5,68.5
