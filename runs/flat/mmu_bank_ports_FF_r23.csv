port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],601.7,779.6,601.7,774.5,326.7,163.5,326.7,168.0
cmd_aux[1],659.0,808.1,658.4,774.7,271.8,139.3,272.3,169.1
cmd_aux[2],597.4,815.9,595.9,786.5,320.3,131.6,321.4,158.0
cmd_aux[3],644.4,801.8,643.4,785.9,285.0,146.1,285.8,160.3
cmd_aux[4],589.1,788.1,587.3,771.1,327.6,156.9,329.0,172.0
cmd_aux[5],645.5,804.2,644.2,769.5,282.8,142.4,283.8,173.5
cmd_aux[6],660.7,894.0,662.5,893.7,268.3,63.3,266.8,63.5
cmd_aux[7],740.6,896.5,740.8,896.7,203.2,59.9,202.9,59.7
cmd_aux[8],711.7,902.5,711.3,903.5,227.0,54.8,227.2,53.9
cmd_aux[9],721.5,898.1,721.3,899.5,219.1,59.7,219.2,58.3
cmd_aux[10],744.6,894.8,744.0,895.1,200.8,61.3,201.3,61.0
cmd_aux[11],740.6,895.5,740.8,896.4,204.9,61.3,204.6,60.3
cmd_credit,796.3,922.9,768.2,931.1,154.2,56.6,199.8,49.4
cmd_data[0],749.1,900.4,749.9,900.8,196.0,56.9,195.4,56.4
cmd_data[1],729.4,892.7,730.2,892.6,215.2,64.4,214.6,64.4
cmd_data[2],743.3,897.4,743.6,892.6,201.6,59.5,201.4,63.9
cmd_data[3],702.3,889.6,702.8,889.2,234.7,67.0,234.3,67.3
cmd_data[4],671.6,897.5,672.0,895.3,259.6,60.2,259.3,62.1
cmd_data[5],725.7,900.3,725.9,897.2,218.3,57.8,218.1,60.6
cmd_data[6],742.6,907.6,742.5,899.7,203.5,51.0,203.6,58.2
cmd_data[7],756.9,905.4,756.3,897.8,190.2,53.6,190.7,60.5
cmd_data[8],723.4,905.7,724.5,896.1,218.2,53.4,217.3,62.5
cmd_data[9],713.2,905.3,715.5,896.7,226.8,53.8,224.9,61.7
cmd_data[10],710.3,910.2,711.9,898.9,228.1,49.6,226.8,60.0
cmd_data[11],739.1,909.8,741.1,901.1,205.2,50.0,203.5,57.9
cmd_data[12],666.9,908.8,668.7,895.3,264.2,50.0,262.7,62.7
cmd_data[13],692.6,892.9,693.0,884.0,245.2,64.4,244.8,72.5
cmd_data[14],729.6,890.0,731.8,879.8,213.7,66.9,211.9,76.6
cmd_data[15],734.8,907.8,736.1,893.8,208.6,52.0,207.5,64.9
cmd_data[16],700.1,904.9,701.5,894.9,237.3,53.4,236.1,62.8
cmd_data[17],711.7,902.6,713.5,890.6,227.1,55.2,225.6,66.4
cmd_data[18],639.5,906.8,640.9,895.0,285.8,52.6,284.6,63.7
cmd_data[19],710.0,898.8,711.7,889.3,229.1,59.0,227.6,68.1
cmd_data[20],724.4,905.0,726.3,892.6,217.1,54.0,215.5,65.7
cmd_data[21],741.8,908.5,744.3,900.1,202.2,50.4,200.1,58.1
cmd_data[22],666.1,896.0,665.3,885.8,265.6,62.3,266.2,72.3
cmd_data[23],740.1,908.9,739.7,898.0,204.0,50.2,204.3,60.3
cmd_data[24],686.0,903.8,686.2,895.9,249.6,55.5,249.4,62.9
cmd_data[25],723.6,900.6,723.5,892.6,218.6,57.5,218.6,64.9
cmd_data[26],689.9,897.9,690.5,892.0,244.5,59.5,244.0,64.9
cmd_data[27],688.8,897.5,689.9,893.1,248.2,59.9,247.3,63.8
cmd_data[28],750.4,892.2,750.0,886.6,196.8,65.1,197.2,70.2
cmd_data[29],688.4,894.2,690.9,892.0,247.2,63.2,245.2,65.3
cmd_data[30],720.8,888.8,722.5,888.2,220.6,67.4,219.2,67.9
cmd_data[31],700.7,887.6,702.2,888.3,237.3,68.5,236.0,67.8
cmd_data[32],582.7,886.9,585.2,886.5,333.0,69.4,330.9,69.8
cmd_data[33],670.9,893.1,672.9,890.9,261.3,63.6,259.5,65.5
cmd_data[34],665.9,885.6,666.6,884.2,264.8,70.5,264.3,71.8
cmd_data[35],724.5,889.3,724.9,884.6,218.1,67.0,217.7,71.4
cmd_data[36],671.7,894.8,671.2,888.1,261.6,63.1,261.9,69.6
cmd_data[37],727.6,892.3,725.9,888.8,215.3,64.5,216.7,67.9
cmd_data[38],702.6,894.5,705.4,883.2,235.4,63.0,233.0,73.7
cmd_data[39],689.1,894.5,688.2,890.3,247.5,63.2,248.2,67.3
cmd_data[40],661.7,883.4,662.5,871.2,269.0,72.8,268.3,84.6
cmd_data[41],686.5,889.5,686.8,884.2,249.5,67.5,249.2,72.6
cmd_data[42],610.2,886.9,612.1,873.1,312.7,69.9,311.1,82.8
cmd_data[43],688.2,901.8,690.1,894.2,245.3,55.6,243.8,63.1
cmd_data[44],675.7,857.4,676.7,846.7,260.9,97.8,260.0,107.3
cmd_data[45],701.5,872.3,703.3,866.1,238.8,84.5,237.3,90.1
cmd_data[46],649.4,887.7,650.0,870.2,278.6,69.0,278.0,85.5
cmd_data[47],704.6,899.2,704.6,888.0,233.5,59.1,233.5,69.7
cmd_data[48],598.0,884.7,601.4,881.3,320.1,72.2,317.3,75.2
cmd_data[49],725.2,891.1,727.7,886.8,216.6,66.2,214.6,70.2
cmd_data[50],700.4,878.4,700.9,880.0,236.1,77.6,235.6,75.9
cmd_data[51],689.3,888.7,691.8,886.5,244.7,68.0,242.6,70.1
cmd_data[52],629.3,888.2,632.6,885.9,292.8,68.5,290.1,70.4
cmd_data[53],645.1,880.1,646.5,877.0,280.2,75.7,279.1,78.5
cmd_data[54],680.2,888.5,683.8,887.8,253.4,68.4,250.4,68.8
cmd_data[55],673.4,889.6,674.4,888.4,256.5,66.9,255.7,67.8
cmd_data[56],687.5,884.2,690.6,884.0,246.4,71.7,243.8,71.7
cmd_data[57],671.7,877.5,674.2,878.7,260.1,77.8,258.1,76.5
cmd_data[58],583.9,879.7,586.8,880.9,329.0,74.6,326.7,73.3
cmd_data[59],681.1,882.8,680.6,888.2,252.0,73.0,252.3,67.4
cmd_data[60],608.1,884.6,608.9,887.9,310.9,71.9,310.3,68.5
cmd_data[61],722.8,884.9,723.2,888.3,215.3,71.3,215.0,67.5
cmd_data[62],599.7,881.9,601.1,887.3,316.7,74.2,315.5,68.8
cmd_data[63],739.7,861.5,739.6,884.9,205.9,92.7,206.1,71.1
cmd_op[0],742.5,895.0,742.2,895.8,202.6,61.8,202.8,61.1
cmd_op[1],746.9,896.5,746.8,897.4,198.8,61.2,198.8,60.4
cmd_op[2],752.0,899.4,751.9,901.6,194.6,58.6,194.7,56.5
cmd_port,718.6,870.4,718.5,887.9,217.9,83.1,218.0,66.2
cmd_set[0],735.8,899.5,735.6,902.5,207.7,57.9,207.9,55.2
cmd_set[1],759.1,890.9,759.5,894.7,187.9,65.2,187.5,61.8
cmd_set[2],702.6,901.4,703.1,905.0,234.2,56.0,233.8,52.7
cmd_set[3],741.4,907.8,741.4,911.4,200.8,49.3,200.7,46.0
cmd_set[4],719.0,901.7,719.2,905.9,221.7,55.8,221.5,52.1
cmd_set[5],721.9,899.7,722.0,904.3,218.5,57.6,218.4,53.4
cmd_set[6],740.7,905.5,741.0,906.2,201.7,52.0,201.5,51.3
cmd_set[7],724.1,897.2,724.0,901.6,215.4,59.7,215.4,55.6
cmd_valid,752.6,895.9,745.8,890.7,195.6,60.9,198.7,65.2
miss_cause[0],794.9,920.7,784.7,908.1,155.7,39.0,168.4,54.3
miss_cause[1],797.4,917.6,809.8,908.2,154.7,41.4,145.6,53.2
miss_data[0],762.8,885.9,750.4,868.9,181.9,68.2,196.8,88.5
miss_data[1],763.0,883.3,738.7,870.5,182.8,71.2,209.1,86.9
miss_data[2],742.4,874.1,737.7,867.8,203.6,81.7,209.7,88.9
miss_data[3],744.9,881.7,748.7,864.8,197.7,72.4,199.5,92.2
miss_data[4],747.6,881.8,738.5,869.2,196.3,72.2,208.4,87.7
miss_data[5],758.0,876.6,738.2,866.9,187.4,78.0,208.4,90.0
miss_data[6],754.7,888.7,747.2,872.5,189.8,65.1,199.5,84.7
miss_data[7],751.6,875.3,739.1,859.1,191.9,76.4,206.6,95.5
miss_data[8],745.9,884.2,727.0,868.4,197.3,68.8,218.8,87.7
miss_data[9],739.8,872.5,748.5,868.0,205.6,84.1,199.1,89.5
miss_data[10],742.8,882.8,731.6,864.4,200.3,71.4,214.8,92.7
miss_data[11],753.7,881.2,742.1,865.3,190.3,72.9,205.0,91.7
miss_data[12],745.9,885.6,736.7,870.4,197.6,68.9,210.7,87.5
miss_data[13],737.0,869.4,869.1,861.0,207.8,87.1,85.8,96.2
miss_data[14],749.4,876.9,735.3,864.8,194.9,77.1,206.3,92.1
miss_data[15],765.0,886.3,726.4,872.1,180.4,68.6,219.6,84.5
miss_data[16],731.0,873.3,856.1,871.3,214.3,83.4,101.7,85.2
miss_data[17],738.9,881.9,738.3,870.1,203.3,71.9,208.1,86.1
miss_data[18],742.1,871.5,735.0,870.9,203.8,84.9,211.3,85.6
miss_data[19],739.4,867.9,748.0,868.2,206.5,87.1,199.6,87.0
miss_data[20],748.9,877.3,729.4,877.0,198.2,79.6,216.8,79.9
miss_data[21],729.2,874.6,733.3,873.8,216.3,81.4,212.1,82.1
miss_data[22],743.7,877.5,760.8,875.0,202.5,80.4,182.6,82.7
miss_data[23],722.7,877.6,737.2,873.6,221.9,80.5,209.5,84.7
miss_data[24],751.1,903.6,742.2,869.8,187.9,49.1,205.4,88.4
miss_data[25],723.6,861.3,717.0,856.7,220.9,94.5,226.3,99.2
miss_data[26],778.1,904.1,752.1,868.3,163.6,48.2,196.5,89.1
miss_data[27],758.9,873.9,733.5,871.5,186.1,83.2,211.8,86.3
miss_data[28],755.8,863.3,732.8,862.0,183.0,93.1,212.0,94.3
miss_data[29],743.0,863.6,729.0,864.1,203.4,93.5,216.4,93.3
miss_data[30],738.8,877.8,721.1,876.1,206.4,80.4,223.1,81.9
miss_data[31],716.3,870.5,737.2,868.7,227.5,86.8,208.3,88.4
miss_data[32],796.9,876.7,738.0,872.2,146.5,81.6,209.3,86.7
miss_data[33],769.7,906.5,742.3,872.8,171.2,46.3,204.9,85.5
miss_data[34],765.0,898.0,725.6,864.2,175.1,54.3,220.1,93.4
miss_data[35],744.7,909.5,735.1,869.8,192.7,43.6,211.4,88.6
miss_data[36],774.7,916.1,767.6,882.2,166.1,38.1,180.6,77.2
miss_data[37],780.9,904.6,726.0,872.5,160.8,48.3,220.2,85.4
miss_data[38],773.4,906.2,735.2,864.2,166.9,46.5,211.6,93.0
miss_data[39],771.5,897.6,710.0,867.4,169.6,54.8,233.9,90.1
miss_data[40],868.0,862.8,848.1,861.6,93.0,92.4,108.0,93.4
miss_data[41],883.1,908.3,869.7,876.2,80.2,44.1,88.9,81.0
miss_data[42],879.9,905.4,858.4,871.8,82.7,46.2,99.1,85.0
miss_data[43],872.0,896.1,856.8,864.2,89.5,55.3,100.3,92.0
miss_data[44],871.5,896.5,852.4,863.6,87.9,52.5,101.9,90.0
miss_data[45],865.3,889.1,857.0,858.2,92.4,58.4,97.0,94.0
miss_data[46],880.4,875.5,875.2,876.3,83.2,81.7,83.3,81.2
miss_data[47],864.0,888.9,852.1,855.9,96.5,61.0,103.8,98.6
miss_data[48],869.9,896.0,861.4,863.4,92.3,55.4,96.6,92.5
miss_data[49],862.5,886.6,854.6,855.0,97.3,62.9,103.6,99.0
miss_data[50],883.6,905.4,874.0,874.0,79.2,47.0,84.7,83.3
miss_data[51],881.9,906.6,868.3,873.9,80.9,45.8,89.9,83.0
miss_data[52],872.7,897.2,861.3,864.4,89.2,54.4,95.6,91.7
miss_data[53],873.5,898.2,866.9,865.3,88.6,53.6,91.5,90.9
miss_data[54],869.8,894.4,860.1,861.7,91.5,56.8,99.4,93.9
miss_data[55],872.1,898.6,873.9,865.8,89.6,53.3,87.8,90.5
miss_data[56],883.3,907.0,882.7,874.6,78.3,44.6,78.6,81.3
miss_data[57],874.2,895.5,872.0,866.0,87.7,56.4,89.3,90.2
miss_data[58],870.4,895.0,864.3,862.4,90.9,56.7,96.3,93.8
miss_data[59],873.6,897.1,875.7,863.5,85.9,52.4,83.7,90.5
miss_data[60],889.4,910.2,892.6,880.1,72.8,41.8,69.2,76.7
miss_data[61],874.3,897.1,870.7,864.6,88.3,55.8,91.2,92.7
miss_data[62],880.3,903.6,878.4,870.6,81.3,48.1,82.8,85.7
miss_data[63],881.0,902.7,886.0,872.7,79.8,48.2,74.7,82.4
miss_data[64],886.6,909.7,890.2,876.2,76.2,43.2,72.0,81.2
miss_data[65],888.5,909.1,894.1,879.9,73.8,42.9,67.9,77.2
miss_data[66],889.4,913.8,892.3,881.3,73.0,38.7,69.8,75.8
miss_data[67],872.6,901.5,881.5,868.1,88.4,49.7,79.0,87.7
miss_data[68],875.1,899.2,879.7,865.3,84.3,50.3,79.2,88.9
miss_data[69],880.3,898.8,882.1,870.8,81.2,52.5,78.9,85.4
miss_data[70],886.5,913.0,893.0,879.9,75.5,39.0,68.3,76.7
miss_data[71],883.2,904.1,888.9,874.6,78.5,47.5,72.2,81.8
miss_data[72],873.7,900.7,880.0,867.0,89.6,52.6,82.7,90.9
miss_data[73],888.4,910.4,893.6,878.0,76.9,44.6,70.8,81.7
miss_data[74],886.5,911.8,892.9,879.0,76.3,40.8,68.9,78.1
miss_data[75],887.6,911.9,890.2,879.8,74.6,40.2,71.0,76.7
miss_data[76],881.4,905.9,883.9,872.6,82.0,47.4,78.6,85.3
miss_data[77],863.3,896.0,874.9,863.5,100.2,57.0,87.3,93.8
miss_data[78],869.0,897.1,878.0,864.7,91.4,53.4,81.5,90.1
miss_data[79],875.5,903.4,884.9,869.7,86.8,48.8,76.2,86.9
miss_data[80],874.6,906.2,887.6,874.0,87.9,45.9,73.4,82.4
miss_port,905.9,914.5,791.4,896.7,60.6,44.0,159.4,64.4
miss_valid,827.0,935.6,813.7,934.1,124.8,41.9,137.9,46.8
req_data[0],876.4,793.6,862.1,733.8,83.5,154.5,96.0,200.6
req_data[1],881.2,771.6,869.9,761.4,79.6,168.4,89.3,176.8
req_data[2],881.5,763.5,874.5,759.8,79.6,174.8,85.6,176.9
req_data[3],882.6,785.2,870.7,753.3,78.7,156.2,88.7,181.2
req_data[4],877.5,763.8,878.3,773.5,82.9,175.0,82.4,164.4
req_data[5],876.3,779.6,853.5,786.9,83.3,161.9,103.6,154.5
req_data[6],883.1,777.1,884.3,752.7,77.7,164.3,76.9,181.3
req_data[7],880.9,768.7,871.7,762.2,79.9,170.9,87.5,173.8
req_data[8],873.1,750.4,872.3,781.7,85.8,185.8,86.7,159.4
req_data[9],869.5,779.0,871.4,765.0,89.0,160.9,87.4,171.4
req_data[10],870.5,734.2,871.1,759.1,88.6,199.1,88.3,179.6
req_data[11],870.2,739.5,869.1,757.3,89.8,196.8,90.7,182.1
req_data[12],876.9,748.6,865.1,747.7,83.5,189.0,93.8,187.0
req_data[13],883.1,764.5,878.9,761.6,77.9,174.7,81.5,175.2
req_data[14],873.5,735.7,841.1,759.9,85.7,197.7,115.2,176.4
req_data[15],876.3,765.8,853.9,767.8,83.3,172.4,102.7,171.1
req_data[16],877.1,776.3,862.5,754.3,83.1,164.4,96.0,180.6
req_data[17],871.6,754.9,853.2,757.7,87.7,182.8,103.6,178.0
req_data[18],865.2,745.4,851.8,720.2,93.9,192.2,105.8,210.5
req_data[19],874.8,749.4,856.1,745.8,84.0,186.8,101.1,187.7
req_data[20],873.9,757.7,844.2,742.6,86.0,180.4,112.3,193.9
req_data[21],868.5,753.6,841.8,736.4,90.0,184.2,113.5,196.0
req_data[22],845.6,739.4,854.2,735.4,111.0,195.6,102.8,199.2
req_data[23],877.1,749.7,857.2,730.6,82.3,186.1,99.6,202.5
req_data[24],875.7,758.8,843.9,724.7,83.7,180.0,112.6,209.2
req_data[25],876.8,760.9,845.0,735.0,83.0,177.7,111.7,197.3
req_data[26],879.9,751.3,851.2,736.2,80.2,185.0,105.6,199.4
req_data[27],877.4,765.5,840.1,690.3,82.7,173.8,115.4,239.1
req_data[28],873.8,735.3,847.1,747.0,85.4,198.2,109.6,187.9
req_data[29],873.5,742.1,844.3,767.0,86.5,193.6,112.7,173.1
req_data[30],875.4,738.9,838.8,727.2,84.4,196.0,117.4,213.6
req_data[31],870.0,773.2,836.3,750.9,88.8,167.5,119.0,191.9
req_data[32],871.9,734.3,845.5,737.2,87.9,200.4,111.6,196.6
req_data[33],874.7,747.7,844.6,759.0,85.1,188.9,111.9,178.5
req_data[34],873.3,754.8,843.5,726.8,86.1,183.8,113.0,204.2
req_data[35],870.2,750.1,836.9,723.8,88.7,184.2,118.2,207.0
req_data[36],872.3,757.2,835.3,682.7,86.8,181.4,120.9,246.2
req_data[37],872.9,753.6,853.8,735.7,86.6,184.7,104.1,199.8
req_data[38],875.5,741.9,833.3,759.4,84.7,194.5,123.1,178.3
req_data[39],876.9,737.3,837.9,759.5,83.8,199.0,119.1,179.6
req_data[40],868.5,753.9,836.5,747.1,90.9,185.4,120.1,188.1
req_data[41],876.5,743.2,826.6,722.3,83.7,193.9,128.3,207.9
req_data[42],873.8,750.9,830.8,756.0,86.8,188.1,125.6,182.1
req_data[43],873.9,743.7,832.0,758.4,86.5,193.3,123.3,185.9
req_data[44],867.3,725.0,823.4,719.4,92.7,210.3,131.5,212.5
req_data[45],867.1,738.6,830.1,714.1,93.1,198.4,125.1,215.5
req_data[46],868.9,752.4,810.6,750.4,91.0,186.7,142.2,186.6
req_data[47],874.5,751.9,835.5,703.8,86.2,187.9,121.3,228.5
req_data[48],871.4,746.3,816.2,741.6,88.9,192.4,137.7,194.7
req_data[49],875.3,747.1,823.3,735.7,84.6,190.1,130.3,198.4
req_data[50],870.2,750.5,816.1,738.6,89.0,187.2,136.4,197.0
req_data[51],872.4,747.4,774.3,741.7,88.2,191.4,177.0,195.5
req_data[52],870.2,739.8,820.2,736.0,88.4,194.8,132.4,196.2
req_data[53],870.8,733.8,815.7,718.6,88.4,198.7,136.3,210.4
req_data[54],870.4,742.5,825.1,731.4,89.6,194.9,130.9,204.1
req_data[55],873.4,759.9,817.3,734.1,87.3,180.4,136.1,198.5
req_data[56],865.3,751.0,832.7,734.3,94.2,188.2,123.2,202.3
req_data[57],871.7,748.0,818.2,712.2,89.0,190.1,136.2,221.4
req_data[58],874.0,738.8,821.8,766.0,86.2,196.5,132.2,174.0
req_data[59],868.0,724.0,834.0,734.4,90.9,205.9,121.2,197.6
req_data[60],875.7,729.2,770.8,737.2,84.1,204.3,180.0,198.6
req_data[61],870.4,743.8,808.6,760.2,89.5,194.0,144.2,177.4
req_data[62],866.0,735.2,810.4,722.2,93.6,200.8,142.1,211.7
req_data[63],867.0,726.3,809.4,744.4,92.9,207.9,143.3,193.1
req_data[64],868.2,722.2,816.4,738.4,91.4,211.4,137.5,197.6
req_data[65],865.7,723.7,819.7,753.1,94.3,209.8,134.4,185.9
req_data[66],869.3,745.5,815.4,739.9,89.6,192.5,138.6,195.7
req_data[67],865.7,733.2,815.0,735.7,93.6,202.2,139.6,201.6
req_data[68],871.0,745.1,808.8,748.1,88.2,191.5,144.1,189.4
req_data[69],865.3,741.7,811.1,679.2,93.2,195.5,142.1,252.1
req_data[70],865.0,700.0,823.5,675.1,92.7,225.2,130.2,254.6
req_data[71],862.8,744.1,797.9,725.0,95.4,193.4,153.8,208.8
req_data[72],867.3,716.8,807.1,749.1,91.0,212.0,145.1,187.2
req_data[73],865.9,690.9,838.1,726.3,92.1,233.0,116.3,206.3
req_data[74],870.6,730.7,832.5,754.5,88.7,204.3,123.0,184.0
req_data[75],866.0,677.9,829.7,752.4,92.2,244.9,124.3,185.0
req_data[76],867.8,715.7,823.0,739.8,90.7,213.7,129.6,195.0
req_data[77],875.4,764.7,821.3,763.9,84.2,175.0,132.6,175.8
req_data[78],869.4,723.0,825.3,731.9,89.5,210.8,129.1,202.4
req_data[79],867.0,737.5,810.4,738.4,91.6,198.1,142.5,196.8
req_data[80],879.0,757.5,816.9,757.5,81.0,181.2,136.9,181.3
req_port,876.5,767.2,866.7,780.4,83.6,178.3,91.9,166.5
req_valid,882.2,726.0,872.2,782.2,78.4,210.1,87.1,165.3
rsp_data[0],865.8,742.2,877.5,713.0,87.2,196.4,22.4,206.7
rsp_data[1],832.3,714.1,840.7,690.1,117.3,218.5,100.5,225.1
rsp_data[2],830.2,702.2,833.2,658.3,120.9,234.3,106.4,255.6
rsp_data[3],830.1,739.5,843.9,691.4,120.9,204.0,90.5,229.5
rsp_data[4],872.5,758.3,880.2,727.2,39.8,182.3,26.0,197.8
rsp_data[5],859.0,710.5,877.3,718.5,96.7,225.3,37.5,209.4
rsp_data[6],882.2,762.9,880.8,721.2,34.1,185.8,32.7,208.3
rsp_data[7],878.9,748.2,885.5,727.1,32.3,186.5,24.9,199.3
rsp_data[8],873.3,751.0,871.7,745.8,38.5,183.4,35.2,174.7
rsp_data[9],879.5,766.0,870.0,734.1,36.4,170.8,39.0,188.2
rsp_data[10],874.2,738.6,879.7,721.8,39.7,195.4,33.8,204.5
rsp_data[11],875.1,753.9,871.3,734.9,41.3,180.7,43.0,191.2
rsp_data[12],890.3,767.9,888.1,718.2,28.7,172.1,30.2,204.5
rsp_data[13],872.4,768.3,880.1,728.0,85.9,181.2,36.5,205.6
rsp_data[14],876.6,723.2,877.0,728.7,40.0,216.9,38.0,204.4
rsp_data[15],864.8,717.0,871.7,728.8,88.3,222.0,36.2,202.5
rsp_data[16],876.1,722.6,877.3,744.5,41.7,209.2,39.7,182.6
rsp_data[17],881.0,730.6,881.4,728.2,40.2,211.5,37.0,208.3
rsp_data[18],862.3,728.8,871.1,714.3,92.1,209.5,42.2,218.2
rsp_data[19],862.1,725.6,878.7,715.4,91.8,212.7,34.2,212.0
rsp_data[20],867.8,701.7,881.4,721.6,91.4,235.4,34.3,211.3
rsp_data[21],868.0,747.4,880.9,732.6,89.4,198.0,30.9,199.3
rsp_data[22],863.6,724.7,886.5,697.7,96.3,213.5,33.3,235.3
rsp_data[23],843.4,694.1,876.1,704.4,110.5,241.4,37.8,224.5
rsp_data[24],851.6,737.7,878.1,734.1,101.0,202.0,38.1,200.7
rsp_data[25],838.3,744.2,875.9,726.5,110.1,197.6,34.4,204.8
rsp_data[26],848.6,706.1,873.6,698.8,104.4,224.3,44.8,230.1
rsp_data[27],849.2,752.7,879.6,732.8,100.9,191.2,33.2,201.1
rsp_data[28],863.0,717.4,886.4,736.0,89.3,223.8,25.9,196.5
rsp_data[29],855.5,718.6,885.7,704.6,92.4,188.9,23.9,202.4
rsp_data[30],838.0,694.4,872.4,740.0,110.2,241.8,37.4,192.1
rsp_data[31],844.0,698.9,879.2,707.6,97.9,201.9,30.7,199.8
rsp_data[32],845.1,732.2,874.6,732.7,103.7,210.4,32.9,204.1
rsp_data[33],841.1,740.1,882.2,752.0,114.0,205.5,29.0,185.2
rsp_data[34],835.4,703.4,879.6,686.1,104.0,200.9,30.8,205.9
rsp_data[35],850.8,706.2,881.5,690.4,92.5,195.8,25.1,211.6
rsp_data[36],836.4,698.0,878.7,698.7,108.6,235.9,28.8,222.5
rsp_data[37],847.5,735.2,893.7,690.7,78.5,171.6,17.3,202.6
rsp_data[38],824.4,676.5,871.9,706.8,124.0,259.0,39.9,220.3
rsp_data[39],865.4,689.1,893.0,704.8,88.0,243.2,23.2,220.6
rsp_data[40],855.8,733.2,892.8,697.4,73.9,181.0,14.0,200.1
rsp_data[41],838.0,720.4,895.6,691.9,84.8,182.4,14.9,200.9
rsp_data[42],827.5,712.9,880.0,682.1,120.1,222.0,27.6,235.2
rsp_data[43],836.1,722.4,885.8,711.4,117.1,219.3,23.3,211.8
rsp_data[44],842.6,719.1,881.0,685.5,108.2,219.1,27.7,235.5
rsp_data[45],821.6,703.0,882.8,699.8,127.1,232.6,28.5,227.0
rsp_data[46],834.7,712.5,885.9,675.4,117.1,225.1,23.9,228.3
rsp_data[47],844.6,718.8,888.4,739.4,107.0,221.0,21.8,184.7
rsp_data[48],835.8,719.5,885.6,670.0,113.1,215.9,20.8,227.4
rsp_data[49],843.0,719.5,888.9,663.2,109.5,217.8,23.3,238.3
rsp_data[50],839.9,691.5,881.8,692.2,111.8,244.7,26.3,229.9
rsp_data[51],840.7,704.2,887.9,711.0,113.1,230.2,23.9,202.5
rsp_data[52],829.7,719.3,896.5,704.4,101.2,184.1,15.1,192.2
rsp_data[53],821.6,727.9,891.2,689.3,111.6,174.2,17.4,209.6
rsp_data[54],853.9,746.4,899.0,682.9,77.3,161.5,13.7,187.5
rsp_data[55],836.5,685.2,879.1,680.7,111.9,251.2,30.7,241.6
rsp_data[56],842.0,720.6,877.9,748.1,114.6,215.9,28.8,181.6
rsp_data[57],848.5,711.9,892.1,714.6,79.0,190.3,17.7,185.8
rsp_data[58],825.5,715.5,874.8,656.5,122.2,220.6,30.1,255.5
rsp_data[59],830.1,727.9,879.0,676.5,105.7,175.6,32.7,219.0
rsp_data[60],826.7,681.4,876.3,685.8,117.5,244.8,34.5,215.7
rsp_data[61],834.4,704.3,874.3,718.3,114.7,231.2,35.0,209.2
rsp_data[62],825.9,693.2,875.1,711.3,118.3,239.9,31.8,215.8
rsp_data[63],844.4,720.7,879.8,736.2,108.0,222.9,29.3,197.6
rsp_data[64],812.2,706.5,866.3,727.7,139.0,233.8,38.7,200.0
rsp_data[65],839.8,708.5,881.5,690.9,105.7,220.3,26.9,229.9
rsp_port,646.1,501.1,650.1,491.1,53.2,192.4,48.0,176.7
rsp_valid,692.7,564.1,701.7,556.5,12.9,138.1,4.2,134.5
rsp_walk,686.9,561.6,694.4,538.2,21.9,153.1,19.0,152.3
rst_n,765.4,757.0,742.8,769.9,159.2,158.5,174.4,148.2
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,883.3,706.3,819.3,664.7,68.4,255.5,158.1,288.5
test_mode,,,,,,,,
