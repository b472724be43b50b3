port,u_walker_setup,u_walker_hold
clk,,
ev_cas,807.8,83.3
l2_req_addr[3],316.9,119.0
l2_req_addr[4],305.3,128.8
l2_req_addr[5],315.4,120.3
l2_req_addr[6],316.4,119.3
l2_req_addr[7],318.4,117.3
l2_req_addr[8],319.3,116.6
l2_req_addr[9],275.9,155.2
l2_req_addr[10],278.7,152.1
l2_req_addr[11],279.0,151.1
l2_req_addr[12],316.3,119.8
l2_req_addr[13],296.0,138.0
l2_req_addr[14],315.2,120.8
l2_req_addr[15],320.1,116.0
l2_req_addr[16],318.9,117.3
l2_req_addr[17],316.4,119.6
l2_req_addr[18],305.1,130.4
l2_req_addr[19],314.8,121.0
l2_req_addr[20],313.7,122.1
l2_req_addr[21],320.1,116.0
l2_req_addr[22],287.6,144.6
l2_req_addr[23],320.5,115.5
l2_req_addr[24],312.1,123.9
l2_req_addr[25],303.5,131.2
l2_req_addr[26],311.2,125.2
l2_req_addr[27],296.6,137.8
l2_req_addr[28],317.1,119.2
l2_req_addr[29],306.3,130.2
l2_req_addr[30],301.9,132.6
l2_req_addr[31],297.1,138.1
l2_req_addr[32],308.2,127.7
l2_req_addr[33],309.0,127.6
l2_req_addr[34],314.4,121.2
l2_req_addr[35],311.8,124.3
l2_req_addr[36],319.8,116.1
l2_req_addr[37],315.0,120.7
l2_req_addr[38],316.2,120.0
l2_req_addr[39],311.0,124.9
l2_req_addr[40],320.5,115.9
l2_req_addr[41],316.3,119.6
l2_req_addr[42],320.8,115.1
l2_req_addr[43],319.4,116.9
l2_req_addr[44],316.3,119.8
l2_req_addr[45],313.1,123.0
l2_req_addr[46],321.1,115.1
l2_req_addr[47],320.9,115.6
l2_req_addr[48],313.9,122.3
l2_req_addr[49],318.1,118.3
l2_req_addr[50],316.2,120.2
l2_req_addr[51],308.8,126.7
l2_req_addr[52],314.7,121.7
l2_req_addr[53],299.6,135.5
l2_req_addr[54],319.3,117.2
l2_req_addr[55],314.2,121.4
l2_req_cmp[0],293.3,137.6
l2_req_cmp[1],289.8,142.4
l2_req_cmp[2],289.9,141.5
l2_req_cmp[3],294.3,138.6
l2_req_cmp[4],287.6,143.0
l2_req_cmp[5],281.4,147.2
l2_req_cmp[6],278.3,149.9
l2_req_cmp[7],294.9,138.5
l2_req_cmp[8],294.3,139.7
l2_req_cmp[9],285.3,144.4
l2_req_cmp[10],292.1,139.3
l2_req_cmp[11],285.1,146.0
l2_req_cmp[12],289.5,140.7
l2_req_cmp[13],293.2,137.5
l2_req_cmp[14],287.3,142.4
l2_req_cmp[15],298.2,134.3
l2_req_cmp[16],284.5,146.0
l2_req_cmp[17],294.1,137.7
l2_req_cmp[18],286.4,144.1
l2_req_cmp[19],296.3,135.6
l2_req_cmp[20],282.9,147.5
l2_req_cmp[21],279.1,148.7
l2_req_cmp[22],299.2,134.6
l2_req_cmp[23],280.4,149.4
l2_req_cmp[24],312.0,122.7
l2_req_cmp[25],295.8,136.0
l2_req_cmp[26],310.1,123.9
l2_req_cmp[27],272.3,154.8
l2_req_cmp[28],266.4,160.5
l2_req_cmp[29],290.3,140.3
l2_req_cmp[30],295.8,137.0
l2_req_cmp[31],314.6,119.7
l2_req_cmp[32],313.2,121.0
l2_req_cmp[33],310.7,123.2
l2_req_cmp[34],302.8,130.6
l2_req_cmp[35],306.1,127.4
l2_req_cmp[36],308.1,125.4
l2_req_cmp[37],306.7,126.5
l2_req_cmp[38],303.4,129.7
l2_req_cmp[39],304.7,128.9
l2_req_cmp[40],302.0,131.1
l2_req_cmp[41],301.9,130.9
l2_req_cmp[42],310.4,123.4
l2_req_cmp[43],308.0,125.6
l2_req_cmp[44],306.3,127.3
l2_req_cmp[45],308.5,125.2
l2_req_cmp[46],307.2,126.4
l2_req_cmp[47],303.0,130.7
l2_req_cmp[48],315.7,118.8
l2_req_cmp[49],304.1,129.8
l2_req_cmp[50],305.1,128.8
l2_req_cmp[51],305.6,128.6
l2_req_cmp[52],313.5,121.3
l2_req_cmp[53],312.7,122.0
l2_req_cmp[54],305.7,128.4
l2_req_cmp[55],314.4,120.5
l2_req_cmp[56],306.7,127.4
l2_req_cmp[57],308.6,125.9
l2_req_cmp[58],316.4,118.6
l2_req_cmp[59],308.7,126.0
l2_req_cmp[60],314.3,120.5
l2_req_cmp[61],312.2,122.3
l2_req_cmp[62],300.9,132.1
l2_req_cmp[63],301.2,132.1
l2_req_id[0],246.2,174.9
l2_req_id[1],225.0,198.6
l2_req_id[2],282.8,146.4
l2_req_id[3],283.5,145.0
l2_req_op[0],251.8,173.4
l2_req_op[1],,
l2_req_ready,83.6,105.7
l2_req_swap[0],314.0,120.9
l2_req_swap[1],305.5,128.7
l2_req_swap[2],300.3,133.2
l2_req_swap[3],292.7,139.9
l2_req_swap[4],304.6,128.9
l2_req_swap[5],281.4,147.2
l2_req_swap[6],279.0,149.2
l2_req_swap[7],298.2,137.5
l2_req_swap[8],,
l2_req_swap[9],307.9,126.0
l2_req_swap[10],311.2,123.3
l2_req_swap[11],302.4,131.9
l2_req_swap[12],308.6,125.4
l2_req_swap[13],314.0,120.8
l2_req_swap[14],306.6,127.0
l2_req_swap[15],304.7,129.0
l2_req_swap[16],304.3,129.1
l2_req_swap[17],303.9,129.8
l2_req_swap[18],298.9,134.0
l2_req_swap[19],312.2,122.1
l2_req_swap[20],296.8,136.4
l2_req_swap[21],277.3,150.1
l2_req_swap[22],294.4,138.7
l2_req_swap[23],298.8,134.8
l2_req_swap[24],294.3,137.0
l2_req_swap[25],285.5,144.3
l2_req_swap[26],287.4,142.5
l2_req_swap[27],269.3,157.5
l2_req_swap[28],264.4,162.2
l2_req_swap[29],305.9,127.9
l2_req_swap[30],294.1,138.4
l2_req_swap[31],294.7,135.8
l2_req_swap[32],289.7,140.8
l2_req_swap[33],292.3,138.9
l2_req_swap[34],279.4,149.3
l2_req_swap[35],290.9,140.4
l2_req_swap[36],290.3,140.5
l2_req_swap[37],290.1,139.7
l2_req_swap[38],282.1,148.2
l2_req_swap[39],286.7,143.4
l2_req_swap[40],282.1,148.1
l2_req_swap[41],279.4,150.6
l2_req_swap[42],292.4,138.6
l2_req_swap[43],288.8,141.6
l2_req_swap[44],284.6,145.3
l2_req_swap[45],289.7,140.7
l2_req_swap[46],285.3,144.1
l2_req_swap[47],284.3,146.6
l2_req_swap[48],305.8,127.2
l2_req_swap[49],286.4,144.6
l2_req_swap[50],284.0,146.2
l2_req_swap[51],288.3,142.5
l2_req_swap[52],296.6,135.0
l2_req_swap[53],293.1,138.2
l2_req_swap[54],284.4,146.0
l2_req_swap[55],299.6,132.8
l2_req_swap[56],287.5,144.0
l2_req_swap[57],295.1,137.2
l2_req_swap[58],297.3,134.6
l2_req_swap[59],294.4,137.4
l2_req_swap[60],295.4,136.2
l2_req_swap[61],294.0,137.6
l2_req_swap[62],299.7,133.2
l2_req_swap[63],287.6,143.0
l2_req_valid,258.9,166.9
l2_rsp_data[0],135.8,128.1
l2_rsp_data[1],162.3,108.5
l2_rsp_data[2],162.0,109.0
l2_rsp_data[3],162.0,108.9
l2_rsp_data[4],163.4,107.3
l2_rsp_data[5],154.4,117.4
l2_rsp_data[6],158.9,112.3
l2_rsp_data[7],151.0,119.9
l2_rsp_data[8],137.2,126.3
l2_rsp_data[9],157.0,114.6
l2_rsp_data[10],162.4,108.7
l2_rsp_data[11],158.7,112.8
l2_rsp_data[12],159.4,112.1
l2_rsp_data[13],134.9,129.3
l2_rsp_data[14],159.0,111.9
l2_rsp_data[15],160.5,110.9
l2_rsp_data[16],136.2,127.5
l2_rsp_data[17],153.9,117.7
l2_rsp_data[18],138.7,124.0
l2_rsp_data[19],160.8,109.8
l2_rsp_data[20],154.8,115.7
l2_rsp_data[21],140.9,121.6
l2_rsp_data[22],157.2,113.7
l2_rsp_data[23],136.6,126.1
l2_rsp_data[24],154.1,116.1
l2_rsp_data[25],131.4,131.7
l2_rsp_data[26],156.6,113.5
l2_rsp_data[27],134.4,128.7
l2_rsp_data[28],136.8,125.7
l2_rsp_data[29],157.9,111.6
l2_rsp_data[30],156.3,113.9
l2_rsp_data[31],128.5,134.5
l2_rsp_data[32],134.5,128.3
l2_rsp_data[33],137.6,125.4
l2_rsp_data[34],131.7,131.8
l2_rsp_data[35],137.2,125.5
l2_rsp_data[36],134.3,128.4
l2_rsp_data[37],135.2,127.4
l2_rsp_data[38],129.4,133.9
l2_rsp_data[39],136.8,126.0
l2_rsp_data[40],130.8,132.7
l2_rsp_data[41],134.4,128.9
l2_rsp_data[42],155.0,114.7
l2_rsp_data[43],133.8,129.4
l2_rsp_data[44],135.6,127.1
l2_rsp_data[45],130.3,132.8
l2_rsp_data[46],133.8,128.9
l2_rsp_data[47],133.1,130.4
l2_rsp_data[48],134.4,128.3
l2_rsp_data[49],133.7,129.5
l2_rsp_data[50],129.4,133.3
l2_rsp_data[51],134.4,128.8
l2_rsp_data[52],137.8,124.6
l2_rsp_data[53],136.5,126.0
l2_rsp_data[54],164.1,106.7
l2_rsp_data[55],135.3,127.5
l2_rsp_data[56],139.7,122.9
l2_rsp_data[57],135.6,127.7
l2_rsp_data[58],133.7,129.9
l2_rsp_data[59],159.5,112.2
l2_rsp_data[60],138.1,126.1
l2_rsp_data[61],137.9,126.6
l2_rsp_data[62],138.5,124.2
l2_rsp_data[63],140.6,122.0
l2_rsp_err,138.1,124.7
l2_rsp_id[0],80.5,91.5
l2_rsp_id[1],77.6,91.9
l2_rsp_id[2],74.5,91.5
l2_rsp_id[3],75.9,92.8
l2_rsp_ready,211.2,212.4
l2_rsp_valid,159.3,120.5
ptcr_base[0],642.3,228.6
ptcr_base[1],654.1,213.7
ptcr_base[2],693.5,179.0
ptcr_base[3],647.5,217.7
ptcr_base[4],694.1,179.0
ptcr_base[5],677.5,191.1
ptcr_base[6],671.2,201.1
ptcr_base[7],673.3,198.9
ptcr_base[8],670.2,203.1
ptcr_base[9],668.4,204.5
ptcr_base[10],692.7,180.7
ptcr_base[11],680.8,194.2
ptcr_base[12],678.9,194.0
ptcr_base[13],663.7,207.1
ptcr_base[14],632.7,233.4
ptcr_base[15],662.4,206.5
ptcr_base[16],686.5,185.3
ptcr_base[17],675.7,192.5
ptcr_base[18],688.5,182.5
ptcr_base[19],672.1,194.8
ptcr_base[20],683.8,186.5
ptcr_base[21],671.8,194.3
ptcr_base[22],685.6,186.0
ptcr_base[23],690.9,179.9
ptcr_base[24],681.7,195.4
ptcr_base[25],688.2,183.4
ptcr_base[26],686.7,185.0
ptcr_base[27],651.3,217.4
ptcr_base[28],651.5,215.9
ptcr_base[29],633.5,232.4
ptcr_base[30],673.1,198.5
ptcr_base[31],683.0,187.7
ptcr_base[32],675.6,198.4
ptcr_base[33],671.2,198.5
ptcr_base[34],649.1,214.4
ptcr_base[35],647.3,219.3
ptcr_base[36],647.2,216.6
ptcr_base[37],669.2,202.0
ptcr_base[38],637.4,230.2
ptcr_base[39],649.4,215.3
ptcr_base[40],656.0,209.3
ptcr_base[41],673.1,195.9
ptcr_base[42],675.9,194.5
ptcr_base[43],667.2,202.8
ptcr_size[0],654.1,210.9
ptcr_size[1],677.4,194.9
ptcr_size[2],674.8,199.0
ptcr_size[3],688.8,186.8
ptcr_size[4],675.7,195.8
rst_n,796.5,95.7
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
walk_enable,624.3,232.3
wd_entry[0],731.2,247.3
wd_entry[1],719.8,263.6
wd_entry[2],726.7,257.8
wd_entry[3],715.9,267.5
wd_entry[4],741.4,244.6
wd_entry[5],744.1,240.5
wd_entry[6],739.1,246.5
wd_entry[7],726.1,216.0
wd_entry[8],767.6,228.4
wd_entry[9],757.0,238.4
wd_entry[10],807.8,199.1
wd_entry[11],757.0,238.4
wd_entry[12],803.9,204.4
wd_entry[13],761.4,228.7
wd_entry[14],704.8,242.2
wd_entry[15],758.1,237.2
wd_entry[16],800.3,206.0
wd_entry[17],782.4,214.5
wd_entry[18],804.1,197.6
wd_entry[19],738.4,248.7
wd_entry[20],778.8,214.4
wd_entry[21],802.4,200.1
wd_entry[22],787.1,220.1
wd_entry[23],720.1,228.7
wd_entry[24],737.6,250.4
wd_entry[25],758.8,227.3
wd_entry[26],738.5,249.4
wd_entry[27],738.2,249.6
wd_entry[28],801.2,205.1
wd_entry[29],731.3,247.6
wd_entry[30],728.2,219.6
wd_entry[31],732.9,249.1
wd_entry[32],736.9,250.1
wd_entry[33],737.6,249.4
wd_entry[34],728.4,257.4
wd_entry[35],737.5,249.7
wd_entry[36],704.2,242.4
wd_entry[37],766.0,223.2
wd_entry[38],709.2,238.5
wd_entry[39],743.1,239.7
wd_entry[40],804.0,203.1
wd_entry[41],744.5,239.7
wd_entry[42],773.9,223.0
wd_entry[43],741.0,246.6
wd_entry[44],757.7,236.0
wd_entry[45],703.6,236.8
wd_entry[46],759.4,235.0
wd_entry[47],776.5,220.4
wd_entry[48],744.9,242.7
wd_entry[49],755.1,235.2
wd_entry[50],748.8,239.1
wd_entry[51],741.1,246.1
wd_entry[52],749.4,241.0
wd_entry[53],748.8,239.6
wd_entry[54],747.1,240.6
wd_entry[55],739.0,247.4
wd_entry[56],744.8,242.9
wd_entry[57],770.0,217.5
wd_entry[58],727.7,259.3
wd_entry[59],765.3,217.5
wd_entry[60],766.9,220.3
wd_entry[61],785.3,203.1
wd_entry[62],735.7,244.5
wd_entry[63],742.8,239.5
wd_entry[64],757.2,230.0
wd_entry[65],762.7,224.3
wd_entry[66],764.5,218.9
wd_entry[67],704.5,241.3
wd_entry[68],733.4,209.0
wd_entry[69],769.9,214.5
wd_entry[70],714.5,234.8
wd_entry[71],785.1,214.7
wd_entry[72],802.5,204.8
wd_entry[73],791.2,205.5
wd_entry[74],782.0,218.9
wd_entry[75],772.8,219.2
wd_entry[76],786.3,221.1
wd_entry[77],767.7,224.4
wd_entry[78],803.5,203.1
wd_entry[79],786.5,216.9
wd_entry[80],792.3,214.9
wd_entry[81],779.4,221.0
wd_entry[82],792.2,210.2
wd_entry[83],787.2,214.6
wd_entry[84],782.1,208.1
wd_entry[85],786.4,209.7
wd_entry[86],786.2,204.0
wd_entry[87],789.5,214.6
wd_entry[88],775.3,214.7
wd_entry[89],760.2,231.5
wd_entry[90],796.9,191.1
wd_entry[91],795.5,192.6
wd_entry[92],763.6,228.2
wd_entry[93],748.0,235.5
wd_entry[94],752.9,231.2
wd_entry[95],748.7,235.0
wd_entry[96],754.5,235.5
wd_entry[97],765.4,227.1
wd_entry[98],758.6,230.7
wd_entry[99],790.2,202.7
wd_entry[100],773.2,221.1
wd_entry[101],760.0,231.7
wd_entry[102],763.0,227.2
wd_entry[103],767.0,225.1
wd_entry[104],764.0,228.0
wd_entry[105],785.2,200.4
wd_entry[106],789.9,202.3
wd_entry[107],768.2,224.9
wd_entry[108],788.6,203.2
wd_entry[109],766.0,225.8
wd_entry[110],800.1,193.4
wd_entry[111],788.5,203.3
wd_entry[112],766.1,225.9
wd_entry[113],761.0,224.3
wd_entry[114],775.5,217.0
wd_entry[115],775.3,218.0
wd_entry[116],770.1,221.9
wd_entry[117],764.4,220.6
wd_entry[118],771.3,220.5
wd_entry[119],761.2,223.5
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],767.8,223.3
wd_entry[127],779.5,210.5
wd_id[0],28.4,286.0
wd_id[1],30.0,239.6
wd_id[2],73.3,280.2
wd_id[3],62.3,271.6
wd_id[4],44.9,251.1
wd_ready,692.0,166.0
wd_status[0],737.8,135.1
wd_status[1],753.3,125.7
wd_valid,290.3,203.8
wi_done,780.8,100.5
wi_epn[0],,
wi_epn[1],497.8,411.9
wi_epn[2],749.6,181.5
wi_epn[3],672.8,263.8
wi_epn[4],715.6,278.3
wi_epn[5],729.3,200.4
wi_epn[6],680.7,254.9
wi_epn[7],696.4,176.7
wi_epn[8],656.2,279.2
wi_epn[9],595.3,332.3
wi_epn[10],613.9,295.8
wi_epn[11],606.5,304.0
wi_epn[12],601.8,307.6
wi_epn[13],695.8,214.2
wi_epn[14],619.9,296.7
wi_epn[15],660.1,271.2
wi_epn[16],708.2,280.3
wi_epn[17],780.3,219.2
wi_epn[18],701.4,236.0
wi_epn[19],702.1,235.2
wi_epn[20],701.7,235.5
wi_epn[21],758.0,171.8
wi_epn[22],712.7,276.6
wi_epn[23],700.8,236.4
wi_epn[24],673.0,260.9
wi_epn[25],761.9,168.2
wi_epn[26],740.1,253.7
wi_epn[27],746.8,247.7
wi_epn[28],748.0,180.9
wi_epn[29],733.2,259.4
wi_epn[30],743.8,182.5
wi_epn[31],668.2,260.9
wi_epn[32],757.7,166.8
wi_epn[33],749.6,181.7
wi_epn[34],756.4,173.2
wi_epn[35],755.8,241.6
wi_epn[36],729.7,253.7
wi_epn[37],762.2,169.8
wi_epn[38],753.8,165.5
wi_epn[39],753.0,165.3
wi_hold,785.9,99.3
wi_kind[0],776.3,149.7
wi_kind[1],713.1,160.3
wi_lpid[0],763.2,168.5
wi_lpid[1],728.9,147.5
wi_lpid[2],816.5,121.6
wi_lpid[3],766.4,166.4
wi_lpid[4],727.7,147.6
wi_lpid[5],724.7,150.6
wi_lpid[6],792.6,139.6
wi_lpid[7],811.7,126.9
wi_lpid[8],802.9,131.4
wi_lpid[9],778.3,150.8
wi_lpid[10],810.5,125.9
wi_lpid[11],810.7,127.2
wi_pid[0],629.3,221.4
wi_pid[1],775.9,157.4
wi_pid[2],783.4,146.7
wi_pid[3],720.7,192.3
wi_pid[4],774.3,148.0
wi_pid[5],832.7,114.0
wi_pid[6],826.8,119.6
wi_pid[7],817.0,122.0
wi_pid[8],818.7,119.7
wi_pid[9],814.8,122.9
wi_pid[10],814.2,124.0
wi_pid[11],839.2,106.2
wi_pid[12],811.4,127.1
wi_pid[13],775.8,151.0
wi_pid[14],707.9,201.1
wi_pid[15],816.7,121.4
wi_pid[16],615.2,317.2
wi_pid[17],815.4,122.6
wi_pid[18],821.3,118.0
wi_pid[19],753.5,168.8
wi_ready,641.2,266.6
wi_size[0],703.4,165.1
wi_size[1],660.6,261.2
wi_valid,791.6,122.3
wr_acc[0],563.2,293.8
wr_acc[1],608.3,257.1
wr_epn[0],709.8,165.8
wr_epn[1],665.1,206.5
wr_epn[2],612.3,245.2
wr_epn[3],586.9,265.2
wr_epn[4],646.1,223.7
wr_epn[5],630.2,230.6
wr_epn[6],654.5,214.9
wr_epn[7],576.2,282.8
wr_epn[8],636.8,230.4
wr_epn[9],582.1,279.3
wr_epn[10],565.4,289.2
wr_epn[11],663.8,198.3
wr_epn[12],564.3,289.4
wr_epn[13],680.0,190.7
wr_epn[14],589.8,263.6
wr_epn[15],590.5,266.8
wr_epn[16],609.0,250.9
wr_epn[17],666.1,207.8
wr_epn[18],598.3,265.9
wr_epn[19],509.5,336.9
wr_epn[20],596.7,262.2
wr_epn[21],605.0,258.6
wr_epn[22],567.1,293.3
wr_epn[23],657.2,207.4
wr_epn[24],565.1,291.4
wr_epn[25],617.4,241.6
wr_epn[26],593.0,272.4
wr_epn[27],633.1,219.4
wr_epn[28],580.2,281.4
wr_epn[29],632.5,232.7
wr_epn[30],716.7,155.1
wr_epn[31],687.3,181.4
wr_epn[32],669.3,202.3
wr_epn[33],605.6,257.1
wr_epn[34],637.1,228.0
wr_epn[35],543.6,313.4
wr_epn[36],599.5,265.0
wr_epn[37],668.9,194.6
wr_epn[38],601.6,255.2
wr_epn[39],601.2,260.7
wr_id[0],629.0,227.0
wr_id[1],625.6,229.5
wr_id[2],663.0,193.2
wr_id[3],695.5,171.7
wr_id[4],642.2,208.7
wr_lpid[0],635.3,233.8
wr_lpid[1],574.8,285.3
wr_lpid[2],518.0,331.5
wr_lpid[3],619.7,243.7
wr_lpid[4],545.9,306.7
wr_lpid[5],553.9,291.7
wr_lpid[6],585.7,271.8
wr_lpid[7],592.1,269.8
wr_lpid[8],681.7,190.2
wr_lpid[9],646.2,213.8
wr_lpid[10],529.5,313.3
wr_lpid[11],611.8,250.0
wr_pid[0],501.8,348.0
wr_pid[1],560.5,290.9
wr_pid[2],510.5,336.1
wr_pid[3],653.3,212.3
wr_pid[4],514.9,333.6
wr_pid[5],568.3,289.4
wr_pid[6],633.0,230.2
wr_pid[7],525.0,312.5
wr_pid[8],596.5,257.0
wr_pid[9],596.9,258.5
wr_pid[10],656.2,207.3
wr_pid[11],603.3,255.6
wr_pid[12],544.8,308.4
wr_pid[13],609.1,252.1
wr_pid[14],592.6,267.8
wr_pid[15],647.5,215.8
wr_pid[16],504.0,339.6
wr_pid[17],549.1,300.9
wr_pid[18],465.0,378.3
wr_pid[19],580.4,272.3
wr_priv,600.4,263.9
wr_ready,456.3,97.8
wr_valid,688.5,202.7
