port,u_walker_setup,u_walker_hold
clk,,
ev_cas,830.5,59.1
l2_req_addr[3],343.3,95.9
l2_req_addr[4],331.7,105.8
l2_req_addr[5],341.9,97.2
l2_req_addr[6],342.8,96.3
l2_req_addr[7],344.9,94.2
l2_req_addr[8],345.7,93.5
l2_req_addr[9],302.4,132.1
l2_req_addr[10],305.1,129.0
l2_req_addr[11],305.4,128.1
l2_req_addr[12],342.8,96.7
l2_req_addr[13],322.4,115.0
l2_req_addr[14],341.7,97.7
l2_req_addr[15],346.5,92.9
l2_req_addr[16],345.3,94.2
l2_req_addr[17],342.8,96.5
l2_req_addr[18],331.6,107.2
l2_req_addr[19],341.3,98.0
l2_req_addr[20],340.1,99.0
l2_req_addr[21],346.5,92.9
l2_req_addr[22],314.0,121.5
l2_req_addr[23],346.9,92.5
l2_req_addr[24],338.5,100.8
l2_req_addr[25],329.9,108.1
l2_req_addr[26],337.6,102.2
l2_req_addr[27],323.0,114.7
l2_req_addr[28],343.5,96.1
l2_req_addr[29],332.7,107.2
l2_req_addr[30],328.3,109.5
l2_req_addr[31],323.5,115.0
l2_req_addr[32],334.6,104.6
l2_req_addr[33],335.4,104.5
l2_req_addr[34],340.8,98.2
l2_req_addr[35],338.2,101.2
l2_req_addr[36],346.2,93.1
l2_req_addr[37],341.4,97.7
l2_req_addr[38],342.6,96.9
l2_req_addr[39],337.4,101.8
l2_req_addr[40],346.9,92.8
l2_req_addr[41],342.7,96.6
l2_req_addr[42],347.3,92.0
l2_req_addr[43],345.8,93.8
l2_req_addr[44],342.7,96.7
l2_req_addr[45],339.5,99.9
l2_req_addr[46],347.5,92.1
l2_req_addr[47],347.3,92.5
l2_req_addr[48],340.3,99.2
l2_req_addr[49],344.6,95.2
l2_req_addr[50],342.6,97.2
l2_req_addr[51],335.2,103.7
l2_req_addr[52],341.1,98.7
l2_req_addr[53],326.0,112.5
l2_req_addr[54],345.7,94.2
l2_req_addr[55],340.6,98.3
l2_req_cmp[0],319.7,114.6
l2_req_cmp[1],316.2,119.4
l2_req_cmp[2],316.4,118.5
l2_req_cmp[3],320.7,115.5
l2_req_cmp[4],314.0,120.0
l2_req_cmp[5],307.9,124.1
l2_req_cmp[6],304.8,126.9
l2_req_cmp[7],321.3,115.5
l2_req_cmp[8],320.8,116.6
l2_req_cmp[9],311.7,121.4
l2_req_cmp[10],318.5,116.2
l2_req_cmp[11],311.5,123.0
l2_req_cmp[12],315.9,117.6
l2_req_cmp[13],319.6,114.4
l2_req_cmp[14],313.7,119.3
l2_req_cmp[15],324.6,111.3
l2_req_cmp[16],310.9,122.9
l2_req_cmp[17],320.5,114.7
l2_req_cmp[18],312.9,121.0
l2_req_cmp[19],322.7,112.6
l2_req_cmp[20],309.3,124.5
l2_req_cmp[21],305.5,125.6
l2_req_cmp[22],325.6,111.5
l2_req_cmp[23],306.8,126.4
l2_req_cmp[24],338.4,99.6
l2_req_cmp[25],322.2,113.0
l2_req_cmp[26],336.5,100.9
l2_req_cmp[27],298.7,131.8
l2_req_cmp[28],292.8,137.4
l2_req_cmp[29],316.7,117.2
l2_req_cmp[30],322.2,114.0
l2_req_cmp[31],341.0,96.7
l2_req_cmp[32],339.7,97.9
l2_req_cmp[33],337.1,100.2
l2_req_cmp[34],329.2,107.5
l2_req_cmp[35],332.5,104.4
l2_req_cmp[36],334.5,102.4
l2_req_cmp[37],333.1,103.4
l2_req_cmp[38],329.8,106.7
l2_req_cmp[39],331.2,105.9
l2_req_cmp[40],328.4,108.1
l2_req_cmp[41],328.3,107.9
l2_req_cmp[42],336.8,100.4
l2_req_cmp[43],334.4,102.6
l2_req_cmp[44],332.7,104.2
l2_req_cmp[45],334.9,102.1
l2_req_cmp[46],333.6,103.4
l2_req_cmp[47],329.4,107.7
l2_req_cmp[48],342.1,95.7
l2_req_cmp[49],330.6,106.8
l2_req_cmp[50],331.6,105.8
l2_req_cmp[51],332.0,105.5
l2_req_cmp[52],339.9,98.3
l2_req_cmp[53],339.1,98.9
l2_req_cmp[54],332.1,105.4
l2_req_cmp[55],340.8,97.4
l2_req_cmp[56],333.1,104.4
l2_req_cmp[57],335.0,102.8
l2_req_cmp[58],342.8,95.6
l2_req_cmp[59],335.1,102.9
l2_req_cmp[60],340.8,97.5
l2_req_cmp[61],338.6,99.2
l2_req_cmp[62],327.4,109.1
l2_req_cmp[63],327.6,109.1
l2_req_id[0],272.6,151.9
l2_req_id[1],251.4,175.6
l2_req_id[2],309.2,123.4
l2_req_id[3],309.9,121.9
l2_req_op[0],278.2,150.3
l2_req_op[1],,
l2_req_ready,82.3,108.0
l2_req_swap[0],340.5,97.8
l2_req_swap[1],331.9,105.6
l2_req_swap[2],326.7,110.1
l2_req_swap[3],319.1,116.8
l2_req_swap[4],331.0,105.9
l2_req_swap[5],307.8,124.1
l2_req_swap[6],305.4,126.2
l2_req_swap[7],324.6,114.4
l2_req_swap[8],,
l2_req_swap[9],334.3,103.0
l2_req_swap[10],337.6,100.2
l2_req_swap[11],328.9,108.8
l2_req_swap[12],335.0,102.4
l2_req_swap[13],340.4,97.8
l2_req_swap[14],333.0,103.9
l2_req_swap[15],331.1,105.9
l2_req_swap[16],330.7,106.1
l2_req_swap[17],330.3,106.8
l2_req_swap[18],325.3,111.0
l2_req_swap[19],338.6,99.0
l2_req_swap[20],323.2,113.4
l2_req_swap[21],303.7,127.0
l2_req_swap[22],320.8,115.7
l2_req_swap[23],325.2,111.7
l2_req_swap[24],320.7,113.9
l2_req_swap[25],311.9,121.2
l2_req_swap[26],313.8,119.4
l2_req_swap[27],295.7,134.4
l2_req_swap[28],290.8,139.2
l2_req_swap[29],332.4,104.8
l2_req_swap[30],320.5,115.3
l2_req_swap[31],321.1,112.8
l2_req_swap[32],316.2,117.7
l2_req_swap[33],318.7,115.8
l2_req_swap[34],305.8,126.2
l2_req_swap[35],317.3,117.4
l2_req_swap[36],316.7,117.5
l2_req_swap[37],316.5,116.6
l2_req_swap[38],308.5,125.1
l2_req_swap[39],313.1,120.3
l2_req_swap[40],308.5,125.1
l2_req_swap[41],305.8,127.5
l2_req_swap[42],318.9,115.5
l2_req_swap[43],315.2,118.6
l2_req_swap[44],311.0,122.3
l2_req_swap[45],316.1,117.6
l2_req_swap[46],311.7,121.1
l2_req_swap[47],310.7,123.5
l2_req_swap[48],332.2,104.2
l2_req_swap[49],312.8,121.5
l2_req_swap[50],310.5,123.1
l2_req_swap[51],314.8,119.5
l2_req_swap[52],323.1,112.0
l2_req_swap[53],319.5,115.1
l2_req_swap[54],310.8,123.0
l2_req_swap[55],326.0,109.7
l2_req_swap[56],313.9,121.0
l2_req_swap[57],321.6,114.1
l2_req_swap[58],323.7,111.6
l2_req_swap[59],320.8,114.3
l2_req_swap[60],321.8,113.1
l2_req_swap[61],320.5,114.6
l2_req_swap[62],326.1,110.1
l2_req_swap[63],314.0,119.9
l2_req_valid,285.3,143.8
l2_rsp_data[0],138.2,130.3
l2_rsp_data[1],136.5,132.2
l2_rsp_data[2],136.2,132.7
l2_rsp_data[3],136.2,132.5
l2_rsp_data[4],137.6,130.9
l2_rsp_data[5],128.6,141.1
l2_rsp_data[6],133.2,135.9
l2_rsp_data[7],125.1,143.6
l2_rsp_data[8],139.5,128.7
l2_rsp_data[9],131.2,138.3
l2_rsp_data[10],136.6,132.4
l2_rsp_data[11],132.9,136.5
l2_rsp_data[12],133.6,135.8
l2_rsp_data[13],137.2,131.6
l2_rsp_data[14],133.2,135.5
l2_rsp_data[15],134.4,135.0
l2_rsp_data[16],138.6,129.7
l2_rsp_data[17],127.8,141.6
l2_rsp_data[18],141.2,126.1
l2_rsp_data[19],134.6,133.8
l2_rsp_data[20],129.0,139.3
l2_rsp_data[21],143.1,124.1
l2_rsp_data[22],132.1,136.6
l2_rsp_data[23],138.9,128.4
l2_rsp_data[24],128.5,139.6
l2_rsp_data[25],133.3,134.4
l2_rsp_data[26],131.3,136.7
l2_rsp_data[27],137.0,130.6
l2_rsp_data[28],139.6,127.5
l2_rsp_data[29],132.2,135.3
l2_rsp_data[30],130.6,137.4
l2_rsp_data[31],131.0,136.6
l2_rsp_data[32],137.0,130.3
l2_rsp_data[33],139.5,128.1
l2_rsp_data[34],134.2,133.9
l2_rsp_data[35],139.6,127.8
l2_rsp_data[36],136.2,131.2
l2_rsp_data[37],137.2,130.1
l2_rsp_data[38],131.6,136.3
l2_rsp_data[39],139.2,128.2
l2_rsp_data[40],132.8,135.3
l2_rsp_data[41],136.6,131.2
l2_rsp_data[42],129.2,138.4
l2_rsp_data[43],135.9,131.9
l2_rsp_data[44],138.0,129.3
l2_rsp_data[45],132.2,135.5
l2_rsp_data[46],136.1,131.2
l2_rsp_data[47],135.4,132.7
l2_rsp_data[48],136.7,130.6
l2_rsp_data[49],136.0,131.8
l2_rsp_data[50],132.0,135.3
l2_rsp_data[51],136.7,131.1
l2_rsp_data[52],140.5,126.5
l2_rsp_data[53],138.7,128.5
l2_rsp_data[54],138.6,130.1
l2_rsp_data[55],137.7,129.7
l2_rsp_data[56],142.6,124.5
l2_rsp_data[57],137.7,130.3
l2_rsp_data[58],136.4,131.7
l2_rsp_data[59],133.6,136.1
l2_rsp_data[60],140.7,128.2
l2_rsp_data[61],140.2,128.8
l2_rsp_data[62],140.8,126.6
l2_rsp_data[63],114.8,145.8
l2_rsp_err,140.4,126.9
l2_rsp_id[0],54.6,115.2
l2_rsp_id[1],51.8,115.6
l2_rsp_id[2],74.6,93.8
l2_rsp_id[3],74.8,95.2
l2_rsp_ready,237.6,189.3
l2_rsp_valid,133.5,144.1
ptcr_base[0],621.9,248.7
ptcr_base[1],637.6,230.9
ptcr_base[2],636.0,227.8
ptcr_base[3],625.1,239.9
ptcr_base[4],668.3,203.2
ptcr_base[5],657.0,212.0
ptcr_base[6],656.3,216.6
ptcr_base[7],648.2,222.8
ptcr_base[8],637.9,231.8
ptcr_base[9],630.1,237.9
ptcr_base[10],669.1,204.0
ptcr_base[11],656.8,217.6
ptcr_base[12],646.4,224.1
ptcr_base[13],634.1,234.4
ptcr_base[14],609.6,256.1
ptcr_base[15],638.7,229.1
ptcr_base[16],662.4,208.4
ptcr_base[17],667.4,204.4
ptcr_base[18],670.8,201.3
ptcr_base[19],648.5,217.6
ptcr_base[20],667.4,204.3
ptcr_base[21],648.4,217.3
ptcr_base[22],671.3,202.4
ptcr_base[23],668.8,201.9
ptcr_base[24],636.8,234.0
ptcr_base[25],671.5,201.6
ptcr_base[26],660.3,210.2
ptcr_base[27],625.2,242.1
ptcr_base[28],627.0,239.5
ptcr_base[29],622.4,246.5
ptcr_base[30],643.8,225.8
ptcr_base[31],658.1,211.7
ptcr_base[32],650.9,221.0
ptcr_base[33],652.1,218.1
ptcr_base[34],616.7,243.6
ptcr_base[35],630.9,237.4
ptcr_base[36],623.5,239.4
ptcr_base[37],641.7,227.8
ptcr_base[38],615.7,251.1
ptcr_base[39],617.7,243.5
ptcr_base[40],631.2,233.6
ptcr_base[41],657.2,213.5
ptcr_base[42],659.0,212.4
ptcr_base[43],620.7,243.1
ptcr_size[0],627.8,235.7
ptcr_size[1],652.2,219.0
ptcr_size[2],653.0,220.6
ptcr_size[3],667.5,208.0
ptcr_size[4],656.5,215.9
rst_n,770.4,120.4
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
walk_enable,594.5,260.3
wd_entry[0],758.0,224.1
wd_entry[1],749.2,238.2
wd_entry[2],754.8,233.4
wd_entry[3],752.6,236.2
wd_entry[4],764.7,224.1
wd_entry[5],769.6,218.5
wd_entry[6],778.5,212.0
wd_entry[7],801.3,194.1
wd_entry[8],792.2,206.4
wd_entry[9],775.7,222.5
wd_entry[10],823.5,185.0
wd_entry[11],776.5,221.7
wd_entry[12],822.0,188.5
wd_entry[13],779.7,212.9
wd_entry[14],809.5,192.7
wd_entry[15],781.0,217.4
wd_entry[16],820.8,187.4
wd_entry[17],802.6,197.1
wd_entry[18],818.5,184.6
wd_entry[19],776.0,215.6
wd_entry[20],802.1,193.2
wd_entry[21],823.6,181.1
wd_entry[22],831.4,180.7
wd_entry[23],822.7,179.9
wd_entry[24],774.1,218.2
wd_entry[25],798.4,192.4
wd_entry[26],775.8,216.6
wd_entry[27],774.0,218.3
wd_entry[28],845.2,100.9
wd_entry[29],762.9,220.2
wd_entry[30],802.9,196.8
wd_entry[31],762.0,223.8
wd_entry[32],767.9,223.4
wd_entry[33],766.8,224.2
wd_entry[34],762.6,228.1
wd_entry[35],766.3,224.9
wd_entry[36],778.7,213.6
wd_entry[37],791.0,202.1
wd_entry[38],807.5,191.7
wd_entry[39],774.8,211.5
wd_entry[40],825.2,184.1
wd_entry[41],778.6,209.6
wd_entry[42],801.0,198.7
wd_entry[43],770.7,221.2
wd_entry[44],809.1,187.7
wd_entry[45],779.5,207.6
wd_entry[46],812.6,187.9
wd_entry[47],831.3,109.1
wd_entry[48],778.4,213.5
wd_entry[49],781.3,212.5
wd_entry[50],775.7,216.2
wd_entry[51],771.3,220.1
wd_entry[52],779.5,215.0
wd_entry[53],784.0,209.9
wd_entry[54],777.0,214.9
wd_entry[55],769.3,221.6
wd_entry[56],773.4,218.3
wd_entry[57],798.6,193.1
wd_entry[58],766.3,224.8
wd_entry[59],796.0,191.6
wd_entry[60],795.6,195.7
wd_entry[61],817.1,176.0
wd_entry[62],763.4,220.3
wd_entry[63],773.3,213.2
wd_entry[64],784.9,205.9
wd_entry[65],790.1,200.7
wd_entry[66],794.0,193.3
wd_entry[67],774.8,217.7
wd_entry[68],808.6,120.0
wd_entry[69],803.0,185.3
wd_entry[70],816.3,186.3
wd_entry[71],805.4,197.3
wd_entry[72],853.5,95.7
wd_entry[73],809.8,189.5
wd_entry[74],828.2,176.6
wd_entry[75],792.1,202.7
wd_entry[76],856.4,90.9
wd_entry[77],787.0,207.7
wd_entry[78],849.2,97.0
wd_entry[79],830.9,174.8
wd_entry[80],839.8,172.4
wd_entry[81],799.0,204.1
wd_entry[82],838.7,103.8
wd_entry[83],832.1,173.0
wd_entry[84],827.1,101.3
wd_entry[85],830.6,167.9
wd_entry[86],817.4,176.7
wd_entry[87],835.7,171.4
wd_entry[88],812.2,180.9
wd_entry[89],794.6,200.8
wd_entry[90],827.8,101.2
wd_entry[91],825.4,103.7
wd_entry[92],799.6,196.1
wd_entry[93],778.4,209.1
wd_entry[94],782.9,205.2
wd_entry[95],779.3,208.5
wd_entry[96],783.3,210.5
wd_entry[97],795.7,200.9
wd_entry[98],790.3,203.3
wd_entry[99],821.3,113.2
wd_entry[100],807.1,191.4
wd_entry[101],787.6,208.1
wd_entry[102],797.6,196.9
wd_entry[103],800.1,196.1
wd_entry[104],797.5,198.1
wd_entry[105],815.3,174.7
wd_entry[106],820.4,113.0
wd_entry[107],797.8,199.6
wd_entry[108],818.7,114.2
wd_entry[109],798.1,197.4
wd_entry[110],830.4,104.2
wd_entry[111],817.6,115.7
wd_entry[112],797.2,198.9
wd_entry[113],791.4,198.0
wd_entry[114],808.2,188.7
wd_entry[115],806.4,191.1
wd_entry[116],800.6,195.7
wd_entry[117],795.5,193.9
wd_entry[118],800.3,195.4
wd_entry[119],790.8,198.1
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],797.2,197.9
wd_entry[127],808.8,185.2
wd_id[0],27.4,255.8
wd_id[1],26.3,149.9
wd_id[2],79.7,254.6
wd_id[3],49.6,250.3
wd_id[4],58.2,160.2
wd_ready,676.7,181.1
wd_status[0],818.2,78.0
wd_status[1],806.0,99.4
wd_valid,303.1,187.3
wi_done,805.1,74.9
wi_epn[0],,
wi_epn[1],471.4,440.6
wi_epn[2],719.2,274.9
wi_epn[3],641.2,293.0
wi_epn[4],694.4,297.7
wi_epn[5],701.9,290.8
wi_epn[6],648.8,283.3
wi_epn[7],678.4,259.7
wi_epn[8],627.1,305.9
wi_epn[9],584.1,343.3
wi_epn[10],591.6,317.5
wi_epn[11],576.0,331.3
wi_epn[12],575.5,331.9
wi_epn[13],581.5,326.0
wi_epn[14],572.4,335.3
wi_epn[15],633.4,295.9
wi_epn[16],625.6,302.9
wi_epn[17],756.4,241.0
wi_epn[18],675.4,260.1
wi_epn[19],671.9,263.0
wi_epn[20],670.9,264.0
wi_epn[21],736.9,256.8
wi_epn[22],539.0,362.3
wi_epn[23],673.7,261.6
wi_epn[24],647.0,284.9
wi_epn[25],733.9,194.2
wi_epn[26],713.3,277.9
wi_epn[27],719.3,272.7
wi_epn[28],729.6,204.4
wi_epn[29],711.3,279.5
wi_epn[30],724.7,266.3
wi_epn[31],652.3,278.0
wi_epn[32],734.7,250.8
wi_epn[33],720.6,211.5
wi_epn[34],736.8,257.7
wi_epn[35],733.7,261.8
wi_epn[36],699.5,281.4
wi_epn[37],732.5,262.7
wi_epn[38],729.5,188.9
wi_epn[39],728.9,250.7
wi_hold,808.6,75.0
wi_kind[0],753.3,171.3
wi_kind[1],688.7,248.6
wi_lpid[0],735.5,193.8
wi_lpid[1],695.6,177.2
wi_lpid[2],791.1,145.3
wi_lpid[3],735.4,194.7
wi_lpid[4],703.3,171.1
wi_lpid[5],695.0,178.2
wi_lpid[6],765.7,164.5
wi_lpid[7],724.2,149.7
wi_lpid[8],776.5,156.1
wi_lpid[9],751.6,175.7
wi_lpid[10],785.3,149.3
wi_lpid[11],720.8,151.4
wi_pid[0],613.5,303.3
wi_pid[1],747.6,183.8
wi_pid[2],757.8,235.6
wi_pid[3],613.0,299.5
wi_pid[4],747.0,235.9
wi_pid[5],741.8,141.2
wi_pid[6],740.4,142.4
wi_pid[7],790.1,146.9
wi_pid[8],791.4,145.1
wi_pid[9],731.1,147.0
wi_pid[10],790.0,146.5
wi_pid[11],813.3,130.2
wi_pid[12],785.1,151.6
wi_pid[13],750.3,175.0
wi_pid[14],612.2,299.5
wi_pid[15],791.8,144.5
wi_pid[16],580.1,349.2
wi_pid[17],788.7,147.4
wi_pid[18],791.1,146.0
wi_pid[19],724.8,259.8
wi_ready,665.7,242.7
wi_size[0],680.5,188.4
wi_size[1],645.5,274.7
wi_valid,764.2,147.7
wr_acc[0],536.8,319.0
wr_acc[1],577.1,286.4
wr_epn[0],683.8,190.8
wr_epn[1],637.4,232.6
wr_epn[2],585.5,270.7
wr_epn[3],564.3,287.4
wr_epn[4],619.1,249.4
wr_epn[5],601.8,257.1
wr_epn[6],629.4,238.8
wr_epn[7],549.9,307.5
wr_epn[8],610.2,255.6
wr_epn[9],550.3,308.6
wr_epn[10],553.0,300.2
wr_epn[11],636.5,224.2
wr_epn[12],541.9,311.1
wr_epn[13],643.0,224.6
wr_epn[14],562.9,289.1
wr_epn[15],560.7,295.1
wr_epn[16],583.9,274.8
wr_epn[17],638.5,233.4
wr_epn[18],569.2,293.4
wr_epn[19],471.7,372.6
wr_epn[20],568.7,289.3
wr_epn[21],580.9,282.2
wr_epn[22],557.3,303.5
wr_epn[23],629.5,233.4
wr_epn[24],535.2,319.9
wr_epn[25],604.0,255.7
wr_epn[26],575.6,289.7
wr_epn[27],613.8,236.7
wr_epn[28],545.1,314.0
wr_epn[29],607.1,256.7
wr_epn[30],689.5,180.6
wr_epn[31],659.5,207.3
wr_epn[32],646.3,224.3
wr_epn[33],580.4,281.5
wr_epn[34],612.9,251.1
wr_epn[35],523.0,333.8
wr_epn[36],581.3,283.5
wr_epn[37],646.3,216.9
wr_epn[38],579.9,275.1
wr_epn[39],573.9,286.5
wr_id[0],610.4,245.4
wr_id[1],597.2,256.5
wr_id[2],637.0,218.6
wr_id[3],664.5,200.0
wr_id[4],610.5,238.3
wr_lpid[0],607.5,259.5
wr_lpid[1],557.2,302.6
wr_lpid[2],487.3,360.6
wr_lpid[3],591.6,271.2
wr_lpid[4],515.7,334.3
wr_lpid[5],528.9,315.6
wr_lpid[6],559.2,297.2
wr_lpid[7],563.5,296.9
wr_lpid[8],651.6,218.7
wr_lpid[9],614.8,243.2
wr_lpid[10],504.3,337.5
wr_lpid[11],585.8,275.6
wr_pid[0],486.8,363.2
wr_pid[1],542.0,309.2
wr_pid[2],486.8,358.7
wr_pid[3],622.7,242.9
wr_pid[4],496.7,351.1
wr_pid[5],540.5,316.1
wr_pid[6],609.5,252.9
wr_pid[7],497.6,338.9
wr_pid[8],580.2,273.8
wr_pid[9],569.8,283.6
wr_pid[10],626.1,235.3
wr_pid[11],588.1,271.9
wr_pid[12],516.6,335.9
wr_pid[13],594.0,268.3
wr_pid[14],561.1,297.2
wr_pid[15],624.7,238.5
wr_pid[16],484.3,359.9
wr_pid[17],521.8,327.6
wr_pid[18],441.4,400.1
wr_pid[19],548.5,301.9
wr_priv,563.9,297.2
wr_ready,486.3,70.4
wr_valid,624.3,228.7
