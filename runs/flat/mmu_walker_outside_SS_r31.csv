port,u_walker_max,u_walker_min
clk,,
ev_cas,90.8,1.1
l2_req_addr[3],609.4,60.5
l2_req_addr[4],607.0,59.8
l2_req_addr[5],609.1,60.3
l2_req_addr[6],608.3,59.8
l2_req_addr[7],608.6,59.8
l2_req_addr[8],608.5,59.8
l2_req_addr[9],607.7,61.1
l2_req_addr[10],607.6,61.2
l2_req_addr[11],607.2,61.2
l2_req_addr[12],608.7,60.1
l2_req_addr[13],608.7,61.1
l2_req_addr[14],608.8,60.2
l2_req_addr[15],608.8,60.1
l2_req_addr[16],609.0,60.3
l2_req_addr[17],608.9,60.4
l2_req_addr[18],609.5,61.0
l2_req_addr[19],608.6,60.3
l2_req_addr[20],609.3,60.8
l2_req_addr[21],608.1,59.8
l2_req_addr[22],607.6,60.9
l2_req_addr[23],608.1,59.7
l2_req_addr[24],608.7,60.6
l2_req_addr[25],608.2,60.7
l2_req_addr[26],610.6,61.8
l2_req_addr[27],608.2,60.7
l2_req_addr[28],608.9,60.4
l2_req_addr[29],612.7,63.7
l2_req_addr[30],608.5,61.1
l2_req_addr[31],609.0,60.9
l2_req_addr[32],609.2,61.0
l2_req_addr[33],612.6,63.5
l2_req_addr[34],608.9,60.2
l2_req_addr[35],609.8,61.1
l2_req_addr[36],608.9,60.2
l2_req_addr[37],609.0,60.5
l2_req_addr[38],610.5,61.5
l2_req_addr[39],609.6,61.3
l2_req_addr[40],609.3,60.5
l2_req_addr[41],609.0,60.5
l2_req_addr[42],608.6,60.0
l2_req_addr[43],608.6,60.1
l2_req_addr[44],609.7,60.8
l2_req_addr[45],607.8,60.1
l2_req_addr[46],608.8,60.1
l2_req_addr[47],609.1,60.3
l2_req_addr[48],608.6,60.2
l2_req_addr[49],608.0,59.8
l2_req_addr[50],608.4,60.1
l2_req_addr[51],609.9,61.5
l2_req_addr[52],608.5,60.2
l2_req_addr[53],608.9,60.6
l2_req_addr[54],608.8,60.2
l2_req_addr[55],610.4,61.3
l2_req_cmp[0],616.6,69.1
l2_req_cmp[1],616.6,67.9
l2_req_cmp[2],612.4,64.9
l2_req_cmp[3],612.1,63.1
l2_req_cmp[4],615.4,67.4
l2_req_cmp[5],605.6,61.2
l2_req_cmp[6],605.2,61.1
l2_req_cmp[7],609.1,61.3
l2_req_cmp[8],609.5,61.3
l2_req_cmp[9],617.3,69.8
l2_req_cmp[10],615.8,67.9
l2_req_cmp[11],615.9,67.8
l2_req_cmp[12],615.8,68.5
l2_req_cmp[13],615.4,68.1
l2_req_cmp[14],615.1,68.0
l2_req_cmp[15],613.2,65.0
l2_req_cmp[16],617.0,68.9
l2_req_cmp[17],614.1,66.3
l2_req_cmp[18],614.9,66.9
l2_req_cmp[19],614.4,66.4
l2_req_cmp[20],613.7,66.0
l2_req_cmp[21],605.1,61.1
l2_req_cmp[22],611.8,62.8
l2_req_cmp[23],615.8,68.2
l2_req_cmp[24],609.1,60.7
l2_req_cmp[25],607.9,61.1
l2_req_cmp[26],609.2,60.5
l2_req_cmp[27],605.7,61.5
l2_req_cmp[28],605.9,61.5
l2_req_cmp[29],613.7,66.4
l2_req_cmp[30],613.2,64.7
l2_req_cmp[31],609.1,60.5
l2_req_cmp[32],608.7,59.9
l2_req_cmp[33],608.7,59.9
l2_req_cmp[34],608.5,60.6
l2_req_cmp[35],608.8,60.2
l2_req_cmp[36],608.8,60.0
l2_req_cmp[37],608.1,60.6
l2_req_cmp[38],608.5,60.1
l2_req_cmp[39],608.9,60.7
l2_req_cmp[40],608.7,60.1
l2_req_cmp[41],608.1,59.9
l2_req_cmp[42],608.7,59.9
l2_req_cmp[43],608.8,60.2
l2_req_cmp[44],609.1,60.3
l2_req_cmp[45],609.2,60.5
l2_req_cmp[46],609.1,60.4
l2_req_cmp[47],609.1,60.4
l2_req_cmp[48],609.1,60.4
l2_req_cmp[49],609.1,60.6
l2_req_cmp[50],609.3,60.6
l2_req_cmp[51],609.3,60.8
l2_req_cmp[52],609.4,60.7
l2_req_cmp[53],609.0,60.2
l2_req_cmp[54],608.9,60.2
l2_req_cmp[55],608.7,60.1
l2_req_cmp[56],608.6,60.0
l2_req_cmp[57],608.9,60.4
l2_req_cmp[58],608.7,60.0
l2_req_cmp[59],608.6,60.6
l2_req_cmp[60],608.9,60.2
l2_req_cmp[61],608.9,60.2
l2_req_cmp[62],611.5,63.0
l2_req_cmp[63],609.7,61.2
l2_req_id[0],620.3,71.3
l2_req_id[1],623.8,74.1
l2_req_id[2],604.5,60.1
l2_req_id[3],604.1,60.1
l2_req_op[0],614.3,67.8
l2_req_op[1],,
l2_req_ready,735.4,42.7
l2_req_swap[0],608.9,60.4
l2_req_swap[1],609.2,60.6
l2_req_swap[2],608.7,61.0
l2_req_swap[3],612.7,63.7
l2_req_swap[4],609.2,60.5
l2_req_swap[5],605.8,61.4
l2_req_swap[6],605.4,61.4
l2_req_swap[7],615.8,66.4
l2_req_swap[8],,
l2_req_swap[9],608.8,60.3
l2_req_swap[10],609.0,60.2
l2_req_swap[11],609.0,60.6
l2_req_swap[12],608.7,60.7
l2_req_swap[13],608.8,60.3
l2_req_swap[14],608.6,60.6
l2_req_swap[15],610.7,62.4
l2_req_swap[16],608.7,60.0
l2_req_swap[17],610.5,62.4
l2_req_swap[18],610.2,61.8
l2_req_swap[19],608.9,60.0
l2_req_swap[20],609.2,60.9
l2_req_swap[21],605.3,61.4
l2_req_swap[22],613.9,64.9
l2_req_swap[23],609.2,60.9
l2_req_swap[24],616.0,68.3
l2_req_swap[25],611.4,64.9
l2_req_swap[26],617.1,69.7
l2_req_swap[27],605.9,61.6
l2_req_swap[28],606.0,61.5
l2_req_swap[29],608.9,60.9
l2_req_swap[30],613.9,65.4
l2_req_swap[31],615.6,68.2
l2_req_swap[32],618.5,70.7
l2_req_swap[33],616.3,68.2
l2_req_swap[34],617.4,70.5
l2_req_swap[35],615.2,66.9
l2_req_swap[36],615.2,67.2
l2_req_swap[37],613.5,66.7
l2_req_swap[38],618.0,69.6
l2_req_swap[39],615.1,67.7
l2_req_swap[40],617.3,69.0
l2_req_swap[41],617.5,69.3
l2_req_swap[42],615.5,67.5
l2_req_swap[43],616.5,68.7
l2_req_swap[44],616.6,68.9
l2_req_swap[45],616.5,68.8
l2_req_swap[46],616.0,68.8
l2_req_swap[47],617.2,69.0
l2_req_swap[48],612.5,64.3
l2_req_swap[49],616.2,68.2
l2_req_swap[50],616.4,68.8
l2_req_swap[51],615.9,68.1
l2_req_swap[52],614.8,67.1
l2_req_swap[53],616.6,68.9
l2_req_swap[54],616.3,68.6
l2_req_swap[55],614.3,66.3
l2_req_swap[56],617.1,68.8
l2_req_swap[57],614.0,65.8
l2_req_swap[58],616.1,68.2
l2_req_swap[59],613.0,65.5
l2_req_swap[60],616.0,68.3
l2_req_swap[61],616.2,68.1
l2_req_swap[62],612.4,63.8
l2_req_swap[63],614.3,66.4
l2_req_valid,616.8,68.9
l2_rsp_data[0],724.9,31.7
l2_rsp_data[1],696.4,9.9
l2_rsp_data[2],696.9,10.4
l2_rsp_data[3],697.1,10.6
l2_rsp_data[4],696.8,10.4
l2_rsp_data[5],696.9,10.4
l2_rsp_data[6],697.0,10.6
l2_rsp_data[7],725.6,32.4
l2_rsp_data[8],724.6,31.4
l2_rsp_data[9],697.0,10.6
l2_rsp_data[10],696.1,9.6
l2_rsp_data[11],696.3,9.8
l2_rsp_data[12],696.3,9.8
l2_rsp_data[13],724.7,31.5
l2_rsp_data[14],696.5,10.0
l2_rsp_data[15],695.8,9.3
l2_rsp_data[16],724.7,31.6
l2_rsp_data[17],697.1,10.7
l2_rsp_data[18],725.2,32.1
l2_rsp_data[19],697.0,10.5
l2_rsp_data[20],697.7,11.3
l2_rsp_data[21],725.2,32.0
l2_rsp_data[22],698.0,11.6
l2_rsp_data[23],725.0,31.8
l2_rsp_data[24],697.5,11.0
l2_rsp_data[25],725.3,32.1
l2_rsp_data[26],697.7,11.2
l2_rsp_data[27],725.9,32.8
l2_rsp_data[28],725.9,32.7
l2_rsp_data[29],697.0,10.6
l2_rsp_data[30],697.8,11.3
l2_rsp_data[31],726.1,33.0
l2_rsp_data[32],725.9,32.8
l2_rsp_data[33],724.8,31.6
l2_rsp_data[34],725.9,32.7
l2_rsp_data[35],725.7,32.5
l2_rsp_data[36],724.8,31.5
l2_rsp_data[37],724.9,31.6
l2_rsp_data[38],725.4,32.3
l2_rsp_data[39],725.4,32.3
l2_rsp_data[40],724.8,31.6
l2_rsp_data[41],724.9,31.7
l2_rsp_data[42],697.0,10.6
l2_rsp_data[43],724.9,31.7
l2_rsp_data[44],725.1,32.0
l2_rsp_data[45],725.2,32.1
l2_rsp_data[46],725.2,32.0
l2_rsp_data[47],725.2,32.1
l2_rsp_data[48],725.3,32.1
l2_rsp_data[49],725.5,32.4
l2_rsp_data[50],724.8,31.7
l2_rsp_data[51],725.4,32.2
l2_rsp_data[52],725.3,32.2
l2_rsp_data[53],724.6,31.3
l2_rsp_data[54],697.1,10.6
l2_rsp_data[55],724.1,30.8
l2_rsp_data[56],725.1,31.9
l2_rsp_data[57],724.7,31.5
l2_rsp_data[58],725.5,32.4
l2_rsp_data[59],696.3,9.8
l2_rsp_data[60],724.7,31.5
l2_rsp_data[61],724.7,31.5
l2_rsp_data[62],724.9,31.7
l2_rsp_data[63],724.5,31.3
l2_rsp_err,724.5,31.4
l2_rsp_id[0],728.7,35.8
l2_rsp_id[1],725.1,31.9
l2_rsp_id[2],725.4,32.4
l2_rsp_id[3],724.3,31.2
l2_rsp_ready,612.8,65.5
l2_rsp_valid,725.0,32.0
ptcr_base[0],220.1,121.6
ptcr_base[1],227.2,126.4
ptcr_base[2],195.7,97.9
ptcr_base[3],230.3,127.7
ptcr_base[4],191.3,95.4
ptcr_base[5],205.0,105.3
ptcr_base[6],215.9,118.8
ptcr_base[7],216.7,118.9
ptcr_base[8],193.4,97.0
ptcr_base[9],200.3,102.4
ptcr_base[10],195.3,98.9
ptcr_base[11],186.6,90.8
ptcr_base[12],210.0,112.5
ptcr_base[13],203.6,103.7
ptcr_base[14],226.8,124.0
ptcr_base[15],222.8,122.3
ptcr_base[16],199.6,102.0
ptcr_base[17],209.0,108.0
ptcr_base[18],200.0,101.0
ptcr_base[19],210.0,108.2
ptcr_base[20],202.7,103.8
ptcr_base[21],207.4,105.9
ptcr_base[22],201.5,103.5
ptcr_base[23],198.0,99.2
ptcr_base[24],184.1,91.2
ptcr_base[25],195.1,98.2
ptcr_base[26],200.9,102.9
ptcr_base[27],198.5,100.6
ptcr_base[28],199.2,100.2
ptcr_base[29],213.0,113.4
ptcr_base[30],216.4,118.0
ptcr_base[31],201.3,103.2
ptcr_base[32],213.9,117.8
ptcr_base[33],212.1,113.5
ptcr_base[34],216.1,113.1
ptcr_base[35],211.6,112.5
ptcr_base[36],217.1,114.4
ptcr_base[37],200.5,104.1
ptcr_base[38],224.8,126.3
ptcr_base[39],200.1,101.3
ptcr_base[40],195.8,98.0
ptcr_base[41],193.4,95.3
ptcr_base[42],204.0,106.3
ptcr_base[43],193.8,98.6
ptcr_size[0],202.0,102.4
ptcr_size[1],193.5,97.5
ptcr_size[2],189.0,96.0
ptcr_size[3],198.8,104.5
ptcr_size[4],194.1,97.2
rst_n,108.5,30.4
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
walk_enable,238.3,130.0
wd_entry[0],89.0,111.9
wd_entry[1],97.7,113.8
wd_entry[2],104.6,122.3
wd_entry[3],98.5,114.6
wd_entry[4],104.4,121.1
wd_entry[5],101.9,119.8
wd_entry[6],101.5,118.8
wd_entry[7],60.2,87.6
wd_entry[8],64.5,91.4
wd_entry[9],74.4,99.3
wd_entry[10],28.0,65.9
wd_entry[11],74.6,97.8
wd_entry[12],30.4,64.1
wd_entry[13],66.9,94.6
wd_entry[14],90.8,110.8
wd_entry[15],72.6,98.8
wd_entry[16],31.0,68.2
wd_entry[17],73.6,97.9
wd_entry[18],22.8,60.6
wd_entry[19],91.9,107.7
wd_entry[20],52.5,78.8
wd_entry[21],28.5,65.1
wd_entry[22],58.6,91.3
wd_entry[23],87.8,107.8
wd_entry[24],93.5,109.5
wd_entry[25],83.1,101.8
wd_entry[26],89.8,106.0
wd_entry[27],90.1,105.6
wd_entry[28],55.0,86.6
wd_entry[29],81.6,104.1
wd_entry[30],58.5,83.1
wd_entry[31],86.1,106.2
wd_entry[32],90.3,104.8
wd_entry[33],92.3,106.2
wd_entry[34],91.7,106.0
wd_entry[35],87.7,103.4
wd_entry[36],90.4,106.6
wd_entry[37],86.1,101.7
wd_entry[38],88.3,110.7
wd_entry[39],82.2,102.2
wd_entry[40],27.2,67.1
wd_entry[41],81.3,100.1
wd_entry[42],58.0,87.8
wd_entry[43],89.7,107.0
wd_entry[44],82.7,105.2
wd_entry[45],80.1,100.0
wd_entry[46],76.8,107.8
wd_entry[47],89.4,110.8
wd_entry[48],86.8,104.1
wd_entry[49],88.1,103.1
wd_entry[50],85.3,103.9
wd_entry[51],87.8,104.0
wd_entry[52],85.4,100.3
wd_entry[53],84.8,101.7
wd_entry[54],85.7,100.5
wd_entry[55],87.3,101.8
wd_entry[56],84.9,101.3
wd_entry[57],59.0,76.6
wd_entry[58],101.8,117.3
wd_entry[59],56.5,76.3
wd_entry[60],59.8,76.1
wd_entry[61],59.7,75.4
wd_entry[62],80.9,102.5
wd_entry[63],78.8,99.0
wd_entry[64],80.3,98.0
wd_entry[65],78.6,96.7
wd_entry[66],82.5,108.1
wd_entry[67],86.5,102.0
wd_entry[68],80.1,105.2
wd_entry[69],79.3,104.6
wd_entry[70],87.7,107.8
wd_entry[71],66.5,89.3
wd_entry[72],49.8,87.5
wd_entry[73],62.8,88.4
wd_entry[74],53.3,90.4
wd_entry[75],63.1,92.4
wd_entry[76],80.2,111.5
wd_entry[77],60.3,91.2
wd_entry[78],49.2,84.0
wd_entry[79],49.3,82.4
wd_entry[80],52.0,84.8
wd_entry[81],65.1,89.8
wd_entry[82],49.3,85.0
wd_entry[83],50.6,86.1
wd_entry[84],59.5,87.6
wd_entry[85],38.5,81.4
wd_entry[86],53.5,75.0
wd_entry[87],50.9,83.5
wd_entry[88],76.1,93.8
wd_entry[89],83.8,99.6
wd_entry[90],51.2,70.5
wd_entry[91],52.1,71.3
wd_entry[92],81.3,97.4
wd_entry[93],80.9,102.5
wd_entry[94],76.8,98.7
wd_entry[95],82.4,104.4
wd_entry[96],83.8,99.3
wd_entry[97],82.8,98.1
wd_entry[98],79.8,99.6
wd_entry[99],57.7,74.7
wd_entry[100],79.2,96.0
wd_entry[101],81.0,96.7
wd_entry[102],78.3,100.1
wd_entry[103],79.3,96.5
wd_entry[104],81.5,97.5
wd_entry[105],51.8,72.8
wd_entry[106],55.9,73.2
wd_entry[107],77.7,96.1
wd_entry[108],58.1,74.7
wd_entry[109],80.3,97.0
wd_entry[110],52.9,73.4
wd_entry[111],57.1,73.6
wd_entry[112],79.0,95.9
wd_entry[113],74.4,95.2
wd_entry[114],75.8,92.3
wd_entry[115],79.5,96.3
wd_entry[116],77.0,93.5
wd_entry[117],70.2,91.8
wd_entry[118],76.7,92.7
wd_entry[119],71.5,93.2
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],78.7,94.4
wd_entry[127],80.3,98.5
wd_id[0],855.3,208.5
wd_id[1],809.3,160.2
wd_id[2],793.7,200.9
wd_id[3],787.3,186.6
wd_id[4],791.0,167.9
wd_ready,220.7,116.9
wd_status[0],112.2,42.2
wd_status[1],132.1,46.3
wd_valid,483.1,44.9
wi_done,97.5,11.4
wi_epn[0],,
wi_epn[1],338.0,219.1
wi_epn[2],161.6,74.2
wi_epn[3],172.1,81.6
wi_epn[4],187.1,93.7
wi_epn[5],172.5,81.8
wi_epn[6],177.8,85.9
wi_epn[7],169.2,79.4
wi_epn[8],184.4,91.7
wi_epn[9],235.8,137.2
wi_epn[10],231.5,125.4
wi_epn[11],233.9,127.9
wi_epn[12],238.9,132.6
wi_epn[13],207.8,108.7
wi_epn[14],219.7,119.4
wi_epn[15],193.6,95.5
wi_epn[16],203.1,103.4
wi_epn[17],131.5,48.6
wi_epn[18],144.2,57.4
wi_epn[19],144.1,56.9
wi_epn[20],145.5,56.8
wi_epn[21],149.6,61.7
wi_epn[22],188.8,102.2
wi_epn[23],147.4,59.2
wi_epn[24],168.0,83.6
wi_epn[25],146.2,57.8
wi_epn[26],161.1,69.7
wi_epn[27],154.8,64.7
wi_epn[28],159.3,67.6
wi_epn[29],169.5,75.7
wi_epn[30],157.7,64.0
wi_epn[31],166.1,69.8
wi_epn[32],154.9,70.0
wi_epn[33],157.5,71.1
wi_epn[34],149.5,58.5
wi_epn[35],154.3,69.0
wi_epn[36],197.1,101.0
wi_epn[37],148.5,64.7
wi_epn[38],154.6,63.6
wi_epn[39],154.4,62.8
wi_hold,119.7,29.0
wi_kind[0],136.9,50.9
wi_kind[1],156.3,67.2
wi_lpid[0],162.4,74.8
wi_lpid[1],163.7,75.8
wi_lpid[2],126.6,43.4
wi_lpid[3],161.2,73.5
wi_lpid[4],161.2,73.1
wi_lpid[5],162.9,74.8
wi_lpid[6],140.1,51.8
wi_lpid[7],137.0,50.1
wi_lpid[8],128.0,43.3
wi_lpid[9],151.8,60.4
wi_lpid[10],128.3,43.5
wi_lpid[11],138.6,50.5
wi_pid[0],216.3,109.3
wi_pid[1],167.3,77.5
wi_pid[2],144.3,55.5
wi_pid[3],179.8,78.2
wi_pid[4],138.1,50.2
wi_pid[5],115.9,35.3
wi_pid[6],118.7,38.2
wi_pid[7],115.6,35.2
wi_pid[8],119.6,37.6
wi_pid[9],123.0,40.5
wi_pid[10],119.4,38.4
wi_pid[11],122.3,39.9
wi_pid[12],120.6,39.9
wi_pid[13],142.3,52.8
wi_pid[14],195.1,88.1
wi_pid[15],118.3,37.1
wi_pid[16],232.9,140.7
wi_pid[17],116.6,35.4
wi_pid[18],115.6,35.5
wi_pid[19],163.1,67.6
wi_ready,91.2,68.2
wi_size[0],170.8,79.1
wi_size[1],199.0,104.0
wi_valid,138.2,51.8
wr_acc[0],293.9,190.6
wr_acc[1],242.7,145.3
wr_epn[0],167.7,76.9
wr_epn[1],199.9,105.1
wr_epn[2],254.0,152.4
wr_epn[3],273.0,159.5
wr_epn[4],218.9,123.5
wr_epn[5],240.1,134.9
wr_epn[6],211.7,116.7
wr_epn[7],303.9,195.1
wr_epn[8],211.7,117.6
wr_epn[9],273.9,170.5
wr_epn[10],292.0,180.3
wr_epn[11],182.2,84.5
wr_epn[12],286.0,180.3
wr_epn[13],186.8,89.5
wr_epn[14],279.2,173.6
wr_epn[15],281.4,171.7
wr_epn[16],251.9,152.3
wr_epn[17],203.1,108.5
wr_epn[18],259.5,162.2
wr_epn[19],338.2,225.8
wr_epn[20],262.9,161.6
wr_epn[21],248.0,148.2
wr_epn[22],284.5,181.7
wr_epn[23],211.0,108.6
wr_epn[24],313.0,201.7
wr_epn[25],268.7,162.2
wr_epn[26],286.1,184.9
wr_epn[27],235.2,126.2
wr_epn[28],273.9,174.1
wr_epn[29],243.0,143.7
wr_epn[30],174.3,79.2
wr_epn[31],201.1,101.5
wr_epn[32],195.2,104.5
wr_epn[33],258.4,157.8
wr_epn[34],234.9,136.7
wr_epn[35],316.8,212.5
wr_epn[36],281.8,181.1
wr_epn[37],191.9,90.5
wr_epn[38],266.5,159.7
wr_epn[39],271.0,170.8
wr_id[0],257.3,148.3
wr_id[1],247.4,140.6
wr_id[2],207.5,103.5
wr_id[3],195.8,97.4
wr_id[4],240.2,127.7
wr_lpid[0],227.5,132.0
wr_lpid[1],276.8,171.4
wr_lpid[2],336.8,224.8
wr_lpid[3],247.8,142.3
wr_lpid[4],299.5,187.7
wr_lpid[5],289.4,183.5
wr_lpid[6],301.7,192.6
wr_lpid[7],286.2,184.3
wr_lpid[8],214.4,119.9
wr_lpid[9],235.0,129.1
wr_lpid[10],303.3,195.0
wr_lpid[11],266.0,163.5
wr_pid[0],340.4,226.6
wr_pid[1],274.7,169.2
wr_pid[2],333.9,225.0
wr_pid[3],194.9,94.9
wr_pid[4],322.2,215.4
wr_pid[5],267.8,163.2
wr_pid[6],212.8,117.4
wr_pid[7],313.2,200.8
wr_pid[8],246.6,148.3
wr_pid[9],245.9,136.3
wr_pid[10],185.9,86.0
wr_pid[11],234.8,139.4
wr_pid[12],287.3,186.6
wr_pid[13],228.6,130.1
wr_pid[14],256.2,153.7
wr_pid[15],187.4,87.2
wr_pid[16],316.8,209.1
wr_pid[17],283.9,179.5
wr_pid[18],365.2,244.2
wr_pid[19],253.9,154.9
wr_priv,252.5,148.2
wr_ready,417.2,20.9
wr_valid,217.3,112.3
