port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],299.4,170.5,299.3,176.2,223.8,110.4,223.7,115.2
cmd_aux[1],240.5,144.5,241.1,150.4,168.3,86.2,168.8,91.6
cmd_aux[2],247.8,141.4,247.9,150.0,175.0,83.0,175.1,90.7
cmd_aux[3],270.5,174.1,270.7,181.6,194.7,112.6,194.8,119.4
cmd_aux[4],285.6,168.7,286.0,179.3,207.0,109.2,207.3,118.7
cmd_aux[5],310.3,165.2,310.7,183.6,227.5,106.6,227.9,123.1
cmd_aux[6],200.6,63.1,198.9,63.5,136.1,16.4,134.5,16.7
cmd_aux[7],197.7,62.9,197.7,63.5,133.9,16.2,133.9,16.8
cmd_aux[8],189.5,62.6,189.1,61.3,125.7,15.8,125.4,14.7
cmd_aux[9],206.0,65.3,205.6,65.7,139.5,17.9,139.2,18.1
cmd_aux[10],197.7,59.7,197.0,60.5,132.8,13.3,132.2,14.0
cmd_aux[11],172.5,62.0,171.3,60.5,111.6,15.5,110.6,14.2
cmd_credit,207.9,100.0,229.3,86.5,161.9,61.3,184.8,48.7
cmd_data[0],210.9,60.2,209.8,60.4,142.4,13.8,141.5,13.9
cmd_data[1],205.1,63.2,204.5,64.0,141.7,16.4,141.2,17.0
cmd_data[2],206.1,58.1,204.5,59.9,137.8,12.2,136.3,13.6
cmd_data[3],181.6,60.1,183.0,60.8,119.8,13.7,121.1,14.3
cmd_data[4],217.9,59.3,219.2,62.6,147.6,13.0,148.7,15.7
cmd_data[5],197.2,59.9,197.9,63.0,131.6,13.5,132.2,16.1
cmd_data[6],213.3,55.4,213.7,62.6,146.4,10.0,146.7,16.1
cmd_data[7],194.1,54.7,196.2,61.0,129.0,9.4,130.8,14.8
cmd_data[8],215.6,62.2,213.8,68.7,144.9,15.8,143.4,21.4
cmd_data[9],245.6,60.1,245.2,68.7,169.5,14.2,169.1,21.5
cmd_data[10],216.4,59.8,215.5,67.2,147.6,14.0,146.7,20.2
cmd_data[11],209.2,60.4,208.5,73.0,142.6,14.2,142.0,25.1
cmd_data[12],201.6,59.7,201.1,72.7,135.5,13.6,135.0,24.9
cmd_data[13],191.2,61.6,189.7,69.2,128.2,15.6,126.9,22.1
cmd_data[14],240.4,69.8,239.6,80.0,172.0,22.3,171.3,31.2
cmd_data[15],209.1,61.8,208.3,70.6,141.6,15.3,140.9,22.9
cmd_data[16],225.9,61.5,225.6,75.1,156.1,15.1,155.8,26.9
cmd_data[17],240.2,62.5,238.9,71.0,165.5,16.0,164.4,23.4
cmd_data[18],216.0,62.1,212.8,71.0,148.9,15.9,146.0,23.5
cmd_data[19],194.4,54.5,192.2,63.5,131.2,9.2,129.2,16.8
cmd_data[20],238.6,57.9,239.8,66.8,165.4,12.5,166.4,20.1
cmd_data[21],251.9,55.8,253.0,69.2,178.7,10.1,179.7,21.7
cmd_data[22],246.2,57.0,247.8,65.9,174.1,11.4,175.5,19.0
cmd_data[23],237.5,64.4,236.4,75.1,168.6,17.6,167.7,26.9
cmd_data[24],248.5,57.2,244.9,62.8,176.0,11.3,172.7,16.1
cmd_data[25],251.3,57.4,253.1,64.4,178.6,11.8,180.2,17.7
cmd_data[26],201.5,62.9,201.4,66.2,136.8,16.0,136.6,18.8
cmd_data[27],212.2,62.8,211.1,66.8,147.7,15.7,146.7,19.1
cmd_data[28],225.6,66.1,225.8,68.5,158.1,18.8,158.2,20.8
cmd_data[29],194.2,63.5,193.3,66.7,130.1,16.4,129.2,19.1
cmd_data[30],223.2,64.1,220.0,64.9,156.4,17.0,153.5,17.7
cmd_data[31],192.3,67.6,191.4,67.4,128.4,19.9,127.6,19.7
cmd_data[32],243.4,65.6,240.9,66.6,172.9,18.5,170.7,19.3
cmd_data[33],228.1,62.2,227.6,63.9,158.6,15.2,158.1,16.6
cmd_data[34],244.9,67.7,243.6,66.4,172.9,19.9,171.7,18.8
cmd_data[35],230.0,64.6,229.7,67.0,159.3,17.2,159.0,19.3
cmd_data[36],254.6,58.8,256.7,70.0,179.5,13.0,181.4,22.7
cmd_data[37],231.7,64.7,235.2,67.6,160.9,17.3,164.0,19.7
cmd_data[38],260.1,67.9,255.1,82.0,185.0,20.7,180.3,33.0
cmd_data[39],207.9,60.8,206.2,63.5,139.3,14.7,137.8,17.0
cmd_data[40],254.9,69.1,253.8,80.6,180.6,21.8,179.6,31.9
cmd_data[41],230.5,61.0,228.6,64.5,159.9,14.7,158.2,17.7
cmd_data[42],230.9,70.1,229.9,81.4,162.9,22.5,161.9,32.4
cmd_data[43],234.0,60.1,232.0,64.3,163.0,13.8,161.2,17.4
cmd_data[44],294.0,96.7,296.6,103.4,216.3,47.2,218.7,53.1
cmd_data[45],265.6,80.7,267.0,85.6,192.2,32.7,193.5,36.8
cmd_data[46],225.5,71.9,221.6,79.4,157.6,24.1,154.0,30.6
cmd_data[47],236.5,61.0,236.9,71.3,166.1,14.5,166.5,23.5
cmd_data[48],236.6,69.7,236.5,72.4,166.8,21.7,166.7,23.9
cmd_data[49],215.7,65.6,213.9,71.1,147.7,18.3,146.1,22.9
cmd_data[50],210.2,70.3,208.3,73.0,144.8,21.7,143.0,24.0
cmd_data[51],229.6,69.0,228.2,73.9,159.2,20.8,157.9,24.9
cmd_data[52],200.0,69.7,198.2,73.6,135.4,21.6,133.8,24.6
cmd_data[53],200.4,69.6,199.1,71.0,136.0,21.4,134.7,22.4
cmd_data[54],213.8,66.5,212.8,66.8,148.1,18.9,147.1,19.0
cmd_data[55],186.0,68.1,184.3,68.4,122.8,20.1,121.3,20.2
cmd_data[56],187.4,67.1,187.9,71.5,125.4,19.3,125.8,22.8
cmd_data[57],242.4,89.6,242.2,88.8,174.1,39.9,173.9,39.2
cmd_data[58],227.3,70.9,223.9,69.1,155.7,22.5,152.6,20.7
cmd_data[59],216.9,73.4,217.0,71.3,150.6,24.5,150.7,22.5
cmd_data[60],249.8,73.2,247.5,71.0,177.0,24.4,174.9,22.3
cmd_data[61],210.5,71.7,208.0,67.5,145.0,23.2,142.7,19.4
cmd_data[62],213.2,73.4,211.2,68.1,146.4,24.3,144.6,19.7
cmd_data[63],200.1,91.4,198.8,68.1,132.8,40.8,131.6,20.1
cmd_op[0],200.9,64.1,201.2,63.0,137.0,17.0,137.2,16.1
cmd_op[1],182.0,60.9,181.9,59.6,121.0,14.7,120.9,13.5
cmd_op[2],178.9,47.6,178.9,46.0,117.3,2.4,117.3,1.0
cmd_port,178.7,51.6,178.3,75.9,115.3,5.0,115.0,26.0
cmd_set[0],187.1,50.9,186.2,47.5,122.8,5.2,122.1,2.3
cmd_set[1],197.7,62.5,196.7,58.8,134.1,15.5,133.2,12.4
cmd_set[2],162.9,48.3,162.7,44.9,102.5,2.8,102.3,-0.2
cmd_set[3],178.3,55.6,177.9,52.9,117.3,9.5,117.0,7.1
cmd_set[4],164.5,48.0,163.9,45.4,104.1,2.3,103.6,0.0
cmd_set[5],167.5,48.5,167.2,44.1,105.6,2.8,105.4,-0.9
cmd_set[6],178.6,57.9,178.3,56.0,117.6,12.0,117.3,10.3
cmd_set[7],182.6,48.0,183.9,45.3,118.9,2.4,120.1,0.0
cmd_valid,151.6,48.0,142.9,58.4,89.9,3.6,86.0,13.0
miss_cause[0],162.6,59.2,195.9,64.1,98.5,4.8,134.3,14.5
miss_cause[1],190.7,73.4,203.4,78.6,126.1,17.2,142.2,26.8
miss_data[0],162.0,34.2,201.3,62.1,98.4,-18.6,139.6,13.0
miss_data[1],167.0,38.4,204.2,62.2,102.3,-14.1,142.5,12.8
miss_data[2],183.4,46.3,202.1,63.5,118.6,-5.7,140.8,13.9
miss_data[3],170.5,34.3,194.7,62.3,107.3,-17.8,133.5,13.8
miss_data[4],176.5,36.6,207.6,60.8,112.3,-15.8,144.3,11.4
miss_data[5],156.2,40.0,202.6,61.3,94.3,-11.6,142.8,12.6
miss_data[6],177.4,32.7,191.7,60.6,113.3,-20.5,129.0,11.2
miss_data[7],170.8,31.7,186.4,59.4,105.0,-20.5,124.6,10.5
miss_data[8],175.7,33.8,205.7,61.4,110.8,-19.1,143.5,11.7
miss_data[9],175.2,45.6,204.1,61.5,114.2,-4.7,144.1,13.2
miss_data[10],181.2,34.7,217.1,62.5,118.9,-17.4,155.8,14.0
miss_data[11],188.2,34.7,208.6,61.7,124.3,-17.2,146.9,13.0
miss_data[12],171.9,34.5,201.2,60.8,109.0,-17.8,142.4,12.4
miss_data[13],183.0,47.3,53.3,64.2,120.9,-3.0,0.1,15.8
miss_data[14],161.2,38.9,185.3,61.9,99.8,-12.7,127.5,13.3
miss_data[15],181.1,34.6,208.0,58.2,117.5,-17.3,147.8,8.7
miss_data[16],183.1,46.2,54.3,58.3,122.9,-4.1,2.1,8.9
miss_data[17],168.0,34.9,201.5,58.6,105.9,-17.4,141.6,9.1
miss_data[18],202.4,46.2,202.5,58.1,138.4,-4.7,143.3,8.7
miss_data[19],188.2,48.7,193.5,60.0,123.9,-2.3,131.3,9.9
miss_data[20],192.3,46.2,210.7,57.5,128.0,-5.3,150.0,7.4
miss_data[21],186.9,45.9,224.9,57.1,121.4,-5.6,162.9,6.6
miss_data[22],178.2,46.6,154.7,58.5,118.1,-3.3,94.5,9.7
miss_data[23],197.0,46.8,204.9,60.9,137.2,-3.3,146.6,12.5
miss_data[24],158.2,20.1,193.4,60.9,93.1,-34.6,135.3,12.6
miss_data[25],183.5,46.8,199.6,60.6,123.3,-3.2,139.1,11.9
miss_data[26],158.1,19.5,204.1,60.9,92.3,-35.5,145.4,12.1
miss_data[27],188.1,46.8,206.2,60.5,126.4,-3.8,144.9,11.7
miss_data[28],186.1,46.6,184.5,59.0,119.9,-3.3,126.0,10.3
miss_data[29],183.4,48.9,200.0,60.6,123.4,-0.7,140.7,12.3
miss_data[30],171.1,46.4,190.4,58.9,110.2,-3.7,131.6,10.1
miss_data[31],188.9,48.3,196.9,60.4,128.0,-1.6,136.9,11.6
miss_data[32],170.1,45.2,202.4,60.6,105.0,-4.4,144.4,12.9
miss_data[33],167.0,18.9,204.3,59.7,102.4,-35.7,144.6,11.4
miss_data[34],170.6,17.5,187.6,58.1,106.1,-36.9,130.5,10.0
miss_data[35],172.0,17.9,201.3,63.1,107.4,-36.7,143.6,15.5
miss_data[36],142.5,17.2,185.4,57.9,78.0,-37.2,126.0,9.7
miss_data[37],165.8,18.5,208.0,58.2,100.3,-36.0,149.2,9.8
miss_data[38],175.7,18.2,209.4,62.1,110.5,-36.3,151.3,13.7
miss_data[39],170.1,18.6,197.0,58.0,105.4,-35.9,138.0,9.5
miss_data[40],40.6,45.5,50.8,57.9,-7.8,-5.2,-1.8,8.4
miss_data[41],40.3,19.1,36.2,58.2,-8.0,-36.3,-14.5,8.8
miss_data[42],38.9,17.8,50.5,58.3,-9.5,-37.7,-2.5,9.0
miss_data[43],37.6,18.6,38.7,57.8,-10.5,-36.1,-12.7,9.2
miss_data[44],37.6,17.4,46.2,57.0,-11.4,-38.4,-4.9,7.2
miss_data[45],37.2,18.0,30.3,56.5,-12.2,-38.1,-20.5,6.0
miss_data[46],41.4,45.6,41.2,57.8,-6.5,-4.7,-10.2,8.8
miss_data[47],39.4,18.3,40.6,58.2,-8.3,-36.4,-10.9,9.5
miss_data[48],39.7,18.1,46.3,57.3,-8.0,-36.5,-5.5,8.2
miss_data[49],38.0,18.5,40.2,57.2,-10.1,-36.3,-9.0,8.0
miss_data[50],37.9,20.1,35.8,58.6,-10.5,-34.8,-15.9,9.4
miss_data[51],38.6,17.8,40.3,57.0,-9.6,-37.1,-11.6,7.7
miss_data[52],38.6,17.8,51.6,57.2,-9.2,-36.7,-0.7,8.3
miss_data[53],41.2,17.8,32.8,57.1,-8.6,-36.7,-18.0,8.2
miss_data[54],38.8,18.1,41.5,57.2,-9.1,-36.5,-7.8,8.1
miss_data[55],38.1,18.0,35.7,57.1,-9.8,-36.4,-12.7,8.2
miss_data[56],38.6,18.4,35.0,57.2,-10.9,-37.7,-14.9,6.6
miss_data[57],37.5,19.8,36.7,57.2,-12.1,-36.0,-13.6,6.6
miss_data[58],36.3,18.7,39.0,57.6,-11.9,-35.6,-9.7,8.8
miss_data[59],37.8,17.7,33.1,57.4,-11.6,-38.3,-16.7,7.1
miss_data[60],38.4,19.7,32.6,57.7,-11.0,-36.2,-17.5,7.5
miss_data[61],38.3,19.4,35.8,57.7,-9.0,-34.1,-12.2,9.5
miss_data[62],38.3,18.4,35.6,57.9,-10.1,-36.5,-13.3,8.7
miss_data[63],36.6,20.1,32.6,57.4,-13.0,-35.7,-17.4,6.8
miss_data[64],38.1,18.8,31.6,57.8,-11.3,-37.0,-18.6,7.6
miss_data[65],36.3,20.1,31.8,57.9,-13.4,-35.9,-18.4,7.6
miss_data[66],36.1,18.7,32.7,57.2,-13.5,-37.1,-17.2,6.9
miss_data[67],37.5,18.4,31.3,57.3,-11.4,-36.8,-18.3,7.7
miss_data[68],37.5,17.8,30.4,57.3,-12.0,-38.0,-19.8,7.2
miss_data[69],38.3,20.4,32.9,57.7,-10.2,-34.5,-16.2,8.5
miss_data[70],36.9,18.2,30.8,57.0,-12.8,-37.6,-19.6,6.7
miss_data[71],36.7,20.5,31.4,58.1,-13.0,-35.5,-18.8,7.9
miss_data[72],37.6,18.6,31.9,57.8,-10.1,-35.4,-16.3,9.4
miss_data[73],34.6,18.2,30.0,57.1,-10.9,-33.4,-16.5,11.1
miss_data[74],35.6,18.3,30.4,56.9,-13.7,-37.4,-19.8,6.6
miss_data[75],36.7,18.9,32.3,57.0,-12.9,-36.8,-18.0,6.5
miss_data[76],35.8,18.4,32.5,57.9,-12.4,-36.1,-16.5,8.9
miss_data[77],42.3,18.9,32.1,57.1,-4.7,-34.7,-16.0,8.7
miss_data[78],38.3,18.7,30.5,56.8,-11.4,-37.2,-20.2,6.1
miss_data[79],39.0,18.9,30.4,57.9,-9.9,-36.2,-19.6,8.2
miss_data[80],41.4,18.8,30.4,56.8,-7.5,-36.6,-19.9,6.5
miss_port,40.5,47.3,158.9,60.6,-7.5,-6.0,99.0,12.2
miss_valid,151.5,105.1,224.1,83.8,87.0,44.9,180.2,46.0
req_data[0],73.3,176.4,85.5,209.0,26.4,116.6,38.4,142.4
req_data[1],76.0,206.0,83.5,200.5,29.1,138.7,35.9,134.9
req_data[2],74.5,197.4,77.8,188.6,27.6,131.8,30.8,123.8
req_data[3],75.5,174.1,84.6,214.3,28.7,109.9,37.0,143.6
req_data[4],77.7,194.2,76.3,184.9,30.5,129.1,29.6,119.9
req_data[5],78.2,204.5,98.1,181.4,30.9,138.2,49.3,116.9
req_data[6],75.9,209.2,73.6,189.8,28.9,141.9,26.9,123.4
req_data[7],75.7,189.7,85.3,196.2,28.7,125.6,37.8,131.8
req_data[8],75.0,183.4,73.1,181.9,27.8,120.1,26.5,116.7
req_data[9],75.3,173.1,71.9,183.7,28.4,113.0,25.4,119.0
req_data[10],76.1,198.7,76.0,204.9,28.9,132.3,28.8,137.2
req_data[11],75.6,193.0,77.0,194.8,28.8,128.4,29.7,130.5
req_data[12],79.1,205.7,85.7,204.9,31.8,138.5,38.0,136.3
req_data[13],74.1,200.2,77.9,191.1,27.2,134.3,30.7,125.5
req_data[14],75.6,195.1,114.6,170.2,28.2,128.2,64.0,107.6
req_data[15],77.1,193.9,85.7,185.0,30.3,129.4,37.9,120.4
req_data[16],77.2,193.1,88.3,196.3,29.9,129.1,40.3,130.3
req_data[17],74.4,198.6,92.5,192.1,27.6,133.2,44.5,126.7
req_data[18],78.2,201.3,90.9,202.6,30.8,135.9,43.1,134.2
req_data[19],77.2,214.6,94.2,203.0,29.7,146.8,45.9,135.0
req_data[20],77.2,217.0,100.8,206.0,30.5,149.2,51.8,140.3
req_data[21],75.7,212.5,94.2,203.3,29.1,144.7,45.9,135.4
req_data[22],98.1,202.6,89.5,216.5,49.6,137.1,41.8,148.7
req_data[23],74.3,209.0,90.6,203.1,27.3,141.7,42.7,137.5
req_data[24],74.8,218.4,101.8,227.8,28.3,150.2,53.1,157.4
req_data[25],74.7,184.0,101.7,198.0,28.5,121.2,53.3,131.7
req_data[26],70.3,208.4,100.9,214.8,24.2,141.7,52.5,147.2
req_data[27],73.7,209.6,108.0,214.5,27.6,142.9,58.1,147.0
req_data[28],75.8,209.2,99.4,213.5,28.8,141.5,51.2,144.6
req_data[29],75.1,200.6,99.5,203.0,28.8,135.1,51.2,136.8
req_data[30],75.0,214.8,109.3,230.1,28.6,146.7,59.9,162.9
req_data[31],80.4,209.2,104.6,209.0,33.1,140.1,55.2,143.7
req_data[32],74.7,210.9,99.2,210.9,28.4,143.6,51.0,142.6
req_data[33],73.5,215.6,97.7,167.7,27.1,147.1,49.6,105.7
req_data[34],77.2,203.4,105.8,206.2,29.9,137.4,56.3,137.7
req_data[35],78.6,196.3,110.1,200.2,31.2,128.5,59.9,133.7
req_data[36],79.4,209.0,119.7,176.3,32.0,142.6,69.2,114.8
req_data[37],77.0,207.1,96.0,202.5,29.7,140.3,47.7,137.1
req_data[38],73.9,194.6,113.0,205.0,27.6,131.2,63.4,139.5
req_data[39],73.1,206.7,110.7,213.6,26.6,140.2,61.1,143.9
req_data[40],79.7,207.5,108.1,200.0,32.4,141.4,58.7,133.0
req_data[41],73.3,227.6,116.4,206.9,27.0,158.6,65.5,138.9
req_data[42],74.4,205.0,113.6,222.0,28.2,138.9,63.7,151.4
req_data[43],72.6,222.9,112.8,159.7,26.4,153.7,59.1,103.1
req_data[44],76.6,224.7,113.6,208.1,30.5,156.0,60.0,140.4
req_data[45],76.3,217.8,115.1,219.7,30.1,149.9,61.1,149.5
req_data[46],76.0,217.4,113.1,199.4,29.5,150.2,59.4,133.2
req_data[47],72.6,210.3,117.1,229.5,26.3,144.0,66.9,159.5
req_data[48],74.0,205.1,106.3,207.8,27.5,139.5,54.5,138.6
req_data[49],71.8,205.4,111.3,195.9,25.6,139.8,58.2,131.7
req_data[50],74.7,222.3,109.8,193.8,28.9,153.7,57.5,129.6
req_data[51],72.6,223.7,143.9,214.2,26.5,154.5,90.1,146.4
req_data[52],79.1,211.5,117.2,204.1,32.0,145.4,62.8,136.5
req_data[53],79.1,206.7,119.5,221.5,32.2,139.0,64.7,150.4
req_data[54],74.4,219.2,120.9,215.8,27.9,151.2,65.8,147.5
req_data[55],74.2,213.6,121.0,197.4,28.2,147.1,66.0,130.3
req_data[56],79.4,219.1,106.0,217.3,32.3,151.7,54.4,148.9
req_data[57],74.6,233.5,109.4,193.0,28.5,162.8,56.5,127.9
req_data[58],81.3,220.4,120.5,205.0,34.3,151.4,65.5,139.0
req_data[59],84.0,204.6,122.0,209.4,36.6,136.6,67.6,140.7
req_data[60],77.9,206.8,171.7,235.6,31.2,140.9,113.2,165.1
req_data[61],76.0,207.0,120.7,206.1,28.9,141.6,65.7,139.5
req_data[62],80.1,220.0,129.8,216.6,33.2,152.0,72.5,148.5
req_data[63],79.3,239.8,113.8,243.3,33.1,167.7,60.4,170.1
req_data[64],79.2,243.9,121.5,220.5,32.4,171.3,66.4,151.7
req_data[65],77.1,220.0,116.0,215.4,30.8,152.0,61.9,147.6
req_data[66],78.5,224.0,119.0,222.6,31.4,156.0,65.0,153.3
req_data[67],76.5,212.4,113.5,209.6,29.6,145.8,60.6,142.5
req_data[68],76.5,204.5,132.5,213.9,29.7,139.9,80.3,146.5
req_data[69],82.4,249.4,123.6,275.7,35.0,175.9,72.1,197.9
req_data[70],83.7,239.2,121.2,305.0,36.1,164.8,70.1,222.4
req_data[71],83.1,224.4,148.7,213.8,35.8,155.7,94.3,146.7
req_data[72],86.0,209.1,130.3,175.0,38.1,140.3,77.8,115.2
req_data[73],84.2,243.7,128.5,203.4,36.5,169.2,75.2,138.9
req_data[74],79.3,236.1,115.5,209.1,32.1,165.5,64.5,142.9
req_data[75],83.7,225.7,121.3,225.6,36.1,154.2,69.0,155.3
req_data[76],80.0,225.1,118.6,219.8,32.8,152.9,66.8,150.9
req_data[77],76.2,206.7,122.1,195.3,29.2,141.7,70.8,131.5
req_data[78],82.5,248.9,135.7,205.5,34.8,174.9,82.5,139.8
req_data[79],82.9,211.7,135.4,217.4,35.3,145.0,82.3,150.2
req_data[80],78.4,210.8,130.7,215.5,31.3,144.3,78.4,148.2
req_port,76.2,205.5,84.2,180.7,29.0,139.4,36.5,120.0
req_valid,74.8,243.9,82.7,175.4,27.6,172.2,35.7,115.5
rsp_data[0],101.3,182.7,91.1,191.8,42.2,123.1,25.9,128.3
rsp_data[1],95.8,190.1,85.5,209.6,43.2,133.8,31.8,149.9
rsp_data[2],93.2,190.4,87.9,195.0,36.8,131.9,28.2,125.8
rsp_data[3],107.3,195.6,91.2,202.0,47.3,138.5,21.7,132.5
rsp_data[4],119.9,204.5,97.2,207.8,56.3,142.1,28.4,138.4
rsp_data[5],117.9,216.3,93.5,236.3,57.3,158.1,30.7,169.8
rsp_data[6],90.1,190.1,89.1,232.9,32.8,134.9,19.0,167.4
rsp_data[7],98.4,205.6,90.3,201.7,34.5,135.3,27.1,134.1
rsp_data[8],97.3,204.8,96.6,194.5,26.1,139.0,22.2,128.0
rsp_data[9],91.6,198.4,99.6,210.6,26.6,131.3,26.8,148.8
rsp_data[10],98.0,209.9,99.9,216.7,26.3,140.7,26.9,147.7
rsp_data[11],93.4,198.0,91.2,218.7,24.1,124.4,22.5,145.2
rsp_data[12],89.8,203.6,87.8,193.6,24.0,138.0,21.3,134.6
rsp_data[13],101.5,199.1,92.7,204.2,44.9,144.5,27.2,146.0
rsp_data[14],90.8,218.4,89.6,209.9,34.4,162.0,23.6,152.4
rsp_data[15],107.5,206.0,92.7,234.3,45.2,145.7,29.3,170.9
rsp_data[16],90.1,205.6,90.9,202.2,22.6,134.4,23.7,142.6
rsp_data[17],90.4,218.6,87.2,208.7,37.0,159.3,21.5,150.4
rsp_data[18],95.8,208.4,90.1,193.8,37.9,143.3,25.8,133.5
rsp_data[19],107.9,216.1,88.3,213.5,45.9,152.7,25.3,148.2
rsp_data[20],98.7,196.8,85.2,195.1,43.1,137.5,29.2,134.6
rsp_data[21],96.6,202.4,85.1,206.3,40.8,145.7,27.6,146.2
rsp_data[22],102.6,220.7,85.4,199.4,47.8,155.5,29.0,145.3
rsp_data[23],111.0,234.4,81.8,214.6,53.0,169.1,24.9,153.3
rsp_data[24],108.2,193.5,83.7,198.6,49.0,132.9,29.2,140.2
rsp_data[25],115.9,213.7,86.8,203.0,52.8,152.5,26.0,142.6
rsp_data[26],122.6,232.5,93.6,218.1,62.2,168.2,39.1,159.6
rsp_data[27],116.2,211.2,85.9,200.4,54.3,153.1,28.5,141.2
rsp_data[28],111.3,203.6,85.4,212.2,48.0,151.6,25.5,151.3
rsp_data[29],121.9,212.3,84.8,192.6,55.8,156.8,22.4,130.9
rsp_data[30],122.8,246.3,82.8,218.6,56.9,182.2,24.7,157.2
rsp_data[31],117.9,223.5,81.8,230.7,57.2,161.8,25.2,163.0
rsp_data[32],112.7,216.8,83.2,217.4,49.6,155.0,23.0,160.0
rsp_data[33],119.1,224.8,82.6,228.3,61.0,167.8,25.9,168.5
rsp_data[34],119.2,236.8,81.1,246.4,56.4,167.6,23.4,176.8
rsp_data[35],124.6,220.9,81.5,233.2,62.2,153.0,21.2,163.2
rsp_data[36],126.1,256.1,83.4,213.0,59.9,188.3,21.9,147.9
rsp_data[37],123.2,249.4,80.9,261.3,60.7,180.2,-20.3,191.2
rsp_data[38],135.8,254.6,88.5,211.7,73.7,191.1,30.1,150.5
rsp_data[39],121.0,247.8,77.5,234.6,58.6,176.4,22.2,167.9
rsp_data[40],118.7,219.3,80.7,251.3,54.8,159.6,-22.9,182.5
rsp_data[41],129.3,227.4,78.6,240.4,64.7,165.3,-21.4,172.8
rsp_data[42],132.2,223.0,78.0,251.7,65.5,157.7,18.7,186.2
rsp_data[43],136.3,233.1,77.3,237.5,74.2,172.1,21.5,176.5
rsp_data[44],131.1,211.7,76.5,241.3,67.3,149.0,20.0,176.8
rsp_data[45],134.6,225.9,75.9,228.1,70.5,160.4,20.7,165.3
rsp_data[46],139.1,221.6,75.3,223.8,74.3,156.8,18.6,159.3
rsp_data[47],136.6,207.4,75.9,227.6,71.9,147.1,19.5,165.1
rsp_data[48],138.5,230.5,79.6,200.3,71.8,165.8,-20.4,135.3
rsp_data[49],128.9,218.1,75.5,232.9,66.1,152.5,18.6,164.8
rsp_data[50],130.6,242.3,75.9,254.1,65.8,177.4,18.3,189.5
rsp_data[51],134.4,227.8,77.0,222.7,71.9,163.4,22.0,158.9
rsp_data[52],137.3,222.9,75.9,256.6,79.8,157.7,-22.9,189.1
rsp_data[53],140.0,225.9,85.6,234.4,66.4,150.8,-23.0,157.3
rsp_data[54],141.7,208.0,77.9,208.1,76.2,146.4,-20.8,150.2
rsp_data[55],119.2,240.4,78.7,247.8,55.9,173.3,19.1,179.6
rsp_data[56],129.2,235.2,83.9,196.2,69.2,169.5,23.4,132.1
rsp_data[57],112.7,221.0,76.3,241.5,62.5,156.8,-20.9,177.5
rsp_data[58],139.7,214.3,79.0,237.1,72.1,146.2,18.9,172.4
rsp_data[59],130.6,221.7,81.3,242.9,67.2,151.7,20.5,171.5
rsp_data[60],127.9,226.0,84.7,218.7,60.0,156.2,20.3,147.1
rsp_data[61],120.0,221.8,83.2,214.7,56.0,158.2,25.0,152.4
rsp_data[62],135.1,252.0,83.5,216.5,65.3,185.3,22.0,152.9
rsp_data[63],127.8,213.0,83.0,207.4,62.9,154.7,24.0,149.0
rsp_data[64],151.4,224.9,83.6,195.2,86.2,161.8,21.6,130.1
rsp_data[65],117.2,183.3,84.4,223.7,51.8,119.5,21.3,155.3
rsp_port,289.3,408.1,316.1,417.6,-1.6,126.7,-6.3,130.6
rsp_valid,303.6,410.9,316.2,437.4,5.2,116.9,-2.5,133.1
rsp_walk,290.6,390.6,290.1,406.4,-1.5,118.0,-3.7,110.9
rst_n,151.4,110.6,173.4,116.7,96.6,60.1,113.0,66.2
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,75.0,234.9,135.6,258.1,47.3,194.0,104.8,215.0
test_mode,,,,,,,,
