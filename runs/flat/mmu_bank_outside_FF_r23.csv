port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],344.5,197.1,344.4,201.6,268.2,135.1,268.1,138.9
cmd_aux[1],285.2,165.5,285.7,189.9,216.4,106.4,216.8,128.6
cmd_aux[2],333.2,163.8,334.3,181.9,258.7,103.9,259.7,120.4
cmd_aux[3],294.1,168.4,294.9,179.5,224.4,108.8,225.1,119.1
cmd_aux[4],337.6,178.9,339.0,190.9,263.0,118.0,264.2,128.8
cmd_aux[5],295.1,169.3,296.1,193.4,225.0,109.4,225.9,131.3
cmd_aux[6],267.2,79.7,265.8,79.9,200.0,31.5,198.8,31.7
cmd_aux[7],208.0,80.6,207.8,80.4,146.6,32.3,146.4,32.0
cmd_aux[8],232.6,77.1,232.9,76.2,168.7,29.5,168.9,28.7
cmd_aux[9],223.3,79.9,223.4,78.7,160.4,31.6,160.5,30.5
cmd_aux[10],205.1,79.7,205.6,79.5,142.7,31.4,143.1,31.2
cmd_aux[11],207.6,78.6,207.4,77.8,145.6,30.8,145.4,30.0
cmd_credit,190.8,67.2,219.5,63.1,125.1,28.4,173.0,24.8
cmd_data[0],201.7,78.2,201.0,77.8,141.3,30.1,140.7,29.7
cmd_data[1],219.7,83.4,219.1,83.4,156.3,34.8,155.7,34.8
cmd_data[2],207.9,78.9,207.6,82.7,146.3,30.7,146.1,33.8
cmd_data[3],229.4,78.0,229.0,78.4,166.0,30.1,165.6,30.3
cmd_data[4],258.2,76.3,257.9,78.2,192.1,28.5,191.9,30.0
cmd_data[5],220.9,75.5,220.7,78.2,156.8,27.9,156.7,30.1
cmd_data[6],209.1,69.6,209.2,76.1,146.9,23.0,146.9,28.6
cmd_data[7],192.9,70.6,193.5,76.8,134.2,23.9,134.7,29.1
cmd_data[8],218.0,67.8,217.1,75.7,156.9,21.6,156.0,28.3
cmd_data[9],227.0,69.0,225.1,76.1,164.5,22.5,162.8,28.5
cmd_data[10],231.9,68.2,230.6,77.2,169.4,21.8,168.2,29.5
cmd_data[11],208.9,67.8,207.2,75.0,148.2,21.4,146.7,27.5
cmd_data[12],267.0,68.2,265.4,79.0,200.2,21.6,198.8,30.9
cmd_data[13],238.1,71.7,237.7,79.1,173.6,24.9,173.2,31.2
cmd_data[14],217.4,83.4,215.6,91.9,155.7,34.8,154.1,42.2
cmd_data[15],212.4,69.0,211.4,80.3,152.2,22.5,151.3,32.1
cmd_data[16],238.5,69.9,237.4,78.3,174.8,23.0,173.8,30.3
cmd_data[17],225.1,69.0,223.7,78.6,163.5,22.5,162.2,30.7
cmd_data[18],286.3,69.7,285.2,79.4,218.5,23.1,217.5,31.4
cmd_data[19],227.7,72.4,226.3,80.5,165.6,25.2,164.4,32.2
cmd_data[20],215.6,67.2,214.1,77.2,155.5,21.2,154.1,29.8
cmd_data[21],208.2,70.7,206.2,77.5,147.8,23.9,146.0,29.7
cmd_data[22],261.5,74.0,262.1,82.4,196.2,26.9,196.7,34.1
cmd_data[23],210.5,70.3,210.8,79.2,150.1,23.6,150.4,31.2
cmd_data[24],251.0,72.0,250.8,78.6,185.8,25.0,185.6,30.5
cmd_data[25],219.6,73.0,219.7,79.5,157.9,26.0,157.9,31.6
cmd_data[26],248.8,78.6,248.3,83.5,183.7,30.5,183.2,34.6
cmd_data[27],250.2,77.6,249.2,81.2,183.0,29.6,182.2,32.5
cmd_data[28],199.5,79.1,199.8,83.7,138.1,30.9,138.4,34.7
cmd_data[29],249.4,80.2,247.4,82.0,183.2,31.8,181.4,33.3
cmd_data[30],219.5,81.1,218.1,81.6,157.2,32.5,155.9,32.8
cmd_data[31],237.2,84.0,235.9,83.3,172.3,34.9,171.2,34.3
cmd_data[32],329.7,84.5,327.6,84.9,256.4,35.4,254.6,35.7
cmd_data[33],262.6,81.0,260.9,82.7,195.2,32.1,193.7,33.5
cmd_data[34],263.4,84.9,262.8,86.1,196.9,35.6,196.4,36.7
cmd_data[35],218.0,81.2,217.7,85.2,155.4,32.3,155.1,35.7
cmd_data[36],260.7,77.0,261.1,82.7,194.8,29.3,195.2,34.1
cmd_data[37],216.9,80.0,218.3,83.2,154.7,31.4,156.0,34.0
cmd_data[38],242.0,83.1,239.6,92.6,178.2,34.5,176.1,42.7
cmd_data[39],247.1,77.7,247.8,81.5,182.3,29.8,182.9,33.0
cmd_data[40],267.1,85.0,266.4,95.6,201.3,36.1,200.7,45.3
cmd_data[41],243.5,76.6,243.2,81.2,179.5,28.8,179.3,32.7
cmd_data[42],315.1,86.0,313.5,97.9,242.6,36.8,241.2,47.1
cmd_data[43],250.3,75.2,248.8,81.7,186.1,27.7,184.7,33.2
cmd_data[44],260.9,107.6,260.0,117.1,196.7,57.2,196.0,65.4
cmd_data[45],241.1,98.8,239.6,104.5,178.3,49.0,177.0,53.8
cmd_data[46],279.7,84.2,279.1,98.5,212.7,35.4,212.3,47.9
cmd_data[47],235.5,74.8,235.5,84.1,172.8,27.3,172.8,35.3
cmd_data[48],317.1,85.1,314.4,88.0,246.3,36.0,243.8,38.4
cmd_data[49],221.4,83.5,219.4,87.2,160.0,34.6,158.2,37.7
cmd_data[50],235.4,89.6,234.9,88.2,172.8,39.3,172.4,37.9
cmd_data[51],245.2,83.5,243.2,85.5,181.5,34.5,179.7,36.0
cmd_data[52],294.2,85.7,291.6,87.6,225.4,36.3,223.0,37.7
cmd_data[53],277.7,87.1,276.7,89.7,210.1,37.2,209.1,39.3
cmd_data[54],254.4,83.8,251.4,84.4,188.8,34.6,186.2,34.9
cmd_data[55],259.4,85.1,258.7,86.1,193.9,35.7,193.2,36.3
cmd_data[56],244.7,85.2,242.2,85.3,180.8,35.7,178.6,35.6
cmd_data[57],267.3,98.7,265.4,97.7,201.0,47.9,199.2,46.9
cmd_data[58],328.9,91.3,326.6,90.1,256.4,40.6,254.3,39.5
cmd_data[59],255.9,91.1,256.3,86.4,189.9,40.7,190.2,36.6
cmd_data[60],314.1,90.7,313.4,87.8,242.4,40.2,241.8,37.6
cmd_data[61],223.5,91.4,223.1,88.5,160.6,41.0,160.3,38.2
cmd_data[62],318.3,92.1,317.1,87.4,246.6,41.4,245.6,37.1
cmd_data[63],210.0,112.1,210.2,89.3,146.5,59.2,146.6,39.2
cmd_op[0],206.6,81.9,206.8,81.2,144.9,33.2,145.1,32.6
cmd_op[1],202.1,80.0,202.1,79.2,141.3,31.9,141.4,31.2
cmd_op[2],195.3,74.2,195.4,72.1,135.1,26.5,135.1,24.7
cmd_port,223.3,99.7,223.3,87.7,158.4,47.3,158.4,36.7
cmd_set[0],209.0,75.6,209.2,73.0,147.1,27.7,147.2,25.5
cmd_set[1],190.3,82.3,190.0,78.8,130.4,33.3,130.1,30.3
cmd_set[2],232.9,72.8,232.5,69.6,168.3,25.0,167.9,22.2
cmd_set[3],207.2,73.4,207.2,70.2,145.8,25.4,145.8,22.6
cmd_set[4],222.8,74.2,222.6,70.6,158.2,25.9,158.0,22.8
cmd_set[5],218.8,75.1,218.7,71.0,155.9,26.9,155.8,23.4
cmd_set[6],208.0,74.8,207.8,74.2,147.2,27.5,147.0,26.9
cmd_set[7],214.0,75.0,214.0,71.1,152.1,26.7,152.1,23.4
cmd_valid,191.3,74.5,193.4,82.9,130.2,27.4,134.2,35.1
miss_cause[0],155.9,28.2,165.8,42.0,89.8,-26.0,102.7,-9.7
miss_cause[1],167.7,45.6,156.0,56.3,101.7,-10.5,92.6,2.2
miss_data[0],144.7,21.0,157.8,39.7,79.4,-33.4,93.2,-11.7
miss_data[1],147.9,24.8,171.1,39.9,81.3,-29.5,107.7,-11.9
miss_data[2],166.2,33.7,170.4,40.7,100.9,-19.1,106.9,-11.4
miss_data[3],155.9,20.8,154.7,39.4,91.5,-32.8,93.5,-11.6
miss_data[4],158.9,23.1,170.1,38.5,92.6,-31.0,105.8,-13.2
miss_data[5],145.7,25.6,166.1,38.4,81.9,-27.5,104.0,-12.8
miss_data[6],155.2,19.4,162.0,38.3,88.2,-35.4,97.0,-13.5
miss_data[7],146.6,18.6,158.0,37.1,79.4,-35.1,93.1,-14.1
miss_data[8],161.7,21.0,180.3,39.1,94.4,-33.4,115.9,-13.0
miss_data[9],164.5,33.4,156.9,39.2,102.3,-17.8,95.9,-11.4
miss_data[10],158.6,20.8,169.3,40.2,94.3,-32.6,108.5,-10.5
miss_data[11],148.4,21.8,161.5,39.2,84.5,-31.8,99.9,-11.7
miss_data[12],158.7,20.7,170.2,38.5,95.3,-33.0,108.5,-12.2
miss_data[13],165.9,34.3,30.0,42.3,102.0,-16.9,-23.0,-8.3
miss_data[14],152.9,25.2,160.0,39.7,89.1,-28.2,99.0,-11.3
miss_data[15],141.1,21.0,178.6,35.9,76.7,-32.4,116.8,-15.8
miss_data[16],173.0,33.3,46.5,36.0,111.1,-18.0,-5.1,-15.6
miss_data[17],165.3,22.3,167.3,36.3,99.4,-31.6,104.5,-15.5
miss_data[18],161.8,33.5,168.6,35.8,99.1,-18.2,106.8,-15.9
miss_data[19],168.1,36.2,159.7,37.9,103.0,-15.7,95.3,-14.5
miss_data[20],161.4,33.1,180.9,35.3,97.0,-19.2,116.3,-17.2
miss_data[21],178.7,32.9,175.3,35.3,114.8,-19.6,108.7,-17.5
miss_data[22],163.6,33.2,146.0,36.3,102.1,-17.6,77.5,-14.8
miss_data[23],185.0,34.4,170.3,38.7,122.5,-16.4,109.1,-12.0
miss_data[24],153.0,4.1,163.2,38.7,85.5,-51.9,101.7,-11.9
miss_data[25],167.4,33.6,174.0,38.6,106.3,-17.4,111.6,-12.4
miss_data[26],126.9,3.3,152.9,38.9,60.6,-53.0,92.2,-12.2
miss_data[27],148.4,34.5,172.7,38.5,84.5,-17.0,111.7,-12.6
miss_data[28],139.4,34.5,162.2,36.8,72.2,-16.3,99.8,-14.2
miss_data[29],155.5,36.8,170.4,38.4,95.4,-13.7,109.2,-12.1
miss_data[30],170.7,34.2,185.4,36.6,107.4,-16.6,122.9,-14.4
miss_data[31],186.8,35.8,168.4,38.4,124.3,-15.0,106.3,-12.7
miss_data[32],111.7,32.9,165.7,38.3,45.8,-17.5,106.9,-11.7
miss_data[33],136.4,3.0,163.3,37.4,70.5,-52.9,102.8,-13.2
miss_data[34],130.3,1.3,167.3,35.8,64.5,-54.4,107.0,-14.6
miss_data[35],160.9,1.7,172.1,40.0,92.9,-54.1,111.4,-10.4
miss_data[36],137.1,1.2,143.4,35.7,70.7,-54.5,82.6,-14.8
miss_data[37],123.1,2.4,174.8,35.7,57.0,-53.3,114.5,-15.1
miss_data[38],130.1,2.3,167.0,41.0,64.2,-53.3,106.7,-9.8
miss_data[39],127.6,3.1,183.9,35.5,61.6,-52.6,122.8,-15.4
miss_data[40],30.3,33.3,44.2,35.7,-17.8,-18.1,-7.6,-16.1
miss_data[41],30.3,3.1,33.7,35.8,-17.7,-53.5,-17.3,-16.0
miss_data[42],28.8,1.5,43.3,35.8,-19.3,-55.3,-8.8,-15.9
miss_data[43],27.4,2.7,36.5,35.3,-20.3,-53.2,-14.6,-15.7
miss_data[44],27.5,1.6,38.7,34.6,-21.2,-55.4,-11.5,-17.7
miss_data[45],27.0,2.2,29.2,34.4,-22.1,-55.0,-20.7,-18.4
miss_data[46],31.4,33.2,27.0,35.4,-16.3,-18.2,-23.8,-16.1
miss_data[47],29.2,2.8,35.1,35.7,-18.3,-53.0,-15.8,-15.4
miss_data[48],29.7,2.3,32.7,35.2,-17.7,-53.5,-17.6,-16.2
miss_data[49],27.9,2.8,31.2,35.1,-20.0,-53.2,-17.6,-16.4
miss_data[50],27.9,3.8,31.9,36.5,-20.2,-52.4,-19.2,-14.9
miss_data[51],28.1,2.0,34.4,34.9,-19.9,-54.1,-16.9,-16.7
miss_data[52],28.0,2.0,28.3,35.0,-19.6,-53.7,-22.3,-16.2
miss_data[53],28.1,2.2,28.2,35.0,-19.6,-53.5,-21.9,-16.2
miss_data[54],28.0,2.3,32.4,35.1,-19.9,-53.4,-16.5,-16.3
miss_data[55],28.0,2.3,26.5,35.0,-19.7,-53.3,-21.4,-16.2
miss_data[56],27.6,2.7,26.5,35.1,-21.8,-54.4,-23.0,-17.8
miss_data[57],27.5,3.9,27.5,35.1,-21.8,-53.1,-22.2,-17.8
miss_data[58],27.3,2.7,30.0,35.5,-20.6,-52.8,-18.3,-15.6
miss_data[59],26.9,2.1,24.4,35.2,-22.4,-55.0,-25.0,-17.3
miss_data[60],27.5,3.5,23.9,35.6,-21.8,-53.5,-25.8,-17.0
miss_data[61],27.2,3.2,27.6,35.6,-20.0,-51.6,-20.1,-14.9
miss_data[62],27.3,2.8,27.1,35.8,-21.1,-53.2,-21.4,-15.7
miss_data[63],27.7,4.2,23.8,35.3,-21.6,-52.9,-25.9,-17.6
miss_data[64],27.1,2.5,22.9,35.7,-22.3,-54.6,-26.9,-16.8
miss_data[65],27.3,4.1,23.1,35.7,-22.1,-53.2,-26.7,-16.8
miss_data[66],27.2,2.3,24.0,35.1,-22.1,-54.8,-25.6,-17.5
miss_data[67],29.3,2.0,22.7,35.2,-19.2,-54.5,-26.5,-16.7
miss_data[68],26.4,1.5,21.8,35.1,-22.9,-55.7,-28.1,-17.3
miss_data[69],27.2,5.0,24.1,35.6,-21.2,-51.1,-24.6,-15.9
miss_data[70],27.9,1.9,22.2,34.9,-21.4,-55.3,-27.8,-17.7
miss_data[71],27.7,4.4,22.7,36.0,-21.6,-52.6,-27.1,-16.5
miss_data[72],28.6,2.3,23.2,35.6,-18.7,-53.1,-24.7,-15.0
miss_data[73],26.3,2.3,21.3,34.9,-18.8,-50.5,-24.7,-13.3
miss_data[74],27.3,2.0,21.8,34.7,-21.6,-55.1,-28.0,-17.8
miss_data[75],27.7,2.5,23.5,34.8,-21.5,-54.6,-26.3,-17.9
miss_data[76],27.5,2.4,23.7,35.7,-20.3,-53.5,-24.8,-15.6
miss_data[77],33.4,2.6,23.4,35.0,-13.1,-52.4,-24.4,-15.7
miss_data[78],29.4,2.4,21.9,34.6,-19.9,-54.9,-28.4,-18.3
miss_data[79],29.8,2.6,21.8,35.8,-18.6,-53.9,-27.9,-16.2
miss_data[80],32.5,2.5,21.7,34.7,-16.0,-54.3,-28.2,-17.9
miss_port,30.4,19.6,142.0,38.4,-17.3,-33.5,81.4,-12.4
miss_valid,163.7,59.1,170.0,60.1,97.7,17.0,109.2,21.8
req_data[0],97.9,155.8,110.5,235.3,49.9,98.1,62.2,165.5
req_data[1],100.4,205.8,108.3,215.8,52.4,140.7,59.6,148.8
req_data[2],98.9,212.4,103.7,214.8,50.8,145.6,55.4,146.3
req_data[3],100.3,190.5,109.3,223.9,52.4,125.9,60.5,152.7
req_data[4],103.2,213.5,102.8,202.7,54.7,147.0,54.7,135.1
req_data[5],103.3,197.7,124.2,186.4,54.7,134.5,74.2,122.7
req_data[6],100.4,203.6,99.4,225.5,52.3,139.6,51.5,154.2
req_data[7],100.5,208.4,108.9,214.4,52.5,142.9,60.3,145.2
req_data[8],99.5,217.7,99.9,183.9,51.2,150.7,51.9,121.4
req_data[9],100.5,184.4,99.6,200.2,52.4,121.0,51.4,133.5
req_data[10],101.3,233.5,100.9,203.3,52.9,162.9,52.8,137.2
req_data[11],100.5,227.3,101.8,207.3,52.4,159.1,53.4,141.9
req_data[12],103.4,228.5,111.4,226.7,55.0,160.6,62.4,155.8
req_data[13],98.3,213.0,101.9,214.5,50.4,147.3,53.7,146.2
req_data[14],100.8,229.4,127.8,208.6,52.3,157.8,77.5,140.7
req_data[15],101.6,209.1,117.2,202.8,53.8,143.2,67.0,137.2
req_data[16],101.9,199.5,111.9,219.2,53.5,135.2,63.0,149.0
req_data[17],100.1,213.5,116.6,210.0,52.0,147.5,67.5,141.9
req_data[18],103.7,219.3,115.3,241.6,55.1,152.7,66.5,167.8
req_data[19],102.3,223.9,118.2,225.2,53.6,156.1,68.9,154.6
req_data[20],101.3,213.9,128.2,225.4,53.6,147.6,77.8,157.2
req_data[21],100.3,211.1,124.4,226.5,52.5,146.1,74.4,155.9
req_data[22],125.2,229.1,117.5,231.5,75.4,160.0,68.2,161.9
req_data[23],98.7,222.0,116.6,237.7,50.7,154.2,67.4,166.9
req_data[24],100.0,214.9,130.0,243.3,52.5,149.4,79.8,172.2
req_data[25],99.3,212.2,128.6,235.9,51.8,146.6,78.7,164.0
req_data[26],95.3,219.6,121.4,230.1,48.0,152.3,72.2,161.1
req_data[27],98.6,206.9,133.1,271.0,51.3,142.1,82.1,194.1
req_data[28],101.4,230.4,124.9,222.2,53.1,159.1,75.4,153.3
req_data[29],99.7,227.3,126.3,203.8,52.3,159.0,76.8,139.9
req_data[30],100.2,232.9,134.0,216.7,52.7,163.6,83.5,153.4
req_data[31],104.6,194.3,135.9,194.9,56.3,130.2,84.6,133.4
req_data[32],99.3,233.3,123.6,228.8,52.0,163.9,74.4,158.5
req_data[33],97.8,221.1,125.0,205.7,50.2,154.0,75.4,139.1
req_data[34],102.0,216.4,129.3,242.4,53.5,150.3,78.7,168.8
req_data[35],103.4,218.1,134.0,243.5,54.8,148.3,82.8,170.1
req_data[36],104.2,215.7,138.1,244.0,55.6,149.6,87.2,178.6
req_data[37],102.2,217.0,119.2,234.7,53.6,150.6,70.1,165.4
req_data[38],98.5,228.3,138.1,207.8,51.1,160.1,87.3,140.2
req_data[39],97.5,232.8,133.2,207.0,49.8,164.1,82.6,140.4
req_data[40],104.7,215.5,133.9,221.2,56.1,149.9,83.2,151.6
req_data[41],98.3,228.0,146.0,247.4,50.8,160.3,93.8,172.9
req_data[42],99.3,219.3,139.9,213.1,52.0,153.3,88.8,146.2
req_data[43],99.0,226.5,130.2,183.2,51.7,158.7,77.2,123.5
req_data[44],101.4,240.9,134.8,245.9,54.2,171.3,81.1,173.0
req_data[45],101.3,227.9,128.8,249.8,54.1,160.0,75.9,174.5
req_data[46],101.4,215.7,146.0,216.2,53.7,150.0,89.6,148.3
req_data[47],97.8,217.2,134.1,259.4,50.4,152.2,83.4,185.9
req_data[48],98.8,220.3,139.8,220.4,51.1,154.3,84.7,151.1
req_data[49],96.6,220.1,134.7,230.9,49.2,153.8,80.7,161.5
req_data[50],99.9,218.0,141.5,227.3,53.1,152.2,86.2,159.3
req_data[51],96.9,218.2,179.6,222.1,49.7,152.7,123.0,154.8
req_data[52],103.1,227.6,141.6,234.1,54.9,157.4,86.2,162.3
req_data[53],104.6,238.8,147.8,253.0,56.6,166.5,90.8,177.2
req_data[54],99.7,225.3,133.0,234.8,52.0,158.2,80.2,165.6
req_data[55],98.0,209.9,142.1,233.0,50.9,145.5,86.5,160.6
req_data[56],105.1,218.7,128.5,232.4,56.8,152.8,75.9,163.7
req_data[57],99.4,221.2,140.1,247.3,52.2,154.1,84.9,173.9
req_data[58],105.4,239.6,145.8,212.9,57.3,169.1,89.7,147.3
req_data[59],108.7,250.9,134.6,240.6,60.3,175.6,80.7,167.4
req_data[60],102.8,246.9,194.1,240.1,54.9,175.3,135.5,170.9
req_data[61],102.0,226.4,149.6,209.0,53.8,159.0,92.5,141.3
req_data[62],104.1,233.7,147.7,245.2,56.1,164.5,91.0,174.1
req_data[63],103.7,242.7,148.4,225.1,56.5,172.1,91.7,157.8
req_data[64],102.8,246.7,142.1,231.5,55.0,175.5,86.7,162.9
req_data[65],101.2,243.3,136.8,213.0,53.8,172.3,82.2,147.4
req_data[66],103.5,225.9,144.2,230.8,55.2,159.6,89.0,162.1
req_data[67],102.2,231.4,139.7,224.6,54.1,162.7,85.5,157.0
req_data[68],101.2,224.8,160.8,221.9,53.3,157.2,106.9,155.2
req_data[69],105.9,229.0,159.6,280.1,57.6,161.8,105.9,204.6
req_data[70],108.3,270.7,149.8,284.6,59.5,191.8,96.9,207.3
req_data[71],108.4,227.5,171.6,243.0,60.0,160.5,116.2,171.9
req_data[72],107.0,253.1,165.6,220.2,58.4,177.5,111.0,151.8
req_data[73],107.8,278.9,137.6,247.3,59.2,198.0,85.6,175.6
req_data[74],104.0,243.1,142.8,219.3,55.8,173.4,90.3,153.2
req_data[75],107.6,291.1,145.5,222.5,59.1,208.9,92.9,155.6
req_data[76],106.3,255.2,151.9,234.5,57.9,180.0,97.7,165.0
req_data[77],100.3,209.1,151.5,209.6,52.3,144.6,98.6,145.3
req_data[78],105.0,246.9,147.7,241.7,56.3,175.8,94.9,171.5
req_data[79],107.1,235.1,161.7,234.2,58.3,166.1,107.2,164.9
req_data[80],99.2,217.3,157.8,218.1,51.1,151.5,104.3,152.5
req_port,100.8,178.8,108.3,171.8,52.6,119.2,59.4,112.6
req_valid,99.3,245.3,108.1,173.4,51.1,175.4,59.9,114.4
rsp_data[0],78.9,191.7,64.8,212.5,19.4,131.3,-42.0,146.0
rsp_data[1],75.3,178.9,61.7,197.5,21.4,122.5,7.6,136.4
rsp_data[2],71.7,185.5,63.9,219.0,14.1,127.7,3.6,151.4
rsp_data[3],86.1,161.4,65.1,199.5,24.9,103.7,-4.5,132.2
rsp_data[4],83.7,187.4,74.2,209.7,-18.3,124.4,-30.5,143.9
rsp_data[5],92.2,221.7,72.1,212.7,32.9,162.1,-25.2,148.9
rsp_data[6],64.4,174.3,63.3,207.5,-34.1,118.7,-36.7,143.6
rsp_data[7],75.9,198.8,67.5,209.8,-28.6,128.4,-35.6,141.5
rsp_data[8],72.9,187.9,72.4,186.0,-30.2,117.5,-34.0,108.9
rsp_data[9],68.7,173.3,75.4,196.6,-30.9,105.3,-29.0,123.9
rsp_data[10],75.7,201.8,71.5,212.0,-26.0,132.0,-31.9,141.4
rsp_data[11],70.2,183.2,70.1,192.8,-28.9,111.9,-29.7,122.6
rsp_data[12],64.9,178.4,66.3,218.4,-31.5,113.4,-31.2,147.3
rsp_data[13],78.9,173.2,68.9,204.9,21.1,118.0,-28.3,144.3
rsp_data[14],70.9,206.2,66.6,202.1,-28.4,148.7,-31.7,143.0
rsp_data[15],80.1,217.3,68.7,196.1,17.2,154.4,-34.6,134.3
rsp_data[16],65.4,212.0,61.6,181.4,-31.7,140.9,-34.8,112.1
rsp_data[17],62.6,207.7,62.5,199.1,-30.9,146.3,-34.6,141.5
rsp_data[18],70.3,204.3,66.6,205.3,12.3,138.2,-35.4,144.2
rsp_data[19],82.7,211.2,63.5,209.6,21.1,146.5,-36.8,143.6
rsp_data[20],72.0,232.2,59.5,201.9,17.0,168.2,-39.1,141.4
rsp_data[21],74.7,188.0,63.2,196.6,18.2,130.8,-38.2,134.3
rsp_data[22],79.0,216.1,61.2,226.4,25.2,149.9,-35.7,168.9
rsp_data[23],92.4,231.8,56.8,212.2,32.7,167.5,-41.5,148.4
rsp_data[24],81.9,183.2,58.9,188.6,23.3,123.1,-35.6,130.4
rsp_data[25],99.1,178.1,59.7,193.3,35.9,117.9,-40.1,132.9
rsp_data[26],95.7,220.4,69.6,223.8,35.4,155.8,-23.5,163.7
rsp_data[27],93.4,178.8,62.3,194.5,30.0,119.8,-36.8,134.3
rsp_data[28],84.1,214.0,60.2,193.3,21.6,158.4,-39.4,131.2
rsp_data[29],89.7,213.5,60.4,222.1,24.2,123.1,-41.8,138.8
rsp_data[30],95.0,230.4,60.3,178.9,30.3,165.3,-39.2,119.0
rsp_data[31],94.4,221.8,56.7,211.1,23.6,127.2,-41.8,129.1
rsp_data[32],87.8,187.2,59.3,187.2,25.1,130.4,-42.8,131.7
rsp_data[33],100.7,186.6,57.8,175.2,41.7,132.5,-40.2,119.6
rsp_data[34],96.8,222.3,57.6,226.8,26.0,124.6,-42.8,130.0
rsp_data[35],91.1,217.5,56.9,230.3,20.0,123.5,-44.8,143.2
rsp_data[36],98.9,231.2,59.5,219.6,33.3,163.3,-43.2,152.7
rsp_data[37],100.9,200.2,55.0,238.9,14.5,107.6,-45.7,141.8
rsp_data[38],110.1,249.1,64.2,211.5,48.1,185.0,-35.1,148.0
rsp_data[39],76.4,245.8,52.0,223.0,16.4,175.9,-42.6,156.9
rsp_data[40],92.2,199.3,56.3,227.0,7.7,114.3,-48.4,139.9
rsp_data[41],108.3,211.3,53.5,237.0,20.1,117.4,-46.2,141.9
rsp_data[42],116.8,213.7,54.4,229.0,49.2,148.6,-45.6,164.2
rsp_data[43],113.8,211.0,53.6,207.2,50.5,151.2,-45.2,147.2
rsp_data[44],100.7,208.3,53.5,229.1,36.0,144.4,-46.0,164.7
rsp_data[45],121.4,223.8,51.6,217.8,56.6,159.2,-44.8,156.0
rsp_data[46],113.6,217.4,51.2,230.3,49.3,154.1,-46.9,162.5
rsp_data[47],103.7,213.9,50.8,178.0,40.4,152.1,-47.5,119.4
rsp_data[48],116.9,215.5,56.3,236.2,49.6,150.4,-45.3,165.1
rsp_data[49],102.1,213.5,50.4,243.1,39.7,146.8,-48.5,170.7
rsp_data[50],104.6,234.7,52.3,223.0,39.4,169.0,-48.4,159.3
rsp_data[51],109.2,230.0,53.3,199.7,47.3,164.4,-43.7,138.0
rsp_data[52],114.3,221.4,51.5,227.3,35.5,121.9,-48.2,132.6
rsp_data[53],120.6,202.1,58.7,245.9,42.0,104.0,-48.6,147.4
rsp_data[54],107.8,201.6,53.5,235.2,18.4,101.7,-46.8,130.6
rsp_data[55],96.6,240.7,55.2,236.0,33.0,174.8,-46.7,167.4
rsp_data[56],105.4,211.3,59.0,174.8,45.6,146.3,-43.5,111.9
rsp_data[57],97.3,227.6,53.9,215.5,11.3,127.0,-47.5,123.8
rsp_data[58],114.6,210.4,54.7,249.5,46.2,142.8,-48.0,181.7
rsp_data[59],107.7,189.6,56.5,241.6,31.8,93.5,-45.1,144.1
rsp_data[60],112.0,234.7,61.8,214.2,44.8,166.8,-42.8,138.3
rsp_data[61],105.8,222.1,58.1,198.3,41.8,157.5,-41.1,135.9
rsp_data[62],116.5,231.6,58.6,205.5,46.2,163.6,-43.6,142.1
rsp_data[63],103.9,211.7,58.4,186.8,39.8,152.8,-41.9,129.8
rsp_data[64],126.0,214.3,59.3,184.4,60.3,151.1,-44.9,119.8
rsp_data[65],100.5,218.3,60.6,232.3,33.3,149.8,-44.9,161.0
rsp_port,277.6,411.2,272.5,418.8,-26.2,116.3,-31.6,100.9
rsp_valid,293.6,422.4,286.5,431.0,-19.7,109.0,-27.8,106.0
rsp_walk,282.7,396.1,277.4,417.2,-27.1,107.0,-29.2,107.0
rst_n,186.6,196.0,209.0,184.2,128.4,133.2,143.2,124.9
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,51.4,217.2,108.3,253.1,-11.1,177.1,77.8,208.5
test_mode,,,,,,,,
