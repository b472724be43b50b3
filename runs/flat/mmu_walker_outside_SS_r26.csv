port,u_walker_max,u_walker_min
clk,,
ev_cas,69.2,-22.3
l2_req_addr[3],583.7,36.8
l2_req_addr[4],581.3,36.2
l2_req_addr[5],583.4,36.6
l2_req_addr[6],582.6,36.1
l2_req_addr[7],582.9,36.1
l2_req_addr[8],582.8,36.1
l2_req_addr[9],582.0,37.4
l2_req_addr[10],581.9,37.5
l2_req_addr[11],581.4,37.5
l2_req_addr[12],583.0,36.4
l2_req_addr[13],583.0,37.4
l2_req_addr[14],583.1,36.5
l2_req_addr[15],583.1,36.4
l2_req_addr[16],583.3,36.6
l2_req_addr[17],583.2,36.7
l2_req_addr[18],583.8,37.4
l2_req_addr[19],582.9,36.6
l2_req_addr[20],583.6,37.1
l2_req_addr[21],582.4,36.1
l2_req_addr[22],581.9,37.2
l2_req_addr[23],582.4,36.0
l2_req_addr[24],583.0,37.0
l2_req_addr[25],582.5,37.0
l2_req_addr[26],584.9,38.1
l2_req_addr[27],582.5,37.1
l2_req_addr[28],583.2,36.7
l2_req_addr[29],587.0,40.0
l2_req_addr[30],582.8,37.4
l2_req_addr[31],583.3,37.2
l2_req_addr[32],583.5,37.4
l2_req_addr[33],586.9,39.8
l2_req_addr[34],583.2,36.6
l2_req_addr[35],584.1,37.4
l2_req_addr[36],583.2,36.6
l2_req_addr[37],583.3,36.8
l2_req_addr[38],584.8,37.8
l2_req_addr[39],583.9,37.6
l2_req_addr[40],583.6,36.8
l2_req_addr[41],583.3,36.8
l2_req_addr[42],582.9,36.4
l2_req_addr[43],582.9,36.5
l2_req_addr[44],584.0,37.1
l2_req_addr[45],582.1,36.4
l2_req_addr[46],583.1,36.4
l2_req_addr[47],583.4,36.6
l2_req_addr[48],582.9,36.5
l2_req_addr[49],582.3,36.1
l2_req_addr[50],582.7,36.4
l2_req_addr[51],584.2,37.8
l2_req_addr[52],582.8,36.6
l2_req_addr[53],583.2,36.9
l2_req_addr[54],583.1,36.5
l2_req_addr[55],584.7,37.6
l2_req_cmp[0],590.9,45.5
l2_req_cmp[1],590.9,44.2
l2_req_cmp[2],586.6,41.2
l2_req_cmp[3],586.4,39.4
l2_req_cmp[4],589.7,43.8
l2_req_cmp[5],579.9,37.5
l2_req_cmp[6],579.5,37.4
l2_req_cmp[7],583.4,37.7
l2_req_cmp[8],583.7,37.6
l2_req_cmp[9],591.6,46.1
l2_req_cmp[10],590.1,44.2
l2_req_cmp[11],590.2,44.1
l2_req_cmp[12],590.1,44.9
l2_req_cmp[13],589.6,44.4
l2_req_cmp[14],589.4,44.4
l2_req_cmp[15],587.5,41.4
l2_req_cmp[16],591.3,45.2
l2_req_cmp[17],588.4,42.7
l2_req_cmp[18],589.2,43.3
l2_req_cmp[19],588.7,42.7
l2_req_cmp[20],588.0,42.3
l2_req_cmp[21],579.4,37.5
l2_req_cmp[22],586.1,39.2
l2_req_cmp[23],590.1,44.6
l2_req_cmp[24],583.4,37.0
l2_req_cmp[25],582.2,37.5
l2_req_cmp[26],583.5,36.8
l2_req_cmp[27],580.0,37.8
l2_req_cmp[28],580.2,37.8
l2_req_cmp[29],588.0,42.8
l2_req_cmp[30],587.5,41.0
l2_req_cmp[31],583.4,36.8
l2_req_cmp[32],583.0,36.2
l2_req_cmp[33],583.0,36.3
l2_req_cmp[34],582.8,37.0
l2_req_cmp[35],583.1,36.5
l2_req_cmp[36],583.1,36.3
l2_req_cmp[37],582.4,36.9
l2_req_cmp[38],582.8,36.4
l2_req_cmp[39],583.2,37.0
l2_req_cmp[40],583.0,36.4
l2_req_cmp[41],582.4,36.2
l2_req_cmp[42],583.0,36.3
l2_req_cmp[43],583.1,36.5
l2_req_cmp[44],583.4,36.6
l2_req_cmp[45],583.5,36.8
l2_req_cmp[46],583.4,36.8
l2_req_cmp[47],583.4,36.8
l2_req_cmp[48],583.4,36.8
l2_req_cmp[49],583.4,36.9
l2_req_cmp[50],583.6,36.9
l2_req_cmp[51],583.6,37.2
l2_req_cmp[52],583.7,37.0
l2_req_cmp[53],583.3,36.6
l2_req_cmp[54],583.2,36.6
l2_req_cmp[55],583.0,36.5
l2_req_cmp[56],582.9,36.3
l2_req_cmp[57],583.2,36.7
l2_req_cmp[58],583.0,36.3
l2_req_cmp[59],582.9,36.9
l2_req_cmp[60],583.2,36.5
l2_req_cmp[61],583.2,36.5
l2_req_cmp[62],585.8,39.3
l2_req_cmp[63],584.0,37.6
l2_req_id[0],594.6,47.7
l2_req_id[1],598.1,50.4
l2_req_id[2],578.8,36.4
l2_req_id[3],578.4,36.4
l2_req_op[0],588.6,44.2
l2_req_op[1],,
l2_req_ready,733.0,45.0
l2_req_swap[0],583.2,36.8
l2_req_swap[1],583.5,36.9
l2_req_swap[2],583.0,37.3
l2_req_swap[3],587.0,40.0
l2_req_swap[4],583.5,36.8
l2_req_swap[5],580.1,37.8
l2_req_swap[6],579.7,37.7
l2_req_swap[7],590.1,42.7
l2_req_swap[8],,
l2_req_swap[9],583.1,36.6
l2_req_swap[10],583.3,36.5
l2_req_swap[11],583.3,37.0
l2_req_swap[12],583.0,37.0
l2_req_swap[13],583.1,36.6
l2_req_swap[14],582.9,36.9
l2_req_swap[15],585.0,38.7
l2_req_swap[16],583.0,36.4
l2_req_swap[17],584.8,38.7
l2_req_swap[18],584.5,38.1
l2_req_swap[19],583.2,36.3
l2_req_swap[20],583.5,37.2
l2_req_swap[21],579.6,37.7
l2_req_swap[22],588.2,41.2
l2_req_swap[23],583.5,37.2
l2_req_swap[24],590.3,44.6
l2_req_swap[25],585.7,41.3
l2_req_swap[26],591.4,46.1
l2_req_swap[27],580.2,37.9
l2_req_swap[28],580.3,37.8
l2_req_swap[29],583.2,37.2
l2_req_swap[30],588.2,41.8
l2_req_swap[31],589.9,44.5
l2_req_swap[32],592.7,47.0
l2_req_swap[33],590.6,44.6
l2_req_swap[34],591.7,46.8
l2_req_swap[35],589.5,43.2
l2_req_swap[36],589.5,43.5
l2_req_swap[37],587.8,43.0
l2_req_swap[38],592.3,45.9
l2_req_swap[39],589.4,44.0
l2_req_swap[40],591.6,45.3
l2_req_swap[41],591.8,45.6
l2_req_swap[42],589.8,43.9
l2_req_swap[43],590.8,45.0
l2_req_swap[44],590.9,45.3
l2_req_swap[45],590.8,45.1
l2_req_swap[46],590.3,45.1
l2_req_swap[47],591.5,45.3
l2_req_swap[48],586.8,40.6
l2_req_swap[49],590.5,44.5
l2_req_swap[50],590.7,45.1
l2_req_swap[51],590.2,44.4
l2_req_swap[52],589.1,43.4
l2_req_swap[53],590.9,45.2
l2_req_swap[54],590.5,44.9
l2_req_swap[55],588.6,42.7
l2_req_swap[56],591.4,45.1
l2_req_swap[57],588.3,42.2
l2_req_swap[58],590.3,44.5
l2_req_swap[59],587.2,41.9
l2_req_swap[60],590.3,44.6
l2_req_swap[61],590.5,44.4
l2_req_swap[62],586.7,40.1
l2_req_swap[63],588.6,42.7
l2_req_valid,591.1,45.2
l2_rsp_data[0],722.4,33.9
l2_rsp_data[1],722.1,33.6
l2_rsp_data[2],722.6,34.1
l2_rsp_data[3],722.8,34.3
l2_rsp_data[4],722.5,34.0
l2_rsp_data[5],722.6,34.1
l2_rsp_data[6],722.5,34.0
l2_rsp_data[7],723.2,34.7
l2_rsp_data[8],722.2,33.7
l2_rsp_data[9],722.7,34.3
l2_rsp_data[10],721.8,33.3
l2_rsp_data[11],722.0,33.5
l2_rsp_data[12],722.0,33.5
l2_rsp_data[13],722.3,33.8
l2_rsp_data[14],722.2,33.7
l2_rsp_data[15],721.8,33.3
l2_rsp_data[16],722.2,33.8
l2_rsp_data[17],722.8,34.4
l2_rsp_data[18],723.0,34.5
l2_rsp_data[19],723.0,34.5
l2_rsp_data[20],723.4,34.9
l2_rsp_data[21],722.9,34.4
l2_rsp_data[22],723.0,34.5
l2_rsp_data[23],722.6,34.1
l2_rsp_data[24],723.0,34.5
l2_rsp_data[25],723.2,34.8
l2_rsp_data[26],722.8,34.3
l2_rsp_data[27],723.2,34.8
l2_rsp_data[28],723.0,34.5
l2_rsp_data[29],722.7,34.2
l2_rsp_data[30],723.4,34.9
l2_rsp_data[31],723.5,35.0
l2_rsp_data[32],723.3,34.8
l2_rsp_data[33],722.8,34.3
l2_rsp_data[34],723.3,34.7
l2_rsp_data[35],723.3,34.8
l2_rsp_data[36],722.7,34.1
l2_rsp_data[37],722.8,34.2
l2_rsp_data[38],723.1,34.6
l2_rsp_data[39],722.9,34.5
l2_rsp_data[40],722.7,34.2
l2_rsp_data[41],722.6,34.1
l2_rsp_data[42],722.7,34.2
l2_rsp_data[43],722.6,34.1
l2_rsp_data[44],722.7,34.2
l2_rsp_data[45],723.2,34.8
l2_rsp_data[46],722.9,34.4
l2_rsp_data[47],722.8,34.3
l2_rsp_data[48],723.0,34.5
l2_rsp_data[49],723.1,34.6
l2_rsp_data[50],722.2,33.7
l2_rsp_data[51],723.0,34.5
l2_rsp_data[52],722.6,34.1
l2_rsp_data[53],722.3,33.7
l2_rsp_data[54],722.6,34.0
l2_rsp_data[55],721.7,33.1
l2_rsp_data[56],722.2,33.6
l2_rsp_data[57],722.6,34.1
l2_rsp_data[58],722.7,34.3
l2_rsp_data[59],722.2,33.7
l2_rsp_data[60],722.0,33.5
l2_rsp_data[61],722.3,33.8
l2_rsp_data[62],722.5,34.0
l2_rsp_data[63],722.2,33.7
l2_rsp_err,722.2,33.7
l2_rsp_id[0],754.4,59.5
l2_rsp_id[1],722.6,34.2
l2_rsp_id[2],723.1,34.7
l2_rsp_id[3],722.0,33.5
l2_rsp_ready,587.1,41.8
l2_rsp_valid,750.7,55.7
ptcr_base[0],239.9,139.5
ptcr_base[1],244.1,144.1
ptcr_base[2],236.6,132.6
ptcr_base[3],242.6,141.9
ptcr_base[4],217.2,118.7
ptcr_base[5],230.0,128.2
ptcr_base[6],239.4,139.0
ptcr_base[7],249.6,147.8
ptcr_base[8],224.5,124.0
ptcr_base[9],223.7,124.0
ptcr_base[10],215.6,118.6
ptcr_base[11],210.3,112.9
ptcr_base[12],229.7,132.3
ptcr_base[13],231.1,128.6
ptcr_base[14],244.1,141.3
ptcr_base[15],245.7,143.8
ptcr_base[16],223.8,123.9
ptcr_base[17],224.7,124.0
ptcr_base[18],225.3,124.2
ptcr_base[19],226.5,125.2
ptcr_base[20],225.8,125.3
ptcr_base[21],258.2,150.2
ptcr_base[22],231.1,130.1
ptcr_base[23],224.6,123.1
ptcr_base[24],219.3,121.2
ptcr_base[25],214.4,117.2
ptcr_base[26],226.7,126.5
ptcr_base[27],234.7,133.7
ptcr_base[28],222.1,121.4
ptcr_base[29],229.7,130.4
ptcr_base[30],244.8,142.8
ptcr_base[31],224.0,124.7
ptcr_base[32],234.4,136.1
ptcr_base[33],239.7,138.2
ptcr_base[34],241.0,135.6
ptcr_base[35],231.7,132.6
ptcr_base[36],246.8,140.6
ptcr_base[37],222.7,125.0
ptcr_base[38],247.2,146.6
ptcr_base[39],216.4,118.2
ptcr_base[40],218.4,119.1
ptcr_base[41],215.5,116.1
ptcr_base[42],229.6,129.6
ptcr_base[43],222.5,123.8
ptcr_size[0],224.5,122.9
ptcr_size[1],214.3,117.4
ptcr_size[2],211.2,117.0
ptcr_size[3],221.3,125.4
ptcr_size[4],215.0,116.9
rst_n,164.1,80.8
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
walk_enable,259.6,150.1
wd_entry[0],35.9,63.1
wd_entry[1],41.7,62.7
wd_entry[2],49.4,71.9
wd_entry[3],41.6,62.1
wd_entry[4],49.6,71.4
wd_entry[5],47.3,70.8
wd_entry[6],45.2,66.6
wd_entry[7],8.0,-23.7
wd_entry[8],11.4,43.0
wd_entry[9],20.7,49.4
wd_entry[10],-23.6,-48.5
wd_entry[11],20.6,48.2
wd_entry[12],-22.3,-50.9
wd_entry[13],13.1,46.1
wd_entry[14],34.6,62.1
wd_entry[15],17.3,48.9
wd_entry[16],-22.7,-47.4
wd_entry[17],20.1,49.7
wd_entry[18],-28.5,-53.1
wd_entry[19],37.2,57.2
wd_entry[20],-0.9,-34.6
wd_entry[21],-26.5,-51.6
wd_entry[22],5.3,-23.6
wd_entry[23],30.9,-5.6
wd_entry[24],36.5,58.3
wd_entry[25],29.0,52.4
wd_entry[26],34.3,56.5
wd_entry[27],34.6,55.4
wd_entry[28],2.9,-27.8
wd_entry[29],25.5,53.0
wd_entry[30],3.4,-29.9
wd_entry[31],29.8,55.0
wd_entry[32],34.6,54.5
wd_entry[33],36.3,55.2
wd_entry[34],31.2,51.8
wd_entry[35],33.7,52.8
wd_entry[36],35.8,57.9
wd_entry[37],30.9,51.4
wd_entry[38],31.5,63.8
wd_entry[39],26.4,51.0
wd_entry[40],-26.6,-48.6
wd_entry[41],27.8,51.6
wd_entry[42],4.9,39.4
wd_entry[43],32.3,55.2
wd_entry[44],29.4,56.9
wd_entry[45],26.7,51.8
wd_entry[46],23.7,59.7
wd_entry[47],36.8,-1.2
wd_entry[48],31.3,53.2
wd_entry[49],32.8,52.5
wd_entry[50],31.6,54.3
wd_entry[51],30.2,51.7
wd_entry[52],29.6,49.3
wd_entry[53],29.3,50.5
wd_entry[54],30.1,49.7
wd_entry[55],32.5,51.7
wd_entry[56],32.3,51.3
wd_entry[57],4.1,-41.7
wd_entry[58],49.6,69.0
wd_entry[59],1.7,-41.1
wd_entry[60],5.7,25.2
wd_entry[61],3.8,-42.8
wd_entry[62],25.4,51.8
wd_entry[63],22.3,47.0
wd_entry[64],22.8,45.4
wd_entry[65],24.7,47.8
wd_entry[66],26.6,57.6
wd_entry[67],30.1,50.5
wd_entry[68],26.9,-5.4
wd_entry[69],25.3,-6.9
wd_entry[70],30.9,59.6
wd_entry[71],11.8,-23.5
wd_entry[72],-4.5,-28.7
wd_entry[73],8.6,-24.1
wd_entry[74],1.1,43.3
wd_entry[75],8.8,43.2
wd_entry[76],28.4,64.5
wd_entry[77],6.5,42.4
wd_entry[78],-2.8,-30.5
wd_entry[79],-2.6,-32.0
wd_entry[80],-0.5,-29.9
wd_entry[81],11.0,40.8
wd_entry[82],-2.6,-29.5
wd_entry[83],-1.4,-28.5
wd_entry[84],7.0,-27.6
wd_entry[85],-13.3,-33.0
wd_entry[86],-0.0,-39.4
wd_entry[87],-0.6,-30.7
wd_entry[88],21.9,-17.9
wd_entry[89],29.7,50.4
wd_entry[90],-3.2,-44.2
wd_entry[91],-1.3,-42.4
wd_entry[92],27.0,47.8
wd_entry[93],25.5,52.0
wd_entry[94],19.5,46.2
wd_entry[95],24.8,51.6
wd_entry[96],26.2,46.5
wd_entry[97],25.7,45.7
wd_entry[98],22.2,47.1
wd_entry[99],5.8,-37.3
wd_entry[100],25.0,-15.6
wd_entry[101],26.9,47.4
wd_entry[102],24.3,-11.4
wd_entry[103],25.4,47.4
wd_entry[104],27.0,-14.5
wd_entry[105],0.3,-38.6
wd_entry[106],2.8,-40.0
wd_entry[107],22.0,45.5
wd_entry[108],4.9,-38.8
wd_entry[109],26.8,48.2
wd_entry[110],-0.1,-39.9
wd_entry[111],4.0,-39.3
wd_entry[112],23.0,44.8
wd_entry[113],19.1,44.7
wd_entry[114],19.8,-22.9
wd_entry[115],22.0,-19.9
wd_entry[116],21.3,42.5
wd_entry[117],14.0,40.3
wd_entry[118],20.0,-22.9
wd_entry[119],16.0,42.5
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],23.4,43.8
wd_entry[127],24.2,47.2
wd_id[0],819.1,184.3
wd_id[1],770.1,85.3
wd_id[2],784.3,177.6
wd_id[3],776.2,168.7
wd_id[4],778.4,92.1
wd_ready,272.7,164.2
wd_status[0],52.6,-13.9
wd_status[1],75.3,-9.7
wd_valid,444.1,-7.5
wi_done,77.0,-10.8
wi_epn[0],,
wi_epn[1],379.6,261.3
wi_epn[2],186.9,96.9
wi_epn[3],195.3,103.0
wi_epn[4],204.9,111.4
wi_epn[5],200.9,107.1
wi_epn[6],192.6,100.9
wi_epn[7],196.1,103.6
wi_epn[8],199.0,106.4
wi_epn[9],243.9,144.8
wi_epn[10],239.5,137.4
wi_epn[11],256.7,148.9
wi_epn[12],261.3,154.0
wi_epn[13],238.6,136.8
wi_epn[14],231.2,132.4
wi_epn[15],219.4,119.3
wi_epn[16],227.7,126.2
wi_epn[17],154.3,69.5
wi_epn[18],165.8,77.6
wi_epn[19],167.5,78.4
wi_epn[20],169.6,78.8
wi_epn[21],172.4,82.7
wi_epn[22],211.6,122.6
wi_epn[23],164.9,76.7
wi_epn[24],191.8,105.6
wi_epn[25],170.7,79.9
wi_epn[26],183.7,90.5
wi_epn[27],177.5,85.6
wi_epn[28],184.4,90.4
wi_epn[29],188.1,94.3
wi_epn[30],175.3,81.1
wi_epn[31],186.9,89.4
wi_epn[32],174.3,88.6
wi_epn[33],176.4,89.3
wi_epn[34],166.4,75.6
wi_epn[35],173.3,87.1
wi_epn[36],222.5,124.5
wi_epn[37],178.2,90.7
wi_epn[38],178.0,85.3
wi_epn[39],175.5,82.5
wi_hold,98.3,5.7
wi_kind[0],159.7,72.3
wi_kind[1],173.7,84.0
wi_lpid[0],181.9,93.0
wi_lpid[1],182.5,93.6
wi_lpid[2],151.0,65.7
wi_lpid[3],180.9,92.4
wi_lpid[4],179.1,90.5
wi_lpid[5],181.7,92.9
wi_lpid[6],161.3,71.8
wi_lpid[7],160.1,71.3
wi_lpid[8],151.7,65.1
wi_lpid[9],172.7,80.1
wi_lpid[10],150.7,64.3
wi_lpid[11],161.5,71.8
wi_pid[0],235.8,128.0
wi_pid[1],188.4,97.4
wi_pid[2],163.7,73.8
wi_pid[3],212.6,104.7
wi_pid[4],159.1,69.9
wi_pid[5],137.9,55.9
wi_pid[6],139.4,57.5
wi_pid[7],139.3,57.0
wi_pid[8],143.9,59.9
wi_pid[9],144.3,60.3
wi_pid[10],139.6,57.2
wi_pid[11],142.0,58.6
wi_pid[12],143.0,60.5
wi_pid[13],166.0,74.7
wi_pid[14],225.3,114.3
wi_pid[15],140.7,58.0
wi_pid[16],256.9,162.9
wi_pid[17],138.7,56.0
wi_pid[18],138.3,56.7
wi_pid[19],181.2,85.6
wi_ready,70.3,47.3
wi_size[0],191.8,99.7
wi_size[1],219.2,123.1
wi_valid,160.9,72.7
wr_acc[0],322.1,216.3
wr_acc[1],269.4,169.8
wr_epn[0],191.9,99.2
wr_epn[1],229.3,131.7
wr_epn[2],274.7,171.6
wr_epn[3],298.7,182.9
wr_epn[4],244.8,147.1
wr_epn[5],270.3,161.6
wr_epn[6],236.0,139.3
wr_epn[7],329.8,218.3
wr_epn[8],236.4,140.3
wr_epn[9],296.4,190.9
wr_epn[10],315.2,201.4
wr_epn[11],206.6,107.2
wr_epn[12],306.3,199.7
wr_epn[13],218.6,118.3
wr_epn[14],302.4,194.8
wr_epn[15],305.4,193.5
wr_epn[16],269.2,169.1
wr_epn[17],226.8,130.1
wr_epn[18],285.3,185.5
wr_epn[19],364.2,250.2
wr_epn[20],290.4,186.5
wr_epn[21],266.5,166.4
wr_epn[22],299.5,196.7
wr_epn[23],233.7,129.7
wr_epn[24],330.4,218.6
wr_epn[25],290.6,182.7
wr_epn[26],309.2,206.6
wr_epn[27],264.0,151.8
wr_epn[28],307.8,204.1
wr_epn[29],267.4,166.1
wr_epn[30],204.4,106.2
wr_epn[31],228.3,126.4
wr_epn[32],216.5,123.7
wr_epn[33],282.7,180.8
wr_epn[34],255.3,156.1
wr_epn[35],334.3,228.9
wr_epn[36],296.9,196.0
wr_epn[37],215.2,112.2
wr_epn[38],280.8,172.3
wr_epn[39],298.5,195.7
wr_id[0],276.4,166.0
wr_id[1],271.7,163.0
wr_id[2],242.4,134.2
wr_id[3],224.9,122.9
wr_id[4],267.5,152.6
wr_lpid[0],250.3,153.3
wr_lpid[1],294.6,188.1
wr_lpid[2],361.0,246.1
wr_lpid[3],275.5,167.9
wr_lpid[4],320.7,207.6
wr_lpid[5],305.8,199.6
wr_lpid[6],328.6,217.8
wr_lpid[7],330.5,224.7
wr_lpid[8],248.6,149.6
wr_lpid[9],258.6,150.7
wr_lpid[10],327.9,217.6
wr_lpid[11],290.1,185.8
wr_pid[0],370.7,253.3
wr_pid[1],294.4,187.8
wr_pid[2],363.6,251.5
wr_pid[3],221.9,119.8
wr_pid[4],343.1,234.9
wr_pid[5],286.5,180.7
wr_pid[6],232.7,136.0
wr_pid[7],343.0,227.8
wr_pid[8],263.2,164.1
wr_pid[9],271.4,159.4
wr_pid[10],213.5,110.6
wr_pid[11],255.7,158.6
wr_pid[12],325.8,220.2
wr_pid[13],247.4,148.7
wr_pid[14],291.7,184.4
wr_pid[15],210.6,109.2
wr_pid[16],333.9,224.8
wr_pid[17],312.3,205.7
wr_pid[18],388.3,266.1
wr_pid[19],275.4,174.3
wr_priv,276.7,171.0
wr_ready,394.6,-4.3
wr_valid,236.1,130.7
