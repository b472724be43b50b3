port,u_walker_max,u_walker_min
clk,,
ev_cas,39.1,-19.1
l2_req_addr[3],593.4,24.0
l2_req_addr[4],593.1,23.7
l2_req_addr[5],593.3,24.0
l2_req_addr[6],593.0,23.7
l2_req_addr[7],592.8,23.7
l2_req_addr[8],593.0,23.7
l2_req_addr[9],592.8,23.9
l2_req_addr[10],593.0,24.0
l2_req_addr[11],592.9,24.0
l2_req_addr[12],593.2,23.8
l2_req_addr[13],593.0,24.0
l2_req_addr[14],593.2,23.9
l2_req_addr[15],593.1,23.8
l2_req_addr[16],593.3,23.9
l2_req_addr[17],593.3,24.0
l2_req_addr[18],593.3,24.1
l2_req_addr[19],593.3,24.0
l2_req_addr[20],593.6,24.2
l2_req_addr[21],592.9,23.7
l2_req_addr[22],592.7,23.8
l2_req_addr[23],592.8,23.6
l2_req_addr[24],592.8,23.8
l2_req_addr[25],592.9,23.8
l2_req_addr[26],594.2,24.7
l2_req_addr[27],592.8,23.8
l2_req_addr[28],593.2,24.0
l2_req_addr[29],595.6,25.8
l2_req_addr[30],593.2,24.0
l2_req_addr[31],593.1,23.9
l2_req_addr[32],593.2,24.0
l2_req_addr[33],595.4,25.6
l2_req_addr[34],593.1,23.9
l2_req_addr[35],593.8,24.3
l2_req_addr[36],593.2,23.9
l2_req_addr[37],593.4,24.1
l2_req_addr[38],594.0,24.6
l2_req_addr[39],593.9,24.5
l2_req_addr[40],593.3,24.0
l2_req_addr[41],593.4,24.1
l2_req_addr[42],593.0,23.8
l2_req_addr[43],593.1,23.8
l2_req_addr[44],593.4,24.2
l2_req_addr[45],593.2,23.8
l2_req_addr[46],593.0,23.8
l2_req_addr[47],593.1,23.9
l2_req_addr[48],593.3,23.9
l2_req_addr[49],592.9,23.7
l2_req_addr[50],593.2,23.8
l2_req_addr[51],594.2,24.6
l2_req_addr[52],593.3,23.9
l2_req_addr[53],592.8,23.7
l2_req_addr[54],593.2,23.9
l2_req_addr[55],593.9,24.5
l2_req_cmp[0],599.5,29.4
l2_req_cmp[1],598.5,28.5
l2_req_cmp[2],596.1,26.5
l2_req_cmp[3],594.8,25.3
l2_req_cmp[4],598.0,28.0
l2_req_cmp[5],592.9,24.0
l2_req_cmp[6],592.8,23.9
l2_req_cmp[7],593.4,24.2
l2_req_cmp[8],593.3,24.1
l2_req_cmp[9],599.9,29.7
l2_req_cmp[10],598.2,28.2
l2_req_cmp[11],598.5,28.5
l2_req_cmp[12],599.0,28.9
l2_req_cmp[13],598.3,28.3
l2_req_cmp[14],598.4,28.5
l2_req_cmp[15],596.2,26.6
l2_req_cmp[16],599.3,29.1
l2_req_cmp[17],597.2,27.4
l2_req_cmp[18],597.7,27.8
l2_req_cmp[19],597.1,27.3
l2_req_cmp[20],596.9,27.1
l2_req_cmp[21],592.8,23.9
l2_req_cmp[22],594.6,25.2
l2_req_cmp[23],598.7,28.7
l2_req_cmp[24],593.0,23.9
l2_req_cmp[25],593.0,24.0
l2_req_cmp[26],593.1,24.0
l2_req_cmp[27],593.1,24.1
l2_req_cmp[28],593.1,24.1
l2_req_cmp[29],597.0,27.2
l2_req_cmp[30],596.0,26.4
l2_req_cmp[31],592.9,23.8
l2_req_cmp[32],592.8,23.7
l2_req_cmp[33],592.8,23.7
l2_req_cmp[34],592.9,23.8
l2_req_cmp[35],592.9,23.7
l2_req_cmp[36],592.9,23.7
l2_req_cmp[37],592.8,23.8
l2_req_cmp[38],593.0,23.8
l2_req_cmp[39],592.9,23.8
l2_req_cmp[40],592.9,23.7
l2_req_cmp[41],592.9,23.7
l2_req_cmp[42],592.8,23.7
l2_req_cmp[43],592.9,23.7
l2_req_cmp[44],593.1,23.9
l2_req_cmp[45],593.1,23.9
l2_req_cmp[46],593.0,23.9
l2_req_cmp[47],593.0,23.9
l2_req_cmp[48],592.9,23.9
l2_req_cmp[49],593.0,23.9
l2_req_cmp[50],593.1,23.9
l2_req_cmp[51],593.1,23.9
l2_req_cmp[52],593.1,24.0
l2_req_cmp[53],592.9,23.8
l2_req_cmp[54],592.9,23.8
l2_req_cmp[55],592.7,23.7
l2_req_cmp[56],592.9,23.8
l2_req_cmp[57],592.9,23.8
l2_req_cmp[58],592.8,23.7
l2_req_cmp[59],592.8,23.7
l2_req_cmp[60],592.9,23.8
l2_req_cmp[61],592.9,23.8
l2_req_cmp[62],594.6,25.2
l2_req_cmp[63],593.4,24.2
l2_req_id[0],600.7,30.8
l2_req_id[1],602.3,31.9
l2_req_id[2],593.3,23.8
l2_req_id[3],593.4,23.8
l2_req_op[0],598.0,28.4
l2_req_op[1],,
l2_req_ready,674.7,18.7
l2_req_swap[0],592.8,23.8
l2_req_swap[1],593.3,24.1
l2_req_swap[2],593.1,24.0
l2_req_swap[3],595.2,25.7
l2_req_swap[4],593.1,23.9
l2_req_swap[5],593.1,24.1
l2_req_swap[6],593.0,24.1
l2_req_swap[7],597.7,27.7
l2_req_swap[8],,
l2_req_swap[9],592.9,23.7
l2_req_swap[10],592.9,23.8
l2_req_swap[11],592.9,23.8
l2_req_swap[12],592.9,23.8
l2_req_swap[13],592.8,23.7
l2_req_swap[14],592.8,23.8
l2_req_swap[15],594.1,24.8
l2_req_swap[16],592.9,23.7
l2_req_swap[17],594.2,24.9
l2_req_swap[18],593.7,24.4
l2_req_swap[19],592.9,23.8
l2_req_swap[20],593.1,23.9
l2_req_swap[21],593.0,24.0
l2_req_swap[22],596.2,26.5
l2_req_swap[23],593.0,23.9
l2_req_swap[24],598.8,28.8
l2_req_swap[25],595.9,26.5
l2_req_swap[26],599.6,29.4
l2_req_swap[27],593.2,24.2
l2_req_swap[28],593.0,24.1
l2_req_swap[29],593.1,24.0
l2_req_swap[30],596.6,26.9
l2_req_swap[31],598.4,28.4
l2_req_swap[32],600.6,30.3
l2_req_swap[33],598.9,28.8
l2_req_swap[34],600.4,30.2
l2_req_swap[35],597.7,27.8
l2_req_swap[36],597.7,27.8
l2_req_swap[37],597.3,27.6
l2_req_swap[38],599.7,29.5
l2_req_swap[39],598.2,28.3
l2_req_swap[40],599.4,29.2
l2_req_swap[41],599.1,29.0
l2_req_swap[42],598.2,28.2
l2_req_swap[43],599.0,28.9
l2_req_swap[44],598.8,28.7
l2_req_swap[45],599.1,29.0
l2_req_swap[46],598.7,28.6
l2_req_swap[47],599.3,29.2
l2_req_swap[48],595.5,26.0
l2_req_swap[49],598.6,28.6
l2_req_swap[50],598.7,28.7
l2_req_swap[51],598.6,28.6
l2_req_swap[52],597.5,27.7
l2_req_swap[53],599.2,29.1
l2_req_swap[54],598.6,28.5
l2_req_swap[55],597.3,27.5
l2_req_swap[56],599.1,29.0
l2_req_swap[57],596.9,27.2
l2_req_swap[58],598.6,28.6
l2_req_swap[59],596.4,26.7
l2_req_swap[60],598.7,28.7
l2_req_swap[61],598.6,28.6
l2_req_swap[62],595.4,25.9
l2_req_swap[63],597.2,27.4
l2_req_valid,599.2,29.1
l2_rsp_data[0],668.5,12.7
l2_rsp_data[1],668.3,12.6
l2_rsp_data[2],668.6,12.8
l2_rsp_data[3],668.7,12.9
l2_rsp_data[4],668.5,12.8
l2_rsp_data[5],668.6,12.8
l2_rsp_data[6],668.5,12.8
l2_rsp_data[7],668.9,13.1
l2_rsp_data[8],668.4,12.6
l2_rsp_data[9],668.6,12.9
l2_rsp_data[10],668.1,12.4
l2_rsp_data[11],668.2,12.5
l2_rsp_data[12],668.2,12.5
l2_rsp_data[13],668.4,12.7
l2_rsp_data[14],668.4,12.7
l2_rsp_data[15],668.1,12.4
l2_rsp_data[16],668.4,12.7
l2_rsp_data[17],668.7,12.9
l2_rsp_data[18],668.7,13.0
l2_rsp_data[19],668.7,13.0
l2_rsp_data[20],668.9,13.2
l2_rsp_data[21],668.7,13.0
l2_rsp_data[22],668.8,13.0
l2_rsp_data[23],668.6,12.9
l2_rsp_data[24],668.8,13.0
l2_rsp_data[25],668.9,13.1
l2_rsp_data[26],668.7,13.0
l2_rsp_data[27],668.9,13.1
l2_rsp_data[28],668.8,13.0
l2_rsp_data[29],668.6,12.9
l2_rsp_data[30],668.9,13.2
l2_rsp_data[31],669.0,13.3
l2_rsp_data[32],668.9,13.2
l2_rsp_data[33],668.7,12.9
l2_rsp_data[34],668.9,13.2
l2_rsp_data[35],668.9,13.2
l2_rsp_data[36],668.7,13.0
l2_rsp_data[37],668.8,13.0
l2_rsp_data[38],668.8,13.1
l2_rsp_data[39],668.7,13.0
l2_rsp_data[40],668.6,12.9
l2_rsp_data[41],668.5,12.8
l2_rsp_data[42],668.6,12.9
l2_rsp_data[43],668.6,12.8
l2_rsp_data[44],668.6,12.9
l2_rsp_data[45],668.9,13.1
l2_rsp_data[46],668.7,13.0
l2_rsp_data[47],668.7,12.9
l2_rsp_data[48],668.7,13.0
l2_rsp_data[49],668.8,13.1
l2_rsp_data[50],668.3,12.6
l2_rsp_data[51],668.8,13.0
l2_rsp_data[52],668.6,12.8
l2_rsp_data[53],668.5,12.8
l2_rsp_data[54],668.6,12.9
l2_rsp_data[55],668.2,12.5
l2_rsp_data[56],668.4,12.7
l2_rsp_data[57],668.5,12.8
l2_rsp_data[58],668.6,12.9
l2_rsp_data[59],668.3,12.6
l2_rsp_data[60],668.2,12.5
l2_rsp_data[61],668.4,12.7
l2_rsp_data[62],668.5,12.8
l2_rsp_data[63],668.3,12.6
l2_rsp_err,668.3,12.6
l2_rsp_id[0],683.5,25.6
l2_rsp_id[1],668.6,12.9
l2_rsp_id[2],668.8,13.1
l2_rsp_id[3],668.2,12.6
l2_rsp_ready,594.2,26.7
l2_rsp_valid,681.5,23.8
ptcr_base[0],127.9,72.2
ptcr_base[1],132.6,76.3
ptcr_base[2],131.4,75.5
ptcr_base[3],131.4,74.9
ptcr_base[4],116.5,62.8
ptcr_base[5],122.8,67.1
ptcr_base[6],128.6,73.0
ptcr_base[7],135.1,77.7
ptcr_base[8],121.3,66.8
ptcr_base[9],120.6,65.1
ptcr_base[10],116.6,62.5
ptcr_base[11],112.7,59.3
ptcr_base[12],124.6,69.5
ptcr_base[13],127.2,72.0
ptcr_base[14],131.4,74.6
ptcr_base[15],133.6,76.6
ptcr_base[16],123.1,68.5
ptcr_base[17],118.0,64.1
ptcr_base[18],123.2,68.3
ptcr_base[19],123.0,68.3
ptcr_base[20],121.6,65.9
ptcr_base[21],147.9,90.5
ptcr_base[22],126.8,70.9
ptcr_base[23],120.5,65.5
ptcr_base[24],119.1,64.6
ptcr_base[25],115.6,61.6
ptcr_base[26],122.2,66.9
ptcr_base[27],134.8,79.3
ptcr_base[28],120.1,65.5
ptcr_base[29],125.4,70.0
ptcr_base[30],132.7,75.8
ptcr_base[31],122.3,66.7
ptcr_base[32],124.1,69.1
ptcr_base[33],129.9,73.5
ptcr_base[34],128.2,72.3
ptcr_base[35],125.8,69.9
ptcr_base[36],131.7,75.5
ptcr_base[37],119.4,65.0
ptcr_base[38],133.4,76.5
ptcr_base[39],118.3,64.1
ptcr_base[40],117.0,63.0
ptcr_base[41],115.2,61.2
ptcr_base[42],125.6,69.8
ptcr_base[43],120.3,65.3
ptcr_size[0],119.7,65.0
ptcr_size[1],114.6,60.3
ptcr_size[2],112.7,59.5
ptcr_size[3],118.9,64.0
ptcr_size[4],116.5,61.7
rst_n,92.6,42.6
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
walk_enable,134.0,75.9
wd_entry[0],26.7,40.7
wd_entry[1],23.4,37.9
wd_entry[2],33.4,47.9
wd_entry[3],23.8,38.3
wd_entry[4],34.2,48.6
wd_entry[5],32.7,47.1
wd_entry[6],31.4,45.4
wd_entry[7],4.6,-18.1
wd_entry[8],2.9,-17.8
wd_entry[9],9.0,29.1
wd_entry[10],-18.9,-34.8
wd_entry[11],9.1,29.0
wd_entry[12],-18.6,-35.1
wd_entry[13],9.6,-12.4
wd_entry[14],10.9,-12.4
wd_entry[15],8.5,28.7
wd_entry[16],-18.2,-34.1
wd_entry[17],12.1,-9.0
wd_entry[18],-19.1,-37.4
wd_entry[19],21.8,36.1
wd_entry[20],-3.6,-27.0
wd_entry[21],-17.6,-34.7
wd_entry[22],-6.6,-23.6
wd_entry[23],10.7,-14.0
wd_entry[24],22.6,37.0
wd_entry[25],21.3,33.9
wd_entry[26],21.1,35.5
wd_entry[27],21.7,36.0
wd_entry[28],-7.0,-26.0
wd_entry[29],20.4,33.3
wd_entry[30],-2.8,-24.3
wd_entry[31],20.0,33.1
wd_entry[32],18.8,32.9
wd_entry[33],18.2,32.5
wd_entry[34],15.8,29.8
wd_entry[35],16.8,30.8
wd_entry[36],21.7,36.3
wd_entry[37],19.7,-6.3
wd_entry[38],11.1,-11.7
wd_entry[39],20.3,32.7
wd_entry[40],-19.5,-35.2
wd_entry[41],20.7,33.2
wd_entry[42],-0.3,-21.3
wd_entry[43],18.7,33.2
wd_entry[44],9.9,-14.6
wd_entry[45],20.5,33.1
wd_entry[46],7.7,-15.1
wd_entry[47],14.3,-9.3
wd_entry[48],18.1,33.0
wd_entry[49],17.7,32.1
wd_entry[50],18.3,33.5
wd_entry[51],16.3,31.0
wd_entry[52],14.5,28.8
wd_entry[53],15.4,-10.7
wd_entry[54],14.7,29.0
wd_entry[55],16.2,30.6
wd_entry[56],15.4,29.7
wd_entry[57],-2.0,-30.9
wd_entry[58],29.0,43.6
wd_entry[59],0.9,-28.9
wd_entry[60],-2.1,-31.1
wd_entry[61],-0.8,-31.1
wd_entry[62],18.5,31.6
wd_entry[63],14.8,-13.3
wd_entry[64],13.9,-14.4
wd_entry[65],15.3,-12.8
wd_entry[66],22.2,-4.5
wd_entry[67],16.5,-9.5
wd_entry[68],24.0,-1.7
wd_entry[69],23.1,-3.0
wd_entry[70],11.9,-11.9
wd_entry[71],4.8,-17.0
wd_entry[72],-8.7,-27.0
wd_entry[73],4.5,-17.0
wd_entry[74],-3.5,-23.1
wd_entry[75],7.6,-14.2
wd_entry[76],6.7,-14.0
wd_entry[77],7.1,-14.7
wd_entry[78],-8.3,-27.8
wd_entry[79],-10.0,-29.6
wd_entry[80],-9.6,-27.8
wd_entry[81],3.8,-16.5
wd_entry[82],-7.8,-27.5
wd_entry[83],-7.3,-27.2
wd_entry[84],-6.6,-26.8
wd_entry[85],-11.4,-30.3
wd_entry[86],1.1,-25.4
wd_entry[87],-8.7,-28.4
wd_entry[88],15.1,-10.6
wd_entry[89],18.3,-5.7
wd_entry[90],0.7,-27.0
wd_entry[91],1.8,-25.8
wd_entry[92],16.8,-7.6
wd_entry[93],19.9,-6.9
wd_entry[94],15.8,-11.7
wd_entry[95],18.4,-8.9
wd_entry[96],13.7,-12.3
wd_entry[97],12.3,-12.8
wd_entry[98],12.1,-13.5
wd_entry[99],3.4,-21.8
wd_entry[100],14.8,-8.9
wd_entry[101],15.4,-9.9
wd_entry[102],16.1,-8.2
wd_entry[103],15.5,-9.1
wd_entry[104],16.0,-8.6
wd_entry[105],5.1,-22.5
wd_entry[106],1.9,-24.3
wd_entry[107],13.1,-11.8
wd_entry[108],2.3,-24.2
wd_entry[109],15.8,-8.7
wd_entry[110],0.5,-24.7
wd_entry[111],2.6,-23.5
wd_entry[112],12.7,-12.5
wd_entry[113],13.9,-13.0
wd_entry[114],8.5,-17.9
wd_entry[115],10.4,-14.7
wd_entry[116],9.2,-17.3
wd_entry[117],10.2,-18.0
wd_entry[118],8.9,-17.4
wd_entry[119],11.6,-16.6
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],10.3,-16.4
wd_entry[127],14.7,-12.8
wd_id[0],441.7,65.4
wd_id[1],430.7,52.6
wd_id[2],407.7,104.2
wd_id[3],404.4,56.4
wd_id[4],427.0,59.4
wd_ready,138.7,82.1
wd_status[0],31.2,-18.5
wd_status[1],42.6,-15.7
wd_valid,252.5,-2.3
wi_done,47.9,-11.3
wi_epn[0],,
wi_epn[1],218.1,144.7
wi_epn[2],100.3,49.1
wi_epn[3],105.0,52.9
wi_epn[4],109.6,56.7
wi_epn[5],108.4,55.8
wi_epn[6],102.8,51.1
wi_epn[7],104.9,52.9
wi_epn[8],106.3,54.1
wi_epn[9],125.2,69.3
wi_epn[10],118.4,63.9
wi_epn[11],123.9,68.6
wi_epn[12],132.2,75.9
wi_epn[13],117.2,63.2
wi_epn[14],111.8,59.2
wi_epn[15],109.2,54.6
wi_epn[16],110.6,56.2
wi_epn[17],82.7,33.2
wi_epn[18],88.2,37.7
wi_epn[19],89.3,38.4
wi_epn[20],89.8,38.6
wi_epn[21],91.8,40.4
wi_epn[22],108.8,56.9
wi_epn[23],87.9,37.3
wi_epn[24],100.5,49.0
wi_epn[25],90.1,38.9
wi_epn[26],95.9,43.8
wi_epn[27],92.6,41.1
wi_epn[28],96.1,43.9
wi_epn[29],98.9,46.4
wi_epn[30],92.9,41.0
wi_epn[31],97.2,44.7
wi_epn[32],95.2,44.2
wi_epn[33],96.4,45.1
wi_epn[34],87.2,36.8
wi_epn[35],94.6,43.5
wi_epn[36],114.6,60.9
wi_epn[37],96.9,45.8
wi_epn[38],93.8,42.3
wi_epn[39],93.0,41.6
wi_hold,53.6,-5.7
wi_kind[0],86.7,36.5
wi_kind[1],94.5,43.0
wi_lpid[0],98.5,47.2
wi_lpid[1],99.2,47.7
wi_lpid[2],81.2,31.8
wi_lpid[3],97.6,46.4
wi_lpid[4],98.1,46.5
wi_lpid[5],98.7,47.3
wi_lpid[6],84.4,34.7
wi_lpid[7],84.2,34.6
wi_lpid[8],81.2,31.7
wi_lpid[9],92.3,40.8
wi_lpid[10],81.0,31.4
wi_lpid[11],84.9,34.9
wi_pid[0],122.1,65.8
wi_pid[1],102.1,49.4
wi_pid[2],88.9,38.2
wi_pid[3],106.5,51.4
wi_pid[4],87.8,37.0
wi_pid[5],76.1,27.2
wi_pid[6],76.3,27.7
wi_pid[7],76.3,27.6
wi_pid[8],78.3,29.2
wi_pid[9],79.1,29.8
wi_pid[10],76.6,27.6
wi_pid[11],77.9,28.6
wi_pid[12],77.7,29.1
wi_pid[13],89.8,38.7
wi_pid[14],115.5,58.5
wi_pid[15],77.0,28.0
wi_pid[16],133.3,76.8
wi_pid[17],76.4,27.2
wi_pid[18],75.0,26.6
wi_pid[19],96.1,43.7
wi_ready,43.5,25.8
wi_size[0],102.8,49.8
wi_size[1],118.6,60.7
wi_valid,85.4,34.7
wr_acc[0],183.6,118.8
wr_acc[1],157.8,96.7
wr_epn[0],105.4,51.8
wr_epn[1],130.3,72.5
wr_epn[2],152.0,92.3
wr_epn[3],160.6,99.6
wr_epn[4],137.2,79.0
wr_epn[5],145.8,86.5
wr_epn[6],133.7,74.8
wr_epn[7],176.2,112.8
wr_epn[8],134.9,75.4
wr_epn[9],166.4,101.5
wr_epn[10],177.7,111.5
wr_epn[11],115.5,59.5
wr_epn[12],169.3,106.6
wr_epn[13],124.1,67.8
wr_epn[14],174.6,108.2
wr_epn[15],164.5,101.6
wr_epn[16],148.4,89.8
wr_epn[17],123.9,68.1
wr_epn[18],165.5,101.5
wr_epn[19],218.2,141.7
wr_epn[20],165.3,103.6
wr_epn[21],150.6,89.7
wr_epn[22],169.3,105.9
wr_epn[23],126.6,69.9
wr_epn[24],184.1,118.1
wr_epn[25],160.2,97.6
wr_epn[26],183.4,118.5
wr_epn[27],144.8,85.3
wr_epn[28],174.3,109.8
wr_epn[29],152.2,90.5
wr_epn[30],116.1,60.8
wr_epn[31],129.8,69.4
wr_epn[32],122.2,65.1
wr_epn[33],156.8,94.4
wr_epn[34],142.1,83.6
wr_epn[35],195.0,126.1
wr_epn[36],167.4,105.1
wr_epn[37],121.4,63.9
wr_epn[38],155.6,94.9
wr_epn[39],163.5,101.7
wr_id[0],152.8,89.3
wr_id[1],151.6,88.3
wr_id[2],131.7,71.7
wr_id[3],122.7,63.4
wr_id[4],148.8,82.0
wr_lpid[0],141.6,83.8
wr_lpid[1],170.2,107.1
wr_lpid[2],212.9,139.8
wr_lpid[3],170.3,101.3
wr_lpid[4],178.8,113.6
wr_lpid[5],173.4,107.9
wr_lpid[6],180.0,117.0
wr_lpid[7],187.9,119.8
wr_lpid[8],152.8,89.5
wr_lpid[9],146.5,82.9
wr_lpid[10],191.1,123.3
wr_lpid[11],163.1,100.1
wr_pid[0],216.1,144.4
wr_pid[1],173.6,107.1
wr_pid[2],206.4,136.0
wr_pid[3],129.0,71.9
wr_pid[4],205.1,134.0
wr_pid[5],158.2,96.6
wr_pid[6],131.7,73.3
wr_pid[7],202.7,131.0
wr_pid[8],149.1,89.0
wr_pid[9],146.4,86.5
wr_pid[10],117.1,61.1
wr_pid[11],147.4,88.2
wr_pid[12],192.8,124.4
wr_pid[13],142.5,82.2
wr_pid[14],182.2,114.1
wr_pid[15],119.2,62.7
wr_pid[16],189.0,124.4
wr_pid[17],189.1,120.3
wr_pid[18],233.6,156.7
wr_pid[19],153.8,92.3
wr_priv,157.3,94.4
wr_ready,233.5,-4.5
wr_valid,124.2,65.7
