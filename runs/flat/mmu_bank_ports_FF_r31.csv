port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],666.8,806.0,666.8,799.4,266.9,138.2,266.8,144.0
cmd_aux[1],726.8,832.9,726.0,824.9,210.7,115.6,211.3,122.7
cmd_aux[2],716.1,836.6,715.9,824.7,219.4,112.2,219.6,122.8
cmd_aux[3],693.9,793.5,693.6,785.2,240.8,152.7,240.9,160.1
cmd_aux[4],678.7,797.7,678.1,785.6,251.8,147.1,252.2,157.9
cmd_aux[5],651.3,800.3,650.6,779.6,273.7,144.9,274.2,163.4
cmd_aux[6],761.3,909.8,763.3,909.4,183.8,47.9,181.9,48.3
cmd_aux[7],767.2,914.0,767.2,913.2,177.7,43.4,177.6,44.0
cmd_aux[8],771.8,916.7,772.2,918.1,171.6,40.7,171.3,39.3
cmd_aux[9],753.8,911.0,754.2,910.6,187.2,46.8,186.8,47.1
cmd_aux[10],767.4,915.3,768.3,914.4,177.3,42.1,176.5,42.9
cmd_aux[11],788.1,911.7,789.6,913.3,158.2,45.7,156.9,44.1
cmd_credit,779.8,890.9,760.3,907.5,190.3,88.7,210.6,72.9
cmd_data[0],751.5,918.1,752.8,917.9,188.0,40.1,186.9,40.2
cmd_data[1],757.9,912.6,758.6,911.6,186.6,45.4,186.1,46.3
cmd_data[2],759.1,919.1,761.3,917.1,181.8,39.4,180.0,41.1
cmd_data[3],771.2,907.1,769.3,906.3,174.1,50.4,175.6,51.1
cmd_data[4],738.9,914.0,737.2,910.3,198.3,44.3,199.7,47.6
cmd_data[5],764.7,915.5,763.9,911.8,179.0,43.3,179.6,46.5
cmd_data[6],753.1,921.1,752.6,912.4,190.0,37.7,190.4,45.7
cmd_data[7],767.2,920.8,764.5,913.0,176.3,39.0,178.5,46.1
cmd_data[8],750.0,910.0,752.5,902.5,190.2,48.3,188.1,55.4
cmd_data[9],715.1,913.7,715.7,903.2,217.7,45.1,217.2,55.0
cmd_data[10],746.4,918.7,747.6,909.6,193.3,41.1,192.3,49.4
cmd_data[11],753.4,915.3,754.3,899.9,189.1,43.7,188.4,58.1
cmd_data[12],761.6,916.4,762.3,900.0,181.1,42.1,180.6,57.4
cmd_data[13],762.3,903.3,764.0,893.9,182.6,54.0,181.1,62.5
cmd_data[14],720.6,902.0,721.6,890.3,220.2,55.4,219.3,66.5
cmd_data[15],754.2,913.7,755.1,903.6,187.9,45.4,187.1,55.2
cmd_data[16],732.4,912.3,732.8,895.5,205.3,45.7,205.0,61.4
cmd_data[17],718.4,907.5,719.9,897.5,215.7,49.3,214.4,58.9
cmd_data[18],745.6,914.1,749.5,903.2,196.4,45.0,193.1,55.1
cmd_data[19],760.5,917.3,763.3,906.2,183.5,41.6,181.1,52.1
cmd_data[20],716.9,914.2,715.4,903.4,217.2,44.7,218.5,54.7
cmd_data[21],708.8,921.7,707.3,904.9,225.4,37.6,226.6,53.2
cmd_data[22],708.3,913.1,706.3,902.2,227.8,46.1,229.4,56.4
cmd_data[23],724.1,913.1,725.4,900.5,214.7,45.3,213.6,57.1
cmd_data[24],709.7,917.7,714.3,911.3,225.7,41.9,221.8,48.0
cmd_data[25],705.3,915.6,702.9,907.3,229.4,43.0,231.4,50.7
cmd_data[26],759.9,913.7,760.0,909.7,183.7,44.3,183.5,47.9
cmd_data[27],748.5,911.7,749.8,906.8,195.3,45.9,194.0,50.3
cmd_data[28],729.8,904.2,729.5,901.4,210.6,53.1,210.8,55.7
cmd_data[29],764.1,911.0,765.3,907.1,179.8,47.0,178.7,50.6
cmd_data[30],736.6,905.1,740.5,904.1,205.4,52.0,201.9,52.8
cmd_data[31],767.3,902.9,768.3,903.2,178.1,53.8,177.1,53.5
cmd_data[32],712.7,905.9,715.7,904.7,224.3,51.7,221.7,52.7
cmd_data[33],733.0,911.7,733.7,909.6,206.4,46.1,205.9,47.9
cmd_data[34],712.9,902.3,714.6,903.7,223.7,54.7,222.3,53.2
cmd_data[35],729.2,905.2,729.5,902.3,209.7,52.0,209.3,54.6
cmd_data[36],703.3,912.3,700.5,898.6,230.0,46.8,232.3,59.7
cmd_data[37],729.0,907.4,724.4,904.1,209.2,49.8,213.0,52.9
cmd_data[38],704.5,908.3,711.0,891.2,229.5,50.1,224.0,65.7
cmd_data[39],759.5,911.4,762.0,908.3,183.4,47.3,181.3,50.2
cmd_data[40],703.0,898.7,704.3,885.5,232.2,58.5,231.0,71.1
cmd_data[41],724.8,904.8,727.1,900.8,213.6,53.0,211.6,57.0
cmd_data[42],730.4,902.5,731.6,889.3,210.8,55.2,209.7,67.6
cmd_data[43],731.7,916.0,734.2,911.3,206.2,42.1,204.1,46.8
cmd_data[44],659.5,869.1,656.1,861.5,270.7,86.4,273.5,93.1
cmd_data[45],693.5,890.4,691.6,885.0,242.0,67.5,243.5,72.3
cmd_data[46],734.6,899.2,739.6,890.7,206.6,58.0,202.4,66.1
cmd_data[47],723.1,912.4,722.5,899.9,214.8,46.4,215.2,58.1
cmd_data[48],713.3,900.1,713.3,897.0,222.1,57.0,222.0,59.9
cmd_data[49],752.6,909.4,754.9,902.9,191.0,48.5,189.0,54.7
cmd_data[50],743.0,897.8,745.3,894.6,198.8,58.8,196.8,61.7
cmd_data[51],725.3,902.0,727.1,896.2,211.3,55.3,209.8,60.5
cmd_data[52],763.1,903.2,765.2,898.8,182.3,54.3,180.5,58.1
cmd_data[53],753.0,897.6,754.7,896.0,190.1,58.9,188.7,60.2
cmd_data[54],739.0,905.2,740.2,905.0,201.2,52.6,200.2,52.7
cmd_data[55],782.7,906.0,784.8,905.6,164.1,51.3,162.2,51.4
cmd_data[56],771.7,901.7,771.1,896.6,174.6,55.2,175.1,59.7
cmd_data[57],714.0,886.0,714.3,886.9,222.6,69.8,222.4,68.9
cmd_data[58],730.7,899.9,735.0,901.9,205.3,55.9,201.6,53.5
cmd_data[59],738.6,899.7,738.5,902.1,201.1,57.0,201.2,54.4
cmd_data[60],705.6,901.3,708.3,903.9,227.4,56.3,225.1,53.6
cmd_data[61],745.7,904.5,748.7,909.5,194.2,52.9,191.6,47.5
cmd_data[62],744.5,900.2,747.0,906.1,196.1,56.9,194.0,51.1
cmd_data[63],769.2,881.8,771.1,906.8,174.9,73.8,173.2,50.8
cmd_op[0],761.6,912.7,761.2,913.8,183.3,45.1,183.7,44.1
cmd_op[1],781.9,915.2,782.0,916.6,165.6,43.6,165.5,42.4
cmd_op[2],783.4,926.0,783.4,927.7,164.3,33.8,164.3,32.2
cmd_port,786.2,928.8,786.6,898.0,159.1,29.2,158.7,57.3
cmd_set[0],771.1,923.6,772.1,927.5,172.5,35.3,171.6,31.8
cmd_set[1],760.5,910.7,761.7,914.8,184.1,46.8,183.0,43.1
cmd_set[2],796.2,925.0,796.4,928.9,151.6,33.8,151.4,30.4
cmd_set[3],785.3,926.1,785.8,929.1,161.4,32.1,161.0,29.1
cmd_set[4],796.1,927.6,796.8,930.5,152.4,31.7,151.7,29.1
cmd_set[5],793.5,925.9,793.7,930.9,153.8,33.1,153.6,28.7
cmd_set[6],784.5,921.9,784.9,924.1,162.4,36.3,162.1,34.3
cmd_set[7],772.3,924.3,770.6,927.4,171.4,34.4,172.8,31.6
cmd_valid,812.5,922.1,817.0,914.7,136.6,36.5,134.6,42.8
miss_cause[0],789.1,890.6,754.7,885.4,163.5,68.7,199.5,78.4
miss_cause[1],772.9,890.5,759.8,885.5,178.3,68.3,194.6,77.5
miss_data[0],745.3,872.3,704.4,846.1,200.0,82.6,242.7,112.9
miss_data[1],743.5,870.3,705.7,847.8,203.0,85.4,243.0,111.2
miss_data[2],725.1,860.9,705.6,844.6,220.9,94.9,242.6,113.8
miss_data[3],731.2,867.5,708.8,841.5,212.6,87.3,239.0,117.3
miss_data[4],729.6,869.2,700.7,846.6,215.2,86.1,246.2,111.9
miss_data[5],747.1,862.1,700.1,843.7,199.7,93.4,246.8,115.1
miss_data[6],731.6,875.0,717.6,850.0,213.4,79.6,230.5,108.9
miss_data[7],726.1,862.5,710.1,836.4,217.6,90.1,237.4,119.8
miss_data[8],731.2,872.0,701.4,845.8,212.9,82.0,245.8,111.9
miss_data[9],729.3,860.4,700.2,845.4,216.8,96.4,246.9,113.7
miss_data[10],719.2,868.0,684.6,841.5,224.0,86.7,260.4,117.1
miss_data[11],712.4,868.3,693.9,842.2,229.7,86.7,251.4,116.3
miss_data[12],733.7,871.0,703.5,847.7,211.2,84.2,244.5,111.8
miss_data[13],718.5,855.8,845.5,838.6,226.6,100.8,109.0,119.9
miss_data[14],741.0,863.6,710.4,842.1,205.1,91.6,234.3,116.3
miss_data[15],723.4,871.8,698.3,849.4,220.5,83.8,249.0,108.7
miss_data[16],720.7,860.5,847.8,848.7,225.3,96.6,108.2,109.3
miss_data[17],735.9,869.6,703.0,847.5,209.0,85.2,244.3,110.3
miss_data[18],699.8,858.2,699.5,848.3,243.1,98.2,247.4,109.9
miss_data[19],719.0,854.6,713.9,845.9,226.6,100.5,234.8,110.9
miss_data[20],717.6,862.9,697.3,854.3,228.1,93.9,250.0,104.1
miss_data[21],724.5,861.5,679.2,851.6,222.1,94.8,266.0,105.8
miss_data[22],728.4,863.4,751.3,852.4,218.2,94.7,198.4,106.9
miss_data[23],709.1,864.5,701.9,851.0,235.9,93.6,245.4,108.8
miss_data[24],746.6,887.1,710.3,847.2,194.6,66.1,238.1,112.5
miss_data[25],706.9,847.6,691.4,834.3,237.7,108.4,253.9,123.2
miss_data[26],746.5,887.5,698.7,846.3,194.5,65.3,248.7,112.8
miss_data[27],716.3,861.4,701.6,849.3,226.9,95.9,244.3,110.1
miss_data[28],706.1,850.9,708.9,839.4,230.0,105.5,237.8,118.4
miss_data[29],715.0,851.4,698.7,841.5,230.5,106.0,247.2,117.4
miss_data[30],738.7,865.3,716.1,853.5,208.8,92.9,231.9,106.1
miss_data[31],715.4,857.7,708.8,846.6,230.2,99.8,238.1,112.0
miss_data[32],734.5,864.0,701.2,849.5,205.4,94.3,246.5,110.9
miss_data[33],737.7,890.4,700.6,850.2,202.4,63.0,246.4,109.6
miss_data[34],722.4,881.1,705.9,841.1,216.0,71.6,241.7,118.0
miss_data[35],733.0,892.8,704.7,846.3,206.5,60.9,243.2,114.1
miss_data[36],770.7,899.6,724.6,859.6,172.1,55.0,223.8,101.4
miss_data[37],737.1,888.2,693.0,849.7,202.7,65.3,254.0,109.9
miss_data[38],726.1,889.9,690.7,843.1,211.9,63.2,255.4,115.7
miss_data[39],726.9,881.6,700.6,844.5,212.6,71.2,246.6,114.6
miss_data[40],856.5,850.5,840.9,839.0,102.8,104.8,113.0,117.5
miss_data[41],872.5,891.8,869.5,853.5,89.2,61.0,88.8,105.4
miss_data[42],869.2,888.1,850.7,848.9,91.8,63.9,104.5,109.6
miss_data[43],861.2,879.3,854.4,841.4,98.7,72.4,101.2,116.5
miss_data[44],860.7,880.0,844.5,840.8,97.0,69.3,107.7,114.5
miss_data[45],854.4,873.1,856.4,835.7,101.7,74.9,96.3,118.0
miss_data[46],869.7,864.3,865.2,853.4,92.3,93.5,92.5,105.7
miss_data[47],853.1,873.0,846.1,833.1,105.8,77.3,108.0,123.1
miss_data[48],859.3,879.9,843.5,840.9,101.3,72.0,111.5,116.5
miss_data[49],851.7,870.4,844.9,832.5,106.5,79.4,111.6,123.1
miss_data[50],873.1,888.1,869.7,851.6,88.1,64.8,87.2,107.3
miss_data[51],870.8,890.4,861.8,851.4,90.5,62.4,94.4,107.1
miss_data[52],861.5,881.1,841.0,841.9,99.0,70.9,113.6,115.7
miss_data[53],860.0,882.1,862.0,842.8,99.1,70.0,94.4,115.0
miss_data[54],858.4,878.4,850.3,839.2,101.6,73.3,107.4,117.9
miss_data[55],861.3,882.4,862.8,843.3,98.8,69.9,96.8,114.5
miss_data[56],871.7,891.0,873.3,852.1,88.6,61.0,86.2,105.3
miss_data[57],863.7,879.3,861.6,843.5,96.6,73.1,97.7,114.3
miss_data[58],860.7,878.4,854.5,839.9,98.9,73.7,104.3,117.8
miss_data[59],862.1,881.3,866.5,841.0,96.0,68.6,91.2,114.6
miss_data[60],877.9,893.7,883.3,857.5,82.9,58.8,76.7,100.9
miss_data[61],862.7,880.4,861.8,842.1,98.6,73.0,98.4,116.7
miss_data[62],868.5,887.9,868.9,848.3,91.7,64.3,90.5,109.5
miss_data[63],871.5,886.2,876.1,850.3,87.7,65.1,82.7,106.4
miss_data[64],875.0,893.1,880.8,853.7,86.4,60.3,79.6,105.2
miss_data[65],878.8,893.1,884.7,857.4,81.7,59.6,75.5,101.3
miss_data[66],879.8,897.0,882.8,858.8,80.9,56.1,77.4,99.8
miss_data[67],864.3,884.8,872.2,845.6,95.1,67.0,86.6,111.7
miss_data[68],863.5,882.6,870.4,842.8,94.6,67.6,86.7,113.0
miss_data[69],868.6,883.4,872.6,848.3,91.5,68.4,86.7,109.4
miss_data[70],876.8,896.3,883.6,857.4,83.4,56.4,75.9,100.8
miss_data[71],873.5,887.3,879.7,852.1,86.4,64.6,79.7,105.8
miss_data[72],864.1,884.0,870.6,844.6,97.5,69.9,90.4,114.9
miss_data[73],879.5,894.1,884.3,855.5,84.1,61.5,78.4,105.7
miss_data[74],877.5,895.0,883.6,856.5,83.5,58.2,76.4,102.2
miss_data[75],877.9,895.0,880.8,857.3,82.5,57.6,78.6,100.7
miss_data[76],872.3,889.4,874.5,850.1,89.3,64.4,86.3,109.3
miss_data[77],853.7,879.3,865.4,841.0,108.1,74.4,95.0,117.9
miss_data[78],858.9,880.3,868.6,842.2,99.7,70.8,89.0,114.1
miss_data[79],864.4,886.6,875.5,847.2,95.8,66.2,83.8,111.0
miss_data[80],865.0,889.5,878.3,851.5,95.7,63.2,81.0,106.4
miss_port,895.1,887.9,776.3,874.3,69.7,70.4,176.4,88.5
miss_valid,843.5,889.8,754.3,910.1,112.9,69.3,208.5,70.6
req_data[0],900.3,779.5,886.4,760.5,59.4,165.5,71.5,176.1
req_data[1],904.8,769.9,894.2,776.0,55.7,167.4,64.6,162.9
req_data[2],905.2,778.7,899.7,786.4,55.6,160.0,60.3,153.2
req_data[3],906.9,804.2,894.8,762.3,54.2,136.5,64.4,172.0
req_data[4],902.4,782.1,904.2,791.5,57.9,157.4,56.6,148.3
req_data[5],900.5,771.2,879.1,793.5,58.9,166.5,77.8,146.2
req_data[6],906.9,769.6,909.6,788.7,53.7,167.6,51.6,149.3
req_data[7],905.1,787.3,894.5,781.1,55.5,153.0,64.4,158.8
req_data[8],896.9,784.4,898.6,784.9,61.7,154.7,60.5,152.4
req_data[9],894.0,792.2,898.4,781.2,64.3,150.1,60.7,156.4
req_data[10],895.2,768.5,895.5,755.7,63.8,168.3,63.6,180.7
req_data[11],894.1,773.5,893.1,767.5,65.7,165.5,66.2,172.2
req_data[12],900.6,770.0,890.4,769.4,59.6,167.7,68.4,166.9
req_data[13],906.5,776.0,902.2,784.9,54.2,162.4,57.8,153.7
req_data[14],898.1,773.0,852.5,799.4,61.0,163.5,102.5,141.4
req_data[15],900.2,780.1,887.1,787.9,59.1,158.9,70.2,151.0
req_data[16],901.2,781.6,884.8,777.8,58.9,158.5,73.1,160.4
req_data[17],896.9,768.7,876.6,775.3,62.3,169.0,80.0,162.3
req_data[18],890.1,762.3,875.5,760.3,68.9,175.9,81.8,174.8
req_data[19],899.4,757.9,879.5,768.1,59.3,177.6,77.2,167.3
req_data[20],897.5,753.6,871.0,762.2,62.0,182.3,85.5,175.9
req_data[21],892.2,751.6,871.6,759.6,66.0,182.9,84.0,174.7
req_data[22],872.3,766.2,881.9,750.6,84.2,171.7,75.3,185.1
req_data[23],900.9,762.1,882.7,766.2,58.3,173.5,74.0,171.5
req_data[24],900.9,753.8,871.8,740.5,58.5,181.6,84.8,193.3
req_data[25],900.7,788.8,871.3,773.0,59.0,151.7,85.5,164.2
req_data[26],904.3,762.2,870.7,750.6,55.7,174.0,85.5,185.6
req_data[27],901.6,762.2,864.5,751.9,58.3,174.5,90.8,184.8
req_data[28],898.6,761.1,871.9,755.2,60.4,174.1,84.6,179.0
req_data[29],897.4,768.9,870.8,765.8,62.4,168.8,86.0,171.4
req_data[30],900.0,756.0,862.7,726.5,59.6,179.5,93.2,211.9
req_data[31],893.3,756.9,867.4,748.6,65.1,178.3,88.5,191.6
req_data[32],895.9,756.1,869.2,755.0,63.6,179.9,87.6,180.1
req_data[33],898.1,751.6,871.3,799.9,61.4,183.0,85.4,141.2
req_data[34],897.4,767.3,866.3,763.4,61.8,170.8,89.8,172.1
req_data[35],894.3,772.6,860.2,768.5,64.4,163.0,94.5,168.2
req_data[36],896.3,763.4,852.6,786.7,62.6,174.0,102.6,158.8
req_data[37],897.4,763.6,876.1,767.4,61.9,173.5,81.1,171.2
req_data[38],899.5,775.9,857.7,766.0,60.5,164.6,98.4,172.2
req_data[39],900.4,763.4,859.7,754.8,60.0,174.4,96.8,179.7
req_data[40],892.9,761.0,861.8,769.0,66.3,177.0,94.7,168.1
req_data[41],900.8,742.8,855.8,764.1,59.3,192.3,99.1,171.9
req_data[42],898.1,764.5,856.4,745.7,62.3,173.8,99.8,187.9
req_data[43],900.6,746.3,847.1,795.6,60.0,188.6,106.8,151.5
req_data[44],891.7,740.8,842.8,757.7,68.2,194.6,111.0,178.6
req_data[45],891.8,748.2,840.8,744.7,68.2,188.0,112.8,189.3
req_data[46],893.9,750.0,844.6,767.4,66.0,186.9,109.3,170.5
req_data[47],899.1,757.6,851.4,733.9,61.5,180.4,104.4,201.1
req_data[48],895.4,760.7,850.9,756.8,64.7,177.7,104.4,178.0
req_data[49],899.3,761.6,845.9,771.2,60.3,175.6,107.3,167.3
req_data[50],894.8,745.1,848.7,773.1,64.2,189.1,104.9,165.6
req_data[51],895.6,742.3,810.9,750.5,64.7,192.0,141.4,185.5
req_data[52],893.0,760.1,843.5,766.2,65.2,176.9,108.9,169.4
req_data[53],896.0,766.4,843.6,750.9,63.1,169.9,109.4,182.0
req_data[54],895.3,748.3,834.6,750.6,64.6,187.5,118.0,185.1
req_data[55],896.0,755.3,837.1,769.9,64.3,182.3,115.7,167.2
req_data[56],890.6,749.9,853.7,749.7,68.7,187.1,102.6,186.5
req_data[57],896.1,735.2,849.7,768.2,64.4,198.5,105.3,172.1
req_data[58],897.0,757.1,846.9,772.6,62.8,178.9,106.8,166.4
req_data[59],892.1,770.7,842.9,766.0,66.5,165.7,111.3,169.6
req_data[60],900.1,769.7,791.6,740.1,59.5,168.7,158.5,193.7
req_data[61],896.4,763.2,838.2,763.8,63.5,175.9,114.9,174.1
req_data[62],888.9,747.9,825.6,750.8,70.3,188.5,125.6,185.5
req_data[63],891.0,728.3,845.7,725.3,68.6,203.6,108.3,205.6
req_data[64],890.6,724.8,835.5,747.6,68.7,206.7,117.5,187.7
req_data[65],888.9,745.9,838.9,749.9,70.8,189.9,114.7,186.2
req_data[66],893.4,746.2,839.7,747.0,65.3,189.5,114.1,187.4
req_data[67],891.5,752.0,840.9,749.0,67.8,184.9,113.5,188.3
req_data[68],895.0,765.0,836.4,754.9,63.9,173.9,116.9,181.2
req_data[69],887.9,721.5,847.2,683.5,70.2,208.6,106.7,244.8
req_data[70],888.7,732.0,851.6,651.7,68.8,197.0,102.5,272.9
req_data[71],887.7,746.2,820.0,754.4,70.4,188.9,131.5,182.4
req_data[72],886.2,762.3,842.4,794.6,71.1,172.5,110.4,149.4
req_data[73],889.0,726.2,845.7,770.6,68.5,203.3,106.3,168.4
req_data[74],894.8,737.4,858.9,763.6,64.2,196.0,96.6,174.3
req_data[75],889.6,744.2,853.1,747.8,68.2,188.0,99.9,185.5
req_data[76],894.5,745.7,856.2,753.3,64.1,185.9,97.2,181.5
req_data[77],898.5,766.5,850.5,777.2,60.6,171.9,103.5,162.4
req_data[78],890.5,721.0,836.0,767.0,67.7,209.2,116.7,171.1
req_data[79],890.0,760.5,836.0,755.1,68.4,176.7,116.8,181.4
req_data[80],897.0,763.9,843.1,758.1,62.0,173.2,110.3,178.6
req_port,900.5,757.3,889.9,777.2,59.4,185.8,68.4,168.2
req_valid,906.1,726.6,897.0,776.2,54.3,206.8,62.1,169.6
rsp_data[0],844.9,752.1,850.7,737.8,107.7,192.0,89.7,188.6
rsp_data[1],812.3,700.5,816.3,677.9,137.9,232.6,124.0,238.0
rsp_data[2],808.0,695.3,809.1,684.0,143.0,242.6,129.9,232.3
rsp_data[3],807.7,702.9,816.8,685.6,142.8,237.3,117.0,232.2
rsp_data[4],836.0,739.8,856.6,730.4,112.1,199.5,84.0,192.1
rsp_data[5],832.8,720.3,854.6,693.5,120.5,220.7,93.0,229.9
rsp_data[6],854.8,742.3,854.2,693.5,101.2,204.1,87.7,232.0
rsp_data[7],855.3,741.9,862.2,737.4,95.0,193.0,86.7,191.3
rsp_data[8],847.9,734.3,846.1,737.1,94.4,204.2,91.4,193.8
rsp_data[9],856.0,735.7,845.3,720.2,92.9,198.4,94.0,212.9
rsp_data[10],850.9,731.3,850.2,717.2,91.7,203.9,92.0,210.6
rsp_data[11],851.5,739.3,850.7,707.1,93.5,192.9,93.9,213.6
rsp_data[12],864.7,741.0,866.7,746.8,83.6,196.1,81.5,191.5
rsp_data[13],849.9,737.6,856.7,730.2,108.6,209.3,91.0,206.9
rsp_data[14],855.3,708.0,853.2,722.1,102.7,232.0,91.9,213.4
rsp_data[15],835.9,732.5,846.9,686.4,116.3,212.7,99.5,238.9
rsp_data[16],851.2,732.1,847.5,722.9,95.1,202.5,97.2,212.4
rsp_data[17],852.1,719.6,854.4,719.4,107.6,224.1,92.6,217.0
rsp_data[18],837.2,725.3,847.1,728.4,116.2,214.3,102.7,207.6
rsp_data[19],836.4,722.3,853.0,712.3,115.7,218.4,95.8,216.4
rsp_data[20],840.2,742.2,853.6,731.2,116.9,204.3,102.4,204.0
rsp_data[21],847.9,729.4,858.7,722.3,110.1,214.9,95.7,210.9
rsp_data[22],840.9,722.6,861.7,730.3,117.5,218.7,97.3,211.4
rsp_data[23],822.6,693.4,850.9,702.7,130.4,242.7,103.3,229.1
rsp_data[24],825.5,728.6,854.6,725.5,125.3,210.7,102.0,210.2
rsp_data[25],817.6,710.4,848.0,718.3,129.0,227.8,100.5,214.0
rsp_data[26],820.7,695.9,849.1,708.2,130.5,236.0,106.6,225.6
rsp_data[27],824.7,715.7,855.6,727.0,125.2,225.0,97.5,207.6
rsp_data[28],835.1,728.3,860.4,712.3,114.7,219.4,90.3,218.2
rsp_data[29],828.2,717.3,860.3,740.2,120.2,226.0,87.7,194.0
rsp_data[30],810.9,675.5,848.9,697.0,135.6,262.0,100.4,230.1
rsp_data[31],815.9,706.3,853.1,687.5,133.5,232.7,97.5,232.8
rsp_data[32],819.3,716.8,849.6,698.9,128.0,224.0,97.9,232.2
rsp_data[33],820.5,706.0,856.7,694.5,134.0,237.4,94.5,233.8
rsp_data[34],815.8,690.2,853.9,660.2,130.8,242.4,96.1,252.3
rsp_data[35],811.2,708.6,856.9,687.8,135.7,224.7,90.3,231.1
rsp_data[36],808.8,671.0,853.8,708.9,134.5,261.2,93.1,217.4
rsp_data[37],823.2,691.7,866.9,666.2,125.2,243.4,42.2,252.0
rsp_data[38],798.9,670.4,846.8,707.6,148.7,266.1,104.3,222.4
rsp_data[39],821.8,687.8,866.6,691.9,127.0,244.3,87.7,231.1
rsp_data[40],827.5,721.7,867.6,672.3,120.5,222.2,38.8,241.9
rsp_data[41],816.3,704.0,869.9,686.8,129.5,229.6,38.9,231.5
rsp_data[42],812.3,704.7,855.8,657.3,135.7,231.0,91.1,257.0
rsp_data[43],812.1,700.0,861.2,681.0,140.0,239.4,89.4,240.7
rsp_data[44],809.9,717.5,857.4,673.3,138.8,222.5,93.0,247.3
rsp_data[45],808.0,702.6,857.9,688.5,140.3,233.5,93.3,236.1
rsp_data[46],806.7,709.7,861.2,688.1,141.6,226.4,88.8,224.6
rsp_data[47],811.0,727.4,862.4,678.0,137.9,215.8,88.3,229.9
rsp_data[48],814.3,705.1,861.6,710.9,134.7,230.6,45.2,197.2
rsp_data[49],816.3,716.6,863.0,675.4,135.5,222.5,89.8,232.0
rsp_data[50],812.6,684.0,857.6,656.0,137.5,253.0,92.3,260.1
rsp_data[51],815.0,708.2,863.5,686.1,137.1,228.9,88.9,223.4
rsp_data[52],806.0,719.8,871.5,673.2,144.8,219.5,39.8,248.3
rsp_data[53],802.1,707.8,865.6,706.8,135.4,220.3,42.2,219.2
rsp_data[54],817.9,740.6,873.6,717.0,134.3,205.5,39.4,206.7
rsp_data[55],813.3,682.8,856.5,670.9,134.2,252.4,95.4,253.3
rsp_data[56],817.5,694.9,852.1,726.9,137.2,239.1,95.2,201.3
rsp_data[57],833.8,719.8,869.0,684.8,129.7,220.0,43.6,239.4
rsp_data[58],799.5,712.7,850.0,672.3,147.3,223.7,96.1,245.9
rsp_data[59],806.8,696.8,852.5,674.6,140.4,233.6,97.5,246.3
rsp_data[60],811.2,696.5,854.1,681.7,131.9,233.5,95.4,228.0
rsp_data[61],820.2,705.5,848.8,701.5,128.4,232.0,100.5,225.3
rsp_data[62],807.6,664.9,848.9,698.6,136.8,266.1,97.2,226.1
rsp_data[63],820.1,721.3,854.8,714.7,130.1,224.0,94.1,216.6
rsp_data[64],785.7,696.5,841.3,717.2,164.1,242.8,104.6,210.1
rsp_data[65],822.4,743.6,857.0,703.7,123.9,196.6,92.3,223.8
rsp_port,640.1,509.9,607.1,499.2,77.0,202.5,72.7,206.0
rsp_valid,684.1,569.7,664.6,542.3,37.2,145.1,29.2,161.4
rsp_walk,676.9,573.8,675.2,556.7,46.9,163.9,44.1,155.7
rst_n,800.0,842.9,777.0,837.7,126.4,83.5,145.3,87.7
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,858.9,688.0,790.8,660.9,126.2,272.0,184.5,294.1
test_mode,,,,,,,,
