port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],593.1,779.6,592.5,774.5,330.9,163.1,331.3,167.5
cmd_aux[1],682.8,798.8,681.7,786.3,249.3,146.9,250.2,158.0
cmd_aux[2],681.0,802.4,679.2,787.4,249.8,143.8,251.3,157.1
cmd_aux[3],648.2,805.9,647.4,788.1,277.6,142.4,278.2,158.3
cmd_aux[4],642.3,793.4,641.1,754.8,282.2,151.6,283.1,186.1
cmd_aux[5],677.0,796.1,676.3,775.7,254.7,149.5,255.3,167.7
cmd_aux[6],709.0,869.3,710.9,870.1,230.1,85.4,228.5,84.6
cmd_aux[7],712.0,876.2,712.7,875.7,226.3,78.3,225.7,78.8
cmd_aux[8],753.7,876.9,753.4,877.0,190.7,77.4,191.0,77.2
cmd_aux[9],713.8,877.0,713.8,876.3,224.4,78.6,224.4,79.2
cmd_aux[10],694.0,873.8,693.8,874.4,241.9,80.4,242.0,79.7
cmd_aux[11],734.6,873.5,735.5,874.2,208.0,81.1,207.3,80.4
cmd_credit,811.6,934.1,814.1,943.1,138.8,44.9,139.4,36.5
cmd_data[0],703.6,877.1,703.2,877.4,231.8,77.8,232.1,77.4
cmd_data[1],716.1,871.6,715.9,872.1,225.4,83.3,225.5,82.8
cmd_data[2],712.0,877.0,711.7,875.6,228.5,78.2,228.7,79.4
cmd_data[3],682.5,867.8,682.2,868.1,250.4,86.7,250.6,86.5
cmd_data[4],704.1,874.7,704.8,872.2,232.6,80.8,232.0,82.9
cmd_data[5],680.5,876.4,681.3,873.0,252.9,79.5,252.2,82.5
cmd_data[6],692.7,884.3,694.4,876.6,243.0,72.1,241.7,79.1
cmd_data[7],708.3,878.5,707.2,872.3,230.4,77.8,231.3,83.6
cmd_data[8],742.3,872.4,743.5,862.1,202.7,83.1,201.6,93.1
cmd_data[9],722.2,874.4,723.3,864.2,219.2,81.5,218.2,91.0
cmd_data[10],660.1,880.8,662.7,868.5,268.4,76.0,266.1,87.3
cmd_data[11],726.1,879.0,726.2,863.3,215.0,77.5,214.8,92.0
cmd_data[12],678.9,879.8,680.4,869.4,254.0,75.9,252.7,85.6
cmd_data[13],650.2,865.3,652.7,855.0,278.3,89.3,276.2,98.5
cmd_data[14],726.5,869.2,725.5,854.6,216.6,86.0,217.5,99.6
cmd_data[15],670.9,878.4,672.9,865.0,261.0,78.3,259.3,90.7
cmd_data[16],737.9,874.1,739.8,860.1,205.5,81.0,203.9,94.2
cmd_data[17],727.5,871.6,729.3,861.7,214.1,82.7,212.6,92.0
cmd_data[18],665.2,875.4,665.9,856.3,266.0,80.7,265.4,98.2
cmd_data[19],692.9,878.0,694.7,866.0,242.7,78.0,241.3,89.3
cmd_data[20],707.9,874.7,707.1,863.9,229.9,81.1,230.6,91.3
cmd_data[21],668.6,881.5,668.0,864.6,261.0,74.8,261.5,90.4
cmd_data[22],661.7,870.7,655.8,862.6,268.5,85.1,273.2,93.0
cmd_data[23],717.1,878.6,717.2,866.3,222.5,77.4,222.4,88.9
cmd_data[24],657.8,883.3,658.4,875.9,270.4,74.1,269.9,80.9
cmd_data[25],683.8,876.2,684.2,867.1,250.8,79.6,250.5,88.2
cmd_data[26],700.1,875.7,701.8,871.8,236.7,79.7,235.3,83.2
cmd_data[27],759.5,872.8,760.4,869.8,186.4,82.1,185.6,84.8
cmd_data[28],700.9,866.8,701.5,863.2,237.7,88.1,237.2,91.3
cmd_data[29],708.5,872.0,708.1,864.3,229.3,83.3,229.6,90.8
cmd_data[30],669.9,866.3,669.3,866.0,261.8,87.9,262.3,88.0
cmd_data[31],680.9,865.4,680.0,865.9,252.1,88.6,252.7,88.1
cmd_data[32],604.6,866.5,607.7,862.9,314.5,87.8,311.9,91.1
cmd_data[33],591.9,869.4,594.5,867.8,324.4,85.1,322.3,86.5
cmd_data[34],683.9,865.2,685.9,862.6,250.6,88.9,248.9,91.3
cmd_data[35],677.1,867.0,677.1,865.4,256.1,87.3,256.1,88.7
cmd_data[36],690.5,872.7,692.0,864.1,244.3,83.2,243.0,91.6
cmd_data[37],678.7,870.0,677.0,865.7,254.9,84.7,256.3,88.8
cmd_data[38],619.3,875.2,619.5,858.7,301.7,80.8,301.5,95.9
cmd_data[39],721.8,872.9,722.8,868.5,220.1,82.8,219.3,87.0
cmd_data[40],671.6,863.5,671.2,849.2,261.3,91.1,261.6,104.6
cmd_data[41],653.1,867.5,652.6,860.2,276.2,87.5,276.6,94.6
cmd_data[42],679.4,865.4,680.8,854.7,254.1,89.4,253.0,99.6
cmd_data[43],663.8,876.8,665.5,872.8,266.1,78.3,264.7,82.3
cmd_data[44],603.2,828.6,602.5,820.0,319.3,123.7,319.9,131.2
cmd_data[45],684.5,851.4,680.4,846.1,252.9,103.6,256.3,108.3
cmd_data[46],728.1,862.0,726.0,850.7,215.0,92.5,216.6,103.2
cmd_data[47],707.8,875.8,709.8,869.3,230.2,80.2,228.5,86.6
cmd_data[48],641.6,863.0,645.2,859.2,284.8,91.9,281.8,95.3
cmd_data[49],627.9,866.0,627.7,864.9,294.9,89.0,295.1,90.0
cmd_data[50],711.4,862.4,710.0,859.2,226.4,91.8,227.6,94.6
cmd_data[51],575.3,863.6,573.2,862.0,336.9,90.9,338.5,92.2
cmd_data[52],674.3,868.4,676.3,863.3,256.5,86.2,254.8,91.1
cmd_data[53],644.0,860.0,641.7,857.1,281.7,93.7,283.5,96.1
cmd_data[54],629.1,862.7,626.6,864.3,293.8,92.1,295.8,90.2
cmd_data[55],662.7,863.2,666.0,863.5,265.6,91.0,262.8,90.4
cmd_data[56],597.1,859.3,601.0,859.2,319.3,94.4,316.0,94.3
cmd_data[57],644.8,847.9,647.9,849.7,282.7,105.1,280.1,103.3
cmd_data[58],673.0,858.9,674.0,860.3,255.2,93.6,254.4,92.0
cmd_data[59],598.7,859.2,602.1,862.8,318.1,94.4,315.3,90.7
cmd_data[60],705.5,862.7,708.9,864.4,231.7,91.9,228.9,89.9
cmd_data[61],656.2,859.6,657.1,864.3,269.9,94.3,269.2,89.5
cmd_data[62],681.0,858.6,681.7,863.0,250.2,95.2,249.6,90.9
cmd_data[63],755.9,840.5,755.2,863.2,189.8,111.9,190.4,90.9
cmd_op[0],695.8,873.7,695.0,874.6,241.0,81.2,241.7,80.4
cmd_op[1],753.8,875.7,753.2,877.0,192.1,80.2,192.6,78.9
cmd_op[2],775.9,888.5,775.5,890.4,172.3,68.4,172.6,66.7
cmd_port,711.7,843.0,711.3,873.7,223.1,107.9,223.4,78.8
cmd_set[0],715.9,887.9,716.0,890.7,220.7,68.3,220.6,65.7
cmd_set[1],737.3,870.7,738.2,874.2,205.5,83.7,204.7,80.6
cmd_set[2],698.1,889.2,698.9,892.5,236.7,66.9,236.0,64.0
cmd_set[3],763.9,895.8,764.2,899.3,180.9,60.1,180.6,56.9
cmd_set[4],740.0,889.8,739.6,893.9,200.7,66.5,201.0,62.9
cmd_set[5],751.0,889.1,750.9,893.3,192.9,67.1,193.0,63.3
cmd_set[6],724.2,883.6,724.4,884.5,215.7,71.9,215.5,71.0
cmd_set[7],747.1,887.2,746.4,889.9,195.1,68.7,195.6,66.1
cmd_valid,779.1,883.6,768.8,879.5,170.0,71.9,179.1,75.3
miss_cause[0],811.7,925.9,772.7,919.0,136.6,30.6,177.0,42.1
miss_cause[1],802.0,925.3,789.4,919.0,145.1,30.8,161.5,41.3
miss_data[0],765.8,906.6,749.2,879.8,175.1,45.4,195.8,76.5
miss_data[1],768.1,903.6,752.6,881.3,174.2,48.9,194.2,75.0
miss_data[2],756.9,897.8,738.4,878.1,185.1,54.8,206.8,77.3
miss_data[3],777.5,901.9,713.7,875.3,164.1,50.0,228.7,80.5
miss_data[4],785.0,902.8,760.4,880.1,158.5,49.3,186.1,75.6
miss_data[5],774.0,897.0,745.2,877.8,168.8,55.7,199.9,78.0
miss_data[6],762.1,911.0,759.4,883.4,179.2,41.0,186.4,72.7
miss_data[7],765.8,895.7,741.4,869.9,175.2,53.9,202.6,83.5
miss_data[8],772.9,905.3,748.6,879.3,168.8,45.7,197.0,75.7
miss_data[9],750.1,897.5,757.3,878.9,190.9,56.2,188.6,77.5
miss_data[10],774.5,902.6,726.7,875.0,167.4,49.4,216.9,80.9
miss_data[11],739.7,902.7,742.2,875.7,198.9,49.5,202.7,80.1
miss_data[12],773.0,905.7,734.9,881.2,169.1,46.7,210.0,75.5
miss_data[13],757.5,893.5,854.3,872.2,184.4,60.1,101.2,83.6
miss_data[14],778.9,896.6,744.9,875.6,163.8,55.4,196.5,80.1
miss_data[15],779.4,906.7,737.8,882.9,163.1,46.1,206.9,72.6
miss_data[16],748.8,897.2,857.1,882.1,193.0,56.7,100.2,73.2
miss_data[17],758.1,903.3,720.1,880.8,182.4,48.5,222.2,74.2
miss_data[18],750.0,895.2,725.7,881.7,191.1,58.0,217.6,73.7
miss_data[19],743.9,891.5,733.7,879.0,196.6,60.5,210.2,75.1
miss_data[20],749.9,900.5,736.2,887.7,190.7,53.2,208.7,68.0
miss_data[21],757.1,898.1,735.9,884.7,185.8,55.0,208.7,70.1
miss_data[22],740.4,899.8,751.0,885.8,200.4,55.0,188.0,70.8
miss_data[23],751.5,901.1,745.0,884.3,190.8,54.2,200.3,72.8
miss_data[24],754.6,903.6,737.3,880.6,184.7,49.1,207.6,76.4
miss_data[25],747.0,884.5,730.0,867.0,194.5,68.3,212.6,87.7
miss_data[26],764.8,904.6,741.8,879.1,175.6,47.5,203.5,77.2
miss_data[27],758.3,898.4,752.3,882.3,182.4,55.6,192.6,74.4
miss_data[28],727.9,886.8,730.8,872.8,207.4,66.7,210.9,82.3
miss_data[29],768.6,888.4,733.0,874.9,175.0,65.9,210.7,81.3
miss_data[30],736.4,901.0,729.9,887.3,203.8,54.2,213.0,69.6
miss_data[31],747.1,894.3,738.9,880.7,194.5,60.1,204.7,75.4
miss_data[32],750.3,900.4,737.0,883.0,188.5,55.0,207.9,74.7
miss_data[33],764.1,906.5,737.5,883.5,176.3,46.1,207.0,73.6
miss_data[34],743.8,898.2,723.6,875.0,194.0,53.9,219.6,81.5
miss_data[35],756.0,910.3,733.4,881.4,183.6,42.8,210.8,75.9
miss_data[36],764.0,916.6,747.0,893.0,175.7,37.5,197.3,65.3
miss_data[37],754.8,905.1,739.8,883.4,184.4,47.6,205.5,73.4
miss_data[38],741.1,906.7,737.1,875.9,196.0,45.9,207.4,79.9
miss_data[39],738.6,898.0,734.5,878.2,199.4,54.3,209.5,78.1
miss_data[40],858.4,886.8,847.8,872.4,101.6,65.6,107.1,81.4
miss_data[41],874.0,908.4,859.9,887.1,88.5,43.8,96.9,69.0
miss_data[42],870.9,905.8,856.6,882.6,90.8,45.7,99.4,73.1
miss_data[43],863.0,896.7,855.3,875.1,97.7,54.5,100.9,80.0
miss_data[44],862.5,896.9,851.8,874.4,96.0,51.8,101.6,78.1
miss_data[45],855.4,890.0,855.0,869.1,101.4,57.4,97.6,82.0
miss_data[46],871.4,899.2,867.2,887.1,91.3,55.1,90.6,69.3
miss_data[47],854.6,889.8,846.2,866.7,105.1,59.9,108.2,86.7
miss_data[48],860.8,896.6,852.4,874.3,100.5,54.7,104.6,80.5
miss_data[49],853.5,886.5,848.2,865.9,105.5,62.7,108.9,87.1
miss_data[50],875.0,905.1,870.2,885.0,86.9,47.3,86.7,71.2
miss_data[51],872.3,906.9,863.8,884.7,89.7,45.3,92.9,71.0
miss_data[52],863.0,897.9,858.4,875.3,98.2,53.6,99.0,79.7
miss_data[53],861.5,898.8,869.4,876.1,98.4,52.8,88.1,78.9
miss_data[54],859.9,895.0,852.2,872.5,100.8,56.0,105.9,81.9
miss_data[55],863.0,899.2,864.6,876.7,97.9,52.5,95.6,78.5
miss_data[56],873.2,907.7,875.6,885.5,87.8,43.8,84.6,69.3
miss_data[57],865.3,895.1,866.3,876.5,95.8,56.7,94.0,78.5
miss_data[58],861.4,895.1,858.1,873.2,99.1,56.4,101.3,81.8
miss_data[59],863.6,897.8,869.5,874.1,95.3,51.6,88.6,78.7
miss_data[60],879.5,910.1,886.5,890.8,82.2,41.9,74.1,64.8
miss_data[61],864.2,897.0,864.0,875.4,97.9,55.8,96.8,80.7
miss_data[62],870.1,904.7,870.6,881.7,90.8,46.9,89.4,73.5
miss_data[63],871.9,902.7,879.8,883.5,88.1,48.2,79.7,70.5
miss_data[64],876.6,909.5,884.0,887.0,85.7,43.4,77.0,69.2
miss_data[65],879.5,909.7,887.9,890.8,81.9,42.3,72.9,65.2
miss_data[66],880.5,913.7,885.5,892.1,81.1,38.8,75.4,63.8
miss_data[67],862.7,901.4,875.3,879.0,97.3,49.8,84.0,75.7
miss_data[68],865.0,899.2,873.5,876.3,93.8,50.3,84.1,76.8
miss_data[69],870.2,899.3,875.3,881.7,90.8,52.0,84.6,73.4
miss_data[70],877.5,913.0,886.8,890.7,83.7,39.1,73.3,64.7
miss_data[71],874.0,904.4,882.4,885.5,86.8,47.2,77.7,69.8
miss_data[72],864.7,900.7,873.3,877.9,97.7,52.7,88.3,78.9
miss_data[73],879.4,910.5,887.5,888.8,85.1,44.5,75.9,69.7
miss_data[74],877.5,911.7,886.8,889.8,84.4,40.9,73.9,66.1
miss_data[75],878.6,914.8,883.5,890.6,82.7,36.3,76.6,64.7
miss_data[76],872.4,909.3,877.1,883.4,90.2,43.0,84.3,73.3
miss_data[77],854.3,899.1,868.2,874.4,108.4,52.9,93.0,81.8
miss_data[78],860.0,900.2,871.8,875.6,99.6,49.4,86.5,78.1
miss_data[79],865.3,906.5,878.7,880.5,95.9,44.7,81.3,74.9
miss_data[80],865.6,909.4,881.5,884.8,96.0,41.8,78.5,70.4
miss_port,896.7,922.5,816.7,907.8,68.9,33.0,132.9,52.3
miss_valid,834.7,924.7,798.3,945.8,132.6,31.6,165.3,34.2
req_data[0],886.9,777.9,873.9,729.1,72.6,168.8,84.0,204.3
req_data[1],891.2,774.1,879.4,779.6,69.1,166.2,79.1,162.0
req_data[2],891.9,745.4,885.3,761.8,68.7,189.8,74.3,175.8
req_data[3],893.4,811.9,880.4,766.1,67.5,134.4,78.5,171.2
req_data[4],888.9,764.3,888.6,781.8,71.2,174.0,71.6,158.5
req_data[5],886.7,754.9,866.2,783.6,72.6,181.7,90.6,156.3
req_data[6],894.0,760.6,896.3,771.1,66.5,176.7,64.6,166.3
req_data[7],891.0,747.7,881.2,784.6,69.3,188.1,77.5,158.6
req_data[8],883.2,742.4,884.6,799.2,75.2,191.8,74.3,145.1
req_data[9],879.5,752.7,884.7,747.1,78.5,182.6,74.2,186.1
req_data[10],881.7,751.5,882.4,761.7,77.1,184.9,76.5,177.2
req_data[11],881.3,755.3,879.5,755.0,78.4,183.0,79.7,184.2
req_data[12],887.8,763.5,877.0,766.7,72.3,175.8,81.6,171.6
req_data[13],892.9,769.6,889.5,766.9,67.5,169.8,70.4,170.6
req_data[14],884.0,759.8,831.4,772.2,74.8,176.7,122.3,165.7
req_data[15],886.1,754.0,872.2,761.3,72.9,182.3,84.7,174.8
req_data[16],888.0,765.0,874.8,761.6,71.9,174.3,83.5,174.8
req_data[17],883.7,764.4,862.5,768.8,75.4,174.7,93.8,169.7
req_data[18],876.7,731.6,860.5,733.3,82.1,202.8,96.4,199.3
req_data[19],886.2,735.3,866.2,745.7,72.4,198.2,90.3,188.7
req_data[20],883.1,747.2,854.5,760.7,76.1,189.9,101.6,179.3
req_data[21],879.0,761.2,855.8,755.3,79.1,177.0,99.5,180.4
req_data[22],857.5,752.0,866.6,745.9,98.8,184.8,90.3,190.7
req_data[23],886.3,746.8,870.1,747.5,72.6,188.1,86.6,188.7
req_data[24],885.7,743.5,853.6,718.0,73.2,192.0,102.4,214.4
req_data[25],886.5,754.0,855.0,752.0,72.7,182.8,101.2,183.5
req_data[26],889.0,750.6,858.6,742.3,70.4,185.6,97.5,194.4
req_data[27],887.0,753.9,852.0,714.7,72.4,183.4,103.2,217.8
req_data[28],884.2,754.3,856.5,743.9,74.4,182.3,99.5,190.7
req_data[29],882.3,753.8,856.5,750.2,76.8,183.3,99.7,186.7
req_data[30],884.0,740.9,849.1,741.6,75.0,194.7,106.6,200.8
req_data[31],879.7,776.0,848.5,766.4,78.5,165.0,106.6,178.2
req_data[32],879.6,743.8,855.1,719.3,79.3,192.5,101.3,211.1
req_data[33],883.2,747.2,850.6,790.8,75.8,188.7,104.9,151.9
req_data[34],883.0,754.0,852.9,721.1,75.9,183.5,103.0,209.1
req_data[35],880.2,750.8,846.3,755.0,78.3,183.5,108.3,181.2
req_data[36],882.5,740.7,848.3,741.6,76.1,194.2,107.3,199.1
req_data[37],882.5,742.0,863.6,745.2,76.5,193.7,93.7,191.6
req_data[38],884.0,770.8,843.7,752.6,75.3,170.4,111.9,185.2
req_data[39],884.8,744.2,846.0,767.1,75.0,192.4,110.0,172.1
req_data[40],878.5,750.0,845.1,744.3,80.4,187.7,110.9,190.8
req_data[41],885.2,745.5,836.7,730.2,74.3,190.7,117.8,201.6
req_data[42],881.7,737.0,844.4,730.0,78.1,198.7,111.6,202.8
req_data[43],882.5,740.6,832.8,716.7,77.1,195.4,120.7,219.5
req_data[44],878.4,711.8,826.8,739.7,81.1,219.5,126.8,195.5
req_data[45],874.3,730.8,822.4,710.4,84.8,204.0,130.1,218.7
req_data[46],877.0,727.8,829.5,748.3,82.1,206.9,123.8,188.2
req_data[47],883.0,747.1,835.3,716.6,76.9,192.0,119.8,217.1
req_data[48],879.9,751.1,826.8,765.2,79.6,188.3,126.6,173.7
req_data[49],884.4,746.6,834.6,743.6,74.6,189.4,118.5,191.6
req_data[50],878.0,728.8,824.2,746.7,80.3,205.0,127.4,189.7
req_data[51],880.1,731.1,786.8,743.0,79.5,204.2,164.2,194.2
req_data[52],876.9,738.4,830.9,768.3,80.6,197.2,121.2,169.7
req_data[53],877.9,765.7,826.8,741.6,80.2,173.1,124.9,191.9
req_data[54],879.1,735.1,826.4,726.8,80.1,201.2,126.7,207.1
req_data[55],881.7,748.0,829.5,777.7,78.2,190.0,123.7,164.2
req_data[56],874.6,735.7,832.0,740.2,83.9,201.1,122.2,197.3
req_data[57],882.7,752.4,829.0,749.2,77.5,185.9,124.9,190.2
req_data[58],884.5,750.1,829.7,754.5,74.9,187.5,123.5,184.0
req_data[59],876.0,760.4,825.8,742.5,81.9,176.2,125.6,191.4
req_data[60],887.2,729.1,805.5,713.4,72.1,203.6,146.8,217.9
req_data[61],880.0,748.8,842.2,783.7,79.2,189.7,113.1,160.0
req_data[62],874.3,740.0,820.0,731.4,84.3,197.2,132.2,203.4
req_data[63],876.8,729.9,824.0,759.5,82.3,204.1,128.7,180.3
req_data[64],876.7,733.4,811.4,732.0,82.2,202.0,139.5,202.4
req_data[65],873.4,712.9,821.6,737.7,85.7,218.8,131.2,198.4
req_data[66],876.7,729.6,830.9,747.6,81.2,204.8,121.4,189.2
req_data[67],875.4,722.4,824.9,744.5,83.2,211.2,129.2,194.6
req_data[68],878.1,736.6,827.6,732.4,80.0,199.2,125.6,201.3
req_data[69],875.1,725.0,827.1,659.5,82.6,208.4,125.9,267.0
req_data[70],873.9,733.5,825.6,648.0,83.0,198.3,126.7,276.7
req_data[71],870.7,712.6,813.1,720.7,86.6,218.4,138.4,211.8
req_data[72],874.7,725.2,819.5,734.7,82.5,204.7,131.1,198.5
req_data[73],875.6,708.2,836.8,742.3,81.6,220.1,115.4,193.3
req_data[74],879.8,726.9,829.1,747.9,78.6,206.1,123.2,188.9
req_data[75],877.3,708.9,827.0,743.1,80.3,219.3,123.4,192.1
req_data[76],875.4,706.5,830.0,755.5,82.0,219.5,121.2,182.1
req_data[77],881.9,763.1,837.5,742.9,76.4,175.9,116.1,191.9
req_data[78],876.5,717.8,828.0,747.8,81.3,214.4,124.9,188.5
req_data[79],875.5,752.9,823.6,747.0,82.2,185.3,129.2,189.5
req_data[80],881.5,757.1,819.9,745.4,76.8,180.9,132.3,189.4
req_port,886.3,744.7,875.7,789.1,73.3,196.8,82.4,158.8
req_valid,892.3,707.6,882.5,773.0,67.8,224.5,76.3,173.8
rsp_data[0],864.1,761.6,863.5,713.0,90.7,183.0,34.6,206.8
rsp_data[1],820.6,695.8,829.5,685.1,128.7,233.1,110.3,229.0
rsp_data[2],824.3,673.2,822.8,669.8,127.4,256.4,115.1,242.9
rsp_data[3],819.9,715.8,830.7,678.0,130.4,224.3,102.9,236.3
rsp_data[4],859.6,751.3,869.4,711.8,90.9,187.6,36.9,206.0
rsp_data[5],847.7,750.1,868.1,720.9,106.3,196.0,81.0,206.0
rsp_data[6],870.2,766.3,869.5,714.2,40.4,172.0,42.7,198.5
rsp_data[7],870.2,748.2,878.9,739.3,39.1,186.6,30.2,189.4
rsp_data[8],862.4,753.2,860.4,746.6,74.9,180.3,41.7,170.1
rsp_data[9],866.4,745.4,859.9,735.0,76.9,185.9,76.2,194.0
rsp_data[10],865.7,754.6,868.0,718.5,80.7,185.2,40.5,207.1
rsp_data[11],860.8,740.4,863.4,720.6,85.0,194.7,81.6,201.5
rsp_data[12],879.7,762.2,876.7,731.5,35.0,176.6,37.1,201.8
rsp_data[13],862.4,746.9,871.2,736.6,94.6,198.7,75.5,198.1
rsp_data[14],860.1,745.0,866.4,737.1,96.4,199.8,78.5,198.0
rsp_data[15],854.3,725.0,861.5,714.9,93.4,216.4,40.5,213.9
rsp_data[16],862.8,757.3,862.2,732.1,80.2,179.0,80.4,203.4
rsp_data[17],863.4,735.9,866.5,731.2,96.1,208.6,80.4,204.9
rsp_data[18],848.1,729.9,859.3,702.0,103.7,210.5,90.1,226.6
rsp_data[19],849.5,746.0,867.5,725.3,103.1,195.5,42.5,202.5
rsp_data[20],852.3,739.7,867.1,729.6,104.4,204.8,88.5,203.5
rsp_data[21],860.4,752.6,873.1,758.1,96.5,194.6,38.4,176.6
rsp_data[22],854.1,749.6,873.3,714.9,104.9,194.1,45.6,221.5
rsp_data[23],831.3,701.2,864.3,721.9,120.7,234.2,89.8,211.6
rsp_data[24],841.3,739.9,868.5,714.3,110.8,199.3,88.3,217.3
rsp_data[25],825.1,724.2,862.0,718.1,120.8,213.9,85.8,209.5
rsp_data[26],829.8,718.6,862.8,715.5,121.5,215.3,92.5,217.1
rsp_data[27],837.6,744.9,868.8,729.9,111.8,199.5,43.6,204.1
rsp_data[28],846.9,741.8,873.8,715.7,103.3,205.8,37.8,215.1
rsp_data[29],845.3,740.6,873.4,731.5,103.5,202.8,34.1,198.9
rsp_data[30],822.5,683.4,862.2,732.1,123.4,252.9,86.8,198.5
rsp_data[31],823.2,722.8,868.1,739.7,122.2,217.1,40.0,186.4
rsp_data[32],831.5,719.7,863.2,721.8,117.1,222.3,43.1,211.7
rsp_data[33],831.9,700.0,869.3,709.5,122.5,237.9,40.8,218.9
rsp_data[34],827.9,678.4,867.0,683.8,118.6,251.7,41.0,236.0
rsp_data[35],831.7,695.9,869.8,705.7,115.3,229.6,35.5,213.7
rsp_data[36],823.8,679.2,867.7,718.4,119.9,253.3,37.4,206.9
rsp_data[37],839.3,703.8,881.9,669.1,106.5,232.0,26.9,246.4
rsp_data[38],816.8,679.0,860.7,685.5,132.2,258.8,91.0,237.7
rsp_data[39],854.2,700.2,881.4,691.6,97.6,234.5,33.4,232.4
rsp_data[40],841.1,713.7,881.6,687.5,106.3,223.1,22.6,225.7
rsp_data[41],829.6,722.8,884.5,704.4,116.5,212.4,24.1,218.0
rsp_data[42],817.4,697.0,868.2,676.2,128.5,235.2,37.0,240.3
rsp_data[43],833.0,713.9,873.9,685.7,120.8,226.9,34.2,233.7
rsp_data[44],825.6,719.6,870.4,672.7,124.0,219.4,36.3,244.8
rsp_data[45],809.1,705.2,872.3,669.9,138.0,231.0,37.9,249.8
rsp_data[46],818.8,710.5,875.8,708.2,128.7,225.0,31.9,209.9
rsp_data[47],824.1,724.6,876.3,692.0,123.6,217.6,33.4,216.9
rsp_data[48],822.4,702.3,874.6,645.5,125.6,231.8,30.6,236.3
rsp_data[49],821.1,726.7,877.5,683.5,129.2,211.7,34.1,224.0
rsp_data[50],824.5,693.1,871.2,686.0,125.9,244.5,37.2,237.1
rsp_data[51],824.0,698.8,876.2,683.4,127.8,236.5,34.8,220.2
rsp_data[52],830.0,722.6,887.0,715.0,121.4,215.2,24.4,211.4
rsp_data[53],834.0,718.7,880.0,699.8,107.4,211.0,26.5,220.2
rsp_data[54],841.8,735.2,888.4,736.2,111.9,208.1,24.3,191.3
rsp_data[55],820.7,674.8,869.0,687.1,126.5,260.5,40.8,235.8
rsp_data[56],830.6,711.6,866.7,732.5,124.4,223.6,39.1,195.6
rsp_data[57],834.5,704.5,881.0,691.4,126.7,231.1,28.4,230.9
rsp_data[58],817.0,704.0,863.7,684.8,129.1,231.8,41.4,234.7
rsp_data[59],818.3,704.5,867.5,700.4,127.0,224.6,41.9,223.0
rsp_data[60],810.8,703.2,863.8,707.8,130.6,228.8,44.7,203.4
rsp_data[61],820.9,702.4,864.4,699.1,126.2,232.8,85.9,224.9
rsp_data[62],816.7,671.3,863.5,709.3,125.1,258.1,41.9,217.1
rsp_data[63],841.8,725.2,869.1,704.2,109.6,220.2,38.7,223.2
rsp_data[64],800.4,704.6,855.6,719.5,150.2,235.2,91.1,208.0
rsp_data[65],835.3,725.8,870.3,708.6,110.9,209.2,37.4,215.4
rsp_port,665.2,531.9,634.0,529.0,62.2,186.3,58.7,186.0
rsp_valid,710.9,579.7,691.6,583.5,22.1,144.3,15.9,131.9
rsp_walk,703.0,571.7,699.9,576.1,30.3,163.4,31.1,144.9
rst_n,792.9,865.7,778.1,851.7,133.3,64.1,143.5,76.9
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,873.0,720.2,807.0,658.9,77.9,243.2,168.8,293.5
test_mode,,,,,,,,
