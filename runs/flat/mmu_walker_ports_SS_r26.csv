port,u_walker_setup,u_walker_hold
clk,,
ev_cas,829.7,60.1
l2_req_addr[3],342.8,95.6
l2_req_addr[4],331.2,105.4
l2_req_addr[5],341.4,96.8
l2_req_addr[6],342.4,95.9
l2_req_addr[7],344.4,93.8
l2_req_addr[8],345.2,93.2
l2_req_addr[9],302.0,131.7
l2_req_addr[10],304.6,128.7
l2_req_addr[11],304.9,127.7
l2_req_addr[12],342.3,96.4
l2_req_addr[13],321.9,114.6
l2_req_addr[14],341.2,97.3
l2_req_addr[15],346.0,92.5
l2_req_addr[16],344.8,93.9
l2_req_addr[17],342.4,96.1
l2_req_addr[18],331.0,107.0
l2_req_addr[19],340.8,97.6
l2_req_addr[20],339.6,98.7
l2_req_addr[21],346.0,92.5
l2_req_addr[22],313.5,121.2
l2_req_addr[23],346.4,92.1
l2_req_addr[24],338.0,100.4
l2_req_addr[25],329.4,107.7
l2_req_addr[26],337.1,101.8
l2_req_addr[27],322.5,114.3
l2_req_addr[28],343.0,95.7
l2_req_addr[29],332.2,106.8
l2_req_addr[30],327.8,109.2
l2_req_addr[31],323.0,114.6
l2_req_addr[32],334.2,104.2
l2_req_addr[33],334.9,104.2
l2_req_addr[34],340.3,97.8
l2_req_addr[35],337.7,100.8
l2_req_addr[36],345.8,92.7
l2_req_addr[37],341.0,97.3
l2_req_addr[38],342.1,96.6
l2_req_addr[39],336.9,101.5
l2_req_addr[40],346.4,92.4
l2_req_addr[41],342.2,96.2
l2_req_addr[42],346.8,91.6
l2_req_addr[43],345.3,93.4
l2_req_addr[44],342.3,96.4
l2_req_addr[45],339.1,99.5
l2_req_addr[46],347.0,91.7
l2_req_addr[47],346.8,92.1
l2_req_addr[48],339.8,98.8
l2_req_addr[49],344.1,94.9
l2_req_addr[50],342.1,96.8
l2_req_addr[51],334.8,103.3
l2_req_addr[52],340.7,98.3
l2_req_addr[53],325.5,112.1
l2_req_addr[54],345.3,93.8
l2_req_addr[55],340.1,98.0
l2_req_cmp[0],319.2,114.2
l2_req_cmp[1],315.8,119.0
l2_req_cmp[2],315.9,118.1
l2_req_cmp[3],320.2,115.1
l2_req_cmp[4],313.5,119.6
l2_req_cmp[5],307.4,123.8
l2_req_cmp[6],304.3,126.5
l2_req_cmp[7],320.8,115.1
l2_req_cmp[8],320.3,116.2
l2_req_cmp[9],311.2,121.0
l2_req_cmp[10],318.0,115.9
l2_req_cmp[11],311.0,122.6
l2_req_cmp[12],315.4,117.3
l2_req_cmp[13],319.1,114.1
l2_req_cmp[14],313.2,118.9
l2_req_cmp[15],324.2,110.8
l2_req_cmp[16],310.4,122.5
l2_req_cmp[17],320.0,114.3
l2_req_cmp[18],312.3,120.7
l2_req_cmp[19],322.2,112.2
l2_req_cmp[20],308.8,124.1
l2_req_cmp[21],305.0,125.2
l2_req_cmp[22],325.2,111.1
l2_req_cmp[23],306.4,126.0
l2_req_cmp[24],337.9,99.2
l2_req_cmp[25],321.7,112.6
l2_req_cmp[26],336.0,100.5
l2_req_cmp[27],298.3,131.4
l2_req_cmp[28],292.3,137.0
l2_req_cmp[29],316.2,116.9
l2_req_cmp[30],321.7,113.6
l2_req_cmp[31],340.5,96.3
l2_req_cmp[32],339.2,97.5
l2_req_cmp[33],336.7,99.8
l2_req_cmp[34],328.7,107.1
l2_req_cmp[35],332.0,104.0
l2_req_cmp[36],334.1,102.0
l2_req_cmp[37],332.6,103.0
l2_req_cmp[38],329.4,106.3
l2_req_cmp[39],330.7,105.5
l2_req_cmp[40],327.9,107.7
l2_req_cmp[41],327.9,107.5
l2_req_cmp[42],336.3,100.0
l2_req_cmp[43],333.9,102.2
l2_req_cmp[44],332.2,103.8
l2_req_cmp[45],334.4,101.8
l2_req_cmp[46],333.1,103.0
l2_req_cmp[47],328.9,107.3
l2_req_cmp[48],341.6,95.4
l2_req_cmp[49],330.1,106.4
l2_req_cmp[50],331.1,105.4
l2_req_cmp[51],331.5,105.2
l2_req_cmp[52],339.3,97.9
l2_req_cmp[53],338.6,98.5
l2_req_cmp[54],331.6,105.0
l2_req_cmp[55],340.3,97.1
l2_req_cmp[56],332.6,104.0
l2_req_cmp[57],334.5,102.4
l2_req_cmp[58],342.3,95.2
l2_req_cmp[59],334.6,102.5
l2_req_cmp[60],340.3,97.1
l2_req_cmp[61],338.1,98.8
l2_req_cmp[62],326.9,108.7
l2_req_cmp[63],327.1,108.7
l2_req_id[0],272.2,151.5
l2_req_id[1],250.9,175.2
l2_req_id[2],308.7,123.0
l2_req_id[3],309.4,121.5
l2_req_op[0],277.7,150.0
l2_req_op[1],,
l2_req_ready,82.7,108.2
l2_req_swap[0],340.0,97.5
l2_req_swap[1],331.5,105.2
l2_req_swap[2],326.2,109.7
l2_req_swap[3],318.7,116.4
l2_req_swap[4],330.5,105.5
l2_req_swap[5],307.3,123.7
l2_req_swap[6],304.9,125.8
l2_req_swap[7],324.1,114.0
l2_req_swap[8],,
l2_req_swap[9],333.8,102.6
l2_req_swap[10],337.1,99.9
l2_req_swap[11],328.4,108.4
l2_req_swap[12],334.5,102.0
l2_req_swap[13],339.9,97.4
l2_req_swap[14],332.6,103.5
l2_req_swap[15],330.6,105.5
l2_req_swap[16],330.2,105.7
l2_req_swap[17],329.8,106.4
l2_req_swap[18],324.8,110.6
l2_req_swap[19],338.1,98.6
l2_req_swap[20],322.7,113.0
l2_req_swap[21],303.2,126.7
l2_req_swap[22],320.3,115.3
l2_req_swap[23],324.7,111.3
l2_req_swap[24],320.2,113.6
l2_req_swap[25],311.4,120.9
l2_req_swap[26],313.3,119.0
l2_req_swap[27],295.2,134.0
l2_req_swap[28],290.4,138.8
l2_req_swap[29],331.8,104.5
l2_req_swap[30],320.0,115.0
l2_req_swap[31],320.6,112.4
l2_req_swap[32],315.7,117.4
l2_req_swap[33],318.2,115.4
l2_req_swap[34],305.3,125.8
l2_req_swap[35],316.9,117.0
l2_req_swap[36],316.2,117.1
l2_req_swap[37],316.0,116.3
l2_req_swap[38],308.0,124.8
l2_req_swap[39],312.6,119.9
l2_req_swap[40],308.0,124.7
l2_req_swap[41],305.3,127.1
l2_req_swap[42],318.4,115.1
l2_req_swap[43],314.8,118.2
l2_req_swap[44],310.5,121.9
l2_req_swap[45],315.7,117.2
l2_req_swap[46],311.2,120.7
l2_req_swap[47],310.2,123.1
l2_req_swap[48],331.7,103.8
l2_req_swap[49],312.3,121.1
l2_req_swap[50],310.0,122.7
l2_req_swap[51],314.3,119.1
l2_req_swap[52],322.6,111.6
l2_req_swap[53],319.1,114.7
l2_req_swap[54],310.3,122.6
l2_req_swap[55],325.5,109.3
l2_req_swap[56],313.4,120.6
l2_req_swap[57],321.1,113.7
l2_req_swap[58],323.2,111.2
l2_req_swap[59],320.3,113.9
l2_req_swap[60],321.4,112.8
l2_req_swap[61],320.0,114.2
l2_req_swap[62],325.7,109.7
l2_req_swap[63],313.6,119.6
l2_req_valid,284.8,143.5
l2_rsp_data[0],138.5,130.5
l2_rsp_data[1],136.9,132.4
l2_rsp_data[2],136.6,132.9
l2_rsp_data[3],136.5,132.8
l2_rsp_data[4],137.9,131.2
l2_rsp_data[5],128.9,141.3
l2_rsp_data[6],133.6,136.0
l2_rsp_data[7],153.6,122.4
l2_rsp_data[8],139.8,128.9
l2_rsp_data[9],131.5,138.5
l2_rsp_data[10],136.9,132.6
l2_rsp_data[11],133.2,136.8
l2_rsp_data[12],133.9,136.0
l2_rsp_data[13],137.5,131.8
l2_rsp_data[14],133.5,135.8
l2_rsp_data[15],134.7,135.2
l2_rsp_data[16],138.9,130.0
l2_rsp_data[17],128.4,141.6
l2_rsp_data[18],141.1,126.7
l2_rsp_data[19],135.0,134.0
l2_rsp_data[20],129.3,139.5
l2_rsp_data[21],143.4,124.3
l2_rsp_data[22],132.4,136.8
l2_rsp_data[23],139.2,128.6
l2_rsp_data[24],128.8,139.8
l2_rsp_data[25],133.7,134.6
l2_rsp_data[26],131.6,136.9
l2_rsp_data[27],137.3,130.9
l2_rsp_data[28],139.9,127.7
l2_rsp_data[29],132.5,135.5
l2_rsp_data[30],130.9,137.6
l2_rsp_data[31],131.3,136.8
l2_rsp_data[32],137.4,130.5
l2_rsp_data[33],139.8,128.3
l2_rsp_data[34],134.5,134.1
l2_rsp_data[35],139.9,128.0
l2_rsp_data[36],136.6,131.4
l2_rsp_data[37],137.5,130.3
l2_rsp_data[38],132.0,136.5
l2_rsp_data[39],139.6,128.4
l2_rsp_data[40],133.1,135.5
l2_rsp_data[41],137.0,131.4
l2_rsp_data[42],129.5,138.6
l2_rsp_data[43],136.2,132.1
l2_rsp_data[44],138.3,129.6
l2_rsp_data[45],132.6,135.7
l2_rsp_data[46],136.4,131.5
l2_rsp_data[47],135.8,132.9
l2_rsp_data[48],137.0,130.9
l2_rsp_data[49],136.4,132.0
l2_rsp_data[50],132.3,135.6
l2_rsp_data[51],137.0,131.3
l2_rsp_data[52],140.8,126.7
l2_rsp_data[53],139.0,128.8
l2_rsp_data[54],139.0,130.3
l2_rsp_data[55],138.1,129.9
l2_rsp_data[56],143.0,124.8
l2_rsp_data[57],138.0,130.5
l2_rsp_data[58],136.7,132.0
l2_rsp_data[59],133.9,136.3
l2_rsp_data[60],141.0,128.4
l2_rsp_data[61],140.5,129.1
l2_rsp_data[62],141.1,126.8
l2_rsp_data[63],143.2,124.6
l2_rsp_err,140.6,127.2
l2_rsp_id[0],55.0,115.4
l2_rsp_id[1],80.3,94.4
l2_rsp_id[2],74.9,94.0
l2_rsp_id[3],75.1,95.4
l2_rsp_ready,237.2,188.9
l2_rsp_valid,133.9,144.4
ptcr_base[0],622.8,247.0
ptcr_base[1],642.3,227.2
ptcr_base[2],645.2,220.1
ptcr_base[3],640.9,227.7
ptcr_base[4],668.3,202.5
ptcr_base[5],652.7,214.3
ptcr_base[6],645.3,223.7
ptcr_base[7],637.6,230.3
ptcr_base[8],636.2,232.5
ptcr_base[9],645.4,226.4
ptcr_base[10],674.7,199.2
ptcr_base[11],658.4,215.9
ptcr_base[12],662.1,212.1
ptcr_base[13],633.5,235.0
ptcr_base[14],617.4,249.5
ptcr_base[15],641.2,227.1
ptcr_base[16],662.4,207.4
ptcr_base[17],663.8,205.6
ptcr_base[18],662.7,206.7
ptcr_base[19],660.0,208.8
ptcr_base[20],661.1,208.1
ptcr_base[21],609.7,251.4
ptcr_base[22],653.2,215.9
ptcr_base[23],663.4,204.9
ptcr_base[24],641.6,229.9
ptcr_base[25],671.6,200.9
ptcr_base[26],661.4,208.4
ptcr_base[27],609.9,257.5
ptcr_base[28],628.8,237.4
ptcr_base[29],620.1,247.4
ptcr_base[30],642.3,225.5
ptcr_base[31],661.7,208.5
ptcr_base[32],655.4,216.8
ptcr_base[33],642.4,224.5
ptcr_base[34],623.6,237.4
ptcr_base[35],630.1,237.4
ptcr_base[36],615.3,244.9
ptcr_base[37],648.3,222.5
ptcr_base[38],615.0,250.9
ptcr_base[39],637.6,229.1
ptcr_base[40],634.1,230.3
ptcr_base[41],652.6,216.0
ptcr_base[42],650.4,218.2
ptcr_base[43],636.4,229.9
ptcr_size[0],631.4,232.1
ptcr_size[1],658.2,214.0
ptcr_size[2],653.8,219.4
ptcr_size[3],666.8,207.7
ptcr_size[4],656.1,214.7
rst_n,741.1,146.2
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
walk_enable,604.7,251.8
wd_entry[0],785.3,198.5
wd_entry[1],775.9,212.8
wd_entry[2],781.7,207.7
wd_entry[3],775.6,213.9
wd_entry[4],795.1,195.9
wd_entry[5],796.7,192.8
wd_entry[6],798.6,193.3
wd_entry[7],828.2,105.6
wd_entry[8],820.5,180.8
wd_entry[9],809.0,191.8
wd_entry[10],859.1,85.8
wd_entry[11],808.9,191.8
wd_entry[12],857.6,89.1
wd_entry[13],813.4,181.6
wd_entry[14],810.1,192.1
wd_entry[15],814.6,186.5
wd_entry[16],854.3,90.4
wd_entry[17],834.9,167.2
wd_entry[18],855.0,84.6
wd_entry[19],791.0,201.1
wd_entry[20],832.2,101.3
wd_entry[21],858.9,83.0
wd_entry[22],841.4,104.2
wd_entry[23],821.1,115.7
wd_entry[24],795.8,197.8
wd_entry[25],813.6,177.8
wd_entry[26],796.9,196.5
wd_entry[27],794.5,198.8
wd_entry[28],853.4,91.1
wd_entry[29],785.2,198.7
wd_entry[30],831.4,106.2
wd_entry[31],787.2,199.3
wd_entry[32],790.3,201.0
wd_entry[33],791.5,200.3
wd_entry[34],795.4,197.0
wd_entry[35],790.4,201.8
wd_entry[36],797.9,195.3
wd_entry[37],821.5,173.2
wd_entry[38],806.3,192.2
wd_entry[39],801.0,187.8
wd_entry[40],858.1,87.6
wd_entry[41],798.3,191.2
wd_entry[42],827.0,175.3
wd_entry[43],799.2,194.0
wd_entry[44],811.0,188.1
wd_entry[45],798.1,190.0
wd_entry[46],813.0,186.9
wd_entry[47],829.2,108.8
wd_entry[48],800.4,192.4
wd_entry[49],808.2,186.8
wd_entry[50],801.4,191.6
wd_entry[51],799.6,193.0
wd_entry[52],805.4,190.3
wd_entry[53],807.3,187.2
wd_entry[54],802.9,190.0
wd_entry[55],797.5,194.9
wd_entry[56],794.8,197.7
wd_entry[57],824.6,100.3
wd_entry[58],778.5,213.5
wd_entry[59],819.5,100.6
wd_entry[60],819.5,172.7
wd_entry[61],838.9,86.5
wd_entry[62],792.5,193.3
wd_entry[63],802.3,185.9
wd_entry[64],814.1,178.3
wd_entry[65],815.0,176.9
wd_entry[66],817.0,170.5
wd_entry[67],803.3,190.5
wd_entry[68],829.2,99.0
wd_entry[69],824.1,103.3
wd_entry[70],815.0,186.9
wd_entry[71],840.3,101.7
wd_entry[72],856.9,88.8
wd_entry[73],846.2,92.8
wd_entry[74],834.2,172.0
wd_entry[75],827.2,170.4
wd_entry[76],838.4,174.3
wd_entry[77],821.4,176.0
wd_entry[78],856.3,88.7
wd_entry[79],838.6,102.8
wd_entry[80],845.0,100.1
wd_entry[81],833.8,172.1
wd_entry[82],844.5,96.0
wd_entry[83],839.5,100.4
wd_entry[84],835.0,93.1
wd_entry[85],838.7,95.5
wd_entry[86],840.0,90.0
wd_entry[87],841.2,100.7
wd_entry[88],829.6,103.2
wd_entry[89],814.1,182.8
wd_entry[90],851.5,76.5
wd_entry[91],848.6,79.5
wd_entry[92],818.7,178.4
wd_entry[93],803.2,185.4
wd_entry[94],811.5,178.2
wd_entry[95],806.8,182.2
wd_entry[96],812.1,183.2
wd_entry[97],822.0,175.5
wd_entry[98],817.3,177.4
wd_entry[99],841.9,91.4
wd_entry[100],827.8,109.5
wd_entry[101],813.8,183.0
wd_entry[102],817.4,115.8
wd_entry[103],820.8,176.5
wd_entry[104],818.9,116.0
wd_entry[105],836.8,89.2
wd_entry[106],843.6,88.9
wd_entry[107],824.8,173.7
wd_entry[108],842.1,90.0
wd_entry[109],819.9,177.2
wd_entry[110],853.3,80.3
wd_entry[111],841.7,90.6
wd_entry[112],822.8,174.5
wd_entry[113],816.5,173.8
wd_entry[114],831.7,102.1
wd_entry[115],832.9,102.2
wd_entry[116],826.1,171.3
wd_entry[117],821.7,168.9
wd_entry[118],829.8,103.6
wd_entry[119],816.7,173.2
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],823.2,173.2
wd_entry[127],836.3,159.1
wd_id[0],67.0,266.0
wd_id[1],101.5,151.5
wd_id[2],75.7,258.7
wd_id[3],71.6,253.1
wd_id[4],58.4,172.3
wd_ready,640.4,213.4
wd_status[0],830.7,79.0
wd_status[1],820.9,70.1
wd_valid,336.0,151.7
wi_done,800.9,78.9
wi_epn[0],,
wi_epn[1],456.0,454.5
wi_epn[2],723.0,271.7
wi_epn[3],649.4,285.7
wi_epn[4],698.1,294.5
wi_epn[5],698.7,293.7
wi_epn[6],668.8,266.3
wi_epn[7],667.5,267.9
wi_epn[8],643.5,291.2
wi_epn[9],589.0,337.8
wi_epn[10],608.0,306.2
wi_epn[11],584.2,324.4
wi_epn[12],580.0,328.5
wi_epn[13],607.4,307.4
wi_epn[14],609.8,308.7
wi_epn[15],634.2,295.0
wi_epn[16],625.4,303.0
wi_epn[17],757.0,240.2
wi_epn[18],680.5,255.2
wi_epn[19],678.7,256.9
wi_epn[20],677.5,258.0
wi_epn[21],734.7,258.7
wi_epn[22],632.2,296.3
wi_epn[23],684.7,251.6
wi_epn[24],649.1,283.1
wi_epn[25],736.7,191.6
wi_epn[26],716.8,274.9
wi_epn[27],723.5,269.0
wi_epn[28],721.8,270.6
wi_epn[29],715.0,276.5
wi_epn[30],726.4,264.5
wi_epn[31],647.7,280.2
wi_epn[32],738.4,247.8
wi_epn[33],731.1,199.0
wi_epn[34],740.8,254.1
wi_epn[35],736.6,259.4
wi_epn[36],705.2,276.3
wi_epn[37],729.1,266.0
wi_epn[38],729.1,188.5
wi_epn[39],731.2,248.6
wi_hold,808.6,75.7
wi_kind[0],753.4,171.0
wi_kind[1],697.2,185.0
wi_lpid[0],743.3,187.2
wi_lpid[1],710.0,165.8
wi_lpid[2],791.3,144.9
wi_lpid[3],747.2,184.8
wi_lpid[4],710.4,165.0
wi_lpid[5],706.4,168.8
wi_lpid[6],772.0,159.1
wi_lpid[7],724.0,148.6
wi_lpid[8],778.6,153.9
wi_lpid[9],756.4,171.5
wi_lpid[10],787.9,146.9
wi_lpid[11],723.3,148.7
wi_pid[0],610.4,305.2
wi_pid[1],755.5,176.8
wi_pid[2],762.9,231.1
wi_pid[3],624.8,224.2
wi_pid[4],751.9,168.8
wi_pid[5],810.4,134.8
wi_pid[6],806.0,138.9
wi_pid[7],792.7,144.5
wi_pid[8],793.8,142.8
wi_pid[9],737.1,142.8
wi_pid[10],794.2,142.6
wi_pid[11],820.4,124.2
wi_pid[12],788.5,148.4
wi_pid[13],751.2,173.8
wi_pid[14],616.6,295.3
wi_pid[15],794.0,142.5
wi_pid[16],591.2,339.9
wi_pid[17],793.2,143.3
wi_pid[18],797.8,140.0
wi_pid[19],736.5,251.5
wi_ready,662.2,246.0
wi_size[0],683.7,184.8
wi_size[1],641.0,279.3
wi_valid,768.7,143.5
wr_acc[0],534.6,320.3
wr_acc[1],582.7,281.0
wr_epn[0],685.4,188.9
wr_epn[1],635.2,234.1
wr_epn[2],592.1,264.5
wr_epn[3],561.3,289.0
wr_epn[4],620.7,247.1
wr_epn[5],599.4,258.0
wr_epn[6],630.4,237.5
wr_epn[7],549.7,307.2
wr_epn[8],612.5,253.2
wr_epn[9],559.6,300.2
wr_epn[10],544.3,307.8
wr_epn[11],639.3,221.5
wr_epn[12],544.4,308.8
wr_epn[13],647.8,220.5
wr_epn[14],567.0,284.6
wr_epn[15],566.7,288.9
wr_epn[16],591.5,268.1
wr_epn[17],642.1,230.4
wr_epn[18],572.6,289.7
wr_epn[19],483.7,361.8
wr_epn[20],569.5,287.3
wr_epn[21],586.5,276.8
wr_epn[22],554.6,305.1
wr_epn[23],635.3,228.3
wr_epn[24],547.9,308.5
wr_epn[25],597.2,260.9
wr_epn[26],568.6,294.9
wr_epn[27],604.0,245.9
wr_epn[28],546.1,312.5
wr_epn[29],608.7,255.0
wr_epn[30],685.9,183.1
wr_epn[31],658.6,207.8
wr_epn[32],648.9,221.4
wr_epn[33],581.0,280.6
wr_epn[34],617.8,246.9
wr_epn[35],526.2,329.9
wr_epn[36],583.5,280.6
wr_epn[37],646.2,216.0
wr_epn[38],587.3,268.2
wr_epn[39],572.7,287.0
wr_id[0],610.6,244.5
wr_id[1],601.7,251.9
wr_id[2],626.1,226.9
wr_id[3],664.1,199.7
wr_id[4],614.1,234.5
wr_lpid[0],613.3,254.7
wr_lpid[1],560.6,299.6
wr_lpid[2],495.6,351.6
wr_lpid[3],592.2,269.7
wr_lpid[4],525.3,326.4
wr_lpid[5],537.7,308.0
wr_lpid[6],561.0,295.7
wr_lpid[7],544.8,312.7
wr_lpid[8],644.9,224.0
wr_lpid[9],622.7,235.7
wr_lpid[10],505.8,335.5
wr_lpid[11],588.1,272.7
wr_pid[0],471.4,375.9
wr_pid[1],543.3,308.1
wr_pid[2],481.2,362.6
wr_pid[3],625.0,239.5
wr_pid[4],495.5,351.4
wr_pid[5],550.3,306.4
wr_pid[6],614.0,248.6
wr_pid[7],495.7,339.5
wr_pid[8],580.1,273.2
wr_pid[9],570.9,282.3
wr_pid[10],627.5,233.5
wr_pid[11],586.9,272.0
wr_pid[12],505.3,345.4
wr_pid[13],590.8,270.4
wr_pid[14],557.8,299.2
wr_pid[15],625.3,237.5
wr_pid[16],487.9,354.8
wr_pid[17],520.0,329.4
wr_pid[18],443.4,398.8
wr_pid[19],560.6,290.7
wr_priv,576.6,286.5
wr_ready,479.1,72.6
wr_valid,634.6,220.7
