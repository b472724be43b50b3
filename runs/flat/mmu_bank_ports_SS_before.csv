port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],366.4,549.5,365.3,516.6,474.3,309.8,475.2,339.2
cmd_aux[1],404.5,567.0,404.1,547.9,438.6,289.4,438.9,307.6
cmd_aux[2],362.4,557.8,362.1,531.4,479.2,299.8,479.5,326.9
cmd_aux[3],376.1,558.9,375.7,535.3,463.2,295.9,463.6,319.0
cmd_aux[4],365.7,538.3,364.6,521.3,471.3,315.8,472.3,330.4
cmd_aux[5],434.0,564.8,432.7,545.6,416.3,297.1,417.4,314.6
cmd_aux[6],376.4,657.4,376.8,656.1,461.1,224.0,460.7,225.0
cmd_aux[7],383.7,658.7,382.6,656.6,451.7,222.3,452.6,224.1
cmd_aux[8],452.2,652.0,452.7,648.3,399.1,228.9,398.6,231.9
cmd_aux[9],301.3,656.6,301.8,654.4,525.0,224.2,524.6,226.0
cmd_aux[10],390.2,666.5,389.4,665.6,446.7,213.0,447.3,213.7
cmd_aux[11],353.7,653.2,353.1,652.3,479.3,227.4,479.7,228.1
cmd_credit,654.0,142.8,674.7,857.6,220.3,707.5,200.6,75.5
cmd_data[0],384.2,661.7,384.4,652.2,451.7,217.3,451.5,226.0
cmd_data[1],410.2,667.6,410.5,659.8,433.3,214.5,433.0,221.3
cmd_data[2],346.0,657.6,346.9,644.0,486.0,222.0,485.2,234.1
cmd_data[3],318.2,661.5,319.0,647.4,514.4,219.7,513.7,232.4
cmd_data[4],330.2,685.7,330.9,675.8,495.9,194.8,495.3,203.5
cmd_data[5],344.7,666.4,346.0,658.2,487.4,215.7,486.2,222.8
cmd_data[6],375.7,677.1,377.8,664.8,454.9,201.7,453.1,212.3
cmd_data[7],341.5,665.4,342.0,657.6,492.0,216.7,491.6,223.3
cmd_data[8],294.3,678.9,295.7,669.1,524.7,199.9,523.5,208.3
cmd_data[9],363.1,665.0,365.9,658.7,466.5,217.0,464.1,222.5
cmd_data[10],326.4,673.6,327.5,663.7,496.2,204.7,495.2,213.3
cmd_data[11],306.9,654.9,307.2,644.2,521.1,224.4,520.8,234.4
cmd_data[12],291.8,655.2,295.0,639.0,531.9,225.8,529.1,240.4
cmd_data[13],315.4,666.1,317.4,653.6,512.1,216.1,510.4,226.8
cmd_data[14],327.6,662.5,329.7,640.8,491.3,219.2,489.5,238.1
cmd_data[15],387.5,669.8,387.9,659.9,448.6,211.3,448.2,220.1
cmd_data[16],435.5,658.9,438.9,642.8,407.2,222.8,404.1,236.8
cmd_data[17],341.5,657.9,345.3,646.7,478.0,222.3,474.6,232.5
cmd_data[18],336.7,650.9,334.8,638.3,492.0,227.2,493.7,239.0
cmd_data[19],399.8,626.5,399.2,620.8,447.0,251.7,447.5,256.6
cmd_data[20],385.7,667.3,385.2,663.7,452.3,215.8,452.7,218.8
cmd_data[21],339.7,652.5,341.5,653.4,477.2,226.3,475.5,225.2
cmd_data[22],340.5,665.6,339.9,661.6,488.3,215.9,488.8,219.3
cmd_data[23],323.5,639.3,322.4,640.0,504.7,239.6,505.7,238.8
cmd_data[24],388.4,655.3,388.4,657.7,444.8,220.1,444.8,217.7
cmd_data[25],384.0,642.6,384.8,642.8,451.2,230.0,450.5,229.5
cmd_data[26],370.8,665.7,369.8,663.3,465.1,217.4,466.0,219.4
cmd_data[27],380.2,668.0,380.1,668.0,443.4,210.0,443.4,209.8
cmd_data[28],394.4,655.4,397.2,651.3,434.3,222.0,431.8,225.7
cmd_data[29],457.3,663.0,455.4,661.0,380.9,215.2,382.6,216.9
cmd_data[30],347.9,639.1,351.7,639.4,475.0,239.6,471.5,239.2
cmd_data[31],305.0,654.3,303.9,647.5,514.8,224.6,515.8,230.9
cmd_data[32],325.7,655.6,325.4,650.8,492.3,226.6,492.5,230.9
cmd_data[33],404.4,669.5,405.5,660.7,426.5,213.3,425.5,221.1
cmd_data[34],316.9,654.4,317.8,644.6,497.4,224.6,496.5,233.7
cmd_data[35],291.7,650.8,294.2,641.6,521.0,228.8,518.7,237.2
cmd_data[36],301.6,654.8,304.9,648.4,510.2,224.6,507.3,230.5
cmd_data[37],250.9,652.8,254.1,639.6,572.5,226.4,569.7,238.9
cmd_data[38],376.3,657.6,379.4,652.9,447.5,221.7,444.7,226.0
cmd_data[39],384.9,659.8,385.9,656.7,441.3,220.2,440.4,223.1
cmd_data[40],301.8,636.7,302.1,634.4,506.1,240.4,505.8,242.4
cmd_data[41],312.8,658.9,310.9,653.9,501.5,222.6,503.1,226.9
cmd_data[42],300.4,628.4,303.0,625.7,522.7,247.2,520.3,249.7
cmd_data[43],392.5,651.7,393.6,654.2,444.2,223.6,443.3,221.2
cmd_data[44],452.2,649.7,447.7,650.2,393.7,225.5,397.6,224.8
cmd_data[45],236.7,606.8,239.7,606.1,596.3,266.1,593.7,266.6
cmd_data[46],307.9,642.8,307.9,647.1,518.2,229.4,518.2,225.3
cmd_data[47],387.2,641.2,386.7,642.4,447.5,230.6,448.0,229.2
cmd_data[48],416.5,641.3,416.3,641.2,421.2,229.5,421.3,229.5
cmd_data[49],384.2,645.3,387.2,645.6,449.2,227.4,446.7,227.0
cmd_data[50],325.6,651.7,327.6,651.5,504.1,224.6,502.3,224.6
cmd_data[51],356.8,655.4,360.6,658.1,470.9,217.3,467.5,214.7
cmd_data[52],403.2,688.8,405.0,691.2,435.3,191.5,433.7,189.0
cmd_data[53],404.2,646.5,404.8,648.2,433.3,229.0,432.8,227.2
cmd_data[54],369.5,682.1,373.8,686.5,469.5,198.1,465.7,193.6
cmd_data[55],346.7,656.5,350.6,659.9,483.5,218.9,480.1,215.7
cmd_data[56],355.0,669.9,357.0,674.1,477.5,207.4,475.7,203.3
cmd_data[57],416.8,681.0,421.6,684.6,432.8,198.6,428.6,195.1
cmd_data[58],377.4,670.4,380.1,675.4,460.1,205.9,457.8,200.9
cmd_data[59],314.5,681.3,316.1,686.7,519.4,198.1,518.0,192.6
cmd_data[60],281.5,639.9,277.3,642.8,547.5,233.1,551.2,230.3
cmd_data[61],346.4,675.8,343.3,679.7,491.7,203.5,494.5,199.7
cmd_data[62],338.2,673.5,334.7,675.9,498.7,204.1,501.9,201.8
cmd_data[63],391.7,645.3,389.6,647.3,453.6,231.0,455.5,229.1
cmd_op[0],342.4,582.0,342.3,576.4,481.4,266.1,481.5,270.9
cmd_op[1],400.6,684.6,399.5,685.2,439.6,194.9,440.5,194.4
cmd_op[2],480.5,704.4,480.9,706.3,370.2,179.1,369.8,177.4
cmd_port,348.6,549.1,348.9,536.4,487.1,307.0,486.9,318.2
cmd_set[0],424.1,662.5,424.8,658.7,423.1,219.4,422.4,222.6
cmd_set[1],349.4,583.1,348.8,566.0,484.6,275.8,485.1,290.5
cmd_set[2],354.3,555.3,354.3,538.9,476.9,295.2,476.9,309.5
cmd_set[3],502.9,589.1,502.5,580.5,351.5,272.3,351.9,279.9
cmd_set[4],481.2,564.1,481.4,554.7,361.9,285.1,361.7,293.5
cmd_set[5],382.3,597.2,382.0,575.0,453.8,260.8,454.1,279.9
cmd_set[6],316.8,577.1,316.3,555.0,511.7,279.3,512.1,298.4
cmd_set[7],343.2,535.2,342.9,515.1,484.9,311.3,485.2,328.7
cmd_valid,543.8,726.9,524.1,754.3,300.4,150.3,328.7,129.2
miss_cause[0],695.5,845.7,719.6,1257.5,157.3,43.1,123.9,-434.8
miss_cause[1],603.0,837.1,661.1,1250.3,218.5,54.0,203.5,-426.5
miss_data[0],691.4,830.8,652.1,832.9,139.6,55.5,220.0,52.3
miss_data[1],690.0,830.4,691.8,832.7,146.8,53.5,157.1,50.8
miss_data[2],626.0,846.8,686.7,832.4,174.9,42.7,190.1,59.3
miss_data[3],703.6,834.5,686.5,1273.0,129.9,55.1,158.5,-452.4
miss_data[4],657.3,837.5,711.3,1275.5,201.5,49.2,150.0,-454.9
miss_data[5],721.0,840.7,668.4,1256.5,138.4,46.3,152.1,-434.7
miss_data[6],702.9,846.0,697.6,1259.8,161.5,42.0,164.7,-437.6
miss_data[7],553.7,841.8,703.0,1258.0,219.6,46.6,141.5,-437.1
miss_data[8],98.7,836.2,668.1,1252.9,533.8,52.9,207.0,-430.4
miss_data[9],435.1,844.5,672.6,1263.6,304.5,43.1,148.5,-441.9
miss_data[10],547.0,839.7,673.8,1274.0,229.0,51.9,187.5,-452.1
miss_data[11],681.6,850.5,690.8,1262.6,146.3,43.8,187.3,-439.6
miss_data[12],716.3,845.4,707.4,1264.5,117.8,45.3,148.2,-442.1
miss_data[13],682.5,830.8,758.7,1251.4,142.0,58.9,127.1,-430.3
miss_data[14],673.5,839.3,743.2,1258.9,148.5,50.5,106.8,-437.1
miss_data[15],667.7,833.4,663.8,1252.4,151.9,57.1,201.5,-431.4
miss_data[16],663.0,831.3,700.0,1273.6,158.4,58.6,138.6,-452.0
miss_data[17],703.1,844.5,1078.3,1257.3,129.8,46.3,-335.0,-435.1
miss_data[18],669.6,840.9,681.6,1261.4,146.6,48.3,156.3,-440.1
miss_data[19],617.2,850.1,687.1,1260.9,190.7,42.8,156.9,-439.6
miss_data[20],647.9,843.6,1153.2,1260.6,161.7,47.7,-387.6,-437.8
miss_data[21],574.1,835.7,699.7,1261.1,212.3,55.4,138.0,-438.0
miss_data[22],667.6,840.3,684.5,1259.2,149.3,50.0,193.8,-436.5
miss_data[23],602.6,835.7,1196.8,1263.1,208.8,63.1,-416.7,-439.8
miss_data[24],512.8,843.1,696.3,1261.4,249.8,52.6,162.3,-438.9
miss_data[25],649.5,836.9,1168.3,1257.5,161.8,56.1,-397.3,-434.3
miss_data[26],727.4,826.3,715.3,1268.0,109.8,64.5,137.2,-444.2
miss_data[27],636.7,841.3,785.1,1261.8,171.3,53.0,84.2,-438.7
miss_data[28],636.2,851.2,697.5,1271.0,169.2,42.6,130.9,-448.2
miss_data[29],440.6,843.7,713.2,1259.4,294.3,50.9,154.3,-436.4
miss_data[30],729.6,850.6,1184.5,1269.8,113.7,42.9,-411.8,-446.8
miss_data[31],658.3,841.0,682.2,1253.3,182.2,53.9,178.2,-431.6
miss_data[32],665.7,849.7,646.1,1271.3,152.3,43.7,164.7,-448.0
miss_data[33],495.6,851.3,688.9,1269.8,260.2,44.7,187.2,-446.7
miss_data[34],681.8,843.1,622.1,1277.1,149.1,51.3,187.0,-454.6
miss_data[35],473.5,844.1,694.1,1265.3,275.9,50.4,182.9,-442.5
miss_data[36],501.7,848.8,718.4,1269.7,254.0,47.4,132.2,-447.2
miss_data[37],550.4,849.7,722.6,1267.4,225.4,46.0,129.1,-444.5
miss_data[38],471.0,853.4,720.6,1273.3,273.8,42.4,128.9,-450.5
miss_data[39],547.8,845.4,726.2,1268.7,229.0,50.0,156.0,-446.1
miss_data[40],802.6,837.8,759.2,1259.9,101.4,54.5,127.7,-437.8
miss_data[41],820.5,846.5,833.7,1266.2,85.9,51.4,56.0,-443.1
miss_data[42],814.9,842.9,827.9,1263.4,90.8,53.4,60.6,-440.8
miss_data[43],817.4,845.7,779.7,1259.2,88.7,51.1,119.6,-434.9
miss_data[44],813.1,861.4,807.6,1255.4,92.4,34.7,93.7,-431.7
miss_data[45],811.6,841.5,821.0,1256.4,93.5,54.5,73.9,-432.7
miss_data[46],817.7,845.1,761.7,1266.1,87.9,50.7,125.9,-443.6
miss_data[47],798.3,851.5,823.0,1240.2,104.8,46.2,69.9,-418.7
miss_data[48],801.3,849.3,781.8,1264.6,100.2,48.6,117.7,-439.8
miss_data[49],800.5,850.6,788.0,1241.0,103.4,47.8,112.6,-419.0
miss_data[50],799.0,847.2,843.3,1264.1,102.2,50.4,57.8,-439.6
miss_data[51],797.0,849.5,825.0,1264.7,104.6,48.7,69.7,-439.6
miss_data[52],795.8,839.9,828.4,1258.8,105.0,58.5,67.7,-434.7
miss_data[53],796.8,846.5,774.7,1266.0,104.5,52.6,122.9,-441.1
miss_data[54],801.3,854.5,782.8,1242.0,100.1,43.6,116.8,-420.5
miss_data[55],807.9,852.7,804.4,1269.9,93.6,47.1,96.3,-444.9
miss_data[56],798.9,843.1,796.5,1262.4,102.2,55.7,103.6,-437.9
miss_data[57],798.0,848.5,776.8,1267.4,103.7,51.0,121.0,-442.4
miss_data[58],805.7,855.4,800.2,1246.0,95.9,44.5,92.6,-424.7
miss_data[59],799.2,843.4,797.6,1262.8,101.7,55.6,102.8,-438.4
miss_data[60],802.7,854.3,779.1,1271.6,98.9,45.3,118.3,-446.9
miss_data[61],780.0,853.8,778.1,1244.1,118.6,46.2,119.7,-422.2
miss_data[62],797.6,846.8,786.4,1267.4,103.4,51.9,112.8,-443.3
miss_data[63],803.8,854.1,781.3,1244.9,97.8,45.3,116.4,-423.6
miss_data[64],804.9,855.7,798.7,1243.5,97.2,44.3,102.4,-421.2
miss_data[65],804.4,829.2,778.4,1264.3,97.0,66.1,119.5,-439.2
miss_data[66],802.9,849.1,774.5,1239.7,98.5,50.5,123.1,-418.2
miss_data[67],803.8,835.3,780.9,1241.2,97.9,61.5,117.1,-419.5
miss_data[68],800.8,832.7,779.8,1239.6,101.0,64.3,118.2,-417.6
miss_data[69],780.2,834.7,782.2,1269.3,117.7,61.9,115.6,-444.2
miss_data[70],804.8,863.5,784.4,1244.4,94.9,40.0,113.3,-422.7
miss_data[71],802.5,860.0,777.5,1240.7,99.2,43.8,120.5,-418.6
miss_data[72],761.2,776.7,764.5,1244.9,124.5,102.3,121.4,-438.5
miss_data[73],788.5,799.9,790.5,1271.6,107.6,88.6,105.3,-455.4
miss_data[74],798.0,801.3,803.8,1258.8,93.4,88.1,87.4,-446.9
miss_data[75],780.8,779.7,777.2,1264.2,105.3,105.7,108.8,-456.2
miss_data[76],768.1,767.1,766.6,1252.7,118.3,118.5,120.1,-444.6
miss_data[77],780.6,783.0,784.3,1267.1,108.0,105.6,106.0,-456.0
miss_data[78],808.7,809.3,785.0,1244.8,94.9,92.2,115.3,-420.4
miss_data[79],796.6,797.6,799.3,1261.5,106.2,102.8,103.0,-435.1
miss_data[80],801.9,861.3,782.5,1242.8,99.3,42.3,115.5,-420.8
miss_port,721.8,757.0,538.9,1219.6,157.7,109.2,311.1,-423.4
miss_valid,638.2,881.0,672.9,864.7,224.0,56.7,202.1,68.6
req_data[0],762.2,577.9,762.1,594.7,134.8,299.8,137.7,287.3
req_data[1],753.1,531.5,743.3,584.8,142.8,330.8,154.8,280.4
req_data[2],774.5,612.6,782.1,554.6,124.8,262.0,120.9,323.7
req_data[3],769.8,523.2,770.5,646.6,129.3,342.3,130.9,234.8
req_data[4],771.7,629.4,782.6,503.6,126.8,248.9,120.3,361.4
req_data[5],775.1,570.1,782.0,488.0,124.5,302.3,117.3,383.2
req_data[6],768.2,604.4,741.7,577.9,130.4,274.4,148.6,302.7
req_data[7],759.9,532.1,746.2,584.3,136.9,334.9,146.5,295.1
req_data[8],766.2,594.8,737.8,574.5,132.5,278.0,150.9,306.3
req_data[9],778.3,569.9,772.0,544.3,121.5,297.0,129.7,333.1
req_data[10],777.2,580.1,764.1,539.8,121.9,296.2,136.1,333.7
req_data[11],757.4,556.1,738.9,622.5,139.2,311.8,158.5,256.4
req_data[12],746.1,599.6,736.9,569.5,149.5,274.9,160.3,309.8
req_data[13],775.0,584.3,773.7,607.7,124.2,288.4,128.0,272.0
req_data[14],755.4,586.1,700.7,543.4,141.0,282.6,189.5,326.8
req_data[15],756.9,542.1,747.4,559.5,139.8,324.3,150.7,310.4
req_data[16],750.8,607.2,750.1,589.3,145.1,266.9,148.4,292.1
req_data[17],753.0,574.1,753.1,559.0,143.2,292.5,145.7,315.8
req_data[18],751.6,507.7,748.5,614.7,144.2,352.0,149.9,261.4
req_data[19],757.0,489.1,739.6,576.9,139.2,368.0,157.6,297.9
req_data[20],758.0,522.3,756.5,580.8,138.6,334.3,142.7,294.2
req_data[21],753.6,497.6,749.9,481.2,142.2,360.3,148.9,387.8
req_data[22],752.1,556.2,742.0,506.3,143.8,311.4,156.3,365.6
req_data[23],755.4,578.3,731.3,545.8,140.3,288.9,164.5,330.4
req_data[24],754.6,526.7,690.9,535.7,141.6,333.9,199.1,339.9
req_data[25],751.0,573.4,700.7,504.1,144.5,294.4,189.6,368.6
req_data[26],750.0,615.6,736.1,520.2,145.1,258.9,161.0,350.3
req_data[27],760.5,513.1,733.7,610.6,135.9,346.8,162.2,272.2
req_data[28],752.4,512.9,700.3,559.4,143.4,350.1,190.4,311.1
req_data[29],754.5,524.7,690.7,452.3,141.5,338.5,196.9,410.6
req_data[30],778.2,575.0,692.2,324.4,122.6,298.5,196.2,519.6
req_data[31],755.7,610.1,690.8,538.1,140.4,264.2,198.4,311.1
req_data[32],753.7,542.0,693.2,524.0,142.1,328.5,196.0,342.5
req_data[33],777.2,543.2,687.4,570.5,124.1,321.0,199.6,305.5
req_data[34],773.8,592.9,671.1,549.4,126.8,278.4,213.3,313.9
req_data[35],781.3,563.3,698.7,524.8,120.3,310.2,190.4,343.9
req_data[36],777.2,574.9,689.6,537.9,124.1,295.4,197.1,338.0
req_data[37],777.3,562.8,686.5,596.9,123.9,302.1,199.8,273.8
req_data[38],769.1,561.9,683.6,544.1,130.7,303.7,204.4,318.4
req_data[39],764.8,535.3,692.8,548.9,134.8,334.3,197.8,318.2
req_data[40],762.6,537.5,678.9,558.0,137.0,328.4,206.4,307.5
req_data[41],767.5,455.4,687.3,601.8,133.0,399.6,201.0,274.0
req_data[42],769.4,523.6,682.2,495.5,130.1,337.2,203.2,369.9
req_data[43],767.0,520.2,677.1,311.3,132.2,338.5,200.9,544.1
req_data[44],761.2,511.6,661.5,540.3,138.3,346.6,214.2,326.8
req_data[45],768.2,474.4,661.3,536.5,131.4,382.4,213.8,324.0
req_data[46],750.3,536.8,649.9,558.2,147.2,323.3,221.7,307.1
req_data[47],760.8,529.7,664.3,598.6,138.4,335.4,217.6,280.6
req_data[48],756.6,513.1,644.4,417.3,142.0,346.7,228.0,430.6
req_data[49],765.7,487.3,635.8,459.1,134.1,373.4,232.7,401.2
req_data[50],715.9,497.9,552.8,451.2,178.6,358.4,298.1,400.6
req_data[51],741.8,487.1,646.7,523.7,155.5,369.0,225.4,334.9
req_data[52],708.6,532.1,608.5,524.8,185.9,332.2,261.6,333.7
req_data[53],713.0,514.0,586.0,421.5,181.9,349.7,277.6,435.4
req_data[54],707.5,498.0,578.0,591.9,186.4,357.7,284.1,283.7
req_data[55],712.0,462.0,593.6,580.6,182.2,392.7,271.6,293.4
req_data[56],717.4,470.1,610.2,487.9,177.9,384.5,259.7,367.3
req_data[57],704.7,481.3,604.3,449.3,189.2,371.5,264.7,408.3
req_data[58],671.8,564.8,616.7,597.4,207.9,302.1,255.3,273.2
req_data[59],711.0,496.7,608.2,573.2,183.2,364.8,260.9,295.8
req_data[60],710.3,431.6,589.4,406.5,184.7,421.8,276.3,441.9
req_data[61],708.4,528.2,554.7,511.2,185.8,329.3,297.8,356.8
req_data[62],720.1,502.4,485.5,451.7,175.2,357.4,387.7,401.2
req_data[63],719.5,490.0,599.4,502.8,175.8,368.3,267.4,352.8
req_data[64],755.1,507.1,607.6,443.5,143.2,350.4,261.5,411.0
req_data[65],706.4,449.9,566.6,439.7,186.7,406.9,288.6,410.0
req_data[66],713.5,538.0,595.7,490.7,181.0,324.6,269.8,365.7
req_data[67],703.9,455.7,587.6,447.6,189.7,403.2,275.1,410.5
req_data[68],715.8,481.7,581.3,473.4,179.0,370.8,293.5,378.2
req_data[69],711.3,431.1,600.3,462.5,182.7,423.7,269.7,407.4
req_data[70],707.2,457.4,589.5,465.5,186.7,401.5,277.3,383.8
req_data[71],707.8,488.2,586.7,431.9,186.0,369.8,282.8,412.7
req_data[72],705.7,437.3,623.0,471.1,187.8,416.3,253.4,380.3
req_data[73],707.2,452.2,645.8,471.0,186.5,409.4,241.3,379.2
req_data[74],734.5,466.9,609.6,470.9,161.2,395.3,262.7,385.3
req_data[75],714.3,464.6,613.1,465.9,180.2,387.8,260.9,387.9
req_data[76],707.7,460.6,636.2,425.0,186.0,397.7,243.5,422.1
req_data[77],713.8,482.6,603.0,468.2,180.8,376.2,268.2,384.5
req_data[78],735.7,440.1,573.1,533.5,160.2,417.2,287.1,331.9
req_data[79],723.2,464.9,607.7,484.2,172.0,385.5,265.1,374.5
req_data[80],730.1,444.4,714.2,427.7,166.4,407.2,175.8,420.9
req_port,763.6,554.3,771.8,594.5,134.3,292.4,130.1,286.2
req_valid,804.0,418.2,776.1,618.9,99.6,433.2,126.0,262.3
rsp_data[0],590.2,425.2,615.3,408.7,163.8,426.9,232.0,389.8
rsp_data[1],632.8,441.8,633.8,448.9,243.4,405.5,202.8,376.8
rsp_data[2],590.9,455.6,634.3,451.5,263.5,383.8,85.4,276.2
rsp_data[3],596.6,424.7,600.7,432.7,263.5,431.6,238.1,390.7
rsp_data[4],636.0,447.4,640.4,409.0,224.3,398.8,210.6,413.2
rsp_data[5],624.3,476.2,674.7,470.5,215.2,372.0,192.1,355.3
rsp_data[6],707.5,538.7,728.0,539.1,157.5,323.4,89.6,309.1
rsp_data[7],718.6,564.4,726.7,561.7,90.8,294.4,86.4,285.1
rsp_data[8],720.5,558.1,726.6,527.0,92.8,311.9,87.8,316.1
rsp_data[9],718.9,529.4,730.1,547.6,99.5,324.0,86.2,306.1
rsp_data[10],721.3,576.0,726.9,545.8,96.8,278.0,94.3,313.3
rsp_data[11],723.2,560.0,728.4,550.9,93.7,302.1,90.9,307.2
rsp_data[12],727.8,562.1,732.8,562.3,98.2,309.8,93.8,301.4
rsp_data[13],718.8,556.9,739.2,546.0,155.7,302.5,88.9,317.7
rsp_data[14],728.2,572.8,730.3,527.3,100.5,295.2,98.5,334.0
rsp_data[15],711.4,536.6,735.2,511.7,161.5,323.9,86.6,337.6
rsp_data[16],721.4,541.9,738.0,545.7,161.1,323.1,93.8,317.3
rsp_data[17],721.2,524.8,742.9,543.5,93.7,340.0,81.8,312.1
rsp_data[18],715.5,532.5,728.8,558.9,162.3,325.2,96.9,305.2
rsp_data[19],710.9,531.1,749.5,567.0,163.0,335.9,83.4,297.2
rsp_data[20],696.6,553.3,756.0,553.2,124.3,221.5,99.3,197.5
rsp_data[21],709.5,520.7,751.0,542.1,160.8,338.5,167.5,309.3
rsp_data[22],728.7,529.6,764.9,547.9,90.4,343.5,154.9,314.1
rsp_data[23],722.1,569.3,757.9,566.8,83.0,305.8,152.1,289.0
rsp_data[24],704.6,545.5,765.6,542.7,94.5,306.5,104.9,223.6
rsp_data[25],719.2,565.5,767.8,544.3,154.9,313.4,153.3,315.8
rsp_data[26],726.5,535.1,714.4,587.9,91.3,282.5,95.2,198.5
rsp_data[27],696.4,576.2,698.8,588.7,95.6,214.8,128.0,203.9
rsp_data[28],703.9,570.8,746.7,594.3,90.0,206.7,95.2,189.3
rsp_data[29],736.3,617.8,719.0,583.3,89.3,228.2,111.9,237.2
rsp_data[30],716.0,616.3,735.4,627.9,99.3,217.7,111.6,197.8
rsp_data[31],671.6,619.5,684.6,518.3,92.7,188.5,109.1,202.3
rsp_data[32],691.3,644.9,673.4,620.3,78.7,190.4,126.0,193.9
rsp_data[33],684.0,646.5,736.3,598.3,77.8,186.9,110.7,220.3
rsp_data[34],639.5,588.0,680.0,622.5,76.3,214.9,117.0,179.7
rsp_data[35],652.5,531.6,626.2,545.1,100.7,259.8,129.8,245.4
rsp_data[36],699.5,576.7,638.2,588.0,108.8,224.2,162.3,189.2
rsp_data[37],707.3,542.6,765.1,389.2,167.2,331.7,97.1,358.0
rsp_data[38],687.6,544.2,771.8,397.5,163.0,241.5,99.8,290.2
rsp_data[39],700.3,518.8,765.2,449.1,144.2,225.9,87.1,230.9
rsp_data[40],697.9,525.2,767.8,374.7,172.4,347.3,94.2,366.5
rsp_data[41],698.3,562.3,730.8,420.8,162.0,283.9,94.8,281.4
rsp_data[42],679.0,511.8,772.5,370.1,157.8,298.3,87.2,303.3
rsp_data[43],670.9,552.4,769.1,364.9,173.1,288.6,92.2,304.7
rsp_data[44],690.0,569.2,708.2,415.7,153.9,286.9,91.8,335.2
rsp_data[45],699.3,544.8,777.3,496.9,143.6,273.9,84.7,243.0
rsp_data[46],697.7,553.4,718.3,417.2,177.9,300.2,175.4,335.8
rsp_data[47],671.7,533.5,716.9,384.0,196.4,323.7,176.0,335.7
rsp_data[48],681.5,536.5,717.0,444.5,193.9,320.5,123.9,299.8
rsp_data[49],682.0,565.6,721.6,382.8,191.8,295.7,118.7,332.0
rsp_data[50],687.0,546.0,719.0,444.2,186.2,311.4,123.3,300.8
rsp_data[51],686.6,534.7,770.6,391.0,168.8,316.5,94.8,355.0
rsp_data[52],642.5,458.1,716.6,356.2,231.1,398.1,164.5,374.8
rsp_data[53],646.6,496.4,721.5,376.6,150.7,310.2,97.1,299.9
rsp_data[54],651.0,489.8,712.9,302.3,225.4,376.2,166.7,413.8
rsp_data[55],634.4,457.5,718.0,290.3,168.8,313.1,112.2,353.8
rsp_data[56],643.7,553.5,668.4,424.7,139.2,226.5,93.5,248.3
rsp_data[57],618.3,454.0,683.2,251.2,254.5,406.4,185.3,457.0
rsp_data[58],670.3,555.0,728.0,386.0,168.1,264.5,86.0,296.2
rsp_data[59],622.7,600.1,639.3,452.6,157.5,200.4,110.9,243.2
rsp_data[60],644.2,546.0,686.1,438.6,145.4,238.5,97.1,241.8
rsp_data[61],684.7,527.8,765.9,546.9,195.1,335.4,97.1,311.0
rsp_data[62],659.7,581.0,638.9,585.3,97.9,195.5,203.4,206.4
rsp_data[63],684.6,562.4,693.8,341.5,85.1,319.5,110.0,307.1
rsp_data[64],672.1,584.3,764.9,491.4,180.7,288.9,95.9,301.0
rsp_data[65],748.4,627.0,702.6,623.4,82.3,183.1,140.3,178.3
rsp_port,359.4,163.4,276.4,142.8,215.5,379.9,172.8,356.8
rsp_valid,457.7,285.8,382.1,233.0,118.9,272.6,81.0,255.6
rsp_walk,356.2,286.6,411.6,250.7,97.9,271.5,95.0,253.3
rst_n,515.8,514.3,510.2,522.4,292.7,294.4,309.5,286.6
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,629.7,373.1,567.1,400.4,278.1,481.3,305.6,483.1
test_mode,,,,,,,,
