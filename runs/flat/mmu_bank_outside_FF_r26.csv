port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],349.2,197.1,349.7,201.6,271.4,134.8,271.8,138.5
cmd_aux[1],266.1,175.2,267.0,184.3,196.9,114.0,197.6,122.4
cmd_aux[2],267.4,172.5,268.9,183.2,197.3,110.7,198.7,120.6
cmd_aux[3],288.9,167.3,289.5,178.7,217.2,106.8,217.7,117.2
cmd_aux[4],294.1,174.9,295.1,202.6,222.9,114.2,223.7,139.2
cmd_aux[5],268.7,173.0,269.3,188.7,200.1,112.6,200.6,126.8
cmd_aux[6],233.9,104.1,232.4,103.3,168.8,53.4,167.4,52.8
cmd_aux[7],233.0,101.6,232.4,102.1,168.2,51.3,167.6,51.8
cmd_aux[8],202.1,102.7,202.4,102.6,140.9,52.2,141.1,52.0
cmd_aux[9],231.6,101.5,231.6,102.1,167.4,51.1,167.4,51.6
cmd_aux[10],246.2,101.3,246.3,100.7,179.3,51.0,179.4,50.4
cmd_aux[11],212.4,100.8,211.7,100.2,150.5,50.9,149.8,50.3
cmd_credit,176.4,57.4,177.2,51.2,110.6,17.5,113.3,12.0
cmd_data[0],239.5,101.4,239.9,101.1,174.9,51.1,175.2,50.7
cmd_data[1],232.5,104.5,232.7,104.1,166.7,53.8,166.8,53.4
cmd_data[2],236.0,100.4,236.2,101.6,169.9,50.3,170.0,51.3
cmd_data[3],247.3,99.8,247.5,99.6,181.5,49.9,181.6,49.7
cmd_data[4],235.5,99.1,234.8,101.2,171.2,49.1,170.7,50.9
cmd_data[5],256.2,99.3,255.6,102.2,189.5,49.4,188.9,51.8
cmd_data[6],248.8,92.9,247.5,99.2,182.9,44.2,181.7,49.6
cmd_data[7],234.8,96.2,235.8,101.5,170.9,46.8,171.7,51.4
cmd_data[8],207.9,99.9,206.9,108.8,147.5,50.0,146.6,57.7
cmd_data[9],223.9,99.6,223.0,107.9,161.4,50.0,160.6,57.0
cmd_data[10],275.3,97.7,273.1,107.3,208.0,48.4,206.0,56.6
cmd_data[11],222.9,97.6,222.8,110.0,161.1,48.1,161.0,58.8
cmd_data[12],260.1,97.6,258.9,106.1,193.3,48.0,192.2,55.3
cmd_data[13],274.5,100.0,272.4,108.2,206.0,50.5,204.2,57.5
cmd_data[14],225.3,104.3,226.2,115.8,161.5,54.1,162.2,64.0
cmd_data[15],266.8,98.6,265.1,109.3,199.8,49.0,198.4,58.1
cmd_data[16],212.8,100.4,211.3,112.0,151.9,50.4,150.5,60.4
cmd_data[17],217.0,99.6,215.4,107.6,155.3,49.9,153.9,56.7
cmd_data[18],272.4,100.2,271.8,115.4,205.3,50.3,204.7,63.4
cmd_data[19],244.1,93.7,242.7,103.6,179.8,44.8,178.5,53.1
cmd_data[20],232.5,97.5,233.1,106.5,169.9,48.5,170.4,56.1
cmd_data[21],269.9,95.9,270.4,109.5,203.2,46.3,203.6,58.1
cmd_data[22],267.3,98.3,272.0,105.5,200.9,48.6,205.0,54.8
cmd_data[23],232.6,100.5,232.5,110.4,169.4,50.6,169.3,59.1
cmd_data[24],274.1,93.2,273.6,99.2,206.5,44.3,206.0,49.5
cmd_data[25],253.8,97.0,253.4,104.5,188.1,47.7,187.8,54.1
cmd_data[26],242.9,101.2,241.5,104.4,177.6,51.0,176.3,53.7
cmd_data[27],195.1,101.8,194.4,104.3,134.8,51.3,134.1,53.4
cmd_data[28],239.4,103.9,238.9,106.9,174.3,53.3,173.9,55.8
cmd_data[29],234.1,102.0,234.4,108.6,170.4,51.6,170.7,57.2
cmd_data[30],262.2,103.6,262.7,103.8,194.9,52.9,195.3,53.0
cmd_data[31],255.0,106.1,255.6,105.7,188.3,55.0,188.9,54.6
cmd_data[32],315.3,105.7,312.8,108.7,242.8,54.7,240.6,57.2
cmd_data[33],326.8,104.1,324.7,105.4,252.7,53.0,250.9,54.0
cmd_data[34],252.7,105.5,251.0,107.7,186.2,54.4,184.7,56.3
cmd_data[35],256.7,103.7,256.7,105.0,189.5,52.8,189.5,53.9
cmd_data[36],247.4,99.0,246.1,106.3,183.1,49.4,182.0,55.6
cmd_data[37],257.5,102.4,258.9,106.2,190.5,51.7,191.7,54.9
cmd_data[38],309.8,103.2,309.6,116.1,238.9,53.1,238.8,64.2
cmd_data[39],223.6,99.6,222.8,103.4,160.9,49.8,160.2,53.1
cmd_data[40],262.8,105.8,263.2,117.7,196.6,55.4,196.9,65.6
cmd_data[41],272.7,98.8,273.0,105.1,205.3,49.2,205.6,54.5
cmd_data[42],260.3,107.9,259.1,117.3,194.2,56.9,193.2,65.0
cmd_data[43],272.7,99.7,271.3,103.2,204.9,49.7,203.7,52.7
cmd_data[44],321.0,137.1,321.6,144.7,249.9,83.8,250.4,90.4
cmd_data[45],257.7,120.0,261.0,124.8,192.3,68.3,195.2,72.5
cmd_data[46],220.6,109.5,222.3,119.2,158.8,58.2,160.2,66.7
cmd_data[47],235.2,98.4,233.6,104.1,171.8,48.7,170.3,53.5
cmd_data[48],285.8,106.9,283.0,110.2,217.5,55.9,214.9,58.6
cmd_data[49],299.8,108.3,300.0,109.2,229.8,57.0,230.0,57.7
cmd_data[50],229.2,107.0,230.4,109.8,166.2,55.4,167.3,57.6
cmd_data[51],337.1,108.0,338.7,109.4,263.7,56.4,265.1,57.5
cmd_data[52],261.7,105.6,260.0,110.0,195.6,54.4,194.1,58.0
cmd_data[53],280.9,107.8,282.7,110.4,212.8,56.3,214.5,58.2
cmd_data[54],296.5,108.9,298.5,107.5,226.4,57.2,228.1,55.8
cmd_data[55],271.4,110.6,268.7,110.4,204.0,58.5,201.6,58.1
cmd_data[56],318.7,109.3,315.5,109.4,246.7,57.4,243.9,57.3
cmd_data[57],292.3,128.3,289.8,126.7,223.3,75.1,221.0,73.6
cmd_data[58],261.2,112.1,260.4,110.8,193.9,59.7,193.2,58.4
cmd_data[59],323.6,114.0,320.8,110.9,250.4,61.4,247.9,58.5
cmd_data[60],240.5,112.6,237.7,111.0,175.7,60.3,173.2,58.7
cmd_data[61],278.6,115.8,277.8,111.8,210.3,63.0,209.6,59.2
cmd_data[62],257.1,114.8,256.5,110.9,191.0,61.9,190.5,58.3
cmd_data[63],198.1,133.4,198.7,111.0,136.2,78.7,136.7,59.0
cmd_op[0],246.6,103.4,247.2,102.6,179.8,52.8,180.3,52.0
cmd_op[1],200.3,101.0,200.8,99.7,138.7,51.0,139.1,49.9
cmd_op[2],178.0,85.3,178.3,83.6,118.1,36.6,118.4,35.0
cmd_port,229.1,121.6,229.4,97.7,162.9,66.9,163.2,45.8
cmd_set[0],222.9,87.3,222.8,84.7,159.6,38.1,159.5,36.0
cmd_set[1],209.5,102.8,208.7,99.7,147.2,52.1,146.5,49.4
cmd_set[2],237.1,84.9,236.4,82.0,171.2,35.9,170.6,33.3
cmd_set[3],189.9,85.4,189.7,82.4,129.7,36.3,129.4,33.6
cmd_set[4],204.2,86.1,204.5,82.5,142.5,36.7,142.7,33.5
cmd_set[5],195.7,85.8,195.7,82.1,134.7,36.7,134.8,33.5
cmd_set[6],223.7,96.8,223.5,95.9,160.6,47.4,160.4,46.6
cmd_set[7],196.1,85.5,196.6,83.1,135.3,36.4,135.7,34.2
cmd_valid,171.1,86.6,176.5,94.0,111.5,38.4,117.7,45.3
miss_cause[0],138.4,24.5,176.6,30.9,71.2,-33.5,111.3,-22.1
miss_cause[1],161.5,38.9,174.2,45.5,92.5,-20.8,108.8,-9.8
miss_data[0],140.7,0.2,157.4,28.8,72.4,-56.1,92.8,-23.7
miss_data[1],141.3,4.5,158.2,29.0,73.0,-51.7,93.2,-23.8
miss_data[2],150.3,9.7,168.3,30.1,83.0,-46.1,104.2,-23.2
miss_data[3],124.5,0.3,186.6,28.6,58.0,-55.4,123.3,-23.5
miss_data[4],122.6,2.4,150.2,27.6,55.3,-53.7,84.2,-25.2
miss_data[5],128.5,5.5,159.0,27.5,62.8,-49.5,95.9,-24.8
miss_data[6],146.5,-1.9,150.5,27.4,78.0,-58.6,85.1,-25.4
miss_data[7],131.1,-2.1,155.8,26.2,62.7,-57.7,90.2,-26.1
miss_data[8],135.1,0.2,159.2,28.2,66.6,-56.2,94.7,-25.0
miss_data[9],153.3,9.0,147.6,28.3,88.2,-45.2,85.8,-23.4
miss_data[10],128.0,0.6,174.3,29.4,62.6,-55.0,112.0,-22.5
miss_data[11],159.4,0.7,160.8,28.5,93.0,-54.8,98.4,-23.6
miss_data[12],132.8,0.2,169.3,27.7,66.7,-55.5,107.3,-24.2
miss_data[13],144.6,10.4,42.3,31.0,78.4,-43.7,-9.9,-20.8
miss_data[14],124.0,5.3,151.0,28.8,58.6,-50.1,89.5,-23.3
miss_data[15],125.4,0.3,167.4,25.1,60.1,-55.0,104.9,-27.8
miss_data[16],155.1,9.7,45.8,25.2,90.1,-44.5,-5.7,-27.5
miss_data[17],144.8,1.2,182.9,25.5,78.7,-54.6,119.1,-27.4
miss_data[18],152.6,9.4,176.5,25.0,86.7,-45.2,113.0,-27.8
miss_data[19],162.5,12.4,172.6,27.1,93.8,-42.4,106.7,-26.4
miss_data[20],160.0,9.3,173.3,24.5,90.5,-46.0,108.0,-29.1
miss_data[21],151.2,9.4,170.5,24.4,84.8,-46.0,105.5,-29.4
miss_data[22],165.8,10.2,155.9,25.5,100.6,-43.6,83.0,-26.7
miss_data[23],155.6,10.8,162.1,28.0,91.8,-42.9,100.5,-23.9
miss_data[24],148.6,4.0,167.0,27.8,82.9,-51.8,104.8,-23.9
miss_data[25],144.7,10.2,160.1,27.9,80.6,-43.6,97.3,-24.2
miss_data[26],140.4,2.8,163.0,28.1,73.0,-53.6,99.9,-24.1
miss_data[27],147.0,10.0,155.4,27.7,81.7,-44.4,92.9,-24.5
miss_data[28],165.3,10.9,163.9,26.0,97.0,-42.7,98.7,-26.2
miss_data[29],130.3,12.7,165.1,27.6,67.8,-40.6,104.0,-24.0
miss_data[30],170.7,10.8,176.0,25.7,105.3,-42.9,112.7,-26.4
miss_data[31],155.9,12.2,166.0,27.2,91.9,-41.5,102.7,-25.0
miss_data[32],154.1,9.3,166.5,27.4,88.0,-43.9,106.0,-23.7
miss_data[33],142.5,2.7,167.3,26.6,75.8,-53.4,105.6,-25.0
miss_data[34],149.6,1.0,168.9,25.0,83.9,-54.7,107.9,-26.5
miss_data[35],150.7,1.2,173.2,28.8,84.3,-54.7,110.8,-22.7
miss_data[36],147.7,0.8,162.0,24.9,81.3,-54.9,98.8,-26.7
miss_data[37],148.2,1.9,162.1,24.9,81.7,-53.9,100.6,-27.0
miss_data[38],160.3,1.8,164.6,29.3,94.0,-54.0,103.3,-22.8
miss_data[39],159.3,2.7,160.7,24.7,91.9,-53.0,98.6,-27.3
miss_data[40],39.0,9.6,44.2,24.9,-9.0,-44.6,-8.1,-28.0
miss_data[41],39.0,2.7,41.9,24.9,-9.0,-53.9,-9.3,-28.0
miss_data[42],37.4,1.2,41.4,25.0,-10.7,-55.6,-10.7,-27.8
miss_data[43],36.1,2.1,38.0,24.5,-11.6,-53.9,-13.4,-27.6
miss_data[44],36.0,1.0,39.5,23.7,-12.6,-56.1,-11.2,-29.6
miss_data[45],35.9,1.6,31.1,23.5,-13.2,-55.8,-19.6,-30.4
miss_data[46],39.9,9.6,35.5,24.6,-7.7,-44.6,-15.8,-28.0
miss_data[47],38.1,1.9,39.9,24.8,-9.3,-54.1,-11.7,-27.3
miss_data[48],38.4,1.8,41.3,24.3,-9.0,-54.2,-9.6,-28.1
miss_data[49],36.5,2.3,37.2,24.2,-11.4,-53.8,-11.9,-28.3
miss_data[50],36.2,3.7,32.0,25.6,-11.8,-52.5,-19.8,-26.9
miss_data[51],37.3,1.5,38.9,24.1,-10.6,-54.7,-13.2,-28.6
miss_data[52],37.3,1.4,35.8,24.2,-10.2,-54.4,-14.6,-28.1
miss_data[53],39.9,1.6,26.5,24.2,-9.6,-54.2,-23.8,-28.2
miss_data[54],37.5,1.8,39.4,24.2,-10.1,-54.1,-10.0,-28.2
miss_data[55],36.7,1.7,33.7,24.1,-11.0,-54.0,-14.5,-28.2
miss_data[56],37.3,2.1,32.8,24.3,-11.9,-55.2,-16.9,-29.7
miss_data[57],36.1,4.0,33.3,24.3,-13.2,-53.1,-16.6,-29.7
miss_data[58],35.8,2.4,35.8,24.6,-12.0,-53.2,-12.7,-27.5
miss_data[59],36.5,1.5,30.1,24.4,-12.6,-55.8,-19.6,-29.2
miss_data[60],37.1,3.7,29.6,24.7,-12.0,-53.4,-20.4,-28.9
miss_data[61],37.0,3.1,33.7,24.7,-10.0,-51.7,-14.1,-26.8
miss_data[62],37.0,2.1,33.7,24.9,-11.1,-54.1,-15.1,-27.7
miss_data[63],36.3,4.2,29.5,24.4,-13.0,-52.9,-20.4,-29.6
miss_data[64],36.8,2.7,28.7,24.9,-12.3,-54.3,-21.4,-28.7
miss_data[65],35.9,3.9,28.8,24.9,-13.5,-53.4,-21.3,-28.8
miss_data[66],35.7,2.4,30.3,24.2,-13.5,-54.6,-19.5,-29.4
miss_data[67],38.2,2.1,28.4,24.4,-10.4,-54.4,-21.1,-28.7
miss_data[68],36.2,1.5,27.5,24.3,-13.0,-55.6,-22.7,-29.2
miss_data[69],37.0,4.7,30.5,24.8,-11.2,-51.4,-18.5,-27.9
miss_data[70],36.5,2.0,27.9,24.0,-12.8,-55.2,-22.4,-29.7
miss_data[71],36.3,4.3,28.9,25.1,-13.0,-52.8,-21.1,-28.5
miss_data[72],37.2,2.3,29.5,24.8,-10.1,-53.0,-18.6,-27.0
miss_data[73],34.8,2.0,27.1,24.1,-10.2,-50.9,-19.2,-25.3
miss_data[74],35.9,2.0,27.5,23.9,-13.0,-54.9,-22.6,-29.7
miss_data[75],36.3,-0.6,29.8,24.0,-12.9,-58.6,-20.3,-29.9
miss_data[76],36.1,-1.0,30.0,24.9,-11.7,-57.9,-18.8,-27.5
miss_data[77],42.0,-0.6,29.7,24.1,-4.6,-56.5,-18.3,-27.7
miss_data[78],37.9,-0.8,27.6,23.8,-11.3,-58.9,-22.9,-30.3
miss_data[79],38.8,-0.6,27.5,25.0,-9.7,-58.0,-22.3,-28.2
miss_data[80],41.1,-0.7,27.4,23.8,-7.4,-58.4,-22.7,-29.9
miss_port,39.0,13.0,119.3,27.5,-8.7,-43.7,55.2,-24.4
miss_valid,155.8,52.2,181.5,48.5,106.4,6.8,136.8,9.3
req_data[0],87.0,167.5,98.6,239.8,39.4,108.7,50.9,169.0
req_data[1],90.0,202.7,98.0,198.4,42.3,137.8,49.7,134.9
req_data[2],88.0,230.3,92.5,213.1,40.4,160.4,44.6,145.4
req_data[3],89.2,165.3,99.0,211.3,41.8,105.8,50.6,142.9
req_data[4],91.3,212.5,91.9,194.6,43.4,145.5,44.3,129.5
req_data[5],92.3,221.3,111.4,192.1,44.3,153.2,62.0,127.1
req_data[6],89.2,219.7,87.1,207.8,41.5,151.8,39.7,140.0
req_data[7],90.0,228.9,98.9,194.8,42.3,159.4,50.7,132.7
req_data[8],88.9,224.6,87.3,167.1,41.0,155.6,40.0,107.9
req_data[9],89.8,209.5,85.9,217.9,42.1,141.3,38.6,148.0
req_data[10],89.7,216.3,89.4,201.1,41.9,148.8,41.5,135.3
req_data[11],89.0,212.1,91.0,209.8,41.5,146.0,42.9,144.4
req_data[12],92.3,212.9,99.5,208.5,44.4,146.6,51.2,141.3
req_data[13],87.9,207.4,91.0,209.0,40.3,141.9,43.2,141.5
req_data[14],89.8,208.6,135.1,196.5,41.7,141.0,82.8,130.3
req_data[15],91.4,220.2,100.5,210.9,44.0,152.3,51.8,142.7
req_data[16],90.7,210.1,99.7,212.3,42.7,144.6,51.3,143.6
req_data[17],88.0,203.6,106.7,199.2,40.5,139.0,57.9,134.0
req_data[18],91.8,232.2,106.2,229.1,43.7,162.3,57.4,157.4
req_data[19],90.8,237.3,107.8,225.0,42.6,166.8,58.9,155.2
req_data[20],91.7,223.8,117.4,208.9,44.3,156.6,67.5,144.2
req_data[21],89.3,204.0,110.2,208.6,42.1,139.5,61.1,141.4
req_data[22],113.1,217.6,104.8,222.3,63.8,150.3,56.3,154.7
req_data[23],89.0,224.5,103.5,221.7,41.3,155.7,55.0,153.9
req_data[24],90.3,228.7,119.8,250.0,42.8,160.0,69.9,177.4
req_data[25],89.4,218.8,118.1,219.0,42.1,151.4,68.5,150.3
req_data[26],85.7,220.7,113.2,223.3,38.6,153.3,64.2,155.5
req_data[27],88.6,217.7,120.8,251.3,41.5,150.9,70.3,178.7
req_data[28],90.5,216.7,115.1,225.0,42.6,149.8,65.9,155.9
req_data[29],90.7,216.0,114.0,219.0,43.3,149.2,64.8,151.8
req_data[30],91.2,231.3,123.5,204.6,43.7,162.6,73.2,143.2
req_data[31],94.3,191.4,123.3,181.9,46.3,127.7,72.6,122.0
req_data[32],91.0,223.3,113.6,245.7,43.7,155.5,64.6,172.1
req_data[33],88.6,221.5,118.5,177.0,41.2,153.8,68.7,116.0
req_data[34],91.8,217.7,119.4,247.5,43.7,150.8,69.2,173.0
req_data[35],93.0,217.9,124.3,213.9,44.8,148.2,73.4,146.0
req_data[36],93.6,230.8,124.8,198.2,45.4,161.1,74.3,136.7
req_data[37],92.1,228.3,108.9,225.3,43.9,159.3,60.2,157.4
req_data[38],89.6,200.3,127.3,218.8,42.2,137.0,76.6,152.2
req_data[39],89.0,226.2,124.7,202.4,41.3,157.8,74.1,136.6
req_data[40],94.3,218.7,125.0,224.2,46.2,151.7,74.6,154.5
req_data[41],89.3,225.3,135.6,240.4,41.9,156.8,83.8,167.6
req_data[42],90.7,232.2,126.2,238.2,43.6,163.0,75.5,166.0
req_data[43],90.1,228.9,127.6,214.7,42.7,160.1,73.0,152.2
req_data[44],90.9,253.4,129.9,225.7,43.8,179.9,75.5,156.2
req_data[45],93.7,235.4,133.3,253.4,46.4,165.3,77.6,177.6
req_data[46],92.4,238.9,128.4,218.1,44.8,168.8,73.7,149.8
req_data[47],88.9,221.8,133.4,247.7,41.5,156.0,82.0,175.8
req_data[48],89.8,216.0,129.1,200.7,42.1,151.0,74.4,134.9
req_data[49],87.1,221.0,123.5,223.5,39.8,153.7,70.1,155.2
req_data[50],91.4,239.1,132.8,219.6,44.5,169.5,77.5,152.5
req_data[51],88.5,234.7,167.8,221.7,41.2,165.8,111.9,154.4
req_data[52],95.3,233.7,130.7,203.5,47.1,165.6,75.6,137.7
req_data[53],96.8,207.8,136.9,231.1,48.7,141.9,80.6,159.9
req_data[54],90.5,232.2,130.4,238.0,42.9,163.9,75.5,167.2
req_data[55],89.0,221.0,130.2,191.1,42.0,154.2,75.4,128.1
req_data[56],95.8,233.5,127.2,227.4,47.4,165.1,73.0,159.6
req_data[57],88.7,217.3,129.3,211.6,41.7,150.7,74.6,144.7
req_data[58],95.1,228.7,137.5,223.6,47.0,160.8,81.4,156.4
req_data[59],100.3,215.5,139.8,233.4,51.8,146.9,82.7,162.2
req_data[60],91.7,246.5,162.0,262.4,44.1,174.2,106.3,188.8
req_data[61],92.5,221.8,120.2,187.4,44.2,155.1,67.6,126.1
req_data[62],95.4,228.9,137.6,237.1,47.3,161.0,81.2,166.8
req_data[63],93.8,238.6,134.8,210.0,46.5,167.9,79.4,145.0
req_data[64],93.8,235.8,144.4,236.9,46.1,166.4,86.5,166.5
req_data[65],92.8,253.4,133.3,227.5,45.4,180.7,77.9,158.9
req_data[66],95.1,240.4,130.1,222.8,46.8,170.4,75.0,155.2
req_data[67],92.6,241.6,128.9,214.6,44.5,170.9,75.3,148.8
req_data[68],93.4,233.1,142.0,237.3,45.3,164.7,89.3,166.7
req_data[69],96.5,246.1,143.5,299.8,48.0,175.2,90.5,219.5
req_data[70],99.3,238.2,146.9,311.5,50.4,165.9,93.4,229.1
req_data[71],100.0,258.2,156.6,247.1,51.5,184.8,101.8,174.9
req_data[72],98.8,245.0,153.1,232.1,50.1,170.6,97.9,160.1
req_data[73],98.3,262.0,138.0,231.6,49.6,185.6,84.4,162.9
req_data[74],95.0,246.6,144.5,224.8,46.5,175.1,90.5,156.8
req_data[75],97.2,261.6,147.0,230.2,48.5,185.3,91.6,161.0
req_data[76],98.2,265.1,144.4,219.0,49.7,186.6,89.6,152.5
req_data[77],92.8,210.4,135.3,229.9,44.7,145.3,83.2,160.7
req_data[78],97.2,253.5,144.6,224.6,48.4,180.9,91.1,156.2
req_data[79],98.3,219.9,148.4,225.8,49.4,153.6,94.7,157.9
req_data[80],94.3,217.8,153.9,229.0,46.0,151.5,99.8,159.4
req_port,90.6,196.5,98.6,163.9,42.7,134.8,50.2,105.9
req_valid,88.9,263.5,97.2,180.1,41.0,189.9,49.4,120.6
rsp_data[0],84.0,173.3,78.3,212.7,24.4,113.9,-29.3,146.1
rsp_data[1],87.8,194.6,72.5,202.3,33.3,136.2,18.2,140.3
rsp_data[2],77.7,212.0,74.7,206.2,21.4,152.1,13.6,134.9
rsp_data[3],95.7,184.8,77.4,211.5,34.9,127.3,7.7,139.0
rsp_data[4],95.8,194.2,84.4,223.5,33.1,131.2,-19.0,151.9
rsp_data[5],103.3,188.8,81.1,211.2,42.8,132.7,19.1,145.5
rsp_data[6],75.0,168.6,74.2,213.5,-28.2,102.8,-26.1,133.5
rsp_data[7],85.3,198.9,76.1,201.1,-20.5,128.3,-29.3,131.8
rsp_data[8],83.0,185.9,84.3,184.7,6.7,114.5,-25.9,104.2
rsp_data[9],81.3,187.8,85.5,196.2,10.4,118.5,9.2,129.8
rsp_data[10],82.9,188.0,79.4,212.0,14.7,121.4,-25.1,143.9
rsp_data[11],83.4,195.6,77.6,206.3,15.0,126.3,10.2,133.0
rsp_data[12],75.5,183.8,76.0,206.8,-24.5,117.9,-24.0,144.7
rsp_data[13],88.6,192.1,76.6,197.4,30.3,135.7,10.6,137.0
rsp_data[14],86.0,188.0,75.9,195.8,27.5,132.3,9.3,136.5
rsp_data[15],90.8,210.5,78.7,209.0,22.7,149.0,-29.7,145.5
rsp_data[16],78.0,181.1,74.5,192.8,7.0,110.8,5.3,133.2
rsp_data[17],78.1,202.6,76.6,196.9,24.7,143.3,10.4,138.3
rsp_data[18],84.9,203.3,76.5,216.2,25.2,139.1,12.9,152.6
rsp_data[19],95.1,193.7,74.2,199.9,33.0,129.4,-28.1,133.8
rsp_data[20],85.1,198.4,71.0,195.2,29.4,137.6,14.6,133.7
rsp_data[21],84.8,179.4,70.5,173.8,27.1,123.3,-29.9,111.6
rsp_data[22],88.6,194.4,72.5,211.9,34.3,130.5,-23.1,155.3
rsp_data[23],102.4,226.9,68.6,196.8,43.3,160.3,11.2,135.6
rsp_data[24],92.7,181.5,69.0,206.8,34.0,120.3,15.3,147.2
rsp_data[25],112.1,199.9,73.0,201.6,46.8,138.0,11.4,137.4
rsp_data[26],113.3,210.7,80.1,210.3,52.7,147.0,24.8,150.8
rsp_data[27],104.3,186.3,72.9,196.4,41.2,128.2,-25.6,137.3
rsp_data[28],101.4,189.5,71.9,209.0,37.2,136.8,-27.5,147.9
rsp_data[29],105.1,191.8,71.9,199.0,38.7,134.3,-31.4,135.4
rsp_data[30],111.4,240.9,69.6,186.2,44.4,176.1,10.8,125.5
rsp_data[31],115.4,195.8,67.6,182.6,50.1,137.6,-32.0,116.1
rsp_data[32],100.6,199.0,69.7,195.6,37.9,142.5,-32.1,139.2
rsp_data[33],110.9,219.4,69.9,213.7,50.9,163.9,-28.4,153.3
rsp_data[34],103.3,246.5,67.4,226.8,40.2,175.3,-32.5,160.2
rsp_data[35],106.3,227.1,68.3,215.2,41.5,157.1,-33.9,146.0
rsp_data[36],111.2,248.6,69.9,203.2,44.8,180.3,-33.8,137.1
rsp_data[37],108.8,236.9,66.5,258.0,42.8,168.5,-35.7,185.3
rsp_data[38],118.1,248.1,74.9,229.4,56.6,184.9,16.5,165.5
rsp_data[39],87.1,236.5,63.0,234.7,26.2,167.2,-32.3,168.2
rsp_data[40],105.5,219.5,67.1,232.8,40.1,159.4,-39.2,165.3
rsp_data[41],115.6,209.2,64.2,225.0,51.6,147.5,-36.5,159.1
rsp_data[42],127.2,228.7,65.6,235.3,58.0,161.9,-35.9,169.3
rsp_data[43],117.4,219.2,65.1,230.3,54.6,159.1,-33.9,169.1
rsp_data[44],117.2,209.1,63.9,240.3,52.4,145.7,-36.7,174.0
rsp_data[45],133.3,221.7,61.8,243.2,67.9,157.4,-34.9,178.4
rsp_data[46],127.1,219.6,61.1,206.3,61.2,153.9,-38.4,144.1
rsp_data[47],123.2,209.6,62.1,215.7,57.2,148.9,-35.9,151.6
rsp_data[48],130.8,231.1,66.8,251.9,62.5,166.5,-35.3,174.0
rsp_data[49],122.7,208.1,61.3,225.5,59.7,141.3,-37.1,156.3
rsp_data[50],119.1,233.9,62.6,229.2,53.9,168.8,-37.0,166.4
rsp_data[51],125.2,235.9,64.6,222.3,62.3,170.7,-32.4,155.7
rsp_data[52],114.0,219.7,62.4,218.9,55.1,153.1,-38.4,151.8
rsp_data[53],107.9,209.6,70.3,234.9,36.8,140.1,-39.0,158.0
rsp_data[54],119.2,211.8,63.4,194.2,53.6,148.6,-36.1,134.5
rsp_data[55],111.6,246.8,65.2,230.2,48.0,180.8,-35.8,161.8
rsp_data[56],116.5,219.4,69.7,190.1,56.1,153.5,-32.8,126.2
rsp_data[57],110.7,234.2,64.3,236.2,59.6,167.7,-36.6,168.5
rsp_data[58],122.2,220.5,65.4,225.5,53.5,153.8,-36.3,160.9
rsp_data[59],119.0,208.9,68.5,220.7,53.5,141.8,-35.5,148.3
rsp_data[60],127.3,211.1,73.6,194.0,58.4,146.5,-32.3,122.0
rsp_data[61],118.2,223.4,67.9,214.8,53.6,158.6,10.3,151.6
rsp_data[62],124.0,252.6,71.1,208.2,53.3,181.2,-33.4,143.5
rsp_data[63],106.5,208.6,69.0,215.6,41.8,150.6,-31.7,155.4
rsp_data[64],136.9,216.7,69.4,192.1,72.1,153.4,7.6,127.7
rsp_data[65],104.9,204.6,70.7,216.8,38.8,138.7,-33.9,146.5
rsp_port,263.6,387.6,288.3,387.5,-16.5,110.5,-20.4,110.3
rsp_valid,278.7,400.9,288.3,399.7,-9.7,115.5,-15.9,103.3
rsp_walk,266.1,389.6,264.3,385.1,-18.1,117.5,-17.0,99.4
rst_n,158.6,88.4,173.3,103.0,102.9,40.8,112.7,54.5
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,61.2,204.5,119.9,258.7,-1.1,164.8,89.0,213.4
test_mode,,,,,,,,
