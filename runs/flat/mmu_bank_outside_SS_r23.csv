port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],553.0,364.6,552.9,369.1,428.8,246.9,428.7,250.6
cmd_aux[1],437.0,305.2,437.5,333.1,306.0,188.9,306.4,212.7
cmd_aux[2],473.4,288.2,474.6,309.2,343.8,181.1,344.8,198.8
cmd_aux[3],446.9,307.4,447.8,320.6,314.9,191.3,315.6,202.5
cmd_aux[4],480.3,308.2,481.8,321.0,349.6,197.8,350.8,208.9
cmd_aux[5],445.3,305.6,446.3,333.0,316.0,192.7,316.9,216.2
cmd_aux[6],385.5,147.9,383.9,148.1,266.6,63.0,265.3,63.1
cmd_aux[7],332.4,148.7,332.2,148.4,215.4,63.8,215.2,63.5
cmd_aux[8],361.8,144.7,362.1,143.7,240.4,60.8,240.6,59.8
cmd_aux[9],345.4,147.2,345.6,145.8,227.5,62.0,227.6,60.8
cmd_aux[10],345.9,146.4,346.5,146.1,220.0,61.8,220.4,61.4
cmd_aux[11],348.3,147.1,348.1,146.2,223.5,62.7,223.3,61.8
cmd_credit,289.4,102.3,362.5,114.3,191.3,49.3,280.4,54.3
cmd_data[0],319.1,145.5,318.4,145.0,205.7,60.4,205.0,59.9
cmd_data[1],367.8,155.6,367.1,155.6,239.2,70.3,238.6,70.2
cmd_data[2],337.0,149.2,336.7,153.2,218.3,63.3,218.0,66.6
cmd_data[3],351.1,145.7,350.6,145.9,233.5,61.4,233.1,61.5
cmd_data[4],373.8,143.6,373.5,145.4,256.4,59.0,256.1,60.4
cmd_data[5],370.5,142.9,370.3,145.6,238.4,58.8,238.2,61.1
cmd_data[6],356.6,137.5,356.7,144.3,227.7,53.7,227.7,59.5
cmd_data[7],310.2,139.1,310.7,145.7,198.5,54.9,199.0,60.3
cmd_data[8],341.3,136.1,340.3,144.5,224.2,52.2,223.4,59.2
cmd_data[9],352.9,136.8,350.8,144.2,233.4,53.0,231.7,59.2
cmd_data[10],355.8,136.7,354.4,146.4,237.1,52.5,235.8,60.5
cmd_data[11],332.4,134.4,330.6,142.0,215.2,50.8,213.6,57.1
cmd_data[12],407.0,136.3,405.3,147.9,275.9,51.6,274.5,61.3
cmd_data[13],395.4,144.2,395.0,152.0,259.3,59.4,258.9,66.0
cmd_data[14],346.1,156.1,344.1,165.2,227.8,69.3,226.1,77.0
cmd_data[15],335.8,138.5,334.7,150.5,219.5,54.0,218.5,63.9
cmd_data[16],370.1,139.7,368.8,148.7,246.7,54.6,245.6,62.2
cmd_data[17],347.0,136.9,345.4,147.1,230.1,53.2,228.7,61.7
cmd_data[18],407.0,139.4,405.8,149.7,285.5,55.0,284.5,63.6
cmd_data[19],354.0,144.4,352.4,153.0,235.3,58.3,233.9,65.6
cmd_data[20],338.6,137.0,336.9,147.7,223.2,53.4,221.7,62.3
cmd_data[21],328.7,139.4,326.5,146.7,213.5,54.6,211.6,60.7
cmd_data[22],387.1,146.8,387.7,155.9,267.0,61.6,267.6,69.2
cmd_data[23],336.6,140.4,336.9,149.9,219.2,55.8,219.6,63.7
cmd_data[24],385.4,142.3,385.2,149.2,259.1,56.7,258.9,62.5
cmd_data[25],347.3,144.0,347.3,150.9,229.0,59.5,229.1,65.4
cmd_data[26],369.3,150.2,368.8,155.4,251.5,64.3,251.1,68.5
cmd_data[27],410.2,147.4,409.1,151.1,268.8,61.5,267.8,64.6
cmd_data[28],342.1,151.0,342.5,155.8,218.0,65.1,218.3,69.1
cmd_data[29],383.6,152.2,381.4,154.1,258.7,65.8,256.8,67.4
cmd_data[30],346.4,152.8,344.8,153.2,227.4,65.7,226.1,65.9
cmd_data[31],374.7,155.7,373.3,154.9,248.9,68.6,247.6,67.9
cmd_data[32],459.2,160.1,457.0,160.3,330.5,71.8,328.6,72.0
cmd_data[33],393.5,150.9,391.6,152.6,267.4,63.9,265.7,65.2
cmd_data[34],385.6,159.6,385.0,160.8,266.4,71.5,265.9,72.5
cmd_data[35],348.2,152.6,347.8,156.8,226.9,64.9,226.5,68.4
cmd_data[36],398.5,151.1,398.9,157.2,271.9,64.7,272.2,69.6
cmd_data[37],347.7,153.1,349.2,156.3,227.0,65.0,228.3,67.8
cmd_data[38],372.3,156.3,369.7,166.5,250.4,68.8,248.2,77.3
cmd_data[39],385.0,153.1,385.7,157.0,259.6,65.7,260.2,69.0
cmd_data[40],392.4,161.6,391.7,173.0,273.0,73.2,272.3,82.9
cmd_data[41],376.3,151.7,376.0,156.5,253.6,63.9,253.3,68.0
cmd_data[42],470.7,163.5,468.9,176.1,333.3,73.9,331.7,84.7
cmd_data[43],375.3,148.5,373.7,155.5,256.0,61.9,254.6,67.7
cmd_data[44],435.7,226.7,434.7,236.5,322.5,134.6,321.7,143.2
cmd_data[45],394.4,197.2,392.8,202.9,280.6,112.6,279.2,117.5
cmd_data[46],405.4,159.4,404.8,174.7,283.8,70.8,283.3,83.8
cmd_data[47],366.9,149.3,366.9,159.3,245.8,61.7,245.8,70.1
cmd_data[48],438.0,164.9,435.2,167.9,318.4,75.7,315.9,78.3
cmd_data[49],343.2,160.7,341.1,164.5,232.1,72.4,230.2,75.5
cmd_data[50],351.0,169.0,350.5,167.3,238.0,76.8,237.6,75.2
cmd_data[51],356.8,157.9,354.6,159.8,244.2,69.8,242.3,71.1
cmd_data[52],403.3,160.8,400.6,162.6,286.8,72.3,284.4,73.6
cmd_data[53],388.3,162.7,387.1,165.2,272.8,73.0,271.8,74.7
cmd_data[54],374.5,156.5,371.4,157.0,258.0,68.3,255.3,68.5
cmd_data[55],363.4,157.0,362.6,157.8,251.4,69.2,250.6,69.6
cmd_data[56],356.1,160.2,353.4,160.1,243.2,71.0,240.8,70.7
cmd_data[57],399.3,183.2,397.2,181.9,284.8,95.6,282.9,94.3
cmd_data[58],440.6,168.6,438.2,167.2,319.1,77.3,317.0,75.9
cmd_data[59],375.1,164.8,375.5,159.5,258.5,74.9,258.9,70.3
cmd_data[60],431.4,165.6,430.7,162.4,310.1,75.3,309.5,72.3
cmd_data[61],325.1,166.2,324.8,162.6,218.1,76.5,217.8,73.2
cmd_data[62],428.0,167.0,426.7,161.7,307.2,75.9,306.1,71.1
cmd_data[63],354.9,209.1,355.0,160.8,230.1,117.8,230.2,76.2
cmd_op[0],332.3,154.4,332.6,153.7,218.4,70.6,218.6,69.9
cmd_op[1],320.5,145.9,320.6,145.0,207.1,62.4,207.1,61.6
cmd_op[2],315.7,139.0,315.8,136.9,201.0,55.1,201.1,53.3
cmd_port,318.4,183.4,318.4,168.9,207.8,88.3,207.8,76.2
cmd_set[0],332.3,140.2,332.5,137.5,215.4,57.5,215.5,55.2
cmd_set[1],308.2,148.1,307.8,144.5,194.4,62.2,194.1,59.1
cmd_set[2],355.8,134.3,355.3,131.0,233.9,51.4,233.5,48.6
cmd_set[3],318.5,135.4,318.5,132.0,205.3,51.5,205.2,48.6
cmd_set[4],362.5,135.6,362.2,131.8,230.8,51.5,230.6,48.3
cmd_set[5],338.8,139.0,338.7,134.7,221.2,55.3,221.1,51.7
cmd_set[6],318.1,140.4,317.8,139.7,207.6,56.9,207.3,56.2
cmd_set[7],320.5,138.3,320.5,134.3,209.8,53.6,209.8,50.1
cmd_valid,328.2,141.9,280.5,159.0,196.5,57.5,175.7,77.6
miss_cause[0],266.9,50.6,277.5,68.4,158.1,-32.6,171.6,-11.4
miss_cause[1],282.0,88.3,264.6,99.7,173.1,1.7,160.3,16.1
miss_data[0],250.2,39.0,267.1,64.1,141.9,-44.0,160.9,-17.0
miss_data[1],246.2,36.8,277.1,58.1,144.5,-39.4,177.0,-16.7
miss_data[2],270.9,47.8,274.5,58.9,169.1,-27.5,174.8,-16.1
miss_data[3],270.1,42.3,262.5,66.4,157.4,-43.3,155.3,-15.8
miss_data[4],263.5,37.0,282.8,56.9,158.3,-40.4,179.8,-18.9
miss_data[5],255.0,46.0,278.9,63.1,147.0,-37.0,170.7,-18.8
miss_data[6],253.4,33.4,268.6,57.1,148.3,-45.1,166.4,-19.1
miss_data[7],233.1,23.1,248.9,46.1,138.7,-44.7,158.0,-19.5
miss_data[8],265.0,30.0,288.3,54.5,163.3,-43.5,188.8,-17.3
miss_data[9],275.2,56.8,271.6,66.0,165.1,-26.2,164.0,-15.7
miss_data[10],278.6,41.9,283.5,67.2,166.0,-43.6,175.7,-15.5
miss_data[11],259.6,42.5,280.1,66.1,148.2,-43.0,171.3,-16.6
miss_data[12],271.9,42.2,289.6,65.0,160.4,-42.8,181.1,-16.0
miss_data[13],273.8,57.5,22.6,68.4,162.4,-25.8,-58.3,-14.3
miss_data[14],264.8,45.9,254.3,66.7,153.1,-39.4,147.9,-16.2
miss_data[15],252.3,42.6,296.7,62.9,141.7,-42.1,186.4,-19.8
miss_data[16],293.0,56.7,42.0,63.0,182.6,-25.6,-40.0,-19.3
miss_data[17],275.3,43.1,284.0,63.2,160.7,-42.7,174.1,-19.7
miss_data[18],279.5,56.8,285.4,62.8,169.7,-26.0,176.5,-19.1
miss_data[19],272.1,45.2,261.3,51.8,175.1,-24.7,166.9,-19.0
miss_data[20],271.0,49.1,290.4,54.7,168.9,-27.4,185.7,-22.6
miss_data[21],287.7,47.4,275.5,53.0,184.4,-27.4,172.8,-22.6
miss_data[22],281.5,53.6,200.4,60.5,173.8,-27.4,103.6,-21.0
miss_data[23],301.8,55.6,284.7,63.7,190.3,-26.5,177.6,-18.6
miss_data[24],265.3,19.4,282.5,62.5,147.8,-68.3,176.6,-18.6
miss_data[25],281.9,49.8,286.9,58.7,178.9,-27.5,182.9,-19.0
miss_data[26],234.0,18.8,256.6,62.7,120.7,-69.2,154.1,-18.7
miss_data[27],262.0,54.8,286.8,63.4,152.6,-26.9,177.0,-18.8
miss_data[28],250.0,52.7,267.1,59.2,135.9,-26.5,162.6,-20.6
miss_data[29],263.7,54.9,287.4,61.7,159.2,-24.8,179.7,-18.9
miss_data[30],280.2,55.4,309.2,62.0,169.7,-26.7,198.3,-20.6
miss_data[31],303.0,55.9,279.1,62.9,192.0,-25.2,170.2,-18.9
miss_data[32],212.5,53.4,278.3,62.3,100.1,-27.7,173.2,-18.8
miss_data[33],248.6,19.9,281.3,62.8,132.4,-69.4,174.1,-19.9
miss_data[34],231.8,13.9,284.2,56.4,119.8,-71.3,180.5,-22.3
miss_data[35],267.9,17.6,288.3,64.2,148.4,-70.7,180.1,-16.7
miss_data[36],243.4,18.6,247.6,61.1,125.6,-71.4,141.8,-22.2
miss_data[37],222.8,16.8,286.4,58.4,110.1,-69.8,180.9,-22.3
miss_data[38],232.6,18.6,279.8,64.1,117.7,-70.0,174.3,-17.3
miss_data[39],225.5,16.8,300.9,57.4,113.0,-68.8,194.7,-22.5
miss_data[40],29.1,54.4,36.3,60.4,-50.4,-27.1,-42.7,-22.0
miss_data[41],30.8,21.6,32.5,62.1,-46.0,-64.6,-50.6,-17.6
miss_data[42],29.0,19.7,37.8,62.0,-50.1,-68.9,-44.1,-19.9
miss_data[43],28.1,20.9,35.6,61.3,-48.3,-64.1,-49.9,-17.1
miss_data[44],13.0,4.9,18.4,46.0,-52.7,-69.9,-46.4,-22.5
miss_data[45],14.6,7.5,11.1,47.6,-53.1,-68.9,-55.4,-23.1
miss_data[46],31.8,56.5,22.8,61.3,-46.4,-25.2,-58.4,-19.4
miss_data[47],28.9,20.1,35.4,61.3,-45.2,-63.1,-50.3,-15.7
miss_data[48],29.9,20.1,31.9,60.9,-44.9,-63.7,-51.5,-16.7
miss_data[49],28.3,20.9,30.6,60.7,-47.0,-63.2,-49.5,-16.8
miss_data[50],28.2,22.4,29.0,62.6,-49.9,-64.9,-54.6,-18.1
miss_data[51],28.4,19.9,32.7,60.9,-48.2,-65.6,-52.0,-18.5
miss_data[52],27.1,18.9,27.4,59.9,-46.5,-63.8,-57.3,-16.5
miss_data[53],27.8,19.4,27.1,60.5,-46.9,-64.0,-56.1,-17.0
miss_data[54],28.6,20.3,32.2,61.3,-48.1,-64.9,-49.6,-18.0
miss_data[55],29.1,19.0,26.0,60.0,-46.2,-63.0,-49.5,-16.0
miss_data[56],19.5,11.9,16.8,52.6,-53.6,-69.6,-55.9,-23.1
miss_data[57],16.5,12.5,19.7,49.8,-40.7,-54.9,-41.6,-9.9
miss_data[58],27.9,19.7,28.9,60.4,-47.2,-63.2,-49.7,-16.5
miss_data[59],14.8,7.2,10.3,48.5,-53.6,-69.5,-58.1,-22.2
miss_data[60],22.5,16.0,17.0,55.9,-53.7,-67.9,-59.5,-22.7
miss_data[61],25.2,18.4,27.0,59.0,-46.2,-61.2,-48.8,-14.9
miss_data[62],28.0,20.8,26.5,61.8,-50.2,-65.8,-52.7,-18.8
miss_data[63],29.2,22.8,22.7,62.2,-51.8,-67.0,-58.5,-21.5
miss_data[64],22.1,14.9,16.1,56.1,-54.3,-69.8,-60.7,-22.5
miss_data[65],21.5,15.5,15.0,54.9,-53.3,-67.5,-60.7,-22.6
miss_data[66],21.4,13.8,16.3,54.4,-53.7,-70.1,-59.2,-23.5
miss_data[67],27.3,17.7,19.1,58.8,-51.3,-70.6,-61.1,-23.3
miss_data[68],13.6,5.9,7.1,47.5,-54.3,-70.4,-61.3,-22.6
miss_data[69],27.9,23.5,23.5,61.5,-50.4,-64.2,-55.6,-19.1
miss_data[70],23.6,14.7,15.8,55.7,-52.6,-70.7,-61.6,-23.7
miss_data[71],22.0,15.6,14.8,55.3,-52.8,-67.1,-60.8,-22.2
miss_data[72],6.2,-2.9,-1.2,38.4,-51.5,-69.8,-60.0,-22.3
miss_data[73],1.8,-4.0,-4.4,36.6,-53.9,-68.5,-61.5,-21.9
miss_data[74],11.7,4.1,4.7,44.9,-53.8,-70.6,-62.1,-23.9
miss_data[75],13.0,5.2,7.2,45.4,-53.2,-69.8,-59.5,-23.8
miss_data[76],8.8,1.5,3.9,42.8,-53.4,-69.6,-59.1,-22.3
miss_data[77],12.4,-0.0,1.6,40.3,-47.2,-69.3,-59.7,-23.2
miss_data[78],27.9,16.9,17.9,57.3,-44.7,-63.0,-55.0,-17.0
miss_data[79],30.6,19.7,20.2,61.2,-45.8,-64.3,-56.8,-17.2
miss_data[80],33.3,18.7,19.2,58.9,-42.5,-63.6,-56.0,-17.7
miss_port,10.4,20.6,202.2,44.2,-50.7,-45.0,117.2,-19.0
miss_valid,269.0,128.7,300.2,110.4,160.6,56.7,226.0,49.7
req_data[0],170.3,287.9,195.7,406.4,89.6,170.8,114.1,298.6
req_data[1],175.8,358.4,191.2,371.8,94.1,254.9,104.9,268.4
req_data[2],172.0,361.5,182.5,351.3,91.0,259.6,99.1,246.9
req_data[3],176.5,311.7,192.4,352.3,94.9,207.7,106.9,249.4
req_data[4],179.7,368.4,180.8,327.0,97.0,264.9,99.1,225.1
req_data[5],179.9,352.5,234.8,309.5,96.7,249.8,144.6,206.0
req_data[6],175.6,358.5,174.5,362.9,94.0,254.8,93.4,254.1
req_data[7],176.2,363.1,191.3,347.1,94.4,258.3,108.6,239.7
req_data[8],172.7,376.4,175.3,311.0,91.3,270.5,93.8,209.8
req_data[9],175.6,302.5,172.8,327.4,93.2,200.4,92.0,227.2
req_data[10],176.5,390.4,176.5,337.1,94.2,285.0,94.9,233.6
req_data[11],176.1,395.9,177.3,359.5,93.9,286.1,95.4,255.5
req_data[12],181.1,399.5,199.6,367.0,97.9,289.5,111.2,259.6
req_data[13],171.8,375.9,178.2,354.2,90.8,267.9,96.3,249.7
req_data[14],173.6,365.5,232.8,343.4,91.9,252.8,147.6,237.2
req_data[15],180.0,361.7,212.0,338.8,98.0,259.9,119.0,232.3
req_data[16],176.6,350.3,199.3,354.9,94.7,249.1,111.7,246.2
req_data[17],175.5,372.1,207.5,347.6,93.0,266.8,124.4,240.9
req_data[18],180.3,382.5,204.9,382.9,97.8,276.7,122.2,274.5
req_data[19],176.8,387.0,212.1,364.5,94.1,279.8,127.6,257.5
req_data[20],180.4,371.0,231.7,386.4,98.0,267.4,146.7,279.3
req_data[21],177.1,375.5,223.0,367.4,94.6,268.4,138.8,260.9
req_data[22],238.3,389.1,209.3,397.2,147.6,283.7,126.2,292.5
req_data[23],172.3,384.0,206.0,403.3,91.0,278.0,122.9,297.4
req_data[24],179.2,378.8,239.4,415.1,95.3,273.8,153.0,304.8
req_data[25],177.4,373.6,238.3,384.8,94.6,269.5,151.1,276.7
req_data[26],168.7,383.3,222.4,400.0,87.9,278.6,137.2,291.3
req_data[27],176.5,364.0,240.1,439.4,94.5,261.6,152.5,329.2
req_data[28],176.7,369.9,230.0,369.6,94.8,257.2,143.8,265.7
req_data[29],178.1,394.1,234.3,362.0,96.4,287.6,147.1,259.5
req_data[30],178.9,403.1,250.1,367.8,96.0,295.5,159.9,258.5
req_data[31],183.8,324.7,246.4,328.6,100.1,220.3,157.5,220.3
req_data[32],177.8,406.3,228.0,378.5,95.4,294.9,142.9,272.4
req_data[33],173.3,391.1,228.3,339.2,91.6,282.9,143.2,230.8
req_data[34],176.6,382.3,232.6,390.4,94.0,277.0,146.5,280.5
req_data[35],179.7,356.4,241.2,389.9,96.7,243.4,152.1,282.6
req_data[36],181.4,381.6,258.2,356.0,98.1,277.0,165.2,241.7
req_data[37],176.9,381.0,215.0,410.0,94.5,274.0,131.3,298.2
req_data[38],176.8,396.8,260.3,331.0,93.6,289.6,167.3,229.5
req_data[39],172.0,406.5,246.5,339.9,90.2,295.6,156.7,231.3
req_data[40],182.4,385.4,246.8,362.6,99.1,277.1,156.6,255.8
req_data[41],175.9,402.5,269.7,395.9,92.7,290.6,173.4,286.2
req_data[42],179.0,392.9,261.8,361.2,96.0,282.2,168.1,257.2
req_data[43],178.3,396.9,248.0,308.1,94.9,287.1,143.2,192.2
req_data[44],184.4,422.0,259.4,401.8,100.4,310.5,152.3,295.2
req_data[45],184.0,400.1,244.5,397.3,99.8,289.6,140.6,286.8
req_data[46],181.4,383.4,282.9,362.1,97.5,277.4,166.5,257.3
req_data[47],174.0,392.8,248.0,442.6,91.9,281.9,156.9,333.9
req_data[48],174.7,396.7,273.2,357.5,92.5,286.6,160.4,248.2
req_data[49],171.4,396.0,259.0,394.5,90.2,285.2,150.8,287.6
req_data[50],182.9,391.0,277.5,396.8,99.5,281.1,164.3,291.0
req_data[51],173.1,393.6,351.8,389.9,91.4,282.5,254.4,282.6
req_data[52],183.1,369.5,269.6,383.0,97.9,259.2,158.4,275.5
req_data[53],188.2,386.9,285.8,402.7,101.9,280.5,169.0,292.3
req_data[54],177.9,402.3,253.5,406.5,94.5,291.2,147.4,298.8
req_data[55],177.6,375.9,271.0,371.6,94.1,268.9,159.8,262.8
req_data[56],187.2,391.2,244.5,404.0,101.3,280.8,140.6,296.5
req_data[57],180.4,384.0,273.8,404.5,96.5,278.6,160.0,298.0
req_data[58],188.9,415.1,280.7,374.1,102.9,302.2,166.1,270.1
req_data[59],196.5,404.5,253.7,389.7,108.2,283.9,147.3,280.4
req_data[60],184.2,421.2,381.7,447.4,99.0,309.7,282.1,329.8
req_data[61],179.9,398.1,288.8,338.5,96.0,288.2,170.9,237.5
req_data[62],186.9,409.6,285.6,420.6,101.1,297.5,168.8,308.5
req_data[63],189.5,421.2,291.0,396.8,104.6,308.7,173.4,287.2
req_data[64],183.5,426.9,273.2,406.4,99.1,316.0,160.2,296.6
req_data[65],183.2,421.6,259.7,382.7,98.0,311.1,150.9,272.9
req_data[66],183.1,412.3,273.0,402.4,98.2,297.0,159.7,292.1
req_data[67],180.4,404.4,262.9,389.8,97.3,294.1,154.1,282.1
req_data[68],180.5,397.7,303.6,391.9,96.4,287.0,198.7,283.4
req_data[69],189.3,408.8,301.2,498.7,102.4,296.5,196.7,377.8
req_data[70],192.0,427.6,276.7,498.4,104.7,305.5,178.9,368.2
req_data[71],194.7,407.9,323.9,412.2,106.8,296.9,216.1,305.4
req_data[72],190.0,410.4,312.1,363.3,104.1,289.1,203.5,260.7
req_data[73],192.9,440.8,243.8,423.3,104.9,315.7,153.7,310.5
req_data[74],185.2,430.5,257.8,389.3,99.6,314.9,164.2,279.8
req_data[75],192.5,458.7,263.1,394.0,105.3,331.6,167.2,283.1
req_data[76],190.3,419.9,270.5,411.0,103.1,302.5,173.4,297.9
req_data[77],177.4,374.4,284.7,376.7,94.4,267.2,183.7,268.4
req_data[78],184.7,426.0,271.9,416.2,99.8,313.6,174.1,306.4
req_data[79],188.3,417.1,302.1,410.2,103.3,301.0,196.9,298.0
req_data[80],173.6,394.5,298.4,389.6,91.6,280.4,191.6,280.3
req_port,176.0,293.8,190.1,298.4,93.4,181.5,104.0,188.6
req_valid,171.9,433.5,190.8,302.3,90.7,322.6,109.2,194.0
rsp_data[0],124.9,298.8,128.3,340.9,36.3,200.2,-54.7,219.5
rsp_data[1],123.5,286.1,129.8,326.7,34.1,186.1,17.4,207.3
rsp_data[2],112.9,287.3,124.9,342.8,28.5,190.6,13.0,218.3
rsp_data[3],126.1,252.8,125.1,317.1,40.1,160.5,3.5,192.5
rsp_data[4],135.5,300.3,140.6,339.4,38.5,190.4,-42.4,214.8
rsp_data[5],139.7,333.7,124.5,338.2,50.1,235.4,20.7,223.5
rsp_data[6],113.6,283.4,118.1,329.2,21.7,182.1,-46.8,199.6
rsp_data[7],126.7,321.4,121.8,338.1,-39.2,192.7,-47.0,211.3
rsp_data[8],131.2,303.7,132.5,300.9,10.1,186.6,6.1,169.7
rsp_data[9],128.9,292.2,134.9,315.1,9.4,162.5,12.7,187.6
rsp_data[10],137.7,324.0,131.6,337.1,15.7,204.4,8.1,210.3
rsp_data[11],133.6,300.7,132.3,315.3,11.2,186.4,13.3,188.3
rsp_data[12],114.6,289.8,118.3,335.0,-41.2,172.3,10.4,214.4
rsp_data[13],129.7,287.0,125.3,320.0,37.5,179.3,11.8,218.1
rsp_data[14],121.1,329.3,123.8,324.1,29.9,218.4,10.9,224.3
rsp_data[15],140.1,346.2,123.9,308.9,33.2,234.6,4.6,205.2
rsp_data[16],119.6,335.7,117.6,288.0,8.1,214.7,5.4,176.2
rsp_data[17],113.7,332.0,118.9,309.9,26.3,220.4,6.2,214.0
rsp_data[18],125.9,336.0,126.2,320.8,27.3,218.4,10.9,218.7
rsp_data[19],137.7,345.0,120.8,325.5,36.5,225.4,9.7,215.4
rsp_data[20],126.2,366.4,112.6,311.4,33.4,254.5,3.6,216.9
rsp_data[21],126.9,309.2,117.2,304.8,35.4,197.1,1.7,205.9
rsp_data[22],127.8,350.0,115.8,344.9,40.9,226.5,17.1,245.5
rsp_data[23],155.6,366.1,108.1,326.7,49.2,248.5,12.3,220.1
rsp_data[24],143.9,305.7,114.4,304.6,40.8,189.9,20.1,200.9
rsp_data[25],164.1,300.5,114.3,308.4,53.9,184.3,16.1,202.8
rsp_data[26],156.0,338.9,127.0,345.1,52.8,227.8,29.8,239.3
rsp_data[27],152.3,291.2,113.2,307.1,48.3,181.4,-47.4,206.1
rsp_data[28],140.7,328.3,110.1,300.1,37.3,225.6,-52.8,190.8
rsp_data[29],147.4,336.8,114.1,341.1,44.3,221.0,-55.7,231.2
rsp_data[30],154.3,392.0,110.2,288.8,50.6,269.0,19.3,189.6
rsp_data[31],157.6,349.9,110.6,336.7,48.4,231.9,14.8,220.0
rsp_data[32],149.0,298.4,111.3,297.6,42.6,193.7,15.1,201.1
rsp_data[33],159.0,293.2,109.6,286.5,62.9,194.9,17.2,189.0
rsp_data[34],158.4,380.8,110.2,394.0,52.1,249.9,12.6,255.5
rsp_data[35],152.2,340.5,109.7,400.1,42.1,221.3,-55.3,265.6
rsp_data[36],158.2,391.5,116.6,345.5,52.6,270.1,-56.6,225.2
rsp_data[37],166.4,312.1,106.5,392.5,53.4,198.6,-60.5,261.8
rsp_data[38],173.6,419.8,117.5,327.6,69.8,297.4,21.5,223.8
rsp_data[39],138.1,427.1,98.9,378.0,31.9,289.6,-55.4,254.4
rsp_data[40],145.0,320.4,103.6,389.2,45.2,215.4,-62.6,258.9
rsp_data[41],170.5,331.5,108.1,407.6,64.7,220.2,-60.3,271.7
rsp_data[42],210.6,356.5,106.6,395.4,89.9,232.5,-60.7,262.5
rsp_data[43],198.6,351.2,99.2,354.0,91.3,241.6,-54.0,244.4
rsp_data[44],182.2,354.0,103.1,394.5,70.7,234.4,-60.5,263.7
rsp_data[45],217.3,379.0,104.3,377.9,98.4,250.2,-58.8,251.4
rsp_data[46],198.2,364.0,94.4,354.2,91.2,250.4,11.7,247.6
rsp_data[47],187.8,355.0,99.2,286.2,80.0,243.2,-56.7,181.5
rsp_data[48],202.8,363.1,107.7,368.5,85.2,236.8,-59.4,242.7
rsp_data[49],184.7,353.9,97.3,366.0,77.5,238.3,-58.2,251.1
rsp_data[50],183.6,376.5,101.5,387.3,73.3,261.3,6.5,260.6
rsp_data[51],192.3,371.5,103.9,323.3,84.5,256.5,-54.7,210.5
rsp_data[52],195.8,368.6,109.0,396.5,88.3,242.8,-61.5,261.3
rsp_data[53],191.8,322.5,120.6,416.3,69.6,198.6,-61.6,271.3
rsp_data[54],190.3,339.5,103.3,360.6,78.2,222.5,-59.3,241.6
rsp_data[55],163.8,419.4,108.4,400.3,52.2,288.1,10.9,272.7
rsp_data[56],195.1,350.5,113.7,286.6,89.9,234.7,15.0,180.6
rsp_data[57],163.7,377.3,109.5,371.3,75.2,254.8,-60.1,243.0
rsp_data[58],193.0,359.4,104.6,412.1,79.9,232.2,6.6,281.4
rsp_data[59],201.3,297.7,112.0,405.7,82.9,185.1,7.3,267.5
rsp_data[60],209.5,362.3,119.9,324.9,84.4,240.7,10.8,200.2
rsp_data[61],192.6,374.1,116.7,321.8,76.6,249.3,13.7,205.2
rsp_data[62],215.6,392.9,118.5,339.7,89.2,265.8,9.0,214.9
rsp_data[63],181.2,352.7,105.5,295.9,78.2,244.4,16.5,201.8
rsp_data[64],208.5,352.7,105.1,289.4,104.6,243.5,16.6,193.3
rsp_data[65],166.3,344.2,119.2,358.3,51.8,220.1,-54.3,237.2
rsp_port,409.3,650.2,436.5,653.7,-10.9,189.1,-31.0,211.8
rsp_valid,455.3,651.1,443.6,644.2,-19.0,177.0,-34.8,202.9
rsp_walk,434.6,622.5,420.6,644.5,-39.5,169.4,-34.0,195.2
rst_n,320.6,345.8,357.7,324.3,224.0,252.2,264.6,229.5
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,63.8,333.8,128.2,357.7,43.0,277.7,103.9,305.7
test_mode,,,,,,,,
