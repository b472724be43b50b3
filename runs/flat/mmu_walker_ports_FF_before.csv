port,u_walker_setup,u_walker_hold
clk,,
ev_cas,964.6,19.5
l2_req_addr[3],395.4,52.5
l2_req_addr[4],393.8,53.9
l2_req_addr[5],394.1,53.5
l2_req_addr[6],396.9,51.2
l2_req_addr[7],396.4,51.5
l2_req_addr[8],387.9,59.0
l2_req_addr[9],393.9,53.7
l2_req_addr[10],396.0,52.2
l2_req_addr[11],396.8,51.1
l2_req_addr[12],388.9,58.3
l2_req_addr[13],386.0,61.2
l2_req_addr[14],385.6,61.1
l2_req_addr[15],392.8,54.8
l2_req_addr[16],397.2,50.7
l2_req_addr[17],393.4,54.1
l2_req_addr[18],388.2,59.1
l2_req_addr[19],396.9,51.1
l2_req_addr[20],392.1,55.4
l2_req_addr[21],392.9,54.8
l2_req_addr[22],386.9,60.1
l2_req_addr[23],385.8,61.6
l2_req_addr[24],387.0,60.5
l2_req_addr[25],391.2,56.5
l2_req_addr[26],384.0,62.5
l2_req_addr[27],392.5,54.9
l2_req_addr[28],390.7,56.9
l2_req_addr[29],387.7,59.6
l2_req_addr[30],388.0,59.1
l2_req_addr[31],385.7,60.8
l2_req_addr[32],391.4,55.9
l2_req_addr[33],388.1,59.0
l2_req_addr[34],391.2,56.1
l2_req_addr[35],387.1,60.6
l2_req_addr[36],389.7,57.9
l2_req_addr[37],392.6,54.8
l2_req_addr[38],390.9,56.7
l2_req_addr[39],390.8,56.8
l2_req_addr[40],391.8,55.7
l2_req_addr[41],391.6,56.0
l2_req_addr[42],388.7,58.7
l2_req_addr[43],390.6,57.0
l2_req_addr[44],394.0,53.6
l2_req_addr[45],390.4,57.1
l2_req_addr[46],392.1,55.5
l2_req_addr[47],391.3,56.5
l2_req_addr[48],390.5,57.1
l2_req_addr[49],391.3,56.5
l2_req_addr[50],391.3,56.3
l2_req_addr[51],389.1,57.6
l2_req_addr[52],391.0,56.6
l2_req_addr[53],392.5,54.9
l2_req_addr[54],390.9,57.0
l2_req_addr[55],384.9,62.2
l2_req_cmp[0],379.0,67.0
l2_req_cmp[1],377.7,68.1
l2_req_cmp[2],379.1,67.0
l2_req_cmp[3],384.0,62.2
l2_req_cmp[4],382.1,64.2
l2_req_cmp[5],375.8,70.0
l2_req_cmp[6],373.5,71.9
l2_req_cmp[7],392.9,54.4
l2_req_cmp[8],381.0,64.7
l2_req_cmp[9],381.0,65.1
l2_req_cmp[10],380.4,65.6
l2_req_cmp[11],381.4,64.3
l2_req_cmp[12],378.8,66.9
l2_req_cmp[13],380.6,65.5
l2_req_cmp[14],383.0,63.3
l2_req_cmp[15],388.2,58.5
l2_req_cmp[16],382.2,64.2
l2_req_cmp[17],378.0,67.6
l2_req_cmp[18],379.5,66.4
l2_req_cmp[19],378.9,67.2
l2_req_cmp[20],379.9,66.2
l2_req_cmp[21],373.9,71.5
l2_req_cmp[22],386.2,60.4
l2_req_cmp[23],378.2,67.8
l2_req_cmp[24],385.3,61.0
l2_req_cmp[25],385.3,61.4
l2_req_cmp[26],383.8,62.4
l2_req_cmp[27],376.7,68.5
l2_req_cmp[28],384.0,62.3
l2_req_cmp[29],379.0,66.9
l2_req_cmp[30],386.7,60.2
l2_req_cmp[31],391.5,55.2
l2_req_cmp[32],387.1,59.2
l2_req_cmp[33],385.6,60.9
l2_req_cmp[34],387.0,59.7
l2_req_cmp[35],387.3,59.3
l2_req_cmp[36],390.7,56.3
l2_req_cmp[37],385.1,61.3
l2_req_cmp[38],390.8,56.1
l2_req_cmp[39],386.5,60.0
l2_req_cmp[40],385.3,61.0
l2_req_cmp[41],386.3,60.5
l2_req_cmp[42],386.4,60.0
l2_req_cmp[43],390.7,56.2
l2_req_cmp[44],388.9,57.9
l2_req_cmp[45],391.2,55.8
l2_req_cmp[46],391.4,55.9
l2_req_cmp[47],387.8,59.1
l2_req_cmp[48],382.0,64.1
l2_req_cmp[49],392.2,55.2
l2_req_cmp[50],393.0,54.2
l2_req_cmp[51],388.0,58.9
l2_req_cmp[52],388.6,58.5
l2_req_cmp[53],390.4,56.9
l2_req_cmp[54],390.2,57.0
l2_req_cmp[55],389.9,57.2
l2_req_cmp[56],390.4,56.9
l2_req_cmp[57],390.4,56.8
l2_req_cmp[58],390.3,56.7
l2_req_cmp[59],391.0,56.1
l2_req_cmp[60],391.7,55.0
l2_req_cmp[61],393.3,53.8
l2_req_cmp[62],386.7,60.0
l2_req_cmp[63],387.4,59.0
l2_req_id[0],348.1,89.4
l2_req_id[1],356.9,84.1
l2_req_id[2],392.2,55.8
l2_req_id[3],392.3,55.2
l2_req_op[0],374.1,70.3
l2_req_op[1],,
l2_req_ready,225.8,15.7
l2_req_swap[0],387.3,59.7
l2_req_swap[1],389.0,58.1
l2_req_swap[2],383.5,63.0
l2_req_swap[3],391.3,55.7
l2_req_swap[4],390.2,57.0
l2_req_swap[5],376.6,69.3
l2_req_swap[6],375.8,70.0
l2_req_swap[7],382.6,64.6
l2_req_swap[8],,
l2_req_swap[9],388.9,58.1
l2_req_swap[10],390.9,56.3
l2_req_swap[11],387.3,58.9
l2_req_swap[12],388.5,58.1
l2_req_swap[13],387.8,59.0
l2_req_swap[14],391.5,55.7
l2_req_swap[15],383.2,62.9
l2_req_swap[16],389.2,57.9
l2_req_swap[17],385.4,61.0
l2_req_swap[18],386.8,59.8
l2_req_swap[19],389.1,58.1
l2_req_swap[20],387.2,59.6
l2_req_swap[21],372.8,72.4
l2_req_swap[22],379.5,66.3
l2_req_swap[23],386.3,60.6
l2_req_swap[24],374.9,70.2
l2_req_swap[25],381.7,64.5
l2_req_swap[26],374.4,70.6
l2_req_swap[27],374.1,70.8
l2_req_swap[28],372.5,72.4
l2_req_swap[29],388.5,58.3
l2_req_swap[30],384.4,62.2
l2_req_swap[31],381.7,63.9
l2_req_swap[32],376.6,68.6
l2_req_swap[33],375.0,70.2
l2_req_swap[34],376.2,69.3
l2_req_swap[35],378.0,67.6
l2_req_swap[36],380.2,65.6
l2_req_swap[37],378.8,67.0
l2_req_swap[38],380.1,65.5
l2_req_swap[39],378.8,67.0
l2_req_swap[40],377.6,67.8
l2_req_swap[41],381.0,65.3
l2_req_swap[42],376.4,68.9
l2_req_swap[43],380.1,65.6
l2_req_swap[44],379.8,66.0
l2_req_swap[45],380.6,65.2
l2_req_swap[46],382.6,63.7
l2_req_swap[47],383.6,62.9
l2_req_swap[48],374.4,70.8
l2_req_swap[49],381.4,64.8
l2_req_swap[50],382.9,63.1
l2_req_swap[51],379.8,66.2
l2_req_swap[52],378.3,67.6
l2_req_swap[53],382.0,64.4
l2_req_swap[54],381.9,64.4
l2_req_swap[55],379.6,66.5
l2_req_swap[56],380.0,66.1
l2_req_swap[57],381.7,64.5
l2_req_swap[58],381.0,65.0
l2_req_swap[59],382.1,64.0
l2_req_swap[60],382.1,63.5
l2_req_swap[61],385.7,60.5
l2_req_swap[62],385.9,60.6
l2_req_swap[63],386.5,59.6
l2_req_valid,348.5,91.8
l2_rsp_data[0],333.7,20.2
l2_rsp_data[1],338.7,14.4
l2_rsp_data[2],334.8,19.5
l2_rsp_data[3],336.8,17.7
l2_rsp_data[4],334.6,19.4
l2_rsp_data[5],331.1,22.6
l2_rsp_data[6],336.6,17.7
l2_rsp_data[7],335.2,19.2
l2_rsp_data[8],334.7,19.5
l2_rsp_data[9],334.3,20.2
l2_rsp_data[10],335.1,19.0
l2_rsp_data[11],335.0,19.4
l2_rsp_data[12],334.0,20.4
l2_rsp_data[13],334.5,19.5
l2_rsp_data[14],335.0,19.1
l2_rsp_data[15],333.3,21.0
l2_rsp_data[16],339.2,14.0
l2_rsp_data[17],337.8,15.2
l2_rsp_data[18],337.9,15.2
l2_rsp_data[19],335.1,17.5
l2_rsp_data[20],336.8,16.2
l2_rsp_data[21],338.7,14.6
l2_rsp_data[22],337.4,16.1
l2_rsp_data[23],335.4,17.4
l2_rsp_data[24],337.6,15.7
l2_rsp_data[25],339.0,14.4
l2_rsp_data[26],335.8,17.2
l2_rsp_data[27],335.2,18.6
l2_rsp_data[28],338.6,14.6
l2_rsp_data[29],338.7,14.5
l2_rsp_data[30],336.6,16.3
l2_rsp_data[31],339.3,14.1
l2_rsp_data[32],340.8,12.6
l2_rsp_data[33],338.8,14.4
l2_rsp_data[34],338.8,14.3
l2_rsp_data[35],338.2,15.2
l2_rsp_data[36],339.2,14.3
l2_rsp_data[37],339.0,14.4
l2_rsp_data[38],339.0,14.0
l2_rsp_data[39],331.1,22.7
l2_rsp_data[40],339.6,13.8
l2_rsp_data[41],324.3,27.2
l2_rsp_data[42],324.4,27.1
l2_rsp_data[43],328.7,23.3
l2_rsp_data[44],337.8,16.3
l2_rsp_data[45],339.2,14.1
l2_rsp_data[46],339.5,13.8
l2_rsp_data[47],335.9,17.9
l2_rsp_data[48],338.0,16.2
l2_rsp_data[49],337.7,16.4
l2_rsp_data[50],336.8,17.2
l2_rsp_data[51],334.6,19.2
l2_rsp_data[52],337.1,17.0
l2_rsp_data[53],335.8,18.3
l2_rsp_data[54],335.9,18.0
l2_rsp_data[55],333.4,20.2
l2_rsp_data[56],336.6,17.6
l2_rsp_data[57],336.4,17.8
l2_rsp_data[58],335.5,18.5
l2_rsp_data[59],335.5,18.7
l2_rsp_data[60],336.4,17.9
l2_rsp_data[61],336.4,17.5
l2_rsp_data[62],337.0,17.4
l2_rsp_data[63],336.6,17.3
l2_rsp_err,339.1,14.1
l2_rsp_id[0],236.9,12.6
l2_rsp_id[1],224.8,12.8
l2_rsp_id[2],221.1,17.1
l2_rsp_id[3],222.5,16.9
l2_rsp_ready,327.3,110.0
l2_rsp_valid,334.9,17.8
ptcr_base[0],682.7,236.7
ptcr_base[1],789.7,152.9
ptcr_base[2],768.3,173.4
ptcr_base[3],683.5,236.1
ptcr_base[4],652.3,264.4
ptcr_base[5],694.0,226.0
ptcr_base[6],682.8,237.1
ptcr_base[7],661.7,255.7
ptcr_base[8],671.8,246.9
ptcr_base[9],687.5,232.5
ptcr_base[10],693.5,227.1
ptcr_base[11],669.9,248.4
ptcr_base[12],796.1,146.9
ptcr_base[13],786.9,155.4
ptcr_base[14],763.0,176.7
ptcr_base[15],779.5,162.0
ptcr_base[16],785.2,156.2
ptcr_base[17],784.5,158.6
ptcr_base[18],799.6,145.0
ptcr_base[19],773.7,167.0
ptcr_base[20],692.9,226.8
ptcr_base[21],687.8,232.0
ptcr_base[22],694.2,225.3
ptcr_base[23],676.9,242.4
ptcr_base[24],698.5,222.6
ptcr_base[25],692.0,227.5
ptcr_base[26],693.4,226.9
ptcr_base[27],685.4,234.7
ptcr_base[28],762.8,178.3
ptcr_base[29],784.4,158.1
ptcr_base[30],797.4,145.9
ptcr_base[31],781.9,159.2
ptcr_base[32],787.2,154.6
ptcr_base[33],778.9,163.0
ptcr_base[34],777.9,164.6
ptcr_base[35],775.7,165.7
ptcr_base[36],684.1,234.7
ptcr_base[37],673.6,244.1
ptcr_base[38],668.2,249.0
ptcr_base[39],686.4,233.3
ptcr_base[40],688.9,230.2
ptcr_base[41],690.0,229.9
ptcr_base[42],682.8,235.4
ptcr_base[43],680.4,238.0
ptcr_size[0],679.4,238.9
ptcr_size[1],807.0,138.5
ptcr_size[2],780.8,160.8
ptcr_size[3],778.8,163.5
ptcr_size[4],788.7,153.2
rst_n,870.0,82.3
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
walk_enable,759.3,177.3
wd_entry[0],942.6,16.6
wd_entry[1],939.8,19.6
wd_entry[2],997.6,-24.2
wd_entry[3],990.3,-16.9
wd_entry[4],947.5,12.1
wd_entry[5],996.3,-22.4
wd_entry[6],983.5,-10.7
wd_entry[7],945.6,14.5
wd_entry[8],984.8,-11.2
wd_entry[9],995.1,-21.4
wd_entry[10],984.4,-10.9
wd_entry[11],985.3,-13.3
wd_entry[12],986.6,-12.2
wd_entry[13],985.6,-13.2
wd_entry[14],984.0,-9.8
wd_entry[15],986.3,-13.5
wd_entry[16],984.1,-10.6
wd_entry[17],987.1,-14.6
wd_entry[18],945.8,15.0
wd_entry[19],942.4,18.1
wd_entry[20],943.5,19.7
wd_entry[21],940.3,22.4
wd_entry[22],942.6,21.3
wd_entry[23],928.6,28.9
wd_entry[24],942.5,20.7
wd_entry[25],931.6,26.1
wd_entry[26],945.8,17.0
wd_entry[27],927.4,30.2
wd_entry[28],932.9,27.9
wd_entry[29],942.8,19.3
wd_entry[30],944.2,17.6
wd_entry[31],985.3,-12.0
wd_entry[32],943.2,19.4
wd_entry[33],987.1,-13.9
wd_entry[34],945.8,14.2
wd_entry[35],947.4,12.8
wd_entry[36],947.5,14.7
wd_entry[37],946.2,13.8
wd_entry[38],945.1,17.0
wd_entry[39],946.8,12.9
wd_entry[40],945.5,16.6
wd_entry[41],938.6,23.7
wd_entry[42],932.2,25.5
wd_entry[43],931.5,25.4
wd_entry[44],997.8,-24.4
wd_entry[45],983.4,-10.9
wd_entry[46],995.0,-22.2
wd_entry[47],982.4,-10.2
wd_entry[48],995.0,-22.0
wd_entry[49],986.7,-13.0
wd_entry[50],982.0,-9.7
wd_entry[51],979.7,-7.6
wd_entry[52],977.3,-4.9
wd_entry[53],985.4,-12.0
wd_entry[54],973.7,2.1
wd_entry[55],984.9,-12.3
wd_entry[56],979.3,-7.1
wd_entry[57],982.1,-9.9
wd_entry[58],976.9,-0.5
wd_entry[59],971.8,4.0
wd_entry[60],980.8,-8.9
wd_entry[61],980.6,-8.7
wd_entry[62],944.0,18.6
wd_entry[63],942.0,18.6
wd_entry[64],998.5,-24.9
wd_entry[65],941.8,18.8
wd_entry[66],941.7,18.9
wd_entry[67],998.3,-23.3
wd_entry[68],986.6,-11.5
wd_entry[69],942.0,19.4
wd_entry[70],980.7,-8.4
wd_entry[71],941.2,18.9
wd_entry[72],980.2,-8.2
wd_entry[73],986.1,-14.4
wd_entry[74],990.1,-14.7
wd_entry[75],988.7,-15.9
wd_entry[76],989.5,-13.7
wd_entry[77],984.3,-9.9
wd_entry[78],989.3,-14.3
wd_entry[79],993.5,-19.3
wd_entry[80],982.5,-9.3
wd_entry[81],979.1,-6.6
wd_entry[82],942.2,19.0
wd_entry[83],939.1,21.8
wd_entry[84],933.6,29.2
wd_entry[85],932.1,26.7
wd_entry[86],931.7,30.4
wd_entry[87],931.0,27.2
wd_entry[88],937.6,25.3
wd_entry[89],933.9,25.5
wd_entry[90],939.6,23.2
wd_entry[91],936.3,22.7
wd_entry[92],934.6,27.7
wd_entry[93],943.8,17.1
wd_entry[94],937.8,24.3
wd_entry[95],945.4,15.8
wd_entry[96],935.3,26.8
wd_entry[97],937.8,22.4
wd_entry[98],937.0,25.6
wd_entry[99],945.7,15.6
wd_entry[100],939.6,23.0
wd_entry[101],946.5,14.2
wd_entry[102],939.5,18.9
wd_entry[103],949.4,12.1
wd_entry[104],941.6,17.6
wd_entry[105],950.6,11.2
wd_entry[106],940.0,19.0
wd_entry[107],929.7,28.7
wd_entry[108],987.1,-14.5
wd_entry[109],988.6,-15.0
wd_entry[110],999.8,-24.8
wd_entry[111],988.6,-15.2
wd_entry[112],989.8,-16.8
wd_entry[113],989.4,-15.8
wd_entry[114],987.3,-15.2
wd_entry[115],989.3,-16.0
wd_entry[116],985.0,-13.2
wd_entry[117],989.8,-17.0
wd_entry[118],977.5,-0.0
wd_entry[119],989.7,-17.0
wd_entry[120],,
wd_entry[121],,
wd_entry[122],,
wd_entry[123],,
wd_entry[124],,
wd_entry[125],,
wd_entry[126],988.8,-15.7
wd_entry[127],982.1,-9.9
wd_id[0],506.1,39.9
wd_id[1],517.8,26.8
wd_id[2],497.5,78.5
wd_id[3],497.5,68.9
wd_id[4],503.6,62.1
wd_ready,825.4,120.6
wd_status[0],966.2,-10.8
wd_status[1],965.4,-10.7
wd_valid,716.9,22.0
wi_done,942.1,14.1
wi_epn[0],,
wi_epn[1],934.3,45.0
wi_epn[2],879.9,71.4
wi_epn[3],878.3,71.6
wi_epn[4],870.8,78.2
wi_epn[5],878.9,72.1
wi_epn[6],874.3,74.5
wi_epn[7],870.4,78.7
wi_epn[8],877.8,72.9
wi_epn[9],932.5,49.4
wi_epn[10],870.1,121.1
wi_epn[11],835.0,151.6
wi_epn[12],937.3,44.8
wi_epn[13],858.1,131.1
wi_epn[14],884.5,67.4
wi_epn[15],882.4,67.2
wi_epn[16],872.2,79.2
wi_epn[17],941.7,40.3
wi_epn[18],889.2,61.5
wi_epn[19],941.2,40.9
wi_epn[20],893.5,57.7
wi_epn[21],869.0,119.8
wi_epn[22],886.5,64.7
wi_epn[23],876.7,71.4
wi_epn[24],883.3,67.3
wi_epn[25],873.2,75.9
wi_epn[26],886.7,63.2
wi_epn[27],877.8,71.8
wi_epn[28],891.4,61.1
wi_epn[29],886.7,63.0
wi_epn[30],867.2,122.4
wi_epn[31],879.6,71.8
wi_epn[32],807.0,177.3
wi_epn[33],868.4,80.9
wi_epn[34],869.4,121.0
wi_epn[35],868.1,121.2
wi_epn[36],875.2,75.1
wi_epn[37],874.5,77.2
wi_epn[38],875.8,75.7
wi_epn[39],877.1,75.1
wi_hold,949.6,8.3
wi_kind[0],860.6,123.0
wi_kind[1],858.8,83.8
wi_lpid[0],873.9,76.7
wi_lpid[1],876.3,73.7
wi_lpid[2],880.3,70.5
wi_lpid[3],869.7,79.2
wi_lpid[4],882.3,67.8
wi_lpid[5],883.1,67.6
wi_lpid[6],866.3,82.9
wi_lpid[7],886.2,66.2
wi_lpid[8],878.5,74.1
wi_lpid[9],889.4,62.8
wi_lpid[10],887.8,65.2
wi_lpid[11],878.7,71.2
wi_pid[0],905.0,49.9
wi_pid[1],898.0,56.8
wi_pid[2],852.0,137.7
wi_pid[3],896.4,58.0
wi_pid[4],868.5,82.6
wi_pid[5],893.7,60.0
wi_pid[6],833.8,150.9
wi_pid[7],839.6,146.4
wi_pid[8],878.4,72.7
wi_pid[9],896.7,58.0
wi_pid[10],885.4,106.0
wi_pid[11],879.5,111.6
wi_pid[12],893.5,60.4
wi_pid[13],883.9,68.4
wi_pid[14],883.2,69.0
wi_pid[15],864.0,126.0
wi_pid[16],888.0,64.0
wi_pid[17],894.8,59.0
wi_pid[18],893.6,57.9
wi_pid[19],885.5,66.8
wi_ready,908.5,38.6
wi_size[0],867.2,109.1
wi_size[1],862.8,110.5
wi_valid,903.3,68.8
wr_acc[0],773.0,165.8
wr_acc[1],709.4,215.9
wr_epn[0],841.0,108.8
wr_epn[1],744.4,190.2
wr_epn[2],828.1,119.5
wr_epn[3],779.3,161.8
wr_epn[4],771.4,166.7
wr_epn[5],813.9,130.8
wr_epn[6],815.8,130.1
wr_epn[7],711.7,217.3
wr_epn[8],798.0,145.8
wr_epn[9],755.7,179.9
wr_epn[10],791.9,148.8
wr_epn[11],801.6,142.0
wr_epn[12],838.0,110.6
wr_epn[13],842.6,108.1
wr_epn[14],798.3,141.9
wr_epn[15],727.3,206.0
wr_epn[16],802.8,140.2
wr_epn[17],783.6,152.1
wr_epn[18],783.5,156.7
wr_epn[19],752.3,184.3
wr_epn[20],814.0,131.6
wr_epn[21],821.0,126.9
wr_epn[22],767.3,170.8
wr_epn[23],801.8,141.1
wr_epn[24],809.4,135.3
wr_epn[25],837.0,113.5
wr_epn[26],702.0,224.2
wr_epn[27],726.9,206.2
wr_epn[28],770.8,163.3
wr_epn[29],655.9,258.6
wr_epn[30],818.2,128.5
wr_epn[31],773.5,163.9
wr_epn[32],850.8,100.6
wr_epn[33],727.6,203.7
wr_epn[34],846.7,102.8
wr_epn[35],833.9,114.2
wr_epn[36],856.7,95.3
wr_epn[37],764.2,169.9
wr_epn[38],832.5,116.4
wr_epn[39],813.4,130.9
wr_id[0],766.4,167.6
wr_id[1],764.2,169.6
wr_id[2],794.5,144.5
wr_id[3],792.6,145.4
wr_id[4],758.5,171.8
wr_lpid[0],749.6,181.6
wr_lpid[1],762.2,172.3
wr_lpid[2],691.2,231.0
wr_lpid[3],657.3,250.7
wr_lpid[4],785.6,152.0
wr_lpid[5],832.6,112.2
wr_lpid[6],757.7,176.2
wr_lpid[7],756.2,175.3
wr_lpid[8],685.4,229.9
wr_lpid[9],740.9,189.2
wr_lpid[10],725.8,203.2
wr_lpid[11],648.9,262.9
wr_pid[0],767.3,171.9
wr_pid[1],668.7,246.5
wr_pid[2],738.6,192.5
wr_pid[3],690.8,225.7
wr_pid[4],771.4,162.6
wr_pid[5],841.7,105.1
wr_pid[6],842.3,104.7
wr_pid[7],631.5,274.7
wr_pid[8],775.1,158.8
wr_pid[9],731.5,197.7
wr_pid[10],781.6,156.8
wr_pid[11],702.1,222.6
wr_pid[12],764.0,168.8
wr_pid[13],787.9,146.6
wr_pid[14],766.9,169.5
wr_pid[15],687.5,228.4
wr_pid[16],800.0,143.6
wr_pid[17],745.9,185.2
wr_pid[18],734.9,196.3
wr_pid[19],751.5,181.4
wr_priv,704.1,219.6
wr_ready,680.6,-24.6
wr_valid,798.0,139.6
