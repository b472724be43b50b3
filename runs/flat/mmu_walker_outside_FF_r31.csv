port,u_walker_max,u_walker_min
clk,,
ev_cas,57.3,0.6
l2_req_addr[3],614.3,42.6
l2_req_addr[4],614.0,42.3
l2_req_addr[5],614.2,42.5
l2_req_addr[6],613.9,42.3
l2_req_addr[7],613.6,42.2
l2_req_addr[8],613.8,42.3
l2_req_addr[9],613.7,42.4
l2_req_addr[10],613.8,42.5
l2_req_addr[11],613.7,42.5
l2_req_addr[12],614.0,42.4
l2_req_addr[13],613.9,42.6
l2_req_addr[14],614.1,42.4
l2_req_addr[15],614.0,42.4
l2_req_addr[16],614.1,42.5
l2_req_addr[17],614.2,42.6
l2_req_addr[18],614.1,42.6
l2_req_addr[19],614.2,42.5
l2_req_addr[20],614.5,42.8
l2_req_addr[21],613.8,42.2
l2_req_addr[22],613.6,42.4
l2_req_addr[23],613.7,42.2
l2_req_addr[24],613.7,42.4
l2_req_addr[25],613.7,42.4
l2_req_addr[26],615.0,43.3
l2_req_addr[27],613.7,42.3
l2_req_addr[28],614.1,42.5
l2_req_addr[29],616.4,44.4
l2_req_addr[30],614.1,42.6
l2_req_addr[31],613.9,42.5
l2_req_addr[32],614.0,42.6
l2_req_addr[33],616.2,44.2
l2_req_addr[34],614.0,42.5
l2_req_addr[35],614.6,42.9
l2_req_addr[36],614.0,42.5
l2_req_addr[37],614.3,42.6
l2_req_addr[38],614.8,43.1
l2_req_addr[39],614.8,43.0
l2_req_addr[40],614.1,42.6
l2_req_addr[41],614.2,42.6
l2_req_addr[42],613.9,42.4
l2_req_addr[43],614.0,42.4
l2_req_addr[44],614.2,42.7
l2_req_addr[45],614.0,42.4
l2_req_addr[46],613.8,42.4
l2_req_addr[47],614.0,42.5
l2_req_addr[48],614.1,42.4
l2_req_addr[49],613.8,42.2
l2_req_addr[50],614.0,42.4
l2_req_addr[51],615.0,43.2
l2_req_addr[52],614.1,42.4
l2_req_addr[53],613.7,42.3
l2_req_addr[54],614.1,42.4
l2_req_addr[55],614.8,43.0
l2_req_cmp[0],620.3,47.9
l2_req_cmp[1],619.4,47.1
l2_req_cmp[2],617.0,45.1
l2_req_cmp[3],615.6,43.9
l2_req_cmp[4],618.9,46.6
l2_req_cmp[5],613.7,42.5
l2_req_cmp[6],613.6,42.5
l2_req_cmp[7],614.2,42.8
l2_req_cmp[8],614.2,42.7
l2_req_cmp[9],620.8,48.3
l2_req_cmp[10],619.1,46.8
l2_req_cmp[11],619.3,47.0
l2_req_cmp[12],619.8,47.5
l2_req_cmp[13],619.1,46.9
l2_req_cmp[14],619.3,47.0
l2_req_cmp[15],617.0,45.1
l2_req_cmp[16],620.2,47.7
l2_req_cmp[17],618.1,46.0
l2_req_cmp[18],618.6,46.4
l2_req_cmp[19],618.0,45.9
l2_req_cmp[20],617.7,45.7
l2_req_cmp[21],613.6,42.5
l2_req_cmp[22],615.5,43.7
l2_req_cmp[23],619.6,47.2
l2_req_cmp[24],613.9,42.5
l2_req_cmp[25],613.8,42.6
l2_req_cmp[26],614.0,42.5
l2_req_cmp[27],613.9,42.7
l2_req_cmp[28],613.9,42.6
l2_req_cmp[29],617.9,45.8
l2_req_cmp[30],616.9,44.9
l2_req_cmp[31],613.7,42.4
l2_req_cmp[32],613.7,42.3
l2_req_cmp[33],613.7,42.3
l2_req_cmp[34],613.7,42.3
l2_req_cmp[35],613.7,42.3
l2_req_cmp[36],613.7,42.3
l2_req_cmp[37],613.6,42.3
l2_req_cmp[38],613.8,42.3
l2_req_cmp[39],613.7,42.4
l2_req_cmp[40],613.7,42.3
l2_req_cmp[41],613.7,42.3
l2_req_cmp[42],613.7,42.3
l2_req_cmp[43],613.7,42.3
l2_req_cmp[44],613.9,42.4
l2_req_cmp[45],613.9,42.5
l2_req_cmp[46],613.8,42.4
l2_req_cmp[47],613.9,42.4
l2_req_cmp[48],613.8,42.4
l2_req_cmp[49],613.9,42.4
l2_req_cmp[50],613.9,42.5
l2_req_cmp[51],613.9,42.5
l2_req_cmp[52],614.0,42.6
l2_req_cmp[53],613.8,42.4
l2_req_cmp[54],613.8,42.3
l2_req_cmp[55],613.6,42.3
l2_req_cmp[56],613.7,42.3
l2_req_cmp[57],613.7,42.3
l2_req_cmp[58],613.6,42.3
l2_req_cmp[59],613.7,42.3
l2_req_cmp[60],613.7,42.3
l2_req_cmp[61],613.7,42.3
l2_req_cmp[62],615.4,43.7
l2_req_cmp[63],614.2,42.7
l2_req_id[0],621.5,49.4
l2_req_id[1],623.2,50.4
l2_req_id[2],614.2,42.4
l2_req_id[3],614.2,42.3
l2_req_op[0],618.9,46.9
l2_req_op[1],,
l2_req_ready,666.6,10.9
l2_req_swap[0],613.7,42.3
l2_req_swap[1],614.1,42.6
l2_req_swap[2],614.0,42.5
l2_req_swap[3],616.0,44.2
l2_req_swap[4],613.9,42.4
l2_req_swap[5],613.9,42.7
l2_req_swap[6],613.9,42.6
l2_req_swap[7],618.5,46.3
l2_req_swap[8],,
l2_req_swap[9],613.7,42.3
l2_req_swap[10],613.8,42.4
l2_req_swap[11],613.8,42.4
l2_req_swap[12],613.7,42.4
l2_req_swap[13],613.6,42.3
l2_req_swap[14],613.7,42.3
l2_req_swap[15],615.0,43.4
l2_req_swap[16],613.7,42.3
l2_req_swap[17],615.0,43.4
l2_req_swap[18],614.6,43.0
l2_req_swap[19],613.7,42.3
l2_req_swap[20],613.9,42.5
l2_req_swap[21],613.8,42.6
l2_req_swap[22],617.1,45.1
l2_req_swap[23],613.9,42.5
l2_req_swap[24],619.7,47.4
l2_req_swap[25],616.8,45.1
l2_req_swap[26],620.5,48.0
l2_req_swap[27],614.0,42.8
l2_req_swap[28],613.9,42.7
l2_req_swap[29],614.0,42.5
l2_req_swap[30],617.5,45.5
l2_req_swap[31],619.2,47.0
l2_req_swap[32],621.5,48.9
l2_req_swap[33],619.7,47.4
l2_req_swap[34],621.2,48.7
l2_req_swap[35],618.6,46.4
l2_req_swap[36],618.5,46.3
l2_req_swap[37],618.2,46.1
l2_req_swap[38],620.6,48.1
l2_req_swap[39],619.0,46.8
l2_req_swap[40],620.2,47.8
l2_req_swap[41],620.0,47.5
l2_req_swap[42],619.0,46.8
l2_req_swap[43],619.9,47.5
l2_req_swap[44],619.7,47.3
l2_req_swap[45],619.9,47.6
l2_req_swap[46],619.5,47.2
l2_req_swap[47],620.1,47.7
l2_req_swap[48],616.3,44.6
l2_req_swap[49],619.5,47.2
l2_req_swap[50],619.6,47.2
l2_req_swap[51],619.5,47.2
l2_req_swap[52],618.4,46.2
l2_req_swap[53],620.0,47.6
l2_req_swap[54],619.4,47.1
l2_req_swap[55],618.1,46.1
l2_req_swap[56],620.0,47.5
l2_req_swap[57],617.7,45.7
l2_req_swap[58],619.5,47.2
l2_req_swap[59],617.2,45.3
l2_req_swap[60],619.6,47.2
l2_req_swap[61],619.4,47.1
l2_req_swap[62],616.3,44.4
l2_req_swap[63],618.0,45.9
l2_req_valid,620.0,47.6
l2_rsp_data[0],660.4,5.0
l2_rsp_data[1],647.5,-6.0
l2_rsp_data[2],647.7,-5.7
l2_rsp_data[3],647.8,-5.6
l2_rsp_data[4],647.7,-5.8
l2_rsp_data[5],647.7,-5.7
l2_rsp_data[6],647.8,-5.7
l2_rsp_data[7],660.8,5.3
l2_rsp_data[8],660.3,4.8
l2_rsp_data[9],647.7,-5.7
l2_rsp_data[10],647.3,-6.1
l2_rsp_data[11],647.4,-6.1
l2_rsp_data[12],647.4,-6.0
l2_rsp_data[13],660.3,4.9
l2_rsp_data[14],647.5,-5.9
l2_rsp_data[15],647.1,-6.3
l2_rsp_data[16],660.3,4.9
l2_rsp_data[17],647.8,-5.6
l2_rsp_data[18],660.6,5.1
l2_rsp_data[19],647.7,-5.7
l2_rsp_data[20],648.1,-5.4
l2_rsp_data[21],660.6,5.2
l2_rsp_data[22],648.2,-5.2
l2_rsp_data[23],660.5,5.1
l2_rsp_data[24],648.0,-5.4
l2_rsp_data[25],660.7,5.2
l2_rsp_data[26],648.1,-5.4
l2_rsp_data[27],660.9,5.4
l2_rsp_data[28],661.0,5.5
l2_rsp_data[29],647.8,-5.7
l2_rsp_data[30],648.1,-5.3
l2_rsp_data[31],661.1,5.6
l2_rsp_data[32],661.0,5.5
l2_rsp_data[33],660.4,4.9
l2_rsp_data[34],661.0,5.5
l2_rsp_data[35],660.9,5.4
l2_rsp_data[36],660.5,5.0
l2_rsp_data[37],660.6,5.1
l2_rsp_data[38],660.7,5.2
l2_rsp_data[39],660.7,5.3
l2_rsp_data[40],660.4,5.0
l2_rsp_data[41],660.5,5.0
l2_rsp_data[42],647.8,-5.7
l2_rsp_data[43],660.4,5.0
l2_rsp_data[44],660.6,5.1
l2_rsp_data[45],660.6,5.2
l2_rsp_data[46],660.6,5.1
l2_rsp_data[47],660.6,5.1
l2_rsp_data[48],660.7,5.2
l2_rsp_data[49],660.8,5.3
l2_rsp_data[50],660.4,4.9
l2_rsp_data[51],660.7,5.2
l2_rsp_data[52],660.7,5.2
l2_rsp_data[53],660.4,4.9
l2_rsp_data[54],647.9,-5.5
l2_rsp_data[55],660.2,4.7
l2_rsp_data[56],660.6,5.2
l2_rsp_data[57],660.3,4.9
l2_rsp_data[58],660.8,5.3
l2_rsp_data[59],647.4,-6.0
l2_rsp_data[60],660.3,4.9
l2_rsp_data[61],660.4,4.9
l2_rsp_data[62],660.4,5.0
l2_rsp_data[63],660.2,4.8
l2_rsp_err,660.2,4.8
l2_rsp_id[0],662.6,7.1
l2_rsp_id[1],660.5,5.1
l2_rsp_id[2],660.7,5.3
l2_rsp_id[3],660.2,4.7
l2_rsp_ready,615.1,45.2
l2_rsp_valid,660.7,5.2
ptcr_base[0],109.0,54.5
ptcr_base[1],117.2,62.0
ptcr_base[2],100.5,47.5
ptcr_base[3],117.7,61.7
ptcr_base[4],95.6,43.7
ptcr_base[5],102.3,48.2
ptcr_base[6],107.6,53.5
ptcr_base[7],109.4,54.3
ptcr_base[8],97.2,45.1
ptcr_base[9],100.7,46.7
ptcr_base[10],98.0,45.2
ptcr_base[11],91.6,40.0
ptcr_base[12],106.3,52.6
ptcr_base[13],103.0,49.6
ptcr_base[14],115.3,59.5
ptcr_base[15],113.9,58.5
ptcr_base[16],103.2,50.1
ptcr_base[17],103.9,50.8
ptcr_base[18],101.7,48.6
ptcr_base[19],107.1,53.2
ptcr_base[20],101.9,47.8
ptcr_base[21],102.8,49.2
ptcr_base[22],101.0,47.0
ptcr_base[23],98.8,45.6
ptcr_base[24],92.3,40.4
ptcr_base[25],97.8,45.0
ptcr_base[26],101.2,48.0
ptcr_base[27],101.5,48.8
ptcr_base[28],99.8,46.9
ptcr_base[29],109.1,54.6
ptcr_base[30],109.9,55.0
ptcr_base[31],102.6,48.5
ptcr_base[32],105.9,52.3
ptcr_base[33],107.7,53.2
ptcr_base[34],108.4,54.3
ptcr_base[35],108.1,53.5
ptcr_base[36],108.5,54.4
ptcr_base[37],99.8,46.9
ptcr_base[38],113.7,58.4
ptcr_base[39],102.6,49.4
ptcr_base[40],97.3,44.9
ptcr_base[41],95.8,43.3
ptcr_base[42],104.5,50.4
ptcr_base[43],97.8,44.8
ptcr_size[0],100.3,47.2
ptcr_size[1],96.2,43.1
ptcr_size[2],93.4,41.5
ptcr_size[3],99.4,46.1
ptcr_size[4],98.3,45.0
rst_n,51.9,5.5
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
walk_enable,115.4,58.8
wd_entry[0],91.3,75.9
wd_entry[1],90.4,75.3
wd_entry[2],100.1,85.0
wd_entry[3],91.7,76.5
wd_entry[4],100.3,85.0
wd_entry[5],98.7,83.4
wd_entry[6],98.5,83.1
wd_entry[7],73.8,56.7
wd_entry[8],73.0,58.0
wd_entry[9],80.3,65.3
wd_entry[10],56.9,41.6
wd_entry[11],80.3,65.0
wd_entry[12],57.4,41.6
wd_entry[13],79.9,62.8
wd_entry[14],81.3,64.1
wd_entry[15],79.8,64.8
wd_entry[16],58.7,43.4
wd_entry[17],82.2,66.0
wd_entry[18],55.9,38.5
wd_entry[19],87.8,72.6
wd_entry[20],66.6,49.5
wd_entry[21],60.5,43.4
wd_entry[22],69.5,52.9
wd_entry[23],80.7,62.4
wd_entry[24],89.3,74.1
wd_entry[25],86.5,69.6
wd_entry[26],86.4,71.2
wd_entry[27],87.5,72.3
wd_entry[28],68.7,50.4
wd_entry[29],87.4,70.7
wd_entry[30],67.1,51.8
wd_entry[31],87.8,71.4
wd_entry[32],85.8,70.5
wd_entry[33],84.9,69.7
wd_entry[34],85.4,69.8
wd_entry[35],83.5,68.1
wd_entry[36],86.4,71.3
wd_entry[37],85.8,69.5
wd_entry[38],80.2,63.6
wd_entry[39],86.6,69.7
wd_entry[40],57.7,42.4
wd_entry[41],85.4,68.2
wd_entry[42],69.8,54.6
wd_entry[43],86.2,71.1
wd_entry[44],79.9,61.5
wd_entry[45],85.1,68.0
wd_entry[46],77.6,61.1
wd_entry[47],84.2,66.3
wd_entry[48],84.9,70.2
wd_entry[49],84.6,69.5
wd_entry[50],84.1,69.8
wd_entry[51],84.6,69.8
wd_entry[52],81.4,66.2
wd_entry[53],82.0,66.9
wd_entry[54],81.5,66.3
wd_entry[55],82.0,66.7
wd_entry[56],81.6,66.4
wd_entry[57],64.6,49.3
wd_entry[58],93.3,78.4
wd_entry[59],67.0,50.6
wd_entry[60],64.9,49.4
wd_entry[61],66.4,49.6
wd_entry[62],85.1,68.6
wd_entry[63],82.0,65.3
wd_entry[64],82.4,65.4
wd_entry[65],80.9,64.0
wd_entry[66],89.4,73.2
wd_entry[67],84.2,68.8
wd_entry[68],88.7,72.0
wd_entry[69],88.1,71.2
wd_entry[70],81.9,63.9
wd_entry[71],75.8,59.0
wd_entry[72],68.4,50.6
wd_entry[73],75.1,58.6
wd_entry[74],72.1,53.2
wd_entry[75],78.0,61.0
wd_entry[76],82.2,62.2
wd_entry[77],77.2,60.3
wd_entry[78],67.3,48.6
wd_entry[79],65.5,47.0
wd_entry[80],66.1,48.8
wd_entry[81],74.4,59.0
wd_entry[82],67.7,49.0
wd_entry[83],68.2,49.5
wd_entry[84],69.4,10.8
wd_entry[85],64.1,46.2
wd_entry[86],66.0,50.7
wd_entry[87],66.5,48.1
wd_entry[88],80.5,63.9
wd_entry[89],83.4,68.3
wd_entry[90],65.9,49.3
wd_entry[91],66.0,49.4
wd_entry[92],82.1,66.7
wd_entry[93],86.5,69.6
wd_entry[94],84.0,66.7
wd_entry[95],87.2,70.6
wd_entry[96],82.5,67.0
wd_entry[97],80.8,66.4
wd_entry[98],80.6,65.5
wd_entry[99],66.0,51.4
wd_entry[100],79.9,65.4
wd_entry[101],80.7,65.1
wd_entry[102],81.2,66.0
wd_entry[103],80.5,65.1
wd_entry[104],81.4,66.1
wd_entry[105],67.4,50.3
wd_entry[106],65.6,50.1
wd_entry[107],79.5,64.3
wd_entry[108],66.2,50.6
wd_entry[109],80.7,65.5
wd_entry[110],64.3,50.0
wd_entry[111],65.7,50.1
wd_entry[112],79.7,64.5
wd_entry[113],80.7,63.8
wd_entry[114],75.5,60.4
wd_entry[115],79.2,64.8
wd_entry[116],76.2,60.9
wd_entry[117],77.5,60.5
wd_entry[118],76.4,61.2
wd_entry[119],78.2,61.1
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],76.9,61.6
wd_entry[127],81.8,65.6
wd_id[0],466.0,125.8
wd_id[1],447.8,61.3
wd_id[2],445.3,123.1
wd_id[3],443.3,115.5
wd_id[4],430.6,107.0
wd_ready,100.7,47.7
wd_status[0],96.0,22.5
wd_status[1],106.9,25.3
wd_valid,280.7,35.9
wi_done,65.2,7.5
wi_epn[0],,
wi_epn[1],189.0,117.0
wi_epn[2],80.7,30.8
wi_epn[3],86.0,35.2
wi_epn[4],93.6,41.5
wi_epn[5],86.2,35.4
wi_epn[6],88.8,37.9
wi_epn[7],84.1,33.8
wi_epn[8],91.6,40.2
wi_epn[9],114.1,58.6
wi_epn[10],101.8,48.3
wi_epn[11],103.2,49.7
wi_epn[12],112.1,57.2
wi_epn[13],91.7,40.4
wi_epn[14],97.8,45.7
wi_epn[15],87.6,34.8
wi_epn[16],90.0,37.3
wi_epn[17],63.4,15.4
wi_epn[18],69.2,20.2
wi_epn[19],69.9,20.4
wi_epn[20],70.1,20.4
wi_epn[21],72.9,22.9
wi_epn[22],89.4,39.0
wi_epn[23],71.2,21.5
wi_epn[24],80.7,30.8
wi_epn[25],70.2,20.6
wi_epn[26],77.5,26.6
wi_epn[27],74.2,23.9
wi_epn[28],76.5,25.7
wi_epn[29],82.9,31.0
wi_epn[30],78.6,27.1
wi_epn[31],79.5,28.1
wi_epn[32],78.8,28.7
wi_epn[33],79.6,29.5
wi_epn[34],71.2,21.6
wi_epn[35],78.2,28.1
wi_epn[36],95.3,42.8
wi_epn[37],75.2,25.3
wi_epn[38],75.6,25.3
wi_epn[39],76.2,25.6
wi_hold,71.8,13.9
wi_kind[0],67.2,18.5
wi_kind[1],78.7,28.0
wi_lpid[0],82.0,31.7
wi_lpid[1],83.8,33.0
wi_lpid[2],61.7,13.5
wi_lpid[3],80.4,30.4
wi_lpid[4],83.2,32.2
wi_lpid[5],82.6,32.1
wi_lpid[6],65.7,17.3
wi_lpid[7],64.5,16.4
wi_lpid[8],61.4,13.3
wi_lpid[9],76.0,25.3
wi_lpid[10],61.8,13.7
wi_lpid[11],65.9,17.3
wi_pid[0],105.5,50.1
wi_pid[1],85.0,33.3
wi_pid[2],73.8,23.6
wi_pid[3],85.4,32.4
wi_pid[4],71.3,21.3
wi_pid[5],57.5,9.9
wi_pid[6],58.3,10.9
wi_pid[7],56.7,9.4
wi_pid[8],58.5,10.8
wi_pid[9],60.8,12.9
wi_pid[10],58.5,10.9
wi_pid[11],60.2,12.3
wi_pid[12],59.0,11.7
wi_pid[13],70.6,20.9
wi_pid[14],94.4,39.1
wi_pid[15],58.2,10.4
wi_pid[16],113.9,58.8
wi_pid[17],57.5,9.7
wi_pid[18],56.6,9.4
wi_pid[19],80.2,28.5
wi_ready,61.3,43.6
wi_size[0],84.8,32.9
wi_size[1],100.9,44.1
wi_valid,66.1,16.9
wr_acc[0],158.8,96.3
wr_acc[1],134.7,76.0
wr_epn[0],85.7,33.5
wr_epn[1],105.1,49.7
wr_epn[2],133.7,75.5
wr_epn[3],139.5,80.4
wr_epn[4],115.0,58.8
wr_epn[5],121.8,64.1
wr_epn[6],112.9,55.8
wr_epn[7],153.8,92.3
wr_epn[8],113.9,56.3
wr_epn[9],147.5,84.1
wr_epn[10],158.3,93.9
wr_epn[11],95.1,40.6
wr_epn[12],152.5,90.6
wr_epn[13],97.4,43.8
wr_epn[14],154.4,89.6
wr_epn[15],143.4,82.4
wr_epn[16],136.2,77.0
wr_epn[17],105.1,50.6
wr_epn[18],144.5,82.2
wr_epn[19],194.5,121.1
wr_epn[20],141.3,82.1
wr_epn[21],135.7,75.2
wr_epn[22],152.4,90.2
wr_epn[23],107.3,51.9
wr_epn[24],169.4,103.9
wr_epn[25],141.7,80.5
wr_epn[26],162.3,99.3
wr_epn[27],121.8,64.5
wr_epn[28],145.9,84.7
wr_epn[29],131.6,71.5
wr_epn[30],89.9,37.4
wr_epn[31],107.3,48.6
wr_epn[32],103.3,47.8
wr_epn[33],137.3,76.1
wr_epn[34],124.8,67.5
wr_epn[35],179.4,111.0
wr_epn[36],154.7,92.3
wr_epn[37],101.7,45.8
wr_epn[38],143.7,82.8
wr_epn[39],142.5,82.2
wr_id[0],135.5,73.3
wr_id[1],131.8,70.0
wr_id[2],104.3,47.4
wr_id[3],99.7,42.6
wr_id[4],126.6,61.8
wr_lpid[0],122.3,65.9
wr_lpid[1],157.8,95.1
wr_lpid[2],192.8,120.8
wr_lpid[3],147.8,80.5
wr_lpid[4],161.2,97.0
wr_lpid[5],158.4,93.9
wr_lpid[6],156.0,95.5
wr_lpid[7],152.8,89.0
wr_lpid[8],122.4,63.2
wr_lpid[9],126.7,64.7
wr_lpid[10],169.3,103.6
wr_lpid[11],143.5,81.9
wr_pid[0],189.9,121.0
wr_pid[1],154.1,89.3
wr_pid[2],181.1,113.2
wr_pid[3],105.1,49.8
wr_pid[4],186.7,116.6
wr_pid[5],141.6,80.9
wr_pid[6],115.0,57.4
wr_pid[7],177.6,108.5
wr_pid[8],136.6,76.3
wr_pid[9],125.9,67.4
wr_pid[10],95.1,41.1
wr_pid[11],131.7,73.8
wr_pid[12],159.5,95.7
wr_pid[13],128.7,68.5
wr_pid[14],151.3,87.3
wr_pid[15],100.1,44.9
wr_pid[16],174.2,109.8
wr_pid[17],166.9,99.5
wr_pid[18],212.7,137.4
wr_pid[19],135.7,75.2
wr_priv,137.4,76.0
wr_ready,253.0,16.5
wr_valid,108.0,50.1
