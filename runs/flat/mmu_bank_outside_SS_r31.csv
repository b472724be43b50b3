port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],519.4,324.6,519.2,330.3,396.5,213.8,396.4,218.8
cmd_aux[1],409.6,270.3,410.1,276.9,282.5,163.1,283.0,168.8
cmd_aux[2],415.6,257.4,415.7,267.2,287.7,154.9,287.8,163.3
cmd_aux[3],469.0,325.4,469.1,333.3,331.0,207.9,331.1,214.9
cmd_aux[4],489.2,325.5,489.5,337.1,350.0,206.2,350.2,216.2
cmd_aux[5],522.6,332.6,523.1,352.4,377.2,207.2,377.6,224.4
cmd_aux[6],363.4,126.3,361.6,126.6,242.6,43.2,241.0,43.4
cmd_aux[7],358.7,125.2,358.6,125.9,239.6,43.1,239.5,43.6
cmd_aux[8],315.9,122.6,315.4,121.3,205.7,40.4,205.3,39.2
cmd_aux[9],344.6,128.9,344.1,129.2,228.0,44.3,227.6,44.4
cmd_aux[10],358.1,118.2,357.4,118.9,239.1,37.2,238.5,37.7
cmd_aux[11],294.1,124.5,292.9,123.0,188.9,42.2,187.8,40.8
cmd_credit,312.7,142.8,373.0,144.8,245.7,91.0,294.4,85.6
cmd_data[0],348.1,120.9,346.9,121.0,233.4,38.4,232.3,38.4
cmd_data[1],384.0,126.7,383.4,127.5,256.4,43.5,255.8,44.1
cmd_data[2],338.0,118.5,336.2,120.2,232.2,36.9,230.6,38.3
cmd_data[3],322.4,121.2,323.9,121.9,206.6,39.3,207.9,39.7
cmd_data[4],348.8,120.7,350.1,124.0,236.2,38.0,237.3,40.6
cmd_data[5],337.6,121.1,338.1,124.2,221.9,38.8,222.4,41.4
cmd_data[6],387.0,117.6,387.3,125.3,262.0,35.4,262.2,41.9
cmd_data[7],327.2,116.9,329.3,123.7,214.9,34.7,216.7,40.4
cmd_data[8],340.7,128.9,338.9,135.8,237.2,44.7,235.5,50.6
cmd_data[9],368.1,123.2,367.5,132.4,259.1,40.7,258.6,48.5
cmd_data[10],359.2,122.5,358.2,130.4,242.4,40.2,241.5,46.8
cmd_data[11],360.2,125.9,359.4,139.4,238.6,41.5,237.9,52.8
cmd_data[12],342.4,123.7,341.8,137.6,225.7,39.9,225.2,51.5
cmd_data[13],341.3,126.6,339.8,134.7,222.9,44.2,221.6,51.1
cmd_data[14],445.9,140.8,445.0,151.6,307.3,54.4,306.5,63.6
cmd_data[15],351.1,128.4,350.3,137.8,234.9,43.8,234.1,51.8
cmd_data[16],377.9,127.6,377.5,142.2,255.8,43.1,255.4,55.4
cmd_data[17],387.9,128.7,386.6,137.8,269.0,44.8,267.8,52.5
cmd_data[18],375.5,127.2,372.3,136.7,251.1,44.3,248.0,52.2
cmd_data[19],339.4,116.6,337.0,126.2,219.8,34.0,217.6,42.0
cmd_data[20],384.1,121.8,385.3,131.2,265.5,39.7,266.5,47.6
cmd_data[21],437.4,121.0,438.6,135.4,301.4,36.4,302.4,48.5
cmd_data[22],431.2,121.4,432.8,131.0,297.4,38.5,298.8,46.5
cmd_data[23],422.3,133.5,421.1,145.0,289.5,48.2,288.4,57.9
cmd_data[24],431.0,122.2,427.0,128.1,297.4,37.8,293.9,42.9
cmd_data[25],434.5,122.1,436.4,129.4,301.7,39.3,303.3,45.5
cmd_data[26],352.1,126.7,351.8,130.2,230.7,43.2,230.5,46.1
cmd_data[27],394.0,126.5,392.8,130.7,262.1,42.1,261.0,45.7
cmd_data[28],403.6,133.1,403.8,135.6,274.4,48.1,274.5,50.2
cmd_data[29],332.0,127.3,330.9,130.8,216.5,43.2,215.6,46.1
cmd_data[30],412.3,131.1,409.2,131.9,280.5,45.8,277.5,46.4
cmd_data[31],341.7,134.9,340.8,134.6,222.6,49.3,221.7,49.0
cmd_data[32],427.0,133.6,424.4,134.6,296.2,48.9,293.8,49.6
cmd_data[33],403.4,124.9,402.8,126.7,273.7,40.8,273.2,42.2
cmd_data[34],434.3,134.7,432.9,133.3,298.6,48.8,297.3,47.5
cmd_data[35],399.7,130.7,399.3,133.2,274.2,45.0,273.8,47.1
cmd_data[36],425.1,128.3,427.3,140.5,299.9,43.6,301.8,53.8
cmd_data[37],410.3,130.6,414.0,133.6,279.7,44.7,283.0,47.3
cmd_data[38],433.9,138.9,428.5,154.0,305.4,51.7,300.5,64.5
cmd_data[39],341.5,128.1,339.6,130.9,236.8,43.7,235.2,46.1
cmd_data[40],435.0,141.1,433.9,153.4,305.1,54.6,304.0,65.1
cmd_data[41],395.8,129.2,393.8,133.0,273.3,44.1,271.5,47.3
cmd_data[42],412.1,141.7,411.0,153.8,282.5,54.7,281.5,65.0
cmd_data[43],406.2,128.6,404.1,133.1,281.0,42.9,279.0,46.8
cmd_data[44],528.3,204.9,531.0,211.8,395.5,115.9,397.9,122.0
cmd_data[45],479.8,169.5,481.3,174.5,347.2,86.9,348.4,91.3
cmd_data[46],393.8,143.3,389.6,151.4,269.4,55.7,265.6,62.6
cmd_data[47],409.3,129.9,409.7,141.1,281.6,43.6,282.0,53.0
cmd_data[48],387.9,141.1,387.7,144.0,267.9,54.2,267.7,56.6
cmd_data[49],380.4,133.2,378.6,139.0,261.9,48.4,260.3,53.3
cmd_data[50],363.4,143.6,361.4,146.5,240.1,53.9,238.2,56.3
cmd_data[51],380.2,140.1,378.6,145.3,257.5,51.8,256.1,55.9
cmd_data[52],352.0,141.8,350.2,145.7,231.9,54.2,230.2,57.3
cmd_data[53],347.6,140.7,346.1,142.0,228.1,52.8,226.7,53.8
cmd_data[54],359.9,133.4,358.8,133.5,240.8,47.3,239.8,47.4
cmd_data[55],334.0,134.1,332.4,134.3,219.8,48.1,218.2,47.9
cmd_data[56],337.0,136.9,337.4,141.4,217.1,49.6,217.4,53.2
cmd_data[57],411.5,178.5,411.2,177.6,297.6,96.2,297.3,95.4
cmd_data[58],368.5,140.0,364.9,137.8,250.4,52.4,247.1,50.1
cmd_data[59],366.5,142.9,366.6,140.4,245.6,54.5,245.7,52.1
cmd_data[60],404.2,142.6,401.7,140.0,280.3,54.4,278.0,51.9
cmd_data[61],347.0,137.9,344.2,133.0,229.3,51.5,226.7,47.0
cmd_data[62],364.8,143.1,362.7,137.3,241.4,54.1,239.4,48.9
cmd_data[63],347.2,179.3,345.8,131.1,236.3,91.5,234.9,50.4
cmd_op[0],362.5,129.7,362.7,128.7,245.5,48.4,245.6,47.5
cmd_op[1],331.4,119.9,331.2,118.6,217.4,39.0,217.2,37.9
cmd_op[2],336.4,103.4,336.3,101.8,218.1,23.3,218.0,21.9
cmd_port,316.2,108.9,315.8,172.6,202.2,29.1,201.8,76.7
cmd_set[0],321.0,108.5,320.0,104.9,208.4,28.3,207.6,25.3
cmd_set[1],355.2,120.3,354.1,116.6,234.1,37.9,233.1,34.8
cmd_set[2],290.3,103.0,290.1,99.5,180.7,22.5,180.5,19.6
cmd_set[3],325.8,120.5,325.3,117.8,205.0,35.9,204.5,33.5
cmd_set[4],296.0,102.4,295.3,99.8,182.3,21.5,181.6,19.2
cmd_set[5],295.6,103.4,295.3,98.9,185.1,22.8,184.8,19.0
cmd_set[6],316.7,116.8,316.3,114.8,201.6,35.6,201.3,33.8
cmd_set[7],320.5,102.7,321.7,99.9,203.3,21.6,204.4,19.2
cmd_valid,241.3,107.2,265.4,129.0,144.4,26.2,155.5,50.0
miss_cause[0],277.2,106.5,318.2,97.2,173.1,22.4,215.2,20.0
miss_cause[1],307.5,135.9,329.1,128.8,200.3,49.9,225.4,48.1
miss_data[0],267.7,57.2,321.0,93.2,161.9,-23.7,216.6,15.1
miss_data[1],268.8,55.9,322.3,87.1,169.3,-18.4,224.4,15.3
miss_data[2],296.1,66.2,313.2,88.4,196.9,-7.2,216.2,16.5
miss_data[3],294.7,60.3,315.2,95.9,184.9,-23.1,208.8,17.0
miss_data[4],283.9,55.7,326.6,85.9,181.8,-19.8,224.9,13.1
miss_data[5],262.5,65.4,327.5,92.6,158.9,-15.4,221.6,13.9
miss_data[6],285.4,51.6,302.6,86.1,183.0,-24.8,203.9,12.8
miss_data[7],270.7,40.8,288.4,75.0,178.9,-25.0,201.6,12.4
miss_data[8],282.6,48.3,319.3,83.5,184.3,-23.6,223.7,14.7
miss_data[9],292.5,75.0,337.9,95.0,185.9,-5.9,230.1,16.3
miss_data[10],302.9,60.1,344.2,96.1,192.7,-23.2,234.6,16.3
miss_data[11],308.5,60.6,332.4,95.3,196.0,-22.7,223.2,15.4
miss_data[12],290.1,60.6,325.8,93.9,181.0,-22.5,220.5,16.0
miss_data[13],301.2,76.3,47.0,96.9,193.4,-5.3,-35.4,17.0
miss_data[14],275.5,65.1,287.7,95.6,169.2,-17.9,185.5,15.7
miss_data[15],310.7,60.9,339.7,91.8,199.4,-21.9,232.6,12.0
miss_data[16],302.5,75.5,50.4,91.9,196.0,-4.7,-33.2,12.6
miss_data[17],287.1,61.0,332.9,92.1,178.5,-22.4,226.2,12.2
miss_data[18],329.0,75.4,328.1,91.7,217.2,-5.8,222.2,12.9
miss_data[19],294.6,63.5,300.7,80.5,199.1,-4.6,209.5,12.7
miss_data[20],310.7,67.8,328.9,83.7,208.0,-6.9,228.6,9.3
miss_data[21],300.0,66.4,348.5,81.6,199.1,-6.7,247.7,8.8
miss_data[22],295.2,72.7,212.4,89.3,191.2,-6.5,124.5,10.8
miss_data[23],322.3,73.9,330.2,92.5,215.1,-6.5,225.0,13.3
miss_data[24],272.5,37.9,312.9,91.4,159.5,-48.3,210.5,13.3
miss_data[25],298.1,68.8,316.7,87.3,198.0,-6.6,217.3,12.7
miss_data[26],276.8,37.5,323.3,91.4,163.9,-49.0,220.2,13.0
miss_data[27],311.5,73.2,326.5,92.1,202.0,-6.9,218.0,12.8
miss_data[28],305.1,70.9,294.4,88.0,189.8,-6.7,196.0,11.3
miss_data[29],305.4,73.2,320.7,90.4,201.0,-4.9,215.7,12.8
miss_data[30],288.2,73.7,307.7,90.9,183.4,-6.8,205.6,11.3
miss_data[31],309.7,74.4,317.3,91.6,203.2,-5.0,211.4,12.7
miss_data[32],285.0,71.8,323.4,91.3,169.5,-7.8,219.3,13.2
miss_data[33],285.1,38.4,326.3,91.7,169.5,-49.4,220.5,12.0
miss_data[34],290.8,32.6,303.8,85.5,178.1,-51.0,204.4,9.9
miss_data[35],286.7,36.3,326.2,94.0,171.1,-50.4,221.8,16.4
miss_data[36],248.3,37.1,302.0,90.0,134.6,-51.3,198.7,9.7
miss_data[37],270.6,35.4,328.7,87.4,156.8,-49.8,225.3,9.8
miss_data[38],291.8,36.9,334.5,92.6,174.9,-50.2,230.1,14.2
miss_data[39],282.9,34.9,318.5,86.5,170.0,-49.3,216.1,9.6
miss_data[40],44.4,72.7,43.8,89.3,-35.1,-7.3,-36.9,9.9
miss_data[41],45.6,40.1,37.1,91.1,-31.4,-44.7,-48.4,14.4
miss_data[42],43.9,38.8,45.9,91.1,-35.3,-48.5,-37.7,12.3
miss_data[43],43.1,39.6,39.4,90.4,-33.5,-44.2,-47.6,15.0
miss_data[44],28.0,23.2,26.7,75.0,-38.0,-50.0,-39.7,9.6
miss_data[45],29.6,25.7,13.7,76.3,-38.2,-49.2,-54.9,8.7
miss_data[46],46.7,74.7,40.2,90.4,-31.7,-4.4,-45.0,12.7
miss_data[47],44.0,38.3,42.2,90.4,-30.3,-43.6,-45.1,16.4
miss_data[48],44.7,38.4,46.0,89.7,-30.2,-43.9,-40.4,15.1
miss_data[49],43.2,39.1,42.8,89.5,-32.3,-43.5,-38.1,15.0
miss_data[50],42.9,41.3,34.5,91.2,-35.3,-44.7,-51.0,13.6
miss_data[51],43.7,38.2,40.3,89.7,-33.0,-45.8,-46.4,13.3
miss_data[52],42.6,37.1,51.2,88.7,-31.2,-44.1,-36.6,15.2
miss_data[53],47.5,37.5,32.7,89.2,-33.8,-44.5,-51.5,14.8
miss_data[54],44.3,38.5,44.5,90.0,-32.5,-45.3,-38.2,13.7
miss_data[55],44.1,37.2,38.0,88.7,-31.4,-43.3,-38.8,15.7
miss_data[56],35.3,30.0,28.2,81.4,-37.9,-50.1,-45.0,8.7
miss_data[57],31.2,30.8,33.5,78.6,-25.9,-35.0,-30.0,21.9
miss_data[58],41.6,38.4,41.0,89.1,-33.8,-43.2,-38.3,15.2
miss_data[59],30.5,25.3,22.0,77.2,-38.0,-50.1,-47.1,9.6
miss_data[60],38.2,34.6,28.8,84.7,-38.1,-47.7,-48.4,9.1
miss_data[61],41.0,37.2,38.1,87.8,-30.3,-41.0,-38.1,16.9
miss_data[62],43.9,38.8,37.9,90.4,-34.4,-46.3,-42.0,12.9
miss_data[63],42.8,41.2,34.9,90.9,-38.5,-47.2,-47.2,10.2
miss_data[64],38.0,33.6,27.9,84.9,-38.5,-49.6,-49.6,9.2
miss_data[65],35.1,34.0,26.8,83.7,-39.9,-47.5,-49.5,9.2
miss_data[66],35.0,32.5,28.0,83.2,-40.3,-49.8,-48.1,8.3
miss_data[67],40.1,36.4,30.9,87.6,-38.9,-50.3,-50.0,8.4
miss_data[68],29.5,24.6,18.8,76.3,-38.4,-50.1,-50.3,9.1
miss_data[69],43.7,41.4,35.3,90.3,-34.6,-44.5,-44.5,12.6
miss_data[70],37.3,33.4,27.6,84.4,-39.2,-50.4,-50.5,8.0
miss_data[71],35.6,34.0,26.4,84.0,-39.4,-47.2,-49.8,9.5
miss_data[72],19.9,15.8,10.5,67.1,-38.1,-49.5,-48.9,9.4
miss_data[73],14.5,14.4,7.3,65.3,-41.5,-48.6,-50.4,9.9
miss_data[74],24.4,22.9,16.4,73.7,-41.4,-50.3,-51.1,7.9
miss_data[75],26.6,23.5,18.9,74.2,-39.8,-49.5,-48.4,8.0
miss_data[76],21.6,19.7,15.6,71.6,-40.9,-49.7,-48.1,9.4
miss_data[77],25.8,18.3,13.3,69.1,-34.1,-49.1,-48.6,8.6
miss_data[78],42.3,35.4,29.6,86.1,-31.5,-42.8,-43.9,14.8
miss_data[79],44.4,38.1,32.0,90.0,-32.8,-44.1,-45.8,14.5
miss_data[80],46.7,37.0,31.0,87.7,-29.3,-43.4,-44.9,14.1
miss_port,25.3,69.8,223.8,73.1,-36.0,2.8,140.9,12.9
miss_valid,253.6,200.3,372.5,141.4,151.2,104.4,299.0,81.5
req_data[0],139.0,326.9,164.1,371.0,59.6,215.8,83.9,266.7
req_data[1],145.0,352.5,159.2,352.9,64.4,250.5,74.5,250.8
req_data[2],141.2,344.3,149.4,322.2,61.4,243.7,67.3,221.4
req_data[3],144.6,288.1,161.0,342.3,64.5,191.6,77.0,241.3
req_data[4],147.3,340.0,146.8,309.0,66.2,238.9,66.6,210.1
req_data[5],148.5,362.4,197.5,303.7,66.6,258.3,110.2,205.3
req_data[6],144.4,363.0,141.2,319.4,64.0,258.0,61.5,213.7
req_data[7],144.2,338.6,161.8,349.3,63.7,235.9,80.6,247.0
req_data[8],141.4,325.2,140.8,304.7,61.3,225.7,61.1,203.0
req_data[9],143.4,326.2,138.0,308.1,62.5,215.2,58.9,210.0
req_data[10],144.1,345.6,143.8,341.9,63.4,244.7,63.4,237.2
req_data[11],144.7,339.0,145.1,347.5,63.8,238.2,64.3,244.0
req_data[12],150.3,355.7,165.7,340.3,68.4,253.3,79.2,234.7
req_data[13],141.3,354.7,147.6,324.9,61.3,249.0,66.9,222.2
req_data[14],141.2,321.6,242.4,294.8,61.0,221.5,147.8,191.6
req_data[15],148.6,346.4,166.1,315.0,67.9,243.8,78.6,212.0
req_data[16],145.2,347.8,170.6,335.4,64.7,244.0,83.4,234.0
req_data[17],142.3,350.0,178.0,330.7,61.6,246.3,96.6,228.1
req_data[18],147.3,358.6,173.5,333.8,66.2,253.8,92.1,227.0
req_data[19],144.6,374.9,181.0,336.8,63.5,268.1,97.8,232.0
req_data[20],149.0,383.6,194.8,364.6,67.9,275.7,111.9,260.6
req_data[21],146.2,370.1,181.1,339.3,65.0,264.2,99.4,235.1
req_data[22],198.2,361.3,171.6,380.8,111.6,256.5,90.0,276.9
req_data[23],141.1,369.1,171.9,361.7,61.2,263.1,90.3,260.3
req_data[24],146.2,382.2,200.5,395.7,64.2,275.0,116.6,286.9
req_data[25],146.7,331.3,203.4,338.9,65.3,232.6,118.4,235.1
req_data[26],136.8,367.0,201.7,381.2,57.5,263.6,114.6,273.6
req_data[27],144.8,372.6,208.0,382.0,64.2,266.9,121.9,274.8
req_data[28],144.0,362.3,196.9,357.7,63.5,260.1,112.3,254.7
req_data[29],146.9,357.1,196.3,356.0,66.5,254.5,111.8,252.9
req_data[30],146.3,373.7,217.0,405.1,64.9,269.8,129.0,297.1
req_data[31],153.5,340.0,201.3,361.8,70.9,232.5,117.1,255.5
req_data[32],146.1,367.3,197.0,356.9,64.9,263.2,113.2,253.5
req_data[33],142.5,375.0,192.5,287.5,61.9,270.0,109.5,189.1
req_data[34],145.5,360.2,204.2,346.3,64.3,257.1,118.2,240.6
req_data[35],148.2,330.2,212.2,340.3,66.5,219.2,123.2,239.0
req_data[36],150.2,373.8,240.5,322.9,68.1,267.4,145.1,214.2
req_data[37],144.9,361.4,186.4,361.6,64.0,258.2,103.4,256.1
req_data[38],145.2,356.5,227.8,368.5,63.4,251.3,136.2,262.5
req_data[39],141.6,362.3,221.1,348.5,60.9,259.7,130.4,246.5
req_data[40],150.7,372.5,213.1,338.3,69.2,266.2,124.7,234.8
req_data[41],144.2,409.8,225.0,350.1,62.4,293.9,134.0,246.0
req_data[42],146.8,361.8,225.4,368.7,65.0,257.7,134.6,262.8
req_data[43],142.8,388.2,234.0,311.8,61.9,280.0,124.4,194.2
req_data[44],153.0,397.3,236.8,353.8,70.7,287.2,127.3,250.2
req_data[45],151.7,388.6,238.4,365.2,69.5,278.3,127.8,260.3
req_data[46],148.4,392.7,232.0,343.2,66.1,283.3,123.3,240.7
req_data[47],141.6,374.7,234.6,402.2,61.2,267.5,139.4,294.4
req_data[48],143.2,370.4,220.7,345.1,62.3,264.7,116.4,235.2
req_data[49],140.1,373.7,230.2,356.1,60.3,264.8,122.5,250.3
req_data[50],150.0,400.2,231.1,347.8,67.7,287.0,124.1,246.5
req_data[51],143.0,390.1,300.1,371.7,62.1,280.1,204.7,268.0
req_data[52],153.6,384.3,239.4,348.9,69.2,275.2,128.4,245.7
req_data[53],154.7,349.2,245.0,365.9,70.3,246.5,132.0,259.8
req_data[54],145.1,387.7,251.9,375.2,63.3,278.9,137.6,271.4
req_data[55],148.3,389.6,247.3,330.0,65.4,277.0,135.1,226.3
req_data[56],153.8,399.1,215.9,377.8,69.7,284.5,112.2,274.4
req_data[57],148.1,405.7,227.5,331.4,65.8,295.9,120.0,229.3
req_data[58],159.0,384.2,246.3,364.1,73.8,275.8,134.3,259.5
req_data[59],164.5,349.5,246.2,351.8,77.5,235.7,133.1,246.7
req_data[60],152.2,373.1,354.3,436.1,68.6,265.5,251.0,320.8
req_data[61],145.4,378.9,248.3,364.5,63.7,267.9,135.1,257.3
req_data[62],157.2,392.3,269.3,381.5,72.1,281.4,148.4,274.0
req_data[63],158.1,417.1,236.5,411.4,74.8,303.4,127.5,302.9
req_data[64],154.7,425.1,250.4,390.4,70.8,313.1,136.1,280.8
req_data[65],153.0,399.3,236.8,383.8,68.8,288.8,126.5,273.9
req_data[66],151.9,407.4,240.3,388.7,68.2,291.8,128.4,279.6
req_data[67],146.7,383.9,228.6,368.9,65.8,273.9,122.0,260.9
req_data[68],148.7,378.1,266.0,379.2,66.0,268.6,164.5,270.6
req_data[69],160.2,436.6,244.0,477.1,74.0,319.2,146.9,353.4
req_data[70],161.5,391.0,237.2,522.3,75.3,272.9,142.6,385.3
req_data[71],161.8,398.0,297.1,381.6,75.6,287.6,189.2,276.4
req_data[72],165.8,357.5,255.9,326.6,78.9,241.8,156.1,220.2
req_data[73],162.0,402.9,240.1,376.3,75.3,282.8,144.0,265.4
req_data[74],153.3,425.3,221.1,378.2,69.2,308.8,130.1,268.9
req_data[75],161.0,378.8,227.2,385.1,75.3,261.1,134.4,277.8
req_data[76],154.4,377.4,223.0,388.3,70.0,259.2,131.4,277.1
req_data[77],146.9,386.0,242.2,359.9,64.9,271.5,144.8,251.4
req_data[78],157.2,424.6,267.5,367.3,72.5,312.8,164.1,260.9
req_data[79],158.7,381.5,267.7,394.2,74.2,270.9,164.5,280.3
req_data[80],151.3,379.2,260.1,386.8,68.0,266.3,157.6,276.0
req_port,144.4,376.5,160.1,326.3,63.2,252.6,75.1,214.7
req_valid,140.5,435.8,157.9,304.8,60.6,322.3,77.6,194.4
rsp_data[0],154.2,290.0,161.8,315.0,64.3,193.7,45.6,197.3
rsp_data[1],150.3,298.0,160.0,343.1,62.3,202.0,48.5,225.9
rsp_data[2],140.4,290.9,155.6,310.9,57.4,200.1,44.3,182.9
rsp_data[3],154.3,296.7,157.2,318.9,69.1,203.9,37.7,189.9
rsp_data[4],182.4,320.8,170.9,337.1,79.9,210.4,45.5,206.0
rsp_data[5],171.8,332.4,153.6,366.5,81.6,234.4,47.7,248.9
rsp_data[6],146.1,297.8,150.9,361.4,53.8,199.4,35.1,230.1
rsp_data[7],155.6,330.7,152.0,328.2,55.8,203.0,47.3,204.3
rsp_data[8],162.6,326.5,162.8,313.2,41.8,208.4,38.4,198.1
rsp_data[9],156.7,317.4,165.1,335.0,42.0,193.7,44.4,222.7
rsp_data[10],165.4,337.0,166.7,343.7,43.1,217.9,42.8,219.6
rsp_data[11],162.9,323.4,159.3,343.9,39.7,207.7,39.1,214.7
rsp_data[12],146.3,320.6,145.6,304.8,40.6,200.5,37.2,205.9
rsp_data[13],158.9,323.2,155.8,319.7,68.7,214.7,43.0,221.1
rsp_data[14],148.1,342.9,154.2,339.1,57.9,237.3,41.9,239.6
rsp_data[15],173.5,346.9,153.9,357.0,67.9,232.3,36.4,251.9
rsp_data[16],151.0,346.0,154.5,317.6,38.3,218.1,40.8,219.4
rsp_data[17],148.0,359.1,150.5,325.0,60.0,243.3,38.6,227.1
rsp_data[18],156.9,345.8,156.0,306.2,60.2,227.3,41.4,207.5
rsp_data[19],169.2,362.4,153.3,332.2,68.6,239.8,42.4,223.0
rsp_data[20],159.5,326.5,145.5,305.6,66.4,221.5,51.5,211.5
rsp_data[21],156.4,329.1,145.9,317.3,64.0,217.7,49.4,221.7
rsp_data[22],159.5,371.3,146.4,315.5,69.8,245.9,48.6,218.8
rsp_data[23],182.6,373.9,142.9,333.7,75.9,254.5,45.2,228.4
rsp_data[24],176.6,318.6,145.4,315.0,73.4,202.0,51.6,212.1
rsp_data[25],185.8,347.2,151.0,323.8,77.3,227.1,48.8,217.1
rsp_data[26],189.6,360.6,156.4,341.9,87.0,250.6,59.8,236.7
rsp_data[27],181.6,327.6,144.0,314.6,79.7,226.2,49.7,215.3
rsp_data[28],175.3,319.2,142.7,326.2,70.7,219.1,44.6,216.8
rsp_data[29],188.9,334.1,143.8,306.2,79.8,227.6,41.1,199.4
rsp_data[30],189.2,428.0,138.0,338.8,83.9,304.5,48.9,237.3
rsp_data[31],186.8,392.3,141.9,356.7,83.5,264.4,47.7,241.7
rsp_data[32],180.3,372.9,141.5,335.4,74.3,256.9,45.8,236.7
rsp_data[33],183.5,374.5,140.6,350.9,88.3,263.2,48.6,249.0
rsp_data[34],191.5,409.3,140.2,430.9,80.8,274.3,44.7,284.6
rsp_data[35],193.9,372.4,143.2,400.6,89.0,241.8,43.0,265.0
rsp_data[36],191.7,428.0,145.7,341.6,86.4,307.3,31.6,221.4
rsp_data[37],190.5,426.1,138.3,419.4,85.1,296.3,37.4,289.0
rsp_data[38],206.3,423.3,147.5,329.0,102.5,300.8,52.4,227.9
rsp_data[39],190.4,418.6,130.3,390.1,83.4,282.7,41.8,267.8
rsp_data[40],179.6,376.7,133.9,419.8,79.3,254.6,35.5,286.3
rsp_data[41],194.5,351.5,137.6,406.5,91.1,242.8,37.4,272.8
rsp_data[42],227.8,378.1,136.3,417.5,110.0,251.8,36.0,286.6
rsp_data[43],228.2,378.4,130.3,397.3,121.4,268.1,44.6,283.4
rsp_data[44],224.3,356.7,134.7,407.7,110.6,239.9,37.3,277.6
rsp_data[45],233.2,389.8,137.8,391.2,116.1,256.6,37.7,263.9
rsp_data[46],233.2,369.2,128.5,354.8,123.9,254.7,42.6,245.8
rsp_data[47],226.8,349.1,130.1,356.4,116.8,239.4,42.1,241.3
rsp_data[48],229.4,386.1,137.1,318.8,114.0,259.8,38.5,201.8
rsp_data[49],217.6,361.4,127.7,363.9,110.7,248.1,40.6,248.5
rsp_data[50],218.3,386.3,133.2,423.5,107.1,271.3,37.5,295.4
rsp_data[51],225.1,372.1,134.5,358.5,116.8,257.8,43.0,240.7
rsp_data[52],225.7,375.7,140.4,434.5,118.1,248.9,36.5,297.4
rsp_data[53],219.6,381.9,155.5,406.5,93.2,241.1,36.4,257.7
rsp_data[54],234.0,348.1,133.0,338.0,121.6,235.4,-26.1,221.8
rsp_data[55],192.8,414.6,137.7,413.9,81.4,287.1,41.3,286.7
rsp_data[56],226.3,386.2,145.5,314.0,120.9,268.1,46.5,206.1
rsp_data[57],182.9,366.7,136.4,408.4,99.5,250.8,37.5,279.3
rsp_data[58],225.1,362.1,136.0,408.0,113.0,236.7,37.7,276.6
rsp_data[59],231.2,366.0,143.3,417.1,114.2,244.5,38.7,275.0
rsp_data[60],227.7,358.6,149.6,330.1,103.7,228.6,38.1,214.6
rsp_data[61],212.7,379.0,149.4,343.5,97.1,253.0,44.9,226.0
rsp_data[62],237.2,417.1,149.1,344.3,113.5,295.0,40.8,224.1
rsp_data[63],212.7,350.0,134.8,323.7,108.9,244.1,47.2,228.0
rsp_data[64],240.4,363.3,136.5,304.3,136.4,256.9,47.5,207.1
rsp_data[65],187.7,304.5,148.3,350.9,76.3,189.6,42.2,233.5
rsp_port,425.7,654.5,486.7,663.1,20.9,207.5,2.2,232.1
rsp_valid,472.1,664.5,481.9,676.7,13.2,186.6,-1.7,236.7
rsp_walk,454.2,625.2,462.7,648.0,-6.6,185.0,-1.3,213.5
rst_n,274.4,221.5,314.7,237.2,182.6,138.1,223.4,153.5
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,94.0,358.4,163.2,359.9,73.0,300.9,138.5,312.2
test_mode,,,,,,,,
