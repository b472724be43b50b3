port,u_bank0_max,u_bank1_max,u_bank2_max,u_bank3_max,u_bank0_min,u_bank1_min,u_bank2_min,u_bank3_min
clk,,,,,,,,
cmd_aux[0],549.8,360.9,550.2,365.3,421.8,243.5,422.2,247.3
cmd_aux[1],413.0,313.9,413.9,324.6,284.4,197.1,285.1,206.3
cmd_aux[2],404.8,300.9,406.3,313.6,279.9,188.6,281.2,199.4
cmd_aux[3],418.1,285.7,418.6,299.4,294.8,179.2,295.3,190.7
cmd_aux[4],431.9,301.2,432.9,331.4,304.4,190.0,305.2,216.4
cmd_aux[5],417.5,312.6,418.0,330.4,289.0,196.6,289.5,211.8
cmd_aux[6],370.6,179.8,368.8,179.0,245.9,91.4,244.4,90.7
cmd_aux[7],363.6,174.5,362.8,175.0,241.8,87.9,241.1,88.3
cmd_aux[8],321.8,176.5,322.0,176.3,208.4,88.6,208.6,88.4
cmd_aux[9],351.5,174.5,351.5,175.1,234.9,86.9,234.8,87.3
cmd_aux[10],385.3,173.1,385.3,172.4,256.1,86.5,256.1,85.8
cmd_aux[11],335.4,175.4,334.5,174.7,220.3,88.4,219.5,87.7
cmd_credit,273.5,88.2,301.9,97.9,172.7,33.2,223.2,36.3
cmd_data[0],353.8,175.5,354.1,175.1,239.7,87.4,239.9,87.0
cmd_data[1],386.2,181.2,386.3,180.7,252.6,92.6,252.7,92.0
cmd_data[2],387.5,174.9,387.6,176.1,254.3,87.5,254.4,88.5
cmd_data[3],372.7,173.4,372.8,173.1,252.6,86.6,252.7,86.3
cmd_data[4],353.2,173.0,352.4,175.1,238.1,85.7,237.4,87.4
cmd_data[5],385.0,174.4,384.2,177.3,262.8,87.1,262.1,89.6
cmd_data[6],388.4,167.0,386.9,173.7,260.9,80.7,259.6,86.4
cmd_data[7],367.9,174.8,368.9,180.4,245.8,85.8,246.7,90.6
cmd_data[8],337.1,179.9,336.0,189.5,221.0,90.5,220.0,98.6
cmd_data[9],351.7,176.7,350.7,185.6,233.8,89.0,232.9,96.4
cmd_data[10],398.0,173.8,395.6,184.1,277.7,86.4,275.6,94.9
cmd_data[11],349.4,174.9,349.2,188.2,232.1,86.3,231.9,97.4
cmd_data[12],391.9,172.4,390.5,181.5,267.0,84.6,265.7,92.2
cmd_data[13],416.3,178.7,414.0,187.5,287.8,91.4,285.8,98.8
cmd_data[14],377.3,182.8,378.1,195.3,247.6,93.7,248.4,104.0
cmd_data[15],400.5,175.3,398.6,186.7,275.1,87.2,273.4,96.7
cmd_data[16],340.1,179.6,338.3,192.0,224.2,90.6,222.6,101.0
cmd_data[17],340.9,176.1,339.2,184.8,225.4,88.4,223.9,95.6
cmd_data[18],414.6,180.2,413.8,196.4,286.0,90.9,285.3,104.5
cmd_data[19],376.3,170.3,374.6,180.8,253.4,82.2,251.9,91.0
cmd_data[20],353.1,176.1,353.7,185.6,239.6,89.0,240.1,97.0
cmd_data[21],399.4,175.9,399.8,190.5,276.9,85.5,277.3,97.8
cmd_data[22],394.5,179.7,399.5,187.3,274.3,89.9,278.5,96.4
cmd_data[23],363.6,179.1,363.4,189.8,243.5,90.6,243.4,99.5
cmd_data[24],393.1,167.8,392.5,174.3,273.6,80.6,273.0,86.0
cmd_data[25],391.3,175.5,390.9,183.6,266.1,87.8,265.7,94.4
cmd_data[26],374.3,178.8,372.6,182.1,252.4,90.4,251.0,93.2
cmd_data[27],320.3,179.3,319.5,181.9,205.7,90.0,205.0,92.1
cmd_data[28],377.6,184.5,377.0,187.7,253.8,94.9,253.3,97.6
cmd_data[29],356.9,182.5,357.2,189.6,241.1,92.5,241.3,98.5
cmd_data[30],394.1,182.1,394.5,182.3,269.9,92.3,270.3,92.3
cmd_data[31],379.7,184.6,380.4,184.1,260.2,94.8,260.7,94.3
cmd_data[32],444.5,186.1,441.7,189.2,318.0,96.3,315.5,98.8
cmd_data[33],456.0,181.6,453.7,183.0,326.2,91.3,324.2,92.3
cmd_data[34],386.8,186.0,384.9,188.3,263.0,95.3,261.3,97.3
cmd_data[35],389.6,180.5,389.6,181.8,264.4,90.8,264.3,91.9
cmd_data[36],373.3,180.3,371.9,188.3,255.7,91.0,254.4,97.6
cmd_data[37],395.4,181.9,396.8,185.9,268.4,91.2,269.6,94.6
cmd_data[38],436.4,181.4,436.1,195.3,311.1,92.2,310.8,103.8
cmd_data[39],357.9,180.4,356.9,184.4,237.6,90.8,236.7,94.3
cmd_data[40],398.1,187.2,398.4,199.9,274.5,97.6,274.7,108.1
cmd_data[41],407.4,179.9,407.7,186.6,282.4,90.1,282.7,95.7
cmd_data[42],391.7,190.8,390.4,200.8,270.1,99.4,269.0,107.9
cmd_data[43],414.4,181.0,412.8,184.7,285.3,90.4,283.9,93.6
cmd_data[44],492.7,262.5,493.3,270.3,376.5,166.5,376.9,173.3
cmd_data[45],418.8,222.6,422.3,227.5,298.8,135.3,301.9,139.5
cmd_data[46],354.2,194.2,355.9,204.8,235.7,101.7,237.2,110.6
cmd_data[47],361.7,178.6,359.9,184.7,243.9,88.5,242.3,93.7
cmd_data[48],413.0,192.6,409.9,196.1,294.7,101.2,292.0,104.1
cmd_data[49],424.0,192.7,424.1,193.7,304.6,101.1,304.7,101.8
cmd_data[50],342.6,190.2,343.7,193.0,231.5,97.2,232.4,99.5
cmd_data[51],453.9,192.1,455.5,193.4,330.8,99.1,332.1,100.1
cmd_data[52],378.4,186.4,376.6,191.0,262.6,95.3,261.0,99.1
cmd_data[53],400.1,190.6,401.9,193.1,281.5,98.4,283.1,100.2
cmd_data[54],417.7,190.4,419.7,188.6,297.8,98.2,299.5,96.6
cmd_data[55],387.7,191.9,384.8,191.4,270.4,99.5,267.9,98.8
cmd_data[56],436.2,193.6,432.8,193.5,314.4,100.3,311.4,100.0
cmd_data[57],436.3,227.6,433.5,225.8,322.1,139.7,319.7,138.0
cmd_data[58],369.7,195.2,368.9,193.6,256.7,101.9,255.9,100.3
cmd_data[59],448.5,197.2,445.6,193.6,324.2,103.3,321.6,100.0
cmd_data[60],363.0,195.0,359.9,193.1,248.6,102.1,245.9,100.2
cmd_data[61],393.5,199.5,392.7,194.8,276.6,105.4,275.9,101.3
cmd_data[62],372.2,199.4,371.5,195.0,256.8,104.3,256.2,100.2
cmd_data[63],333.1,237.0,333.7,189.5,216.3,143.5,216.8,102.4
cmd_op[0],386.1,181.9,386.7,181.0,261.9,95.6,262.4,94.8
cmd_op[1],328.7,172.5,329.1,171.2,211.2,86.7,211.5,85.6
cmd_op[2],308.6,153.9,308.8,152.1,190.0,68.6,190.2,67.1
cmd_port,335.6,216.0,335.9,188.7,219.2,114.2,219.3,90.7
cmd_set[0],328.9,156.3,328.7,153.7,219.3,71.4,219.1,69.1
cmd_set[1],330.8,174.2,329.9,171.1,214.3,86.4,213.5,83.7
cmd_set[2],364.9,151.3,364.1,148.3,239.9,66.4,239.2,63.9
cmd_set[3],301.0,152.3,300.7,149.1,189.8,66.6,189.5,63.9
cmd_set[4],309.2,152.7,309.4,149.1,199.7,66.8,199.8,63.7
cmd_set[5],311.0,153.6,311.1,149.7,197.9,68.3,197.9,65.1
cmd_set[6],344.8,168.0,344.5,167.1,227.9,82.0,227.7,81.2
cmd_set[7],302.0,152.9,302.5,150.4,192.8,66.9,193.2,64.7
cmd_valid,299.8,159.6,281.3,174.6,176.0,73.0,168.6,91.8
miss_cause[0],238.7,60.2,290.9,52.9,128.2,-28.7,180.4,-28.9
miss_cause[1],273.7,89.8,282.7,84.6,160.0,-1.2,173.0,-0.9
miss_data[0],240.5,11.9,259.0,49.0,127.6,-74.0,151.5,-34.0
miss_data[1],235.2,10.2,260.9,43.0,129.4,-68.8,160.2,-33.6
miss_data[2],251.5,18.0,270.2,43.9,146.6,-60.7,169.5,-32.9
miss_data[3],222.7,15.1,305.2,51.4,109.2,-73.3,191.2,-32.7
miss_data[4],212.1,10.1,245.5,41.7,107.9,-70.1,142.3,-35.9
miss_data[5],224.9,19.6,263.6,48.0,114.9,-66.2,154.2,-35.7
miss_data[6],246.7,6.0,248.0,42.0,139.0,-75.7,145.5,-36.0
miss_data[7],216.5,-3.9,242.4,30.9,120.5,-74.5,149.4,-36.5
miss_data[8],226.9,3.0,254.5,39.4,124.4,-73.5,156.3,-34.3
miss_data[9],263.5,26.8,253.1,50.9,149.0,-59.4,145.0,-32.7
miss_data[10],229.1,14.7,289.9,52.0,116.9,-73.5,178.1,-32.6
miss_data[11],273.7,15.2,271.4,51.2,156.3,-73.0,160.9,-33.6
miss_data[12],237.4,15.1,283.1,49.9,124.1,-72.9,172.6,-33.0
miss_data[13],250.1,28.1,35.8,52.8,136.4,-58.7,-45.2,-31.8
miss_data[14],225.1,19.5,240.7,51.5,113.2,-68.5,133.4,-33.2
miss_data[15],229.1,15.4,281.2,47.8,116.5,-72.2,170.4,-36.7
miss_data[16],266.7,27.4,42.6,47.9,153.1,-58.2,-41.3,-36.2
miss_data[17],252.4,15.8,304.1,48.2,136.9,-72.7,190.3,-36.6
miss_data[18],259.0,27.1,291.5,47.7,144.5,-59.4,178.6,-36.0
miss_data[19],256.6,15.7,270.1,36.7,153.8,-57.7,171.5,-35.9
miss_data[20],257.1,19.4,285.7,39.7,147.6,-60.6,180.4,-39.4
miss_data[21],250.7,18.2,274.1,38.0,145.5,-60.1,171.5,-39.6
miss_data[22],283.1,24.6,203.5,45.4,168.8,-59.9,101.3,-37.9
miss_data[23],266.5,26.4,272.8,48.7,154.4,-59.2,165.0,-35.4
miss_data[24],259.4,20.7,283.3,47.5,144.1,-67.1,174.5,-35.5
miss_data[25],249.4,20.7,262.5,43.6,143.6,-60.1,159.9,-35.8
miss_data[26],252.9,19.6,273.3,47.7,138.7,-68.6,165.9,-35.5
miss_data[27],255.1,24.8,261.3,48.3,141.5,-60.5,151.6,-35.7
miss_data[28],278.2,23.5,261.6,44.1,160.8,-59.2,154.9,-37.4
miss_data[29],225.7,25.7,281.2,46.7,119.1,-57.8,172.4,-35.8
miss_data[30],284.3,26.4,285.8,47.0,168.3,-59.2,175.5,-37.5
miss_data[31],269.1,26.8,273.9,47.7,157.5,-58.0,163.1,-36.1
miss_data[32],268.7,24.3,275.5,47.2,151.8,-60.5,167.6,-35.8
miss_data[33],261.8,20.7,284.1,47.8,145.3,-68.7,174.1,-36.7
miss_data[34],264.7,14.9,278.4,41.4,151.0,-70.4,172.1,-39.1
miss_data[35],270.9,18.3,288.3,48.9,153.9,-70.2,177.6,-33.8
miss_data[36],258.7,19.4,269.6,46.1,140.2,-70.7,159.6,-39.0
miss_data[37],254.9,17.7,268.8,43.3,139.6,-69.2,162.3,-39.2
miss_data[38],274.6,19.3,272.6,48.2,156.1,-69.4,164.4,-35.1
miss_data[39],269.6,17.7,266.0,42.4,153.3,-68.1,161.2,-39.5
miss_data[40],41.6,25.3,37.3,45.4,-37.7,-60.0,-43.6,-38.9
miss_data[41],43.2,22.6,39.5,47.0,-33.5,-63.8,-44.5,-34.6
miss_data[42],41.2,20.5,35.6,46.9,-37.8,-68.1,-46.3,-36.8
miss_data[43],40.3,21.6,37.6,46.2,-36.0,-63.6,-49.6,-34.0
miss_data[44],25.2,5.6,20.5,30.9,-40.5,-69.3,-46.2,-39.4
miss_data[45],27.0,8.1,13.5,32.5,-40.3,-68.5,-54.9,-40.0
miss_data[46],44.0,27.4,32.9,46.3,-34.1,-57.8,-50.7,-36.3
miss_data[47],41.6,20.6,40.7,46.3,-32.5,-62.9,-47.4,-32.6
miss_data[48],42.3,20.8,42.2,45.8,-32.4,-63.1,-44.6,-33.6
miss_data[49],40.4,22.4,38.3,45.6,-34.8,-62.5,-42.4,-33.7
miss_data[50],40.0,23.6,29.0,47.4,-37.9,-63.8,-55.0,-35.1
miss_data[51],41.3,20.8,38.1,45.8,-35.2,-64.9,-48.8,-35.4
miss_data[52],40.1,19.6,35.4,44.8,-33.4,-63.2,-48.7,-33.5
miss_data[53],45.0,20.1,23.8,45.4,-36.0,-63.5,-57.5,-33.9
miss_data[54],41.8,21.0,41.4,46.2,-34.7,-64.4,-41.9,-35.0
miss_data[55],41.4,19.6,34.8,44.8,-33.8,-62.4,-42.4,-33.0
miss_data[56],32.9,12.6,24.7,37.5,-40.0,-69.1,-48.5,-40.0
miss_data[57],28.6,14.3,25.9,35.0,-28.3,-53.4,-35.1,-26.8
miss_data[58],40.1,20.9,36.4,45.3,-34.9,-62.3,-42.7,-33.5
miss_data[59],28.0,7.9,17.7,33.5,-40.1,-69.0,-51.3,-39.0
miss_data[60],35.8,17.4,24.4,40.8,-40.2,-66.5,-52.7,-39.6
miss_data[61],38.6,19.7,34.8,43.9,-32.5,-60.1,-41.6,-31.9
miss_data[62],41.4,21.2,34.8,46.5,-36.6,-65.4,-45.5,-35.8
miss_data[63],41.5,24.0,30.2,47.2,-39.4,-65.7,-51.7,-38.4
miss_data[64],35.6,16.2,23.6,41.0,-40.7,-68.5,-53.9,-39.5
miss_data[65],33.7,16.6,22.5,39.8,-41.0,-66.5,-53.8,-39.6
miss_data[66],33.6,15.0,24.3,39.3,-41.4,-68.8,-51.7,-40.4
miss_data[67],39.6,18.9,26.6,43.7,-38.9,-69.3,-54.3,-40.3
miss_data[68],27.0,7.2,14.5,32.3,-40.6,-69.2,-54.5,-39.6
miss_data[69],41.3,24.5,31.6,46.4,-36.7,-63.0,-48.1,-36.1
miss_data[70],35.9,15.9,23.3,40.6,-40.3,-69.5,-54.8,-40.7
miss_data[71],34.3,16.8,22.7,40.1,-40.4,-65.9,-53.5,-39.2
miss_data[72],18.5,-1.7,6.8,23.3,-39.2,-68.6,-52.5,-39.3
miss_data[73],14.0,-3.0,3.0,21.5,-41.6,-67.5,-54.7,-38.8
miss_data[74],23.9,5.4,12.1,29.8,-41.6,-69.4,-55.4,-40.8
miss_data[75],25.2,2.8,15.2,30.3,-40.9,-72.6,-52.0,-40.7
miss_data[76],21.0,-1.1,11.8,27.7,-41.1,-72.8,-51.7,-39.3
miss_data[77],24.6,-2.5,9.6,25.2,-34.9,-72.3,-52.2,-40.2
miss_data[78],40.1,14.5,25.4,42.2,-32.4,-65.9,-48.2,-33.9
miss_data[79],43.3,17.2,27.8,46.1,-33.3,-67.3,-50.0,-34.2
miss_data[80],45.5,16.2,26.8,43.8,-30.2,-66.5,-49.2,-34.6
miss_port,22.6,23.9,174.6,29.0,-38.4,-48.0,86.5,-36.0
miss_valid,256.6,154.3,313.3,94.4,154.5,53.5,236.7,32.1
req_data[0],156.9,308.7,180.4,410.5,76.7,185.3,99.6,302.8
req_data[1],162.9,351.2,178.8,347.8,81.5,250.0,92.5,247.3
req_data[2],158.7,388.1,168.2,349.8,78.2,282.4,85.0,246.1
req_data[3],162.8,278.7,180.2,339.7,82.0,180.1,95.0,238.6
req_data[4],165.2,363.3,167.3,319.7,83.1,260.8,85.7,219.6
req_data[5],167.5,376.4,213.7,317.4,84.7,273.0,125.8,217.6
req_data[6],161.6,372.3,158.3,342.8,80.3,268.0,77.7,236.5
req_data[7],163.1,392.3,179.3,350.7,81.6,284.1,97.0,248.7
req_data[8],160.0,377.8,159.6,293.2,78.9,272.9,78.7,193.8
req_data[9],163.3,336.7,156.1,345.1,81.3,227.6,76.1,242.1
req_data[10],162.3,369.5,160.5,332.0,80.7,266.0,79.4,227.8
req_data[11],162.1,372.1,163.2,365.4,80.6,266.1,81.5,263.6
req_data[12],167.5,367.3,183.3,346.2,84.9,263.8,96.3,241.9
req_data[13],159.1,359.3,163.8,347.1,78.3,255.8,82.4,242.7
req_data[14],160.5,340.1,290.6,324.7,79.3,239.8,184.3,217.8
req_data[15],168.0,376.7,185.6,343.9,86.3,272.3,96.9,237.5
req_data[16],162.7,371.0,182.5,348.0,81.2,265.8,96.0,240.8
req_data[17],160.1,357.8,196.9,338.3,78.8,253.2,114.3,235.3
req_data[18],165.1,390.9,194.2,367.0,83.2,286.3,111.8,258.8
req_data[19],162.3,402.8,198.5,368.3,80.4,293.5,114.5,263.6
req_data[20],169.1,394.0,219.4,368.1,87.1,285.7,134.8,265.5
req_data[21],164.4,360.3,203.5,346.0,82.7,256.4,121.1,241.8
req_data[22],220.4,373.6,192.5,384.7,131.7,270.3,109.8,281.3
req_data[23],161.0,382.1,188.2,383.7,79.8,277.9,105.5,279.8
req_data[24],165.8,388.2,227.6,425.8,82.7,282.6,141.5,315.3
req_data[25],165.1,375.9,225.3,362.8,82.8,273.2,139.0,257.1
req_data[26],157.0,384.6,215.9,389.4,76.3,279.2,129.6,282.5
req_data[27],163.9,381.4,223.9,426.3,82.2,275.6,137.6,314.9
req_data[28],163.0,378.3,218.8,373.6,81.4,273.8,132.0,269.9
req_data[29],166.4,371.5,214.7,381.6,84.9,268.3,129.2,274.4
req_data[30],167.4,401.1,235.6,353.3,84.6,293.4,146.2,249.0
req_data[31],171.4,319.5,229.4,311.2,87.8,216.7,142.1,206.1
req_data[32],167.8,388.4,214.6,397.1,85.4,280.7,130.1,289.4
req_data[33],162.1,384.1,222.3,303.9,80.4,278.7,135.7,207.0
req_data[34],164.6,374.8,221.3,396.0,82.3,272.0,134.9,286.6
req_data[35],167.0,356.7,232.4,354.6,84.4,243.9,141.8,251.0
req_data[36],168.3,390.1,237.1,323.7,85.4,286.3,146.8,205.6
req_data[37],165.2,390.9,203.0,394.6,82.9,284.5,119.3,285.2
req_data[38],165.5,353.5,244.2,386.3,82.4,251.9,152.7,279.0
req_data[39],161.7,387.8,236.5,334.0,79.7,282.1,146.1,235.1
req_data[40],170.0,379.0,238.1,369.4,87.3,273.8,146.8,263.3
req_data[41],164.4,386.5,257.3,388.9,81.4,280.3,161.0,281.2
req_data[42],168.9,397.2,239.8,388.2,85.6,289.6,149.0,280.9
req_data[43],166.8,393.2,251.3,333.6,83.6,286.3,141.4,217.9
req_data[44],169.3,425.0,256.6,372.8,86.8,315.9,146.4,268.2
req_data[45],175.2,398.3,264.0,401.2,91.4,291.4,150.5,290.8
req_data[46],171.0,414.3,251.9,363.2,86.7,304.5,142.0,258.3
req_data[47],162.6,400.3,257.0,423.2,80.6,286.4,159.9,314.6
req_data[48],163.2,393.5,257.8,339.1,81.0,283.7,146.5,231.4
req_data[49],158.7,381.3,242.2,385.0,77.8,276.3,135.9,279.2
req_data[50],172.7,418.9,267.1,384.9,88.9,305.8,153.6,279.2
req_data[51],162.9,412.6,337.7,386.3,80.9,299.5,239.4,279.9
req_data[52],174.4,418.7,253.9,348.4,88.7,305.2,143.8,245.5
req_data[53],178.9,352.9,269.1,378.4,92.3,251.3,154.3,271.3
req_data[54],166.3,413.8,258.8,401.6,82.9,300.0,146.9,295.2
req_data[55],166.7,391.9,252.5,330.5,83.1,283.0,144.1,230.8
req_data[56],174.2,418.1,250.9,398.7,89.0,302.3,141.3,290.6
req_data[57],165.1,383.6,258.2,356.2,82.3,277.3,145.9,255.5
req_data[58],174.5,403.5,269.7,397.3,89.4,290.2,155.2,287.3
req_data[59],185.3,362.6,275.3,383.0,97.3,247.5,158.7,276.4
req_data[60],168.4,419.4,320.6,484.9,84.8,307.9,224.7,361.9
req_data[61],166.7,396.6,226.8,334.9,83.5,284.8,125.7,233.6
req_data[62],175.3,404.6,270.1,408.6,89.6,292.4,154.7,298.2
req_data[63],175.6,405.9,266.9,368.6,91.1,297.3,154.1,264.3
req_data[64],172.6,414.8,285.3,406.4,88.5,304.4,164.8,297.4
req_data[65],173.0,434.3,258.9,393.7,87.5,322.7,147.0,284.7
req_data[66],173.6,418.5,253.9,389.8,88.2,305.8,143.6,281.7
req_data[67],167.0,418.0,250.4,379.2,84.6,305.0,141.2,271.1
req_data[68],170.8,413.8,271.4,406.8,86.4,298.8,172.7,296.1
req_data[69],175.5,431.8,272.5,513.1,89.6,316.7,173.1,388.2
req_data[70],179.7,392.5,277.6,524.6,92.9,275.5,177.4,393.8
req_data[71],184.0,444.8,297.8,417.9,96.0,329.7,194.2,310.8
req_data[72],179.8,400.3,283.9,363.5,93.4,279.4,181.6,258.4
req_data[73],179.0,425.0,247.9,409.4,92.0,303.2,154.1,294.9
req_data[74],172.3,428.9,261.6,390.6,87.4,315.2,164.7,282.2
req_data[75],176.3,423.8,258.8,395.4,90.7,301.8,162.8,285.8
req_data[76],179.9,425.2,260.6,392.3,92.7,302.7,162.7,280.6
req_data[77],168.5,380.9,256.1,393.7,85.0,271.5,159.1,285.0
req_data[78],175.1,437.7,272.5,386.0,89.8,322.2,171.7,280.2
req_data[79],176.6,392.4,283.1,393.1,91.5,280.3,180.0,283.8
req_data[80],171.1,385.6,296.4,390.4,86.8,274.5,187.6,283.8
req_port,163.4,313.4,179.3,284.6,81.1,198.0,93.2,177.7
req_valid,158.8,462.4,177.6,308.1,78.1,346.4,96.0,200.6
rsp_data[0],130.8,274.6,145.0,342.9,43.0,181.1,-38.4,221.5
rsp_data[1],137.5,306.5,143.2,334.2,49.2,207.6,31.0,213.5
rsp_data[2],120.4,322.5,138.5,323.9,37.3,222.2,26.0,195.8
rsp_data[3],139.7,285.4,140.1,332.3,52.9,189.7,19.0,199.8
rsp_data[4],150.5,310.8,154.2,357.6,52.1,198.1,-28.0,224.2
rsp_data[5],152.6,297.5,137.1,335.6,63.1,201.0,31.9,219.5
rsp_data[6],127.4,273.8,131.7,335.6,31.1,172.2,16.8,200.9
rsp_data[7],139.6,323.1,131.7,330.8,-29.1,200.8,-38.3,200.7
rsp_data[8],142.3,302.4,146.6,297.5,18.9,188.7,16.6,164.2
rsp_data[9],140.8,308.5,148.4,316.2,22.8,183.5,22.5,183.1
rsp_data[10],144.8,311.4,141.0,334.6,27.7,187.9,18.0,213.8
rsp_data[11],147.8,319.7,140.5,326.1,27.5,205.9,22.6,199.1
rsp_data[12],127.9,303.0,128.8,322.8,19.0,187.4,20.3,204.3
rsp_data[13],142.5,312.7,135.0,310.4,50.1,204.9,23.0,209.1
rsp_data[14],138.2,307.3,136.2,320.5,47.4,198.5,24.0,219.2
rsp_data[15],153.3,340.6,134.6,328.6,41.6,229.3,12.3,221.7
rsp_data[16],134.8,310.1,131.8,301.6,18.6,189.6,18.2,204.6
rsp_data[17],131.9,333.5,135.7,309.4,44.1,220.9,23.1,211.9
rsp_data[18],142.5,341.7,139.1,331.2,43.8,222.9,24.4,227.0
rsp_data[19],152.1,331.9,135.6,309.8,51.9,209.9,23.5,201.0
rsp_data[20],140.6,331.5,128.4,304.3,49.3,222.2,17.1,209.3
rsp_data[21],140.5,297.9,125.4,277.7,46.5,190.9,13.3,181.3
rsp_data[22],140.3,331.4,129.2,329.2,53.3,209.7,32.6,230.7
rsp_data[23],171.3,366.3,125.9,311.0,63.2,243.6,27.7,205.6
rsp_data[24],157.7,298.9,126.6,326.1,54.4,185.9,33.8,222.5
rsp_data[25],179.8,329.6,130.1,317.4,68.4,211.9,30.1,209.2
rsp_data[26],176.7,329.4,138.6,331.4,74.4,217.5,41.6,225.3
rsp_data[27],165.4,305.0,126.0,307.9,62.8,197.8,32.0,209.2
rsp_data[28],162.7,297.5,125.7,322.3,55.6,198.2,-37.8,211.4
rsp_data[29],168.3,312.2,127.8,313.9,57.9,201.1,-38.1,203.3
rsp_data[30],172.8,416.8,120.4,296.8,67.8,293.0,31.1,198.2
rsp_data[31],185.5,312.7,123.8,298.7,72.7,206.6,27.6,185.0
rsp_data[32],163.5,316.3,123.1,307.5,59.1,210.4,28.8,210.6
rsp_data[33],170.9,328.2,124.2,332.8,74.6,235.7,31.5,231.0
rsp_data[34],167.7,427.5,122.4,400.4,62.3,294.4,26.2,258.7
rsp_data[35],170.1,352.5,124.5,374.4,63.3,236.6,25.1,242.5
rsp_data[36],172.1,424.2,127.8,328.6,67.7,301.5,13.3,208.4
rsp_data[37],176.6,409.4,122.1,415.9,62.3,277.7,-47.1,281.8
rsp_data[38],183.7,423.0,130.4,349.2,81.2,301.9,35.0,245.1
rsp_data[39],151.2,412.3,112.3,384.6,45.0,278.7,-41.0,265.2
rsp_data[40],159.7,349.4,117.4,394.8,60.7,238.9,-50.4,263.5
rsp_data[41],177.7,329.4,120.6,381.0,74.1,219.6,-47.5,252.5
rsp_data[42],222.5,381.4,120.1,403.9,101.6,254.8,19.0,270.4
rsp_data[43],203.6,359.8,114.2,389.8,98.1,250.7,27.5,275.3
rsp_data[44],204.5,350.9,115.5,407.2,92.0,233.6,18.0,275.3
rsp_data[45],233.9,379.2,118.0,406.4,114.1,251.6,19.6,279.3
rsp_data[46],217.9,365.5,109.6,335.3,107.0,248.5,23.7,225.0
rsp_data[47],209.9,355.4,113.6,336.5,98.3,242.6,25.0,223.1
rsp_data[48],219.3,386.5,120.5,382.9,101.9,260.9,-46.2,256.1
rsp_data[49],211.9,345.8,111.0,353.0,102.4,231.7,23.0,236.0
rsp_data[50],203.0,375.5,115.5,392.4,91.8,260.9,20.3,268.2
rsp_data[51],213.0,384.4,118.7,357.2,103.5,266.5,26.5,239.0
rsp_data[52],197.7,376.9,123.6,378.7,87.6,246.1,-48.7,247.8
rsp_data[53],178.4,335.2,135.5,405.3,57.1,209.3,-49.0,257.5
rsp_data[54],204.3,352.2,116.3,318.6,92.7,236.2,-45.4,202.9
rsp_data[55],182.2,426.8,120.4,390.0,71.0,299.3,24.1,264.4
rsp_data[56],209.3,362.7,127.4,308.2,103.2,245.0,28.3,199.0
rsp_data[57],180.6,387.4,123.5,407.1,92.9,265.2,-47.4,270.3
rsp_data[58],202.5,373.4,117.7,381.7,89.8,246.1,20.7,255.5
rsp_data[59],215.7,319.6,127.2,383.3,95.1,209.7,20.1,243.9
rsp_data[60],230.5,326.0,135.2,305.2,102.8,211.9,24.5,183.1
rsp_data[61],209.6,374.5,130.0,342.9,91.7,250.2,26.2,225.9
rsp_data[62],227.5,432.7,134.7,341.6,98.9,300.0,23.0,215.4
rsp_data[63],185.0,347.9,117.1,328.9,81.2,241.4,29.4,233.4
rsp_data[64],221.7,354.3,118.7,302.2,118.2,246.3,29.7,204.4
rsp_data[65],172.0,333.6,131.3,340.3,59.3,211.2,24.6,221.7
rsp_port,397.4,624.6,455.3,628.9,0.8,183.2,-15.3,209.3
rsp_valid,443.3,654.7,451.4,631.1,-5.8,187.4,-19.4,201.9
rsp_walk,448.2,620.1,435.4,626.5,-28.1,183.1,-18.9,200.6
rst_n,283.7,184.5,314.0,216.0,191.1,104.4,224.0,136.0
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,76.2,313.5,143.0,365.7,55.2,258.7,118.3,314.1
test_mode,,,,,,,,
