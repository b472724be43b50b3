port,u_walker_setup,u_walker_hold
clk,,
ev_cas,784.3,142.3
l2_req_addr[3],332.1,107.8
l2_req_addr[4],329.5,110.2
l2_req_addr[5],330.0,109.8
l2_req_addr[6],333.3,107.0
l2_req_addr[7],333.3,106.7
l2_req_addr[8],319.3,119.8
l2_req_addr[9],329.8,109.8
l2_req_addr[10],331.2,108.9
l2_req_addr[11],332.9,107.0
l2_req_addr[12],320.1,119.1
l2_req_addr[13],314.4,124.7
l2_req_addr[14],313.8,124.2
l2_req_addr[15],327.9,111.4
l2_req_addr[16],334.0,105.9
l2_req_addr[17],329.6,109.8
l2_req_addr[18],319.4,120.1
l2_req_addr[19],333.3,106.6
l2_req_addr[20],326.6,112.8
l2_req_addr[21],327.3,112.0
l2_req_addr[22],316.8,122.1
l2_req_addr[23],313.8,125.8
l2_req_addr[24],316.1,123.7
l2_req_addr[25],323.8,115.3
l2_req_addr[26],308.8,128.2
l2_req_addr[27],327.8,111.4
l2_req_addr[28],323.4,115.7
l2_req_addr[29],317.8,121.5
l2_req_addr[30],318.8,120.4
l2_req_addr[31],313.3,124.7
l2_req_addr[32],325.2,114.3
l2_req_addr[33],317.8,121.0
l2_req_addr[34],325.0,114.1
l2_req_addr[35],310.0,126.7
l2_req_addr[36],320.4,118.5
l2_req_addr[37],327.8,111.6
l2_req_addr[38],323.5,115.8
l2_req_addr[39],323.3,115.8
l2_req_addr[40],325.5,113.7
l2_req_addr[41],325.3,113.8
l2_req_addr[42],319.1,119.6
l2_req_addr[43],322.7,116.4
l2_req_addr[44],330.6,108.8
l2_req_addr[45],323.3,115.7
l2_req_addr[46],326.1,113.3
l2_req_addr[47],323.7,115.5
l2_req_addr[48],323.1,116.3
l2_req_addr[49],323.3,115.9
l2_req_addr[50],324.2,114.9
l2_req_addr[51],320.3,118.2
l2_req_addr[52],323.4,115.7
l2_req_addr[53],327.5,111.8
l2_req_addr[54],323.1,116.5
l2_req_addr[55],309.5,129.1
l2_req_cmp[0],298.4,136.4
l2_req_cmp[1],295.9,138.4
l2_req_cmp[2],297.2,138.0
l2_req_cmp[3],309.8,126.2
l2_req_cmp[4],304.4,131.2
l2_req_cmp[5],287.5,146.3
l2_req_cmp[6],283.4,148.8
l2_req_cmp[7],327.9,111.1
l2_req_cmp[8],303.0,132.8
l2_req_cmp[9],302.5,132.5
l2_req_cmp[10],301.4,133.4
l2_req_cmp[11],303.4,130.4
l2_req_cmp[12],297.8,135.4
l2_req_cmp[13],302.2,132.7
l2_req_cmp[14],306.7,129.0
l2_req_cmp[15],318.2,119.7
l2_req_cmp[16],303.7,131.8
l2_req_cmp[17],295.1,138.0
l2_req_cmp[18],298.2,135.7
l2_req_cmp[19],297.6,137.4
l2_req_cmp[20],298.8,135.7
l2_req_cmp[21],283.2,148.7
l2_req_cmp[22],312.1,124.9
l2_req_cmp[23],295.0,139.1
l2_req_cmp[24],312.1,124.9
l2_req_cmp[25],310.9,126.9
l2_req_cmp[26],309.1,127.5
l2_req_cmp[27],288.7,142.5
l2_req_cmp[28],310.2,126.2
l2_req_cmp[29],298.0,136.2
l2_req_cmp[30],312.2,124.8
l2_req_cmp[31],324.8,113.4
l2_req_cmp[32],316.7,120.6
l2_req_cmp[33],313.0,124.3
l2_req_cmp[34],316.1,121.5
l2_req_cmp[35],316.8,120.9
l2_req_cmp[36],322.9,115.6
l2_req_cmp[37],311.6,125.6
l2_req_cmp[38],323.4,115.0
l2_req_cmp[39],315.5,122.1
l2_req_cmp[40],314.5,123.0
l2_req_cmp[41],312.9,124.9
l2_req_cmp[42],316.5,121.0
l2_req_cmp[43],323.3,115.1
l2_req_cmp[44],319.1,119.0
l2_req_cmp[45],323.7,114.9
l2_req_cmp[46],323.5,115.1
l2_req_cmp[47],315.8,122.2
l2_req_cmp[48],306.9,130.3
l2_req_cmp[49],324.2,114.6
l2_req_cmp[50],326.6,112.2
l2_req_cmp[51],316.8,121.3
l2_req_cmp[52],316.8,121.5
l2_req_cmp[53],320.1,118.5
l2_req_cmp[54],320.8,117.6
l2_req_cmp[55],320.2,118.2
l2_req_cmp[56],319.8,118.8
l2_req_cmp[57],321.5,116.9
l2_req_cmp[58],321.5,117.0
l2_req_cmp[59],323.0,115.5
l2_req_cmp[60],324.7,113.3
l2_req_cmp[61],326.5,112.3
l2_req_cmp[62],314.9,122.4
l2_req_cmp[63],316.2,120.3
l2_req_id[0],245.4,176.1
l2_req_id[1],259.6,167.1
l2_req_id[2],322.5,116.5
l2_req_id[3],322.6,115.8
l2_req_op[0],291.2,141.2
l2_req_op[1],,
l2_req_ready,70.8,58.0
l2_req_swap[0],314.7,123.4
l2_req_swap[1],317.9,120.4
l2_req_swap[2],306.4,130.6
l2_req_swap[3],323.7,114.9
l2_req_swap[4],320.2,118.3
l2_req_swap[5],288.3,145.7
l2_req_swap[6],285.9,146.8
l2_req_swap[7],304.8,131.6
l2_req_swap[8],,
l2_req_swap[9],318.6,119.7
l2_req_swap[10],321.6,117.2
l2_req_swap[11],315.5,120.8
l2_req_swap[12],318.0,119.4
l2_req_swap[13],316.9,121.0
l2_req_swap[14],323.3,115.5
l2_req_swap[15],308.2,127.9
l2_req_swap[16],317.6,120.7
l2_req_swap[17],310.1,126.0
l2_req_swap[18],313.0,123.9
l2_req_swap[19],317.9,120.1
l2_req_swap[20],313.3,124.1
l2_req_swap[21],282.1,149.8
l2_req_swap[22],298.3,136.0
l2_req_swap[23],311.4,126.1
l2_req_swap[24],291.9,141.0
l2_req_swap[25],304.1,132.7
l2_req_swap[26],290.9,142.1
l2_req_swap[27],286.0,144.8
l2_req_swap[28],289.5,144.8
l2_req_swap[29],317.6,120.2
l2_req_swap[30],308.0,128.2
l2_req_swap[31],305.4,129.0
l2_req_swap[32],296.3,137.2
l2_req_swap[33],293.4,141.1
l2_req_swap[34],295.2,139.0
l2_req_swap[35],299.0,135.2
l2_req_swap[36],302.1,132.4
l2_req_swap[37],298.8,135.8
l2_req_swap[38],302.0,132.0
l2_req_swap[39],299.9,134.4
l2_req_swap[40],299.6,135.0
l2_req_swap[41],303.0,133.2
l2_req_swap[42],297.4,136.6
l2_req_swap[43],302.4,132.2
l2_req_swap[44],301.4,133.4
l2_req_swap[45],302.5,132.1
l2_req_swap[46],305.8,129.8
l2_req_swap[47],307.8,129.2
l2_req_swap[48],291.5,142.6
l2_req_swap[49],302.0,132.8
l2_req_swap[50],306.4,128.5
l2_req_swap[51],300.9,134.5
l2_req_swap[52],296.3,137.9
l2_req_swap[53],303.0,132.4
l2_req_swap[54],305.2,130.9
l2_req_swap[55],298.7,135.5
l2_req_swap[56],299.4,135.5
l2_req_swap[57],305.1,130.7
l2_req_swap[58],303.0,132.2
l2_req_swap[59],305.1,130.4
l2_req_swap[60],305.4,128.7
l2_req_swap[61],311.6,124.4
l2_req_swap[62],313.5,123.5
l2_req_swap[63],314.4,121.8
l2_req_valid,238.9,183.4
l2_rsp_data[0],209.5,79.3
l2_rsp_data[1],215.2,72.1
l2_rsp_data[2],212.4,76.4
l2_rsp_data[3],215.7,72.8
l2_rsp_data[4],211.2,77.8
l2_rsp_data[5],205.0,84.3
l2_rsp_data[6],215.1,73.6
l2_rsp_data[7],212.8,76.0
l2_rsp_data[8],211.9,76.8
l2_rsp_data[9],211.9,76.9
l2_rsp_data[10],212.3,76.5
l2_rsp_data[11],212.8,76.0
l2_rsp_data[12],211.3,77.6
l2_rsp_data[13],211.3,77.6
l2_rsp_data[14],212.0,76.7
l2_rsp_data[15],210.0,78.8
l2_rsp_data[16],216.1,70.8
l2_rsp_data[17],213.6,73.5
l2_rsp_data[18],214.0,73.4
l2_rsp_data[19],208.9,79.1
l2_rsp_data[20],211.7,75.5
l2_rsp_data[21],215.8,71.4
l2_rsp_data[22],214.1,73.6
l2_rsp_data[23],209.7,78.1
l2_rsp_data[24],213.9,73.7
l2_rsp_data[25],216.5,70.7
l2_rsp_data[26],210.8,76.8
l2_rsp_data[27],211.7,77.0
l2_rsp_data[28],215.5,71.7
l2_rsp_data[29],215.7,71.5
l2_rsp_data[30],211.5,75.9
l2_rsp_data[31],217.1,69.9
l2_rsp_data[32],219.2,67.8
l2_rsp_data[33],215.5,71.6
l2_rsp_data[34],215.4,71.6
l2_rsp_data[35],215.2,72.0
l2_rsp_data[36],216.7,70.7
l2_rsp_data[37],216.1,71.2
l2_rsp_data[38],215.8,71.5
l2_rsp_data[39],205.3,84.2
l2_rsp_data[40],217.2,70.2
l2_rsp_data[41],183.0,97.7
l2_rsp_data[42],183.3,97.4
l2_rsp_data[43],191.8,88.2
l2_rsp_data[44],216.5,71.8
l2_rsp_data[45],216.3,71.0
l2_rsp_data[46],216.8,70.4
l2_rsp_data[47],213.0,75.5
l2_rsp_data[48],216.8,71.1
l2_rsp_data[49],216.2,71.9
l2_rsp_data[50],214.8,73.6
l2_rsp_data[51],211.2,77.4
l2_rsp_data[52],215.5,72.7
l2_rsp_data[53],213.2,75.4
l2_rsp_data[54],213.2,75.2
l2_rsp_data[55],208.5,80.2
l2_rsp_data[56],214.8,73.4
l2_rsp_data[57],214.5,73.8
l2_rsp_data[58],212.9,75.3
l2_rsp_data[59],213.1,75.4
l2_rsp_data[60],214.7,73.6
l2_rsp_data[61],213.7,74.4
l2_rsp_data[62],215.6,72.8
l2_rsp_data[63],213.7,74.2
l2_rsp_err,215.8,70.9
l2_rsp_id[0],57.0,65.9
l2_rsp_id[1],35.7,66.9
l2_rsp_id[2],32.7,77.2
l2_rsp_id[3],34.9,76.9
l2_rsp_ready,199.5,219.7
l2_rsp_valid,225.6,65.4
ptcr_base[0],488.4,348.6
ptcr_base[1],588.2,276.9
ptcr_base[2],563.6,290.3
ptcr_base[3],490.8,346.2
ptcr_base[4],451.7,376.3
ptcr_base[5],512.2,325.8
ptcr_base[6],492.0,343.8
ptcr_base[7],446.8,388.7
ptcr_base[8],470.8,363.3
ptcr_base[9],502.2,335.5
ptcr_base[10],513.8,326.8
ptcr_base[11],463.8,368.0
ptcr_base[12],613.1,253.0
ptcr_base[13],592.5,272.3
ptcr_base[14],550.4,306.9
ptcr_base[15],581.7,277.9
ptcr_base[16],588.7,273.6
ptcr_base[17],588.3,268.8
ptcr_base[18],611.6,250.2
ptcr_base[19],577.9,283.3
ptcr_base[20],509.0,331.6
ptcr_base[21],501.9,340.1
ptcr_base[22],511.7,327.0
ptcr_base[23],490.2,344.8
ptcr_base[24],523.7,319.5
ptcr_base[25],505.3,337.5
ptcr_base[26],511.6,329.4
ptcr_base[27],495.8,345.5
ptcr_base[28],565.3,296.8
ptcr_base[29],580.1,286.2
ptcr_base[30],606.1,258.7
ptcr_base[31],574.8,285.2
ptcr_base[32],584.7,282.8
ptcr_base[33],573.0,290.1
ptcr_base[34],563.8,293.8
ptcr_base[35],564.3,293.5
ptcr_base[36],490.3,350.2
ptcr_base[37],471.9,365.3
ptcr_base[38],463.6,377.1
ptcr_base[39],495.9,343.5
ptcr_base[40],496.3,343.3
ptcr_base[41],503.6,338.5
ptcr_base[42],487.8,354.8
ptcr_base[43],482.9,357.8
ptcr_size[0],478.5,356.4
ptcr_size[1],610.0,258.1
ptcr_size[2],573.1,287.8
ptcr_size[3],586.4,276.2
ptcr_size[4],592.1,271.2
rst_n,744.1,145.4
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
walk_enable,524.2,319.2
wd_entry[0],765.1,195.8
wd_entry[1],761.1,199.4
wd_entry[2],883.2,34.3
wd_entry[3],867.4,50.3
wd_entry[4],774.8,119.9
wd_entry[5],882.0,35.7
wd_entry[6],855.5,61.6
wd_entry[7],772.3,124.1
wd_entry[8],858.7,59.6
wd_entry[9],878.8,37.8
wd_entry[10],859.6,59.2
wd_entry[11],856.0,59.8
wd_entry[12],865.8,54.4
wd_entry[13],856.8,60.1
wd_entry[14],860.2,59.3
wd_entry[15],860.0,57.2
wd_entry[16],858.0,60.9
wd_entry[17],860.2,57.0
wd_entry[18],772.9,123.1
wd_entry[19],764.6,130.8
wd_entry[20],780.7,119.0
wd_entry[21],776.4,188.0
wd_entry[22],782.2,118.9
wd_entry[23],734.3,222.3
wd_entry[24],778.9,120.9
wd_entry[25],745.2,213.0
wd_entry[26],784.0,115.5
wd_entry[27],732.1,225.0
wd_entry[28],757.8,203.2
wd_entry[29],778.7,119.4
wd_entry[30],782.1,116.0
wd_entry[31],862.3,56.6
wd_entry[32],782.7,116.5
wd_entry[33],863.9,55.0
wd_entry[34],772.3,123.0
wd_entry[35],776.2,119.1
wd_entry[36],786.6,112.2
wd_entry[37],772.1,123.8
wd_entry[38],781.4,117.1
wd_entry[39],773.1,121.7
wd_entry[40],782.7,115.8
wd_entry[41],768.2,195.1
wd_entry[42],742.7,147.1
wd_entry[43],741.2,148.1
wd_entry[44],881.1,35.9
wd_entry[45],852.6,64.2
wd_entry[46],877.5,37.4
wd_entry[47],851.1,64.8
wd_entry[48],876.8,38.0
wd_entry[49],861.1,57.1
wd_entry[50],849.1,65.8
wd_entry[51],848.5,66.6
wd_entry[52],842.0,71.1
wd_entry[53],857.8,59.7
wd_entry[54],851.6,66.7
wd_entry[55],856.6,60.9
wd_entry[56],842.8,71.6
wd_entry[57],848.9,66.3
wd_entry[58],856.9,63.4
wd_entry[59],850.7,69.7
wd_entry[60],847.2,66.7
wd_entry[61],848.4,67.2
wd_entry[62],773.5,124.2
wd_entry[63],758.4,132.0
wd_entry[64],877.9,41.5
wd_entry[65],757.4,133.2
wd_entry[66],763.1,200.1
wd_entry[67],878.8,42.5
wd_entry[68],851.2,65.3
wd_entry[69],762.6,201.5
wd_entry[70],844.6,71.7
wd_entry[71],756.1,134.5
wd_entry[72],843.4,72.5
wd_entry[73],849.9,65.7
wd_entry[74],863.2,55.9
wd_entry[75],858.0,59.9
wd_entry[76],864.4,55.3
wd_entry[77],849.4,68.8
wd_entry[78],858.8,58.2
wd_entry[79],868.2,52.0
wd_entry[80],845.0,72.6
wd_entry[81],836.0,79.4
wd_entry[82],760.3,133.5
wd_entry[83],754.7,139.9
wd_entry[84],748.2,212.4
wd_entry[85],730.8,153.7
wd_entry[86],748.3,143.6
wd_entry[87],731.6,152.3
wd_entry[88],762.7,200.6
wd_entry[89],738.0,149.5
wd_entry[90],762.5,135.5
wd_entry[91],739.4,145.3
wd_entry[92],753.4,140.8
wd_entry[93],762.6,131.0
wd_entry[94],758.9,134.9
wd_entry[95],766.4,126.9
wd_entry[96],756.7,137.0
wd_entry[97],748.9,143.3
wd_entry[98],755.1,136.7
wd_entry[99],763.7,129.3
wd_entry[100],761.5,133.3
wd_entry[101],767.0,125.9
wd_entry[102],744.9,138.4
wd_entry[103],772.1,120.9
wd_entry[104],751.3,134.4
wd_entry[105],774.8,118.3
wd_entry[106],748.1,137.6
wd_entry[107],725.6,154.5
wd_entry[108],856.1,61.9
wd_entry[109],856.2,62.9
wd_entry[110],877.2,42.2
wd_entry[111],859.4,59.6
wd_entry[112],858.8,59.4
wd_entry[113],858.5,60.7
wd_entry[114],857.1,60.1
wd_entry[115],859.7,58.8
wd_entry[116],852.3,64.3
wd_entry[117],859.5,58.2
wd_entry[118],852.2,70.7
wd_entry[119],860.2,57.9
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],853.5,64.5
wd_entry[127],847.1,70.4
wd_id[0],-110.4,148.5
wd_id[1],-58.7,116.5
wd_id[2],-90.2,207.3
wd_id[3],-74.4,202.3
wd_id[4],-67.6,189.1
wd_ready,601.0,247.0
wd_status[0],806.7,70.5
wd_status[1],806.5,69.5
wd_valid,333.7,144.0
wi_done,828.5,63.8
wi_epn[0],,
wi_epn[1],798.9,124.8
wi_epn[2],714.2,167.2
wi_epn[3],699.4,173.6
wi_epn[4],686.6,183.3
wi_epn[5],712.2,168.9
wi_epn[6],692.4,177.8
wi_epn[7],685.4,184.4
wi_epn[8],697.0,176.0
wi_epn[9],793.1,133.9
wi_epn[10],656.0,268.4
wi_epn[11],507.5,360.1
wi_epn[12],813.8,132.7
wi_epn[13],623.3,291.8
wi_epn[14],716.1,164.5
wi_epn[15],708.7,167.4
wi_epn[16],648.7,274.3
wi_epn[17],801.6,125.5
wi_epn[18],719.5,159.4
wi_epn[19],800.2,126.8
wi_epn[20],728.2,152.2
wi_epn[21],687.0,248.2
wi_epn[22],725.1,155.3
wi_epn[23],702.0,172.9
wi_epn[24],713.5,165.1
wi_epn[25],699.4,176.4
wi_epn[26],718.1,160.7
wi_epn[27],710.2,167.9
wi_epn[28],728.3,153.7
wi_epn[29],717.1,160.3
wi_epn[30],679.6,251.3
wi_epn[31],706.5,169.4
wi_epn[32],536.9,380.1
wi_epn[33],686.8,189.8
wi_epn[34],685.1,249.6
wi_epn[35],683.9,252.8
wi_epn[36],693.7,179.7
wi_epn[37],696.0,180.2
wi_epn[38],699.7,177.0
wi_epn[39],709.6,173.2
wi_hold,835.7,61.9
wi_kind[0],675.8,254.2
wi_kind[1],668.9,199.3
wi_lpid[0],689.7,175.8
wi_lpid[1],698.4,169.5
wi_lpid[2],706.2,163.6
wi_lpid[3],685.5,183.8
wi_lpid[4],710.6,159.0
wi_lpid[5],714.7,156.6
wi_lpid[6],669.3,190.2
wi_lpid[7],711.1,160.4
wi_lpid[8],696.4,178.8
wi_lpid[9],726.3,148.9
wi_lpid[10],726.9,155.8
wi_lpid[11],705.2,164.1
wi_pid[0],831.0,118.4
wi_pid[1],757.8,135.7
wi_pid[2],641.0,283.4
wi_pid[3],809.0,138.1
wi_pid[4],695.8,245.5
wi_pid[5],744.4,141.5
wi_pid[6],588.2,311.9
wi_pid[7],600.3,303.6
wi_pid[8],717.4,162.9
wi_pid[9],751.9,135.8
wi_pid[10],723.3,193.3
wi_pid[11],716.9,222.9
wi_pid[12],744.3,141.9
wi_pid[13],727.5,156.0
wi_pid[14],725.6,157.3
wi_pid[15],673.5,256.0
wi_pid[16],736.8,146.6
wi_pid[17],747.3,139.0
wi_pid[18],741.7,141.5
wi_pid[19],732.0,158.2
wi_ready,767.0,175.2
wi_size[0],689.5,228.1
wi_size[1],686.6,229.6
wi_valid,746.5,165.8
wr_acc[0],546.4,316.9
wr_acc[1],478.1,366.1
wr_epn[0],625.2,246.5
wr_epn[1],494.8,356.6
wr_epn[2],614.7,257.6
wr_epn[3],553.7,298.2
wr_epn[4],550.8,308.2
wr_epn[5],632.7,235.6
wr_epn[6],589.2,275.2
wr_epn[7],451.2,394.8
wr_epn[8],594.7,274.9
wr_epn[9],522.2,332.3
wr_epn[10],591.2,263.0
wr_epn[11],610.1,251.5
wr_epn[12],630.4,242.9
wr_epn[13],655.8,220.8
wr_epn[14],610.4,258.4
wr_epn[15],472.1,378.2
wr_epn[16],567.8,295.7
wr_epn[17],566.2,298.0
wr_epn[18],563.4,302.1
wr_epn[19],525.6,327.5
wr_epn[20],593.7,271.0
wr_epn[21],596.1,273.9
wr_epn[22],516.2,342.4
wr_epn[23],618.1,244.1
wr_epn[24],578.0,283.0
wr_epn[25],620.6,236.9
wr_epn[26],471.1,374.3
wr_epn[27],458.7,390.0
wr_epn[28],587.7,277.5
wr_epn[29],442.0,392.8
wr_epn[30],601.2,267.4
wr_epn[31],566.7,293.2
wr_epn[32],657.9,215.2
wr_epn[33],483.3,366.8
wr_epn[34],635.9,231.4
wr_epn[35],623.0,246.0
wr_epn[36],684.2,196.0
wr_epn[37],587.9,260.8
wr_epn[38],621.0,252.4
wr_epn[39],617.7,244.5
wr_id[0],553.6,294.5
wr_id[1],553.0,296.4
wr_id[2],592.4,258.0
wr_id[3],602.5,254.8
wr_id[4],544.7,296.4
wr_lpid[0],552.3,302.3
wr_lpid[1],596.3,258.4
wr_lpid[2],455.2,387.6
wr_lpid[3],441.0,392.4
wr_lpid[4],587.2,275.1
wr_lpid[5],614.8,249.7
wr_lpid[6],551.1,302.3
wr_lpid[7],570.0,278.1
wr_lpid[8],435.7,393.1
wr_lpid[9],486.9,363.4
wr_lpid[10],487.6,357.4
wr_lpid[11],426.4,404.0
wr_pid[0],496.7,361.2
wr_pid[1],424.9,408.6
wr_pid[2],464.5,375.3
wr_pid[3],498.3,341.4
wr_pid[4],545.6,310.2
wr_pid[5],626.2,240.2
wr_pid[6],635.7,233.1
wr_pid[7],381.0,433.2
wr_pid[8],507.1,331.8
wr_pid[9],484.9,361.6
wr_pid[10],565.1,290.4
wr_pid[11],460.4,387.7
wr_pid[12],532.5,327.0
wr_pid[13],559.5,302.3
wr_pid[14],529.4,321.6
wr_pid[15],490.2,348.7
wr_pid[16],537.8,323.3
wr_pid[17],508.3,341.8
wr_pid[18],488.2,364.4
wr_pid[19],502.9,344.8
wr_priv,476.2,370.9
wr_ready,369.6,121.7
wr_valid,581.7,273.6
