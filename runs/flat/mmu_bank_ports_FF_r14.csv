port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],708.0,809.8,707.8,781.0,227.4,141.2,227.6,166.9
cmd_aux[1],728.8,823.2,728.4,793.8,209.9,129.2,210.2,155.4
cmd_aux[2],588.5,798.7,588.4,766.2,325.5,149.2,325.6,178.4
cmd_aux[3],688.3,806.8,688.2,790.1,243.5,141.7,243.6,156.6
cmd_aux[4],670.5,802.6,670.1,783.7,257.9,145.7,258.1,162.6
cmd_aux[5],671.6,822.6,671.4,792.3,257.3,129.5,257.4,156.5
cmd_aux[6],635.4,808.2,635.7,809.2,294.6,141.9,294.4,140.8
cmd_aux[7],585.0,812.8,585.6,811.4,335.7,137.7,335.3,139.0
cmd_aux[8],626.9,811.3,626.4,806.3,301.5,138.9,301.9,143.4
cmd_aux[9],647.9,813.5,647.0,811.0,285.5,137.1,286.3,139.3
cmd_aux[10],660.4,819.0,660.0,818.4,275.5,131.9,275.8,132.4
cmd_aux[11],625.1,810.9,626.0,807.8,302.8,139.5,302.1,142.2
cmd_credit,849.2,963.0,855.7,964.6,95.8,19.4,90.7,17.9
cmd_data[0],649.3,823.5,648.7,818.3,284.4,128.7,284.8,133.3
cmd_data[1],655.0,821.1,654.3,816.0,278.3,130.8,278.9,135.3
cmd_data[2],617.0,808.5,617.2,798.6,311.9,141.6,311.8,150.7
cmd_data[3],608.8,808.5,608.7,800.8,317.0,141.7,317.2,148.7
cmd_data[4],621.8,821.0,622.1,812.6,305.0,129.1,304.8,136.9
cmd_data[5],586.8,810.7,587.4,801.9,334.5,140.0,334.0,147.9
cmd_data[6],655.4,859.9,655.7,850.4,275.4,94.3,275.2,103.0
cmd_data[7],625.8,811.1,625.7,802.7,303.4,139.6,303.5,147.2
cmd_data[8],691.7,860.5,693.8,850.3,246.1,93.6,244.4,103.0
cmd_data[9],652.6,810.9,654.0,801.5,282.7,139.5,281.5,148.1
cmd_data[10],687.2,857.7,689.5,847.5,249.4,96.4,247.5,105.8
cmd_data[11],569.2,810.8,571.0,802.3,349.7,139.6,348.3,147.4
cmd_data[12],632.2,806.2,633.9,792.1,298.7,143.7,297.4,156.9
cmd_data[13],578.9,810.3,580.4,802.3,341.5,140.1,340.3,147.4
cmd_data[14],603.3,809.7,604.5,793.5,322.7,140.6,321.7,155.6
cmd_data[15],662.5,823.7,663.0,816.7,273.8,128.3,273.4,134.6
cmd_data[16],626.2,806.0,628.4,792.9,304.2,143.6,302.4,156.0
cmd_data[17],599.0,806.7,601.1,797.7,326.5,143.0,324.8,151.7
cmd_data[18],601.2,802.3,604.9,797.0,324.9,147.0,321.9,152.0
cmd_data[19],593.6,806.2,596.1,800.3,331.7,144.3,329.6,149.5
cmd_data[20],623.8,819.0,625.9,815.7,306.2,132.8,304.5,135.7
cmd_data[21],656.0,814.1,657.9,813.0,279.4,136.9,277.9,137.8
cmd_data[22],528.8,816.8,528.8,812.7,381.8,134.0,381.8,137.7
cmd_data[23],588.0,807.5,588.2,805.7,333.3,142.8,333.1,144.2
cmd_data[24],677.0,852.8,677.6,852.2,257.8,100.8,257.2,101.2
cmd_data[25],551.0,848.5,552.0,847.5,359.6,104.2,358.7,105.2
cmd_data[26],593.5,816.1,594.1,814.3,331.3,135.8,330.8,137.4
cmd_data[27],620.1,850.1,621.1,851.0,304.8,103.1,304.0,102.1
cmd_data[28],574.5,810.0,576.3,809.3,345.3,139.7,343.8,140.4
cmd_data[29],652.0,819.3,650.5,818.3,280.1,130.8,281.3,131.7
cmd_data[30],605.4,806.7,607.7,806.5,321.3,142.7,319.4,142.9
cmd_data[31],587.9,815.1,588.4,805.6,336.1,136.6,335.6,145.9
cmd_data[32],641.1,812.5,642.0,810.5,293.3,139.2,292.5,141.0
cmd_data[33],616.8,820.0,618.4,811.9,311.6,132.4,310.2,140.2
cmd_data[34],618.0,817.4,620.3,812.8,311.1,134.7,309.2,138.9
cmd_data[35],560.6,802.3,563.4,796.1,357.0,147.8,354.7,153.7
cmd_data[36],637.4,814.6,638.8,810.1,294.8,136.9,293.7,141.1
cmd_data[37],606.5,815.3,608.6,807.4,320.7,136.4,319.0,144.2
cmd_data[38],602.5,812.7,605.6,811.1,324.7,138.7,322.1,140.3
cmd_data[39],570.5,815.1,569.7,812.5,349.3,136.7,349.9,139.2
cmd_data[40],593.6,804.1,594.9,802.3,332.2,145.7,331.2,147.2
cmd_data[41],617.9,812.0,619.3,809.4,311.3,138.9,310.1,141.4
cmd_data[42],635.2,797.2,635.5,796.5,298.0,152.0,297.8,152.7
cmd_data[43],637.4,843.7,637.4,846.9,289.4,109.4,289.4,106.3
cmd_data[44],671.2,849.7,671.8,849.7,259.2,103.6,258.8,103.5
cmd_data[45],607.3,807.1,609.7,807.9,314.7,143.3,312.7,142.5
cmd_data[46],636.3,839.9,636.2,842.6,290.1,112.2,290.1,109.4
cmd_data[47],564.3,838.5,564.4,838.0,348.1,113.7,348.1,113.9
cmd_data[48],647.5,841.6,648.1,842.3,280.6,110.4,280.1,109.6
cmd_data[49],661.4,840.2,663.9,842.2,269.8,112.3,267.7,110.2
cmd_data[50],623.3,842.9,625.4,842.8,301.3,109.9,299.6,109.8
cmd_data[51],680.2,849.4,679.6,847.2,253.0,102.1,253.5,104.1
cmd_data[52],677.2,849.6,679.0,852.4,254.4,102.6,252.9,99.8
cmd_data[53],619.1,842.3,619.3,842.5,303.5,110.7,303.3,110.3
cmd_data[54],671.0,843.2,672.4,847.4,259.6,109.6,258.5,105.4
cmd_data[55],624.9,844.1,626.3,846.5,299.3,108.9,298.2,106.5
cmd_data[56],575.1,840.6,575.6,846.4,338.7,112.3,338.3,106.1
cmd_data[57],646.5,843.7,646.2,846.3,280.2,108.8,280.4,106.0
cmd_data[58],626.1,837.3,626.7,840.2,298.0,114.4,297.5,111.5
cmd_data[59],565.7,839.0,569.5,846.5,345.5,113.4,342.4,106.1
cmd_data[60],641.3,833.7,640.0,836.4,285.3,117.2,286.4,114.6
cmd_data[61],600.9,843.6,601.3,845.0,316.4,109.3,316.1,107.7
cmd_data[62],674.8,842.4,677.1,841.6,257.8,109.7,256.0,110.1
cmd_data[63],624.2,822.4,625.9,825.0,299.0,127.6,297.7,125.0
cmd_op[0],710.1,825.4,709.8,825.1,228.7,123.9,228.9,124.1
cmd_op[1],692.6,862.4,692.9,862.8,243.8,91.8,243.5,91.3
cmd_op[2],652.9,859.1,653.0,860.0,274.5,94.6,274.5,93.8
cmd_port,677.2,804.9,677.2,791.1,255.3,143.7,255.3,156.2
cmd_set[0],639.2,804.5,639.5,800.4,291.5,145.3,291.2,149.0
cmd_set[1],704.5,830.7,704.6,818.1,231.4,123.6,231.3,134.8
cmd_set[2],664.6,837.6,664.3,820.4,264.3,117.3,264.6,132.7
cmd_set[3],706.4,838.4,706.4,814.2,229.7,116.8,229.6,138.4
cmd_set[4],663.2,825.4,663.2,804.3,264.0,126.9,264.0,145.8
cmd_set[5],701.1,837.5,701.1,822.8,232.7,117.3,232.7,130.3
cmd_set[6],701.0,831.7,701.1,808.3,234.1,121.4,234.0,142.3
cmd_set[7],675.5,810.1,675.6,782.0,256.3,140.8,256.2,165.9
cmd_valid,712.9,868.7,755.5,882.5,225.8,85.3,190.8,72.9
miss_cause[0],868.9,938.8,861.9,937.5,83.7,18.3,74.9,14.9
miss_cause[1],790.8,936.4,826.6,948.1,137.3,19.7,114.7,5.0
miss_data[0],795.7,945.0,837.3,945.1,131.2,12.3,107.3,10.4
miss_data[1],859.7,944.6,878.3,933.6,86.6,12.4,70.5,19.8
miss_data[2],838.1,941.1,847.5,945.3,95.9,16.2,99.8,10.8
miss_data[3],831.1,945.1,870.9,946.4,102.5,12.9,75.8,6.9
miss_data[4],851.1,947.4,873.0,946.1,97.0,9.7,76.5,7.0
miss_data[5],860.2,936.8,862.3,935.9,90.1,19.7,74.5,16.1
miss_data[6],842.6,940.0,851.6,937.9,105.6,16.9,94.8,14.3
miss_data[7],776.2,935.9,860.4,937.0,146.3,21.2,79.9,14.1
miss_data[8],846.9,948.2,878.2,937.5,100.9,9.4,70.8,14.2
miss_data[9],875.3,939.2,840.1,941.6,71.8,17.8,91.9,9.9
miss_data[10],701.7,948.0,850.1,946.3,207.9,9.8,97.2,6.5
miss_data[11],829.8,938.7,843.7,939.0,105.3,19.9,100.8,12.7
miss_data[12],835.2,937.5,871.1,941.3,99.1,20.0,77.4,10.3
miss_data[13],828.7,944.7,920.5,949.3,105.5,14.9,35.2,4.2
miss_data[14],822.5,937.6,838.9,940.1,108.9,20.8,93.8,12.2
miss_data[15],868.6,945.4,867.9,936.5,72.8,13.5,79.2,14.7
miss_data[16],833.0,945.1,853.4,948.3,101.8,12.9,81.7,4.5
miss_data[17],840.9,938.7,850.1,937.6,96.3,18.7,79.8,14.6
miss_data[18],819.8,948.1,884.7,941.1,112.0,10.4,63.8,10.2
miss_data[19],809.6,940.4,853.1,941.7,122.7,18.2,88.1,10.9
miss_data[20],793.5,938.4,871.5,942.1,131.5,19.0,61.0,9.3
miss_data[21],791.2,945.8,857.5,941.0,135.9,13.5,79.5,10.4
miss_data[22],815.6,949.2,863.0,940.3,113.8,8.9,84.6,10.9
miss_data[23],773.9,938.2,812.5,940.7,158.5,26.9,107.9,11.2
miss_data[24],797.3,946.3,893.6,942.0,132.0,14.0,60.4,9.1
miss_data[25],802.5,944.4,874.2,939.3,126.9,15.5,59.0,12.6
miss_data[26],807.4,943.4,887.0,944.7,121.8,14.8,62.5,7.8
miss_data[27],811.8,946.4,895.0,941.1,118.9,13.9,47.8,10.7
miss_data[28],797.3,939.7,846.7,933.6,129.6,19.2,86.9,16.2
miss_data[29],729.8,947.8,829.4,939.2,186.8,12.9,110.0,12.8
miss_data[30],756.0,939.6,846.7,944.1,164.1,19.5,79.9,7.7
miss_data[31],809.0,945.7,893.1,949.2,129.9,14.5,60.6,4.0
miss_data[32],812.0,939.2,875.1,944.5,118.7,19.4,64.3,7.3
miss_data[33],780.2,950.5,852.0,943.9,147.5,10.3,95.2,7.8
miss_data[34],786.3,947.8,809.2,947.7,140.9,11.8,116.6,5.7
miss_data[35],806.1,948.7,848.6,946.0,125.0,11.4,97.7,5.5
miss_data[36],662.6,950.1,883.8,935.1,240.6,11.0,59.8,14.8
miss_data[37],829.8,950.1,853.1,944.5,106.9,10.7,87.5,7.3
miss_data[38],774.2,950.8,883.8,933.2,149.8,9.9,65.6,16.2
miss_data[39],835.8,948.4,877.5,947.2,101.9,12.1,72.1,4.2
miss_data[40],946.0,945.2,918.2,941.5,16.1,13.5,36.9,9.4
miss_data[41],944.3,945.2,927.3,947.2,17.6,17.2,35.0,4.5
miss_data[42],941.2,947.5,929.2,945.5,20.3,13.0,33.3,6.0
miss_data[43],942.5,948.7,924.9,942.1,19.1,11.9,36.2,9.7
miss_data[44],939.9,938.6,925.1,939.8,21.5,23.3,36.6,11.6
miss_data[45],939.3,945.8,928.5,940.3,21.7,14.2,37.0,11.0
miss_data[46],942.3,948.2,916.3,946.0,19.2,12.7,38.6,5.3
miss_data[47],934.3,947.9,938.2,946.6,26.7,14.9,29.1,5.6
miss_data[48],932.8,945.7,925.3,943.2,27.5,16.7,35.9,8.5
miss_data[49],935.7,947.2,927.9,947.0,25.6,16.0,34.3,5.4
miss_data[50],931.6,944.3,935.4,942.5,28.6,18.0,31.2,9.2
miss_data[51],943.2,945.8,938.6,944.9,18.5,16.7,28.7,7.5
miss_data[52],930.1,945.8,943.3,938.3,29.8,15.6,24.0,13.0
miss_data[53],942.7,949.4,923.2,944.6,19.1,12.5,37.7,7.5
miss_data[54],931.6,948.7,924.8,946.2,29.0,14.2,37.1,5.9
miss_data[55],935.6,951.8,924.0,945.1,24.7,10.7,36.9,7.0
miss_data[56],931.5,946.4,932.2,941.9,28.4,14.9,29.2,9.7
miss_data[57],942.7,950.4,924.5,945.2,19.1,11.7,36.6,6.8
miss_data[58],946.1,940.2,935.3,949.3,16.1,21.5,31.5,2.6
miss_data[59],944.1,946.9,933.4,942.6,16.9,14.7,28.2,9.0
miss_data[60],944.7,939.3,924.7,947.0,17.3,22.0,36.2,4.8
miss_data[61],936.4,940.3,925.3,948.5,24.1,21.3,35.9,3.7
miss_data[62],942.9,949.0,925.4,945.4,18.7,12.7,35.6,5.9
miss_data[63],933.4,940.3,926.3,947.8,27.5,21.2,34.8,4.1
miss_data[64],933.8,939.9,932.4,947.4,27.1,21.5,30.1,4.6
miss_data[65],934.5,944.5,925.3,945.2,25.7,12.1,35.9,6.8
miss_data[66],933.9,950.7,924.2,945.8,26.3,11.4,37.0,6.0
miss_data[67],932.4,947.5,925.3,945.7,28.2,9.3,35.9,5.8
miss_data[68],944.5,947.5,926.6,946.3,17.6,9.5,34.5,5.3
miss_data[69],935.0,947.5,927.3,946.3,25.0,9.3,33.6,5.7
miss_data[70],935.4,938.7,927.9,949.2,23.8,25.9,33.1,2.4
miss_data[71],933.5,937.9,924.8,948.9,27.1,26.6,36.4,2.6
miss_data[72],923.9,914.7,915.5,947.9,35.3,44.1,44.7,4.9
miss_data[73],934.7,924.0,926.5,946.4,26.1,36.4,35.2,5.8
miss_data[74],939.8,933.4,922.3,940.5,21.3,30.6,38.3,11.3
miss_data[75],934.9,924.1,922.1,947.6,24.1,38.9,38.4,3.9
miss_data[76],931.2,907.6,920.5,943.9,27.7,54.1,39.9,7.0
miss_data[77],942.6,919.5,932.1,942.3,17.8,43.7,29.9,8.5
miss_data[78],934.0,936.8,926.2,948.8,25.1,26.1,33.6,1.9
miss_data[79],938.1,930.5,930.5,943.1,21.0,31.6,29.3,6.6
miss_data[80],944.9,938.8,927.5,950.2,16.7,25.8,33.5,1.3
miss_port,922.5,923.5,784.5,936.7,37.7,33.0,151.4,14.4
miss_valid,758.9,967.1,831.9,969.6,206.9,21.5,110.2,13.9
req_data[0],916.8,795.9,899.0,805.8,50.1,149.6,64.8,141.8
req_data[1],913.3,792.6,894.6,793.2,53.3,161.4,69.0,160.3
req_data[2],920.8,772.3,911.4,692.8,47.0,170.3,54.7,235.5
req_data[3],918.8,767.2,902.9,799.6,48.7,174.4,61.5,146.9
req_data[4],912.4,811.3,910.6,793.8,53.4,138.5,55.1,152.1
req_data[5],920.6,778.4,908.6,731.9,47.1,165.4,57.1,204.0
req_data[6],917.4,786.1,908.0,788.8,49.8,158.9,57.5,157.3
req_data[7],914.2,769.4,904.1,779.5,52.7,173.0,61.2,164.9
req_data[8],916.1,775.8,906.4,780.9,51.0,168.0,58.7,164.5
req_data[9],923.4,816.9,904.1,754.1,44.7,132.4,60.5,186.3
req_data[10],923.6,745.7,901.0,813.9,44.0,191.6,62.9,135.8
req_data[11],915.2,795.7,889.7,768.4,51.9,151.3,73.2,173.4
req_data[12],911.9,810.5,887.2,770.7,54.7,140.0,75.5,172.9
req_data[13],922.7,741.6,902.5,754.5,44.9,194.4,61.6,183.7
req_data[14],912.3,746.0,883.1,763.3,54.1,191.6,79.5,177.5
req_data[15],909.3,775.5,892.6,772.8,56.5,168.0,70.7,168.8
req_data[16],906.4,783.1,899.2,761.2,59.0,162.2,65.2,181.1
req_data[17],909.5,763.1,900.8,775.7,55.9,178.3,63.3,166.1
req_data[18],908.7,758.0,896.6,789.8,56.6,181.4,67.2,156.4
req_data[19],913.9,757.8,890.7,749.4,52.2,181.8,72.0,187.6
req_data[20],913.2,757.3,901.6,763.4,53.2,183.6,63.1,176.3
req_data[21],912.8,748.7,896.2,728.0,53.2,190.5,67.6,208.3
req_data[22],909.1,726.6,894.2,776.4,56.8,208.5,69.8,168.1
req_data[23],913.1,757.4,887.7,801.9,52.7,182.8,74.4,147.0
req_data[24],912.5,750.3,883.7,732.5,53.9,189.4,79.4,205.7
req_data[25],910.6,756.5,887.6,761.3,55.1,183.7,75.5,181.1
req_data[26],910.4,757.3,890.4,707.4,54.9,183.2,72.9,226.5
req_data[27],915.4,748.1,888.1,798.1,50.9,190.5,75.1,151.5
req_data[28],913.3,734.9,879.9,771.9,52.7,201.2,82.8,170.3
req_data[29],913.7,756.5,879.3,658.5,52.2,183.8,82.6,268.9
req_data[30],910.7,781.5,885.9,732.9,54.8,163.4,76.8,215.0
req_data[31],909.5,752.3,882.9,725.5,55.7,187.3,79.9,216.9
req_data[32],912.3,719.7,876.2,782.6,53.7,213.4,85.9,162.1
req_data[33],909.5,767.5,876.4,819.7,56.0,175.4,86.0,132.3
req_data[34],906.8,754.2,873.7,746.3,58.3,185.5,88.6,191.6
req_data[35],911.7,799.6,878.3,651.1,54.4,148.5,84.3,271.8
req_data[36],909.2,685.0,869.6,697.0,56.5,243.1,91.8,234.4
req_data[37],910.7,741.4,872.1,797.1,55.2,195.6,89.6,149.8
req_data[38],902.7,768.0,861.9,764.3,61.6,173.8,98.5,177.6
req_data[39],903.3,745.8,871.5,781.4,61.3,192.4,90.0,163.9
req_data[40],900.2,692.3,864.1,752.9,64.3,237.2,97.2,187.9
req_data[41],904.6,702.9,868.1,755.1,60.8,227.7,93.2,184.7
req_data[42],902.1,689.3,862.1,781.9,62.2,238.9,98.0,163.3
req_data[43],900.7,741.9,855.5,715.7,63.3,196.7,103.7,230.7
req_data[44],897.8,728.9,847.1,731.8,66.8,208.7,111.5,205.3
req_data[45],901.3,726.4,855.0,789.1,63.1,208.2,103.8,155.8
req_data[46],891.5,730.9,848.5,754.8,71.5,204.4,109.3,185.1
req_data[47],897.5,742.6,871.2,753.6,66.5,195.7,90.4,188.1
req_data[48],892.5,745.4,855.8,668.4,71.2,194.3,103.4,259.7
req_data[49],897.6,729.9,853.1,753.4,66.8,207.1,105.9,188.3
req_data[50],846.4,732.2,808.2,728.8,112.3,204.1,146.0,209.8
req_data[51],887.1,735.2,840.0,674.3,76.0,203.3,117.2,252.2
req_data[52],847.8,721.8,792.4,755.7,111.7,212.8,160.4,185.5
req_data[53],846.6,719.1,807.6,776.6,112.7,220.4,148.0,169.1
req_data[54],843.6,715.9,793.8,746.9,115.1,219.3,160.6,193.9
req_data[55],847.6,703.5,807.7,764.0,111.0,231.3,147.0,177.5
req_data[56],849.6,687.2,802.2,656.9,110.1,244.9,152.9,268.9
req_data[57],842.9,717.6,794.2,680.6,116.0,218.7,160.0,249.7
req_data[58],865.5,727.7,800.7,761.2,95.9,209.2,154.5,180.4
req_data[59],845.4,657.7,789.0,734.5,113.5,269.5,163.1,202.9
req_data[60],843.7,697.2,800.8,644.8,115.2,236.9,153.8,278.0
req_data[61],843.9,763.8,787.7,753.1,114.8,179.3,164.2,189.2
req_data[62],846.7,686.8,739.9,708.8,112.4,245.9,209.7,226.7
req_data[63],849.3,733.9,798.8,706.4,110.3,203.7,154.7,228.0
req_data[64],893.4,667.5,788.3,706.4,70.1,262.1,163.8,226.9
req_data[65],844.3,708.9,788.4,703.3,113.7,227.4,163.3,230.0
req_data[66],845.6,718.8,800.5,628.5,113.4,215.8,153.3,292.0
req_data[67],846.6,683.4,786.8,670.2,112.4,249.4,165.0,258.0
req_data[68],849.9,733.3,787.8,694.2,109.8,205.0,166.6,238.2
req_data[69],846.7,686.8,796.2,720.7,112.1,243.6,157.5,217.3
req_data[70],844.5,712.1,793.8,720.9,114.4,225.3,159.8,216.0
req_data[71],842.8,720.7,792.2,678.4,115.8,215.9,161.8,251.0
req_data[72],843.2,687.6,804.4,658.0,115.0,244.2,149.8,267.2
req_data[73],843.8,705.3,803.0,677.7,114.6,226.9,148.2,251.9
req_data[74],855.5,696.5,803.3,687.1,104.2,237.0,151.0,242.8
req_data[75],847.7,660.8,802.5,684.8,111.6,266.6,152.0,245.6
req_data[76],845.1,676.1,803.4,662.3,113.4,253.6,149.7,264.8
req_data[77],846.2,625.0,794.2,675.9,112.8,295.6,159.8,252.7
req_data[78],859.0,670.9,809.2,679.8,101.1,256.8,145.7,249.2
req_data[79],850.9,669.1,795.8,681.2,108.4,260.3,157.9,248.5
req_data[80],856.0,686.4,880.6,692.6,104.5,246.3,82.0,240.9
req_port,915.7,792.7,905.2,788.5,51.3,162.0,60.0,156.7
req_valid,917.4,762.0,905.2,797.3,48.1,188.2,58.9,148.6
rsp_data[0],828.6,689.4,831.9,662.6,66.5,245.0,109.6,232.0
rsp_data[1],840.2,712.5,842.4,709.2,120.3,219.2,89.0,199.1
rsp_data[2],839.3,728.0,850.2,698.8,120.1,207.7,27.6,158.4
rsp_data[3],824.1,691.9,818.6,677.0,132.5,244.9,117.7,238.9
rsp_data[4],845.3,706.0,846.4,686.9,110.7,227.8,97.6,231.9
rsp_data[5],848.3,721.5,865.7,727.6,104.7,216.3,85.7,200.6
rsp_data[6],895.5,773.5,900.5,749.7,48.5,146.1,37.8,168.4
rsp_data[7],900.5,777.9,901.0,749.5,42.3,139.4,36.0,169.0
rsp_data[8],903.3,787.7,897.0,767.8,42.2,137.1,39.6,155.6
rsp_data[9],898.9,738.2,901.8,745.0,79.9,196.8,38.1,188.1
rsp_data[10],899.5,782.2,904.7,783.2,45.0,139.1,38.6,141.5
rsp_data[11],901.0,787.2,896.2,766.9,78.5,156.7,76.7,170.8
rsp_data[12],901.5,786.8,900.2,774.6,32.3,163.0,44.1,166.1
rsp_data[13],898.3,779.3,906.3,754.8,29.9,161.4,38.3,183.9
rsp_data[14],902.7,786.0,898.7,769.3,26.7,161.9,28.0,171.4
rsp_data[15],897.2,754.1,902.6,766.5,27.1,163.8,38.1,152.2
rsp_data[16],900.8,795.4,902.5,770.2,27.3,154.9,70.0,168.6
rsp_data[17],904.3,783.3,895.3,754.4,42.2,153.8,42.8,166.9
rsp_data[18],896.7,762.1,903.0,762.5,29.6,175.4,44.7,177.4
rsp_data[19],893.2,729.1,909.2,762.8,32.3,179.6,33.9,156.6
rsp_data[20],879.6,767.3,910.2,756.4,33.3,117.7,23.9,104.1
rsp_data[21],891.3,781.5,908.3,755.7,31.5,138.6,34.6,160.8
rsp_data[22],913.0,794.3,907.3,781.6,28.7,122.9,29.2,136.8
rsp_data[23],892.2,785.6,909.7,750.1,39.3,146.4,30.9,154.2
rsp_data[24],894.3,777.6,911.8,794.6,40.0,136.8,20.9,89.8
rsp_data[25],900.3,778.6,909.0,799.6,38.5,137.7,25.4,119.0
rsp_data[26],887.4,764.8,886.4,803.5,37.2,115.2,20.5,89.0
rsp_data[27],889.2,850.4,896.1,787.3,28.6,42.8,22.6,82.5
rsp_data[28],897.4,782.5,898.9,792.1,31.3,91.4,22.6,94.5
rsp_data[29],904.7,808.3,898.5,804.8,20.9,98.3,15.3,90.8
rsp_data[30],908.7,827.6,908.3,805.1,22.0,87.0,13.8,100.7
rsp_data[31],900.3,787.6,883.7,675.4,28.6,113.6,19.7,114.1
rsp_data[32],887.1,779.3,880.7,774.6,31.0,121.2,22.6,105.9
rsp_data[33],891.8,836.5,896.4,811.6,19.0,73.8,21.5,95.9
rsp_data[34],865.9,772.7,851.7,783.2,27.6,116.7,20.9,91.1
rsp_data[35],849.0,765.1,859.5,766.3,26.2,131.6,25.0,131.0
rsp_data[36],897.7,789.5,874.0,765.3,22.8,115.3,25.5,107.9
rsp_data[37],889.7,755.1,906.7,738.6,30.4,155.8,31.4,144.7
rsp_data[38],887.2,783.4,910.1,694.4,33.0,122.6,27.4,165.5
rsp_data[39],872.1,780.7,909.5,561.7,36.1,98.8,25.2,184.2
rsp_data[40],882.8,742.7,907.8,723.5,37.2,165.8,28.7,153.3
rsp_data[41],881.1,773.3,893.1,659.5,48.2,147.4,30.8,146.5
rsp_data[42],889.1,735.4,896.8,649.8,47.4,158.9,36.0,146.1
rsp_data[43],867.4,756.6,906.4,686.7,65.8,154.3,26.3,131.5
rsp_data[44],849.7,767.1,885.4,742.0,53.0,159.3,32.1,164.3
rsp_data[45],882.7,763.0,897.0,606.1,53.3,138.5,35.9,164.7
rsp_data[46],859.5,774.5,890.7,691.2,34.2,134.5,30.0,121.8
rsp_data[47],847.5,785.9,889.4,691.5,40.5,126.5,29.8,121.0
rsp_data[48],867.0,797.4,890.3,720.7,69.4,118.1,31.1,149.0
rsp_data[49],863.7,761.0,892.0,642.6,57.1,143.7,27.4,139.3
rsp_data[50],849.4,774.4,891.6,768.4,31.6,133.8,29.8,117.7
rsp_data[51],867.8,779.4,879.6,699.9,69.9,151.5,38.9,178.0
rsp_data[52],843.4,756.6,900.6,730.4,86.9,155.7,29.0,153.4
rsp_data[53],854.6,768.7,903.9,582.9,48.9,142.8,10.7,179.5
rsp_data[54],858.1,765.2,898.9,706.5,75.2,149.9,31.1,181.0
rsp_data[55],848.0,711.1,897.4,640.4,71.4,178.3,20.0,163.2
rsp_data[56],866.8,759.9,886.5,681.9,26.4,130.8,22.9,135.6
rsp_data[57],841.5,729.9,885.1,690.1,117.8,212.2,33.4,211.8
rsp_data[58],883.8,811.6,894.4,716.7,46.1,117.4,28.6,122.7
rsp_data[59],863.3,814.8,865.7,730.2,25.4,103.1,19.1,99.3
rsp_data[60],868.2,775.2,897.4,675.3,38.9,120.6,24.7,139.7
rsp_data[61],875.4,730.7,903.8,793.2,52.9,173.4,33.3,127.0
rsp_data[62],883.5,780.3,873.4,773.0,25.7,111.2,27.5,123.4
rsp_data[63],876.3,773.8,900.4,570.6,21.8,145.1,14.4,181.7
rsp_data[64],870.6,762.7,904.9,746.5,37.6,150.6,26.6,140.6
rsp_data[65],882.7,827.8,905.1,801.9,23.4,68.5,18.3,91.3
rsp_port,667.1,526.3,612.0,517.1,78.6,194.6,53.4,184.8
rsp_valid,723.6,600.4,650.5,555.9,34.7,137.4,21.2,143.5
rsp_walk,693.4,620.8,715.9,617.6,29.2,115.6,18.2,97.8
rst_n,785.5,707.2,725.5,725.4,139.1,208.5,191.2,191.4
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,865.9,725.9,820.4,682.4,86.9,220.4,143.6,271.1
test_mode,,,,,,,,
