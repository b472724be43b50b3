port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],617.2,791.2,616.3,752.9,302.0,157.2,302.7,189.7
cmd_aux[1],649.5,806.3,649.2,783.8,275.9,143.8,276.2,163.9
cmd_aux[2],604.4,789.7,604.1,757.6,311.7,157.1,311.9,185.8
cmd_aux[3],624.0,798.2,623.7,770.9,297.2,149.6,297.5,174.1
cmd_aux[4],620.1,784.0,619.1,764.8,300.2,162.5,300.9,179.7
cmd_aux[5],668.8,796.6,667.7,774.4,259.2,152.6,260.0,171.6
cmd_aux[6],626.5,822.4,626.9,821.0,301.1,129.0,300.8,130.2
cmd_aux[7],636.2,822.9,635.3,820.7,293.2,128.4,293.9,130.3
cmd_aux[8],683.3,819.9,683.8,816.2,254.5,131.0,254.1,134.3
cmd_aux[9],567.0,821.9,567.4,819.6,349.6,129.2,349.3,131.2
cmd_aux[10],632.8,826.3,632.2,825.2,296.3,125.0,296.8,125.8
cmd_aux[11],609.8,819.2,609.4,818.1,314.9,131.8,315.2,132.6
cmd_credit,843.8,406.9,860.6,990.5,107.6,478.0,90.5,-8.3
cmd_data[0],640.4,835.2,640.6,825.7,288.9,117.3,288.7,126.4
cmd_data[1],654.0,836.8,654.4,828.9,277.4,116.3,277.1,123.4
cmd_data[2],602.4,827.1,603.3,813.7,320.1,124.5,319.4,137.1
cmd_data[3],570.9,829.1,571.6,815.1,345.6,122.9,345.0,136.0
cmd_data[4],585.0,842.0,585.7,832.0,333.8,110.1,333.3,119.3
cmd_data[5],602.2,830.4,603.4,822.2,320.7,121.9,319.8,129.3
cmd_data[6],625.3,836.8,627.3,824.9,297.9,112.4,296.3,123.6
cmd_data[7],596.0,829.9,596.4,822.2,325.6,122.3,325.2,129.3
cmd_data[8],560.0,837.1,561.3,827.6,351.4,112.3,350.3,121.2
cmd_data[9],625.0,829.5,627.5,823.1,302.8,122.4,300.8,128.2
cmd_data[10],589.9,834.8,590.9,825.0,327.5,114.6,326.7,123.7
cmd_data[11],570.5,827.0,570.8,816.5,346.6,124.3,346.4,134.6
cmd_data[12],565.7,825.8,568.5,810.1,351.0,125.9,348.7,140.5
cmd_data[13],578.9,831.1,580.6,819.1,339.6,120.9,338.2,132.2
cmd_data[14],610.1,830.5,612.1,809.9,315.0,121.6,313.5,140.4
cmd_data[15],641.4,838.4,641.9,828.7,288.1,114.4,287.7,123.6
cmd_data[16],684.2,828.7,687.4,813.5,254.3,123.0,251.5,137.2
cmd_data[17],621.7,826.5,625.2,815.3,305.6,124.8,302.8,135.5
cmd_data[18],600.5,823.4,598.8,810.8,322.3,127.6,323.7,139.6
cmd_data[19],662.3,820.1,661.7,814.3,272.6,131.3,273.0,136.5
cmd_data[20],640.6,835.7,640.3,832.1,289.5,117.4,289.8,120.6
cmd_data[21],630.6,826.8,632.3,827.6,299.0,125.1,297.6,124.2
cmd_data[22],606.5,834.0,606.0,830.0,316.9,118.2,317.3,121.7
cmd_data[23],591.6,811.4,590.6,812.0,331.0,138.9,331.8,138.2
cmd_data[24],635.3,820.1,635.3,822.3,290.7,128.0,290.7,125.7
cmd_data[25],627.4,815.3,628.1,815.3,296.4,132.2,295.8,131.9
cmd_data[26],630.9,834.5,630.0,832.0,297.9,118.9,298.6,121.1
cmd_data[27],643.7,826.7,643.7,826.7,284.8,121.9,284.8,121.9
cmd_data[28],664.9,830.5,667.4,826.2,270.1,121.1,268.0,125.0
cmd_data[29],715.7,835.7,714.0,833.6,225.2,115.6,226.7,117.5
cmd_data[30],628.7,813.2,632.2,813.4,301.1,136.5,298.2,136.2
cmd_data[31],588.6,829.6,587.6,823.0,333.2,123.0,333.9,129.4
cmd_data[32],618.1,829.3,617.9,824.5,310.2,123.6,310.4,128.1
cmd_data[33],671.8,836.2,672.8,827.7,265.0,117.4,264.2,125.5
cmd_data[34],612.9,830.7,613.7,821.2,313.8,122.3,313.1,131.4
cmd_data[35],583.8,822.1,586.1,813.0,338.0,129.8,336.1,138.5
cmd_data[36],599.1,828.2,602.0,822.1,324.9,124.4,322.5,130.3
cmd_data[37],523.2,829.6,526.0,816.3,385.0,123.5,382.7,135.7
cmd_data[38],656.4,830.1,659.2,825.5,278.6,122.7,276.3,127.2
cmd_data[39],661.4,831.8,662.3,828.6,274.3,121.3,273.5,124.3
cmd_data[40],604.7,810.8,605.0,808.6,322.1,139.3,321.9,141.4
cmd_data[41],609.6,830.2,607.9,825.5,316.6,122.1,318.0,126.6
cmd_data[42],577.8,806.7,580.1,804.1,342.9,143.2,341.0,145.9
cmd_data[43],635.0,818.6,636.0,821.0,291.3,129.6,290.5,127.3
cmd_data[44],681.6,818.4,677.6,818.6,252.6,130.1,255.8,129.7
cmd_data[45],502.5,801.9,505.1,801.2,399.9,145.0,397.8,145.6
cmd_data[46],564.4,814.6,564.4,818.6,348.5,132.7,348.5,128.6
cmd_data[47],633.1,814.1,632.7,815.1,293.0,133.3,293.4,132.2
cmd_data[48],658.4,816.0,658.3,815.8,271.7,131.1,271.8,131.2
cmd_data[49],632.1,816.7,634.6,816.9,293.8,131.0,291.7,130.7
cmd_data[50],578.4,818.7,580.1,818.3,337.9,129.4,336.4,129.7
cmd_data[51],609.8,822.1,613.1,824.8,310.7,124.3,308.0,121.8
cmd_data[52],642.6,848.4,644.2,850.7,282.6,102.8,281.2,100.5
cmd_data[53],648.5,816.3,649.0,817.7,280.7,132.0,280.3,130.4
cmd_data[54],605.7,843.5,609.5,847.5,312.8,108.4,309.7,104.1
cmd_data[55],595.1,820.5,598.5,823.7,323.5,127.9,320.7,124.7
cmd_data[56],607.3,838.5,609.0,842.5,313.1,112.9,311.7,109.0
cmd_data[57],639.9,844.0,644.2,847.3,285.0,107.6,281.5,104.2
cmd_data[58],616.0,838.6,618.4,843.3,304.8,112.5,302.9,107.6
cmd_data[59],552.1,842.8,553.5,847.7,355.8,109.2,354.7,103.9
cmd_data[60],530.6,814.0,526.9,816.9,374.9,132.7,377.9,129.9
cmd_data[61],583.1,841.7,580.4,845.3,331.0,110.2,333.3,106.5
cmd_data[62],575.2,841.4,572.0,843.6,337.0,109.8,339.6,107.5
cmd_data[63],624.2,817.5,622.4,819.1,298.6,131.0,300.1,129.2
cmd_op[0],589.7,807.9,589.5,803.1,326.3,138.3,326.4,143.0
cmd_op[1],627.9,836.5,627.0,837.0,294.3,112.8,295.1,112.3
cmd_op[2],700.8,856.6,701.3,858.5,234.4,96.0,234.1,94.3
cmd_port,606.2,793.0,606.5,780.9,314.2,152.2,314.0,163.7
cmd_set[0],658.1,826.3,658.7,822.6,274.3,125.4,273.7,128.7
cmd_set[1],608.3,825.3,607.8,804.9,310.5,127.8,310.9,146.1
cmd_set[2],618.2,808.7,618.2,791.2,302.7,142.9,302.7,158.6
cmd_set[3],733.4,819.0,733.1,810.8,207.5,133.8,207.8,141.1
cmd_set[4],728.4,812.5,728.7,803.4,212.9,138.0,212.7,146.1
cmd_set[5],636.2,838.7,635.9,813.4,287.7,115.6,287.9,138.3
cmd_set[6],579.0,820.1,578.6,794.0,333.4,131.2,333.7,154.5
cmd_set[7],611.7,794.4,611.4,772.8,308.1,154.4,308.4,173.7
cmd_valid,745.1,869.9,717.1,879.3,199.2,83.5,222.9,74.7
miss_cause[0],871.7,981.7,879.8,1361.8,73.9,-27.4,58.2,-470.4
miss_cause[1],795.6,976.9,860.4,1359.5,127.1,-23.8,87.3,-469.1
miss_data[0],860.4,974.1,830.6,971.0,71.9,-19.9,111.3,-14.9
miss_data[1],879.6,973.7,866.7,970.2,63.0,-19.9,77.8,-14.4
miss_data[2],801.6,981.9,853.9,970.0,117.6,-26.7,92.3,-13.8
miss_data[3],875.6,973.6,866.2,1369.8,59.8,-18.5,76.3,-478.1
miss_data[4],830.4,976.5,877.1,1369.9,104.3,-22.5,71.4,-478.4
miss_data[5],890.5,978.2,848.0,1360.4,58.0,-23.9,83.3,-469.3
miss_data[6],876.5,981.2,871.2,1362.4,69.6,-26.5,75.6,-471.1
miss_data[7],737.0,977.0,869.3,1361.3,169.5,-22.2,72.0,-470.6
miss_data[8],363.5,977.2,838.2,1360.8,484.3,-22.6,103.4,-469.9
miss_data[9],651.6,979.9,847.5,1364.7,244.1,-25.1,84.1,-473.6
miss_data[10],722.0,975.3,847.8,1368.5,184.5,-20.4,96.9,-477.2
miss_data[11],834.0,978.2,854.0,1362.8,95.6,-21.6,91.0,-471.8
miss_data[12],881.3,977.9,881.7,1364.7,54.5,-22.3,67.4,-473.6
miss_data[13],855.2,971.8,932.6,1359.9,77.2,-15.3,23.8,-468.4
miss_data[14],837.1,977.2,908.7,1363.8,90.7,-20.9,34.5,-471.9
miss_data[15],839.4,972.4,853.5,1360.2,89.3,-16.5,91.5,-469.4
miss_data[16],835.2,973.3,881.0,1371.1,92.5,-18.1,57.6,-479.3
miss_data[17],870.6,978.6,1201.5,1360.8,65.2,-23.1,-339.7,-469.5
miss_data[18],844.1,976.3,860.6,1364.1,85.3,-20.7,80.1,-472.9
miss_data[19],798.9,980.2,879.4,1364.2,124.2,-23.4,62.9,-472.8
miss_data[20],821.5,978.7,1259.4,1364.5,102.1,-23.1,-389.3,-473.4
miss_data[21],749.5,972.4,865.2,1363.6,162.9,-16.2,70.2,-472.4
miss_data[22],842.1,976.5,849.6,1362.6,85.7,-21.4,95.1,-471.7
miss_data[23],776.5,955.0,1284.5,1363.4,153.3,9.9,-409.8,-471.8
miss_data[24],698.9,973.3,872.9,1364.7,204.2,-15.7,76.7,-474.0
miss_data[25],825.0,971.8,1268.6,1361.2,102.0,-14.8,-396.5,-469.9
miss_data[26],885.7,970.7,882.6,1367.1,50.5,-15.5,62.4,-474.8
miss_data[27],805.2,973.9,933.8,1364.5,117.2,-16.6,16.8,-473.4
miss_data[28],799.4,979.4,864.4,1369.7,121.8,-22.2,69.2,-478.4
miss_data[29],624.9,974.8,874.9,1362.4,264.8,-16.9,72.2,-470.5
miss_data[30],879.7,979.6,1281.6,1368.5,58.1,-22.4,-408.5,-476.9
miss_data[31],813.0,972.7,853.6,1359.1,125.4,-15.2,93.0,-468.4
miss_data[32],825.6,978.3,828.6,1368.3,100.7,-21.7,98.7,-476.9
miss_data[33],670.8,976.9,852.4,1367.7,228.0,-18.9,93.1,-476.3
miss_data[34],842.6,975.8,794.6,1371.4,89.3,-19.2,126.8,-479.8
miss_data[35],655.5,976.7,862.9,1368.4,239.6,-19.5,83.6,-477.5
miss_data[36],689.0,976.4,894.9,1370.0,211.6,-18.2,52.1,-479.0
miss_data[37],724.5,977.0,887.6,1367.2,184.5,-18.8,56.7,-476.0
miss_data[38],652.3,977.9,889.9,1370.4,241.5,-19.9,54.5,-479.4
miss_data[39],719.5,975.0,882.7,1369.3,188.5,-17.3,65.7,-478.6
miss_data[40],941.6,973.6,931.1,1364.5,23.9,-17.7,24.8,-474.1
miss_data[41],952.2,975.2,959.2,1368.9,14.1,-16.5,4.7,-478.0
miss_data[42],948.9,974.0,952.7,1367.2,16.9,-16.2,9.2,-476.5
miss_data[43],950.0,975.3,934.4,1362.2,15.9,-17.5,27.8,-469.9
miss_data[44],947.8,981.6,947.2,1360.1,18.0,-22.2,16.5,-468.0
miss_data[45],946.6,972.7,945.0,1360.2,18.7,-15.4,22.5,-468.2
miss_data[46],950.1,975.2,932.7,1368.4,15.7,-17.4,23.6,-477.8
miss_data[47],942.9,977.8,946.7,1355.1,22.8,-18.7,21.4,-462.8
miss_data[48],947.2,976.0,935.3,1364.8,16.5,-17.3,27.0,-472.1
miss_data[49],944.2,976.9,938.7,1355.6,21.8,-17.5,24.7,-463.2
miss_data[50],945.2,974.3,956.7,1364.0,18.3,-15.6,12.5,-471.5
miss_data[51],944.5,976.3,947.4,1365.0,19.3,-17.5,20.8,-472.1
miss_data[52],944.2,969.6,950.3,1361.6,19.0,-10.3,17.9,-469.3
miss_data[53],944.4,973.4,932.6,1365.8,19.6,-13.5,29.4,-472.7
miss_data[54],946.2,978.5,934.9,1355.4,18.0,-19.4,28.1,-463.2
miss_data[55],950.0,974.8,947.1,1366.5,14.0,-14.3,16.3,-473.4
miss_data[56],945.3,970.6,943.4,1363.0,17.9,-11.3,19.1,-470.6
miss_data[57],944.2,973.7,936.0,1366.1,19.8,-13.7,26.4,-473.2
miss_data[58],947.6,976.0,937.4,1356.9,16.9,-15.2,29.8,-464.9
miss_data[59],945.6,970.5,943.8,1363.4,17.6,-10.9,19.0,-471.0
miss_data[60],945.9,976.0,936.5,1367.8,18.3,-15.7,25.9,-475.0
miss_data[61],938.5,976.5,936.7,1356.7,24.7,-16.1,26.0,-464.4
miss_data[62],944.0,972.8,937.5,1366.5,19.7,-13.2,24.9,-474.0
miss_data[63],947.1,976.5,938.1,1356.9,17.4,-16.2,24.7,-464.7
miss_data[64],947.5,977.2,943.5,1355.3,17.0,-16.7,20.3,-462.7
miss_data[65],948.9,969.2,937.0,1364.1,14.8,-11.3,25.5,-471.1
miss_data[66],948.2,974.5,935.1,1354.8,15.5,-14.5,27.2,-463.0
miss_data[67],946.5,969.6,937.3,1353.7,17.7,-10.2,25.6,-461.4
miss_data[68],946.0,969.3,938.1,1353.9,18.3,-9.9,24.6,-461.5
miss_data[69],937.9,969.5,938.5,1365.8,25.0,-10.2,24.1,-472.5
miss_data[70],949.3,969.4,939.6,1355.6,13.2,-4.2,23.3,-463.1
miss_data[71],946.7,968.2,936.2,1354.1,17.3,-3.0,26.6,-461.8
miss_data[72],913.1,926.5,914.3,1342.6,47.3,29.4,46.2,-450.6
miss_data[73],923.9,935.3,924.7,1354.1,38.2,22.1,37.2,-460.2
miss_data[74],942.1,938.7,945.4,1359.6,21.3,23.9,17.6,-467.2
miss_data[75],937.2,929.3,933.7,1363.2,23.9,32.3,28.1,-471.6
miss_data[76],920.9,913.0,918.7,1349.8,39.1,47.5,42.0,-457.6
miss_data[77],930.9,924.7,930.7,1359.2,30.5,37.1,31.6,-466.7
miss_data[78],947.3,942.1,937.1,1352.7,14.8,19.5,23.9,-462.0
miss_data[79],940.5,935.8,941.9,1358.9,21.0,25.0,19.2,-468.3
miss_data[80],946.2,968.5,938.7,1354.7,17.6,-3.4,24.0,-462.3
miss_port,905.8,939.5,780.3,1347.6,56.9,13.2,153.9,-458.5
miss_valid,822.1,1008.2,847.3,994.9,116.8,-22.4,95.7,-11.9
req_data[0],892.4,777.2,904.9,797.9,69.5,164.7,59.5,148.0
req_data[1],887.3,729.4,895.7,808.1,74.0,211.8,67.9,146.5
req_data[2],895.1,790.4,912.9,743.5,67.5,154.6,53.2,193.6
req_data[3],893.3,714.3,905.1,826.7,69.0,216.9,59.4,125.2
req_data[4],897.0,807.9,913.0,691.0,65.9,140.0,52.9,234.6
req_data[5],895.9,754.1,912.7,689.1,66.9,184.0,53.1,237.8
req_data[6],892.2,781.8,896.1,769.5,69.8,161.1,67.7,173.1
req_data[7],887.9,721.0,897.7,777.4,73.7,211.5,66.6,166.5
req_data[8],890.9,778.2,892.9,769.6,71.1,164.9,70.5,173.2
req_data[9],897.5,758.0,905.9,743.0,65.3,181.2,58.7,194.7
req_data[10],897.4,759.9,904.2,737.7,64.8,179.3,60.0,197.9
req_data[11],889.2,750.2,891.5,816.5,72.6,187.9,71.4,134.3
req_data[12],884.1,789.2,892.2,772.5,77.0,156.3,71.0,171.1
req_data[13],896.3,771.8,908.0,790.7,66.0,169.7,56.7,154.0
req_data[14],888.2,781.0,863.7,742.1,73.4,163.1,95.1,194.3
req_data[15],889.9,736.8,896.0,763.8,72.1,198.8,67.5,177.0
req_data[16],886.8,795.0,899.4,785.7,74.8,151.7,64.8,159.9
req_data[17],889.0,768.3,902.3,751.9,72.4,172.8,61.9,185.6
req_data[18],888.2,710.2,900.8,808.5,73.1,220.1,63.4,139.7
req_data[19],889.9,694.4,894.4,773.0,71.5,233.1,68.7,168.6
req_data[20],889.8,733.6,903.3,775.8,72.0,202.5,61.4,166.9
req_data[21],887.8,705.3,899.9,702.6,73.3,224.7,64.1,228.4
req_data[22],886.1,748.0,896.5,726.9,75.1,189.7,67.6,209.0
req_data[23],888.8,773.0,889.0,759.2,72.2,168.8,73.0,182.0
req_data[24],888.2,737.5,858.3,749.8,73.4,199.2,99.9,190.3
req_data[25],886.2,769.1,863.0,731.9,74.6,172.3,95.0,205.7
req_data[26],885.4,802.1,894.8,751.1,75.0,145.1,68.8,190.3
req_data[27],891.8,717.9,893.2,814.6,69.7,214.1,69.9,137.0
req_data[28],888.0,711.4,864.2,762.3,73.0,218.9,94.3,178.1
req_data[29],888.8,725.0,861.0,698.3,72.2,207.9,97.3,235.0
req_data[30],910.3,769.8,859.7,590.6,55.1,172.2,98.1,329.5
req_data[31],890.1,798.7,859.5,763.7,71.3,148.0,98.5,184.6
req_data[32],887.8,734.8,859.4,739.2,73.4,200.0,98.4,198.2
req_data[33],910.5,756.0,857.1,784.4,55.2,184.7,100.7,161.8
req_data[34],907.2,787.4,850.8,755.2,58.0,158.0,106.8,184.8
req_data[35],911.4,751.0,862.2,747.7,54.6,187.0,96.2,192.6
req_data[36],909.2,778.7,869.8,747.2,56.5,166.6,91.7,192.3
req_data[37],910.2,766.1,867.8,790.6,55.7,176.1,93.6,154.6
req_data[38],903.8,765.7,865.6,752.1,60.7,176.2,95.1,186.7
req_data[39],902.7,738.9,871.3,752.8,61.8,198.1,90.3,186.0
req_data[40],900.7,740.1,864.1,767.9,63.9,197.4,97.1,175.0
req_data[41],904.4,668.3,867.7,805.1,61.0,255.3,93.5,145.0
req_data[42],902.4,736.7,863.1,711.1,62.0,200.5,97.2,221.3
req_data[43],901.5,735.6,861.2,674.6,62.8,201.2,98.0,265.8
req_data[44],897.5,727.1,854.6,743.6,67.1,209.2,104.7,194.7
req_data[45],902.2,691.0,855.2,748.3,62.4,237.8,103.6,190.1
req_data[46],891.3,751.0,849.3,765.5,71.5,189.1,108.5,176.9
req_data[47],897.9,734.9,857.8,803.2,66.2,201.8,102.8,146.7
req_data[48],893.5,724.6,845.7,639.3,70.3,211.1,112.6,283.0
req_data[49],899.9,699.0,844.4,680.9,64.9,231.1,113.5,246.4
req_data[50],860.5,714.2,791.8,674.7,99.6,218.8,160.2,254.0
req_data[51],886.5,710.5,846.7,739.1,76.6,223.2,111.6,199.5
req_data[52],856.3,737.0,813.5,736.2,103.8,200.8,141.8,201.4
req_data[53],858.6,723.4,802.5,642.2,101.9,214.9,151.8,277.2
req_data[54],854.6,723.6,796.2,793.2,105.2,212.7,157.9,155.1
req_data[55],858.7,684.8,805.8,788.6,101.0,245.6,148.6,158.5
req_data[56],861.1,696.4,813.7,701.0,99.8,237.5,142.7,232.6
req_data[57],854.1,710.9,810.5,671.8,106.0,223.5,145.0,257.0
req_data[58],863.4,767.7,818.2,789.3,97.9,175.9,137.4,157.0
req_data[59],856.6,713.7,812.8,766.6,103.3,222.7,142.1,175.4
req_data[60],856.6,650.2,803.7,627.7,103.5,274.2,151.1,292.3
req_data[61],855.3,740.4,792.1,720.7,104.5,198.2,159.5,213.7
req_data[62],861.6,716.7,753.5,663.6,99.1,220.1,197.4,262.8
req_data[63],861.8,693.8,810.9,713.6,99.0,234.9,143.7,222.2
req_data[64],892.6,718.3,812.2,655.2,71.0,218.8,142.3,269.4
req_data[65],854.2,671.5,797.3,662.9,104.8,256.6,155.2,263.3
req_data[66],858.1,748.2,808.8,703.6,102.1,191.8,145.4,230.7
req_data[67],854.0,672.5,802.8,668.4,105.7,255.5,152.2,259.0
req_data[68],859.3,706.8,799.3,689.3,101.1,226.3,156.3,242.6
req_data[69],858.1,647.6,808.2,699.4,101.9,275.3,146.6,234.4
req_data[70],855.6,668.3,803.2,684.9,104.4,258.6,151.3,246.4
req_data[71],855.2,705.0,801.3,656.8,104.6,229.8,153.2,269.0
req_data[72],854.6,661.4,817.2,684.8,104.8,264.9,138.3,245.6
req_data[73],855.5,672.5,817.5,690.4,104.0,253.7,135.5,241.3
req_data[74],868.7,672.6,812.1,674.2,92.2,254.6,143.0,253.1
req_data[75],859.3,691.4,811.1,676.2,100.9,240.7,143.7,252.6
req_data[76],855.7,672.0,817.4,637.6,103.9,255.3,137.0,284.0
req_data[77],858.1,688.5,808.7,677.9,102.1,242.1,146.5,250.9
req_data[78],869.3,649.3,794.4,724.6,91.8,273.1,158.8,211.8
req_data[79],864.2,686.3,808.3,684.6,96.6,244.8,146.2,244.7
req_data[80],867.7,662.4,882.0,647.7,93.9,263.8,80.7,276.5
req_port,890.4,775.9,907.9,792.9,71.5,174.3,57.5,152.5
req_valid,921.8,737.2,909.1,809.7,44.1,211.7,55.4,138.6
rsp_data[0],824.1,688.7,826.7,678.8,29.8,246.9,114.1,220.3
rsp_data[1],842.1,700.3,839.5,709.7,120.0,231.8,92.4,199.1
rsp_data[2],826.0,724.0,844.0,717.8,131.2,212.4,-2.0,126.5
rsp_data[3],821.0,687.4,818.4,702.0,135.2,248.8,122.4,218.8
rsp_data[4],846.5,703.4,844.0,674.4,110.8,230.9,99.2,242.3
rsp_data[5],846.0,728.1,866.3,720.7,103.8,205.9,45.1,199.2
rsp_data[6],893.5,762.4,895.0,760.2,27.1,182.3,21.9,169.1
rsp_data[7],892.7,779.7,894.3,777.9,24.1,164.0,20.7,157.3
rsp_data[8],896.8,769.3,891.5,747.6,26.8,179.0,21.2,181.1
rsp_data[9],891.2,746.4,895.6,765.7,30.3,188.1,21.4,171.7
rsp_data[10],896.4,788.9,893.8,756.9,29.1,162.4,27.8,180.0
rsp_data[11],894.3,774.5,895.5,760.4,26.6,172.1,24.5,176.2
rsp_data[12],899.6,775.7,896.6,771.0,27.3,175.7,25.6,170.0
rsp_data[13],895.3,773.4,901.5,758.1,26.9,167.4,20.1,180.9
rsp_data[14],899.3,782.5,894.7,741.2,28.6,166.4,28.9,194.9
rsp_data[15],892.7,753.5,898.1,733.4,31.3,186.1,20.4,197.1
rsp_data[16],894.5,758.8,897.7,757.3,32.7,187.2,26.0,181.6
rsp_data[17],897.3,740.8,898.6,755.1,26.5,190.2,17.2,166.9
rsp_data[18],891.9,749.4,894.9,770.5,33.7,187.6,28.0,171.2
rsp_data[19],890.6,750.1,905.1,776.9,34.0,164.0,19.2,146.3
rsp_data[20],886.4,768.8,907.5,762.8,4.5,99.8,-7.3,84.6
rsp_data[21],893.5,742.1,906.1,755.4,26.9,171.6,26.5,163.3
rsp_data[22],903.7,733.1,917.0,759.8,20.6,170.5,24.0,155.5
rsp_data[23],900.3,766.0,910.8,776.1,14.3,154.1,21.6,139.5
rsp_data[24],892.7,764.8,917.9,758.2,-3.3,149.3,-1.4,102.8
rsp_data[25],899.5,778.8,919.2,755.0,21.0,138.2,21.0,158.3
rsp_data[26],896.8,751.7,914.6,800.1,-3.6,118.1,-10.6,83.2
rsp_data[27],909.7,787.1,909.2,793.2,0.1,99.5,4.4,80.3
rsp_data[28],909.1,779.7,930.4,800.7,-4.9,84.0,-6.3,77.8
rsp_data[29],924.4,834.0,917.1,803.7,-5.1,76.9,-1.3,92.1
rsp_data[30],919.8,822.1,925.8,827.7,-3.2,87.8,0.8,83.6
rsp_data[31],908.4,824.5,903.7,700.9,3.6,48.9,-14.3,96.1
rsp_data[32],909.7,852.6,900.0,814.1,-6.8,61.2,-7.3,70.9
rsp_data[33],908.9,845.7,927.0,800.1,-3.5,65.5,-0.2,103.0
rsp_data[34],891.7,809.1,900.9,823.0,-3.2,100.1,-10.0,44.5
rsp_data[35],894.7,769.9,884.6,782.5,-7.1,108.0,-6.1,88.6
rsp_data[36],921.5,808.5,897.9,798.2,-6.9,77.1,-3.9,34.2
rsp_data[37],885.5,763.1,915.4,581.2,33.7,151.5,17.2,180.4
rsp_data[38],875.6,764.3,918.7,582.8,2.4,78.6,18.9,177.2
rsp_data[39],880.6,737.4,921.1,630.9,-4.3,97.6,-5.1,131.6
rsp_data[40],881.0,745.2,916.4,566.5,37.9,164.6,16.4,187.4
rsp_data[41],882.5,784.4,911.1,611.0,27.8,138.5,15.7,165.5
rsp_data[42],871.4,745.7,919.1,559.6,32.5,162.1,16.5,186.4
rsp_data[43],858.8,766.8,916.6,552.8,71.9,147.2,17.6,188.9
rsp_data[44],875.2,783.2,893.7,600.9,41.1,125.0,16.5,161.8
rsp_data[45],881.2,759.6,921.7,675.2,32.9,151.5,14.8,137.4
rsp_data[46],879.8,781.8,899.5,605.2,38.9,130.1,22.9,159.5
rsp_data[47],867.1,747.4,897.4,578.3,54.0,155.8,23.5,172.2
rsp_data[48],865.3,767.1,898.7,623.1,55.5,143.1,23.9,150.2
rsp_data[49],864.2,781.0,899.6,567.3,56.6,131.2,21.1,175.0
rsp_data[50],869.2,762.2,899.2,624.3,51.0,144.2,23.2,149.7
rsp_data[51],869.2,758.5,918.3,578.2,63.6,151.5,17.5,178.3
rsp_data[52],850.6,713.5,894.1,571.7,105.2,223.6,18.2,224.8
rsp_data[53],866.1,747.5,897.5,591.1,11.7,117.4,-10.6,168.6
rsp_data[54],857.3,744.5,892.0,523.4,99.8,201.3,20.5,254.5
rsp_data[55],847.6,711.6,894.3,511.8,10.0,120.7,-13.4,213.2
rsp_data[56],891.9,758.7,910.2,607.9,-10.2,96.5,-8.0,145.8
rsp_data[57],848.7,720.6,876.6,485.6,110.7,220.8,24.8,276.3
rsp_data[58],854.8,780.9,908.8,573.8,76.5,140.6,16.3,180.7
rsp_data[59],887.1,815.9,891.0,666.5,-4.0,83.9,-13.5,105.9
rsp_data[60],888.2,749.0,915.5,630.9,3.4,107.6,-4.0,134.8
rsp_data[61],873.6,745.6,916.1,760.8,55.5,162.1,16.9,153.9
rsp_data[62],904.7,814.0,897.8,801.0,-5.8,73.9,-3.6,89.4
rsp_data[63],872.1,777.1,916.5,537.2,-12.7,113.5,-15.7,189.1
rsp_data[64],864.7,801.2,914.6,671.0,42.7,121.4,17.6,142.3
rsp_data[65],934.5,826.5,910.5,817.5,-2.1,70.9,-4.7,44.8
rsp_port,671.1,537.9,613.6,524.3,71.5,184.1,45.8,167.2
rsp_valid,724.6,611.4,675.3,573.4,22.5,122.0,-7.0,127.3
rsp_walk,693.7,616.4,715.1,611.2,15.6,114.9,4.5,98.3
rst_n,745.6,740.3,749.6,747.5,175.1,178.2,166.4,170.9
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,862.6,662.7,819.6,685.2,90.8,271.4,145.8,269.6
test_mode,,,,,,,,
