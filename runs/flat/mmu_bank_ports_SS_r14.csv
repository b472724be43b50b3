port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],478.1,579.7,477.8,554.2,376.8,282.8,377.1,306.9
cmd_aux[1],515.1,608.8,514.7,582.3,347.0,259.8,347.4,284.8
cmd_aux[2],332.7,556.6,332.6,528.9,500.2,296.7,500.3,324.5
cmd_aux[3],460.5,581.6,460.4,567.0,391.3,279.2,391.4,292.7
cmd_aux[4],436.1,572.1,435.7,555.7,410.9,285.1,411.3,300.5
cmd_aux[5],435.8,592.2,435.6,566.1,412.2,269.2,412.4,294.8
cmd_aux[6],385.7,636.8,386.0,638.0,454.2,242.8,453.9,241.6
cmd_aux[7],320.7,644.3,321.3,643.0,508.1,235.5,507.7,236.6
cmd_aux[8],378.9,639.4,378.2,634.5,461.7,240.6,462.3,244.7
cmd_aux[9],374.8,645.1,373.7,642.6,451.3,234.8,452.3,236.8
cmd_aux[10],409.1,657.0,408.7,656.5,424.4,222.0,424.8,222.3
cmd_aux[11],376.2,640.6,377.2,637.7,462.2,238.8,461.3,241.3
cmd_credit,670.2,801.7,677.4,756.5,206.0,123.7,245.4,127.2
cmd_data[0],373.9,654.5,373.2,649.3,451.9,226.8,452.5,231.2
cmd_data[1],408.0,650.3,407.1,645.3,434.3,230.6,435.0,234.9
cmd_data[2],328.8,636.5,329.0,626.6,487.4,242.5,487.3,251.2
cmd_data[3],351.8,634.4,351.6,626.9,483.2,244.6,483.4,251.3
cmd_data[4],380.1,661.0,380.3,652.7,455.1,217.4,454.9,224.7
cmd_data[5],331.1,641.5,331.7,632.7,502.7,238.7,502.2,246.2
cmd_data[6],375.5,701.8,375.7,692.2,443.2,182.4,443.0,190.7
cmd_data[7],371.1,642.5,370.9,634.0,464.5,237.6,464.6,244.9
cmd_data[8],424.1,703.6,426.2,693.2,403.5,180.7,401.5,189.7
cmd_data[9],383.5,641.2,385.1,631.6,446.1,239.0,444.7,247.2
cmd_data[10],422.5,696.8,424.9,686.6,407.4,186.9,405.2,195.7
cmd_data[11],297.0,641.4,299.0,632.8,527.3,238.7,525.6,246.1
cmd_data[12],364.3,633.3,366.0,618.4,465.0,246.4,463.5,259.3
cmd_data[13],311.2,641.5,313.0,633.4,515.2,238.4,513.7,245.3
cmd_data[14],314.6,637.6,315.8,620.7,501.4,242.1,500.3,256.8
cmd_data[15],390.4,655.6,390.8,648.5,437.5,225.9,437.1,231.9
cmd_data[16],347.6,629.5,349.9,615.6,478.3,249.9,476.2,261.8
cmd_data[17],302.3,630.4,304.6,621.4,510.0,247.1,507.9,255.5
cmd_data[18],307.0,624.6,311.1,619.4,506.8,251.7,503.2,256.5
cmd_data[19],285.2,612.7,287.9,606.9,532.9,265.2,530.5,270.1
cmd_data[20],333.0,647.3,335.2,644.1,484.5,234.0,482.5,236.6
cmd_data[21],382.8,638.0,384.8,637.0,446.3,240.3,444.5,241.1
cmd_data[22],247.4,642.2,247.4,638.4,571.7,236.7,571.7,240.1
cmd_data[23],337.7,635.7,337.9,634.1,501.5,244.0,501.4,245.2
cmd_data[24],408.8,695.2,409.5,694.7,417.2,188.4,416.6,188.7
cmd_data[25],275.5,684.0,276.6,683.1,542.6,196.7,541.7,197.5
cmd_data[26],300.7,640.7,301.3,638.9,517.9,240.5,517.4,242.0
cmd_data[27],331.3,689.4,332.4,690.4,481.0,192.7,480.0,191.7
cmd_data[28],290.6,628.1,292.6,627.5,529.1,246.3,527.3,246.8
cmd_data[29],397.9,643.4,396.1,642.6,441.3,233.2,442.7,233.9
cmd_data[30],308.2,631.6,310.7,631.5,504.7,247.2,502.4,247.2
cmd_data[31],284.6,637.2,285.2,627.4,524.3,240.8,523.9,250.0
cmd_data[32],357.1,635.8,358.1,633.9,468.0,245.0,467.1,246.6
cmd_data[33],330.1,649.6,332.0,641.0,488.6,232.0,486.9,239.4
cmd_data[34],326.6,644.4,329.2,639.9,490.0,235.8,487.7,239.7
cmd_data[35],298.7,627.1,301.8,621.0,533.3,251.2,530.5,256.8
cmd_data[36],358.6,641.8,360.0,637.4,464.9,237.6,463.7,241.6
cmd_data[37],308.1,639.5,310.4,631.4,504.7,239.7,502.6,247.1
cmd_data[38],297.3,634.9,300.8,633.3,511.1,242.2,508.0,243.7
cmd_data[39],288.8,639.3,287.9,636.7,531.9,239.1,532.7,241.4
cmd_data[40],286.1,629.0,287.5,627.2,519.7,248.3,518.4,249.7
cmd_data[41],321.0,634.2,322.5,631.6,494.2,244.6,492.8,246.9
cmd_data[42],346.8,612.6,347.1,612.0,473.9,260.9,473.7,261.4
cmd_data[43],388.2,678.4,388.2,681.7,448.7,202.6,448.7,199.3
cmd_data[44],458.3,690.1,458.8,690.3,396.8,192.9,396.4,192.6
cmd_data[45],332.6,580.3,335.2,581.3,514.8,285.9,512.3,284.9
cmd_data[46],381.3,668.8,381.2,671.8,452.3,208.9,452.5,205.9
cmd_data[47],313.2,664.4,313.2,664.1,518.7,212.0,518.7,212.0
cmd_data[48],396.9,669.4,397.5,670.3,438.7,207.3,438.2,206.3
cmd_data[49],416.7,668.8,419.5,671.0,423.8,209.4,421.3,207.2
cmd_data[50],367.8,675.5,370.1,675.6,465.7,205.6,463.7,205.3
cmd_data[51],438.0,682.9,437.3,680.8,401.6,195.1,402.2,196.9
cmd_data[52],450.3,689.7,452.3,692.6,397.2,191.6,395.4,188.7
cmd_data[53],382.1,674.6,382.3,675.0,462.0,207.5,461.8,207.0
cmd_data[54],448.1,674.5,449.6,679.1,402.4,204.8,401.1,200.1
cmd_data[55],373.5,678.2,375.0,680.9,460.3,201.6,458.9,199.0
cmd_data[56],333.5,675.5,334.0,681.9,501.5,204.2,501.1,197.8
cmd_data[57],421.2,678.5,420.7,681.4,428.6,201.3,429.0,198.4
cmd_data[58],373.9,663.1,374.5,666.4,460.0,212.4,459.5,209.1
cmd_data[59],324.6,670.4,328.8,678.4,510.2,207.5,506.6,199.7
cmd_data[60],394.6,652.8,393.0,655.7,446.4,222.7,447.9,219.9
cmd_data[61],372.8,675.9,373.2,677.6,471.6,204.1,471.3,202.2
cmd_data[62],434.1,672.4,436.6,671.8,407.8,205.8,405.7,206.0
cmd_data[63],382.8,646.9,384.7,649.9,459.5,229.9,457.9,227.1
cmd_op[0],477.0,596.4,476.6,596.2,362.8,253.8,363.1,253.9
cmd_op[1],434.1,712.3,434.4,712.9,395.5,173.1,395.3,172.6
cmd_op[2],414.4,706.4,414.4,707.3,425.6,177.9,425.6,177.1
cmd_port,434.3,565.5,434.3,553.3,422.2,304.5,422.2,315.3
cmd_set[0],399.8,634.2,400.1,630.0,445.2,245.2,445.0,248.7
cmd_set[1],474.1,603.3,474.3,592.3,378.0,261.5,377.9,271.0
cmd_set[2],416.2,597.2,415.8,582.4,425.5,262.5,425.8,275.2
cmd_set[3],470.8,605.6,470.8,583.9,379.2,257.6,379.2,276.6
cmd_set[4],426.3,595.8,426.2,577.5,418.2,265.9,418.3,281.6
cmd_set[5],475.5,616.1,475.5,603.1,377.1,250.7,377.1,261.9
cmd_set[6],463.5,596.8,463.6,575.4,383.4,263.2,383.3,281.8
cmd_set[7],412.5,552.7,412.5,524.5,421.6,293.5,421.6,318.3
cmd_valid,518.1,722.1,557.4,756.5,330.4,154.8,294.2,128.4
miss_cause[0],704.2,772.7,700.9,748.7,162.2,117.9,137.2,130.1
miss_cause[1],587.0,764.9,629.2,768.7,234.7,126.3,226.2,113.6
miss_data[0],613.6,789.2,658.3,783.7,197.9,102.7,214.8,104.2
miss_data[1],671.0,788.9,705.8,759.3,170.6,100.8,148.8,126.0
miss_data[2],659.6,777.1,679.4,780.2,163.6,114.0,197.6,109.3
miss_data[3],649.2,792.7,695.7,769.2,172.5,101.4,157.8,115.7
miss_data[4],678.5,795.5,703.8,770.8,186.3,96.6,156.5,113.8
miss_data[5],694.3,771.2,689.5,747.9,168.4,118.6,141.5,130.9
miss_data[6],663.6,776.2,681.2,750.7,202.5,114.0,191.1,127.9
miss_data[7],600.4,772.2,678.1,748.4,201.1,118.4,155.0,130.2
miss_data[8],657.0,793.2,712.9,743.2,193.1,100.1,168.9,134.3
miss_data[9],697.5,775.8,662.0,755.9,149.1,114.3,156.2,121.9
miss_data[10],525.0,798.3,681.3,769.4,251.5,96.0,182.8,114.6
miss_data[11],664.9,779.7,679.0,752.5,162.8,113.1,198.8,125.6
miss_data[12],657.1,775.1,692.5,755.8,164.1,116.1,159.9,122.4
miss_data[13],651.8,791.9,733.8,772.2,170.2,103.1,151.6,112.6
miss_data[14],641.5,771.4,676.0,750.7,173.4,119.7,153.9,128.1
miss_data[15],703.1,793.3,685.0,743.6,140.3,101.3,184.5,134.6
miss_data[16],660.3,788.8,668.8,768.1,171.4,104.6,158.7,115.9
miss_data[17],666.3,775.2,686.4,749.3,162.6,116.1,136.9,129.8
miss_data[18],642.1,799.6,721.0,753.8,173.6,94.3,136.8,124.3
miss_data[19],634.0,781.7,651.5,755.7,191.2,112.5,182.1,127.2
miss_data[20],605.6,773.0,716.3,752.5,195.9,118.1,117.2,125.2
miss_data[21],614.1,796.8,690.4,752.4,195.4,98.6,147.5,125.1
miss_data[22],640.8,799.7,699.9,750.9,175.0,94.4,180.8,126.4
miss_data[23],606.8,806.1,648.8,754.6,214.0,94.8,154.3,123.3
miss_data[24],630.4,800.2,722.2,752.6,188.6,96.9,142.0,124.5
miss_data[25],625.0,795.2,724.4,750.2,186.3,100.8,112.3,127.5
miss_data[26],647.8,782.7,721.2,760.3,172.7,108.9,136.9,117.7
miss_data[27],635.6,798.8,734.3,752.2,179.8,97.8,115.2,125.7
miss_data[28],622.5,780.2,688.0,733.6,183.8,112.4,143.2,136.9
miss_data[29],551.8,801.5,655.9,750.2,233.0,95.2,206.2,127.9
miss_data[30],577.7,779.7,692.3,758.9,214.0,112.9,128.2,119.1
miss_data[31],630.6,798.1,720.7,773.6,197.5,98.4,144.2,110.9
miss_data[32],650.0,780.0,705.8,761.5,172.2,112.4,131.9,116.0
miss_data[33],604.1,808.9,689.3,760.0,200.5,88.3,188.6,117.5
miss_data[34],618.1,799.1,637.5,770.7,196.5,97.0,175.5,113.8
miss_data[35],636.7,800.3,680.1,757.1,184.7,96.0,196.1,119.9
miss_data[36],485.5,806.7,710.0,734.4,275.3,90.8,134.6,135.3
miss_data[37],667.4,806.9,679.9,759.5,164.6,90.3,158.2,118.1
miss_data[38],608.2,809.8,715.3,733.8,197.1,87.3,141.5,137.0
miss_data[39],675.9,803.4,718.7,761.3,160.5,93.7,164.1,115.4
miss_data[40],795.7,793.7,731.8,750.5,103.1,100.9,153.7,125.9
miss_data[41],785.0,799.6,767.2,759.2,111.9,99.8,122.7,117.3
miss_data[42],779.5,799.9,771.5,756.6,116.6,97.2,119.4,119.6
miss_data[43],782.5,802.3,755.9,753.0,114.1,95.1,139.8,123.1
miss_data[44],777.5,789.4,756.6,749.1,118.4,109.1,139.3,127.6
miss_data[45],777.2,797.9,780.0,750.6,118.4,98.7,110.2,125.2
miss_data[46],782.1,802.6,726.5,758.0,113.9,94.8,157.7,118.5
miss_data[47],762.0,804.9,798.4,761.3,129.8,94.5,95.9,115.9
miss_data[48],758.5,801.7,757.0,755.3,132.2,97.7,138.7,121.6
miss_data[49],764.3,804.1,761.6,762.2,127.6,96.0,135.1,115.3
miss_data[50],757.7,800.3,794.5,755.5,132.8,98.9,98.9,121.5
miss_data[51],783.4,801.4,801.2,759.1,113.2,98.2,95.7,118.2
miss_data[52],753.5,800.0,811.8,746.6,136.8,98.1,88.7,130.2
miss_data[53],782.6,806.2,752.4,758.2,113.8,92.5,142.7,118.8
miss_data[54],758.5,807.9,757.9,762.5,132.7,91.7,138.0,114.5
miss_data[55],765.7,813.3,750.6,762.2,125.4,85.9,141.4,115.5
miss_data[56],757.0,802.2,770.1,754.6,133.1,96.1,126.3,121.5
miss_data[57],784.1,809.3,750.3,760.2,112.6,89.9,141.4,116.8
miss_data[58],792.0,787.4,794.9,769.3,104.7,108.6,103.9,107.6
miss_data[59],785.5,803.4,772.1,755.7,110.4,95.1,124.4,120.9
miss_data[60],789.4,785.0,752.4,764.7,107.3,110.8,139.9,112.6
miss_data[61],765.9,785.3,751.5,766.2,125.5,110.9,140.8,111.3
miss_data[62],784.5,806.6,757.8,760.0,111.7,91.7,137.3,116.1
miss_data[63],762.9,785.5,754.2,765.4,128.2,110.1,137.5,111.6
miss_data[64],763.8,785.1,772.2,765.0,127.8,110.9,125.1,112.4
miss_data[65],761.8,773.0,751.5,759.8,128.3,113.9,140.0,116.9
miss_data[66],760.4,808.8,748.9,759.7,130.3,90.4,142.8,116.9
miss_data[67],762.0,781.8,753.4,762.2,129.2,105.4,138.5,115.1
miss_data[68],787.1,779.4,753.1,760.8,109.8,107.8,138.9,116.5
miss_data[69],764.9,781.2,756.3,764.5,125.2,105.1,134.7,112.1
miss_data[70],763.4,801.3,757.7,768.6,126.1,98.8,133.6,107.7
miss_data[71],762.2,798.9,751.0,765.9,128.9,101.8,141.1,110.7
miss_data[72],775.7,765.1,766.1,803.3,108.4,117.5,119.1,73.4
miss_data[73],803.0,789.5,793.3,805.2,91.5,103.2,102.0,81.0
miss_data[74],786.0,795.0,757.6,767.7,103.3,95.7,133.7,115.0
miss_data[75],769.6,773.6,753.4,773.6,114.9,113.3,132.0,103.8
miss_data[76],781.9,760.6,769.8,787.7,102.9,126.3,116.6,90.3
miss_data[77],798.0,776.9,786.4,778.2,90.1,113.1,103.4,102.9
miss_data[78],767.7,803.0,758.8,770.3,126.6,99.9,136.6,109.9
miss_data[79],781.4,791.4,772.3,759.6,116.3,110.4,125.9,118.6
miss_data[80],788.6,801.3,756.5,769.0,107.8,99.4,135.2,107.4
miss_port,742.6,740.3,543.9,747.7,134.1,130.5,307.3,120.3
miss_valid,560.9,810.2,655.4,764.9,347.8,128.0,265.2,119.5
req_data[0],786.4,599.7,751.9,608.5,116.0,282.3,146.8,275.0
req_data[1],780.1,565.6,743.0,558.4,121.7,287.8,155.0,299.5
req_data[2],800.5,583.0,780.5,493.1,104.5,287.2,122.3,379.0
req_data[3],796.0,584.4,767.2,623.4,108.6,291.7,134.0,258.8
req_data[4],788.4,626.9,778.4,613.6,113.7,249.9,124.2,264.2
req_data[5],800.2,586.0,773.1,533.5,105.0,284.4,124.8,342.9
req_data[6],793.1,596.1,771.6,604.7,111.2,276.9,127.2,278.3
req_data[7],787.2,575.3,763.8,593.8,115.5,294.8,135.2,288.7
req_data[8],791.2,582.8,772.5,587.6,113.2,288.1,125.6,295.2
req_data[9],804.6,658.4,769.3,556.7,100.9,230.3,132.2,322.5
req_data[10],803.8,555.4,759.8,629.6,101.1,318.2,140.0,253.5
req_data[11],783.9,604.2,736.4,563.3,118.5,270.9,160.8,312.8
req_data[12],776.6,616.6,729.4,568.9,125.0,260.9,167.2,310.6
req_data[13],802.2,554.1,764.1,568.9,102.7,319.0,136.6,308.0
req_data[14],780.5,553.3,720.6,558.7,121.2,316.9,173.8,316.6
req_data[15],776.7,576.3,740.9,578.9,124.4,292.2,156.7,298.7
req_data[16],771.1,583.7,750.9,556.2,129.3,286.7,147.9,321.9
req_data[17],774.9,556.9,752.5,580.0,125.8,307.0,146.3,297.3
req_data[18],773.4,565.7,741.0,578.5,126.9,305.9,156.6,287.5
req_data[19],782.3,564.7,734.4,547.3,119.2,306.2,162.2,326.1
req_data[20],781.9,547.9,755.0,568.6,119.9,314.4,144.1,307.6
req_data[21],780.6,538.5,742.6,507.2,120.7,323.1,155.5,364.0
req_data[22],774.5,518.1,738.4,577.4,126.4,343.5,159.7,302.8
req_data[23],780.4,549.2,729.8,605.0,120.7,314.1,166.2,277.8
req_data[24],779.4,536.9,718.4,509.6,122.2,326.1,177.6,364.2
req_data[25],775.3,548.9,724.6,550.9,125.6,315.5,171.3,326.5
req_data[26],776.2,544.9,727.9,473.6,124.4,315.8,168.6,396.5
req_data[27],784.1,539.8,720.8,586.0,117.6,324.2,173.1,295.3
req_data[28],779.3,522.7,705.3,567.9,122.1,338.2,186.2,308.2
req_data[29],780.8,544.0,707.8,400.1,120.5,316.9,183.1,463.3
req_data[30],777.3,579.5,721.8,445.5,123.4,291.0,172.8,406.5
req_data[31],775.4,539.7,713.2,478.8,125.2,322.2,180.3,358.7
req_data[32],779.2,511.2,698.6,574.9,122.2,351.2,190.6,303.3
req_data[33],774.9,561.5,698.1,625.0,126.0,306.4,190.9,258.8
req_data[34],773.1,553.9,692.7,551.2,127.2,313.0,196.6,317.5
req_data[35],780.4,606.4,702.8,418.7,121.1,266.7,185.7,443.6
req_data[36],776.6,465.6,688.6,474.4,124.4,392.7,197.6,395.0
req_data[37],777.9,542.7,696.3,606.6,123.1,323.0,192.7,267.5
req_data[38],766.7,575.3,674.0,554.3,132.7,297.7,211.6,309.4
req_data[39],765.9,543.4,693.7,573.9,133.6,325.8,197.2,295.0
req_data[40],761.1,474.8,678.4,536.4,138.2,381.9,206.8,327.1
req_data[41],767.6,491.9,688.3,548.8,132.7,367.0,200.6,325.9
req_data[42],769.2,472.5,680.5,572.7,130.3,382.5,204.0,305.0
req_data[43],766.1,524.7,664.1,399.9,133.0,334.4,211.1,464.4
req_data[44],762.4,506.4,645.1,516.6,137.1,349.5,226.7,343.7
req_data[45],767.0,524.5,660.8,609.6,132.4,340.6,214.4,272.2
req_data[46],750.2,533.3,646.8,558.9,147.2,334.8,224.3,312.2
req_data[47],760.5,539.7,695.1,532.2,138.4,327.6,195.0,333.1
req_data[48],753.6,542.0,668.8,443.4,144.7,325.2,209.9,407.4
req_data[49],761.9,509.9,659.2,538.4,137.4,349.2,216.0,328.2
req_data[50],695.2,526.4,607.9,516.8,197.3,336.5,262.9,347.4
req_data[51],743.9,516.3,630.7,453.2,153.3,342.9,237.0,398.6
req_data[52],698.8,520.0,567.6,550.8,194.7,344.2,293.5,312.3
req_data[53],696.3,498.5,608.1,566.5,196.8,360.1,263.8,300.5
req_data[54],693.0,489.4,578.8,527.0,199.4,366.3,285.7,338.5
req_data[55],697.3,487.2,606.7,557.2,195.3,373.5,263.9,318.0
req_data[56],701.9,476.8,594.1,433.9,191.9,385.5,273.9,416.0
req_data[57],689.9,489.3,578.0,461.9,202.5,366.9,285.7,403.6
req_data[58],679.4,508.5,590.1,563.4,201.7,347.2,278.2,302.5
req_data[59],695.8,433.5,559.7,522.9,197.0,422.1,297.6,333.9
req_data[60],691.8,486.5,593.9,429.3,201.4,375.6,275.0,422.9
req_data[61],693.1,558.0,558.7,527.6,199.4,304.7,298.4,333.5
req_data[62],697.8,465.3,463.5,492.2,195.3,390.8,407.5,361.9
req_data[63],701.9,520.6,584.8,502.4,191.8,336.1,280.8,358.0
req_data[64],757.4,435.2,561.5,512.2,141.0,409.6,296.8,353.7
req_data[65],694.3,482.9,558.2,495.5,197.6,384.0,297.8,365.9
req_data[66],695.9,508.8,590.5,402.1,197.0,352.8,276.6,443.4
req_data[67],696.7,444.4,553.1,446.3,196.1,405.4,301.1,417.7
req_data[68],704.2,515.5,565.9,484.7,189.5,342.9,307.1,371.0
req_data[69],695.8,471.0,582.8,487.8,196.6,390.3,284.6,384.9
req_data[70],692.2,483.5,578.2,517.3,200.3,381.9,287.9,343.8
req_data[71],689.8,512.5,572.7,466.5,202.4,353.5,294.8,387.6
req_data[72],689.4,463.1,603.6,442.1,202.0,402.2,269.7,407.7
req_data[73],690.5,483.0,627.3,455.9,201.4,383.2,257.6,393.5
req_data[74],713.3,475.1,599.0,484.1,179.4,391.4,272.9,373.9
req_data[75],697.6,432.9,597.6,476.1,195.4,419.4,274.4,379.7
req_data[76],693.6,450.3,613.9,443.4,198.8,412.0,261.7,407.1
req_data[77],697.9,400.2,579.8,464.3,195.2,446.4,287.9,388.4
req_data[78],721.9,464.1,613.1,471.6,172.6,397.6,262.3,383.1
req_data[79],704.2,441.2,584.8,467.7,189.2,406.6,284.1,385.8
req_data[80],713.9,461.6,713.9,469.2,181.0,389.7,177.0,383.3
req_port,789.5,563.1,767.8,586.5,114.0,284.8,133.8,294.9
req_valid,797.3,483.3,770.6,605.1,105.6,383.1,130.9,273.8
rsp_data[0],595.0,426.6,621.0,393.2,178.5,425.4,227.3,421.7
rsp_data[1],626.3,462.0,636.0,446.9,250.3,385.1,199.7,362.3
rsp_data[2],610.2,466.5,640.8,426.1,249.2,376.2,168.2,314.9
rsp_data[3],600.4,431.7,602.1,405.8,259.5,425.4,238.5,415.3
rsp_data[4],631.7,450.5,644.0,424.9,224.4,394.5,207.5,397.6
rsp_data[5],628.3,471.4,675.6,481.3,214.9,380.1,190.3,356.2
rsp_data[6],707.1,550.5,736.1,527.4,191.3,310.6,179.7,318.8
rsp_data[7],724.5,562.4,735.7,528.0,179.5,295.5,174.7,308.9
rsp_data[8],729.8,579.4,734.1,550.2,175.4,292.1,180.9,294.7
rsp_data[9],733.8,519.5,738.3,526.7,180.0,335.2,177.9,325.5
rsp_data[10],724.0,570.0,746.4,574.5,179.7,285.3,168.3,286.1
rsp_data[11],730.0,573.3,723.5,558.0,180.9,290.6,184.8,300.8
rsp_data[12],727.9,576.3,737.8,565.7,155.3,294.2,164.5,297.9
rsp_data[13],719.3,565.2,745.9,541.8,101.0,293.8,174.6,321.5
rsp_data[14],731.2,572.6,736.8,558.3,95.1,294.5,154.5,305.2
rsp_data[15],719.6,537.4,741.2,548.4,95.7,323.9,176.7,304.5
rsp_data[16],732.7,585.2,743.0,562.2,97.5,283.7,163.8,300.0
rsp_data[17],730.0,572.4,734.5,541.9,173.9,296.6,178.6,312.0
rsp_data[18],722.6,546.8,742.0,549.2,98.9,310.9,177.8,312.9
rsp_data[19],709.1,507.5,754.3,551.7,162.2,356.8,162.5,310.1
rsp_data[20],661.2,551.4,721.5,542.6,149.2,273.5,107.1,220.6
rsp_data[21],706.9,567.5,751.9,546.1,164.5,295.3,164.4,303.7
rsp_data[22],737.0,566.6,737.1,571.6,170.3,303.5,178.3,291.4
rsp_data[23],711.2,559.9,729.9,539.4,181.9,312.2,149.7,308.0
rsp_data[24],670.1,556.2,724.7,585.8,195.6,314.0,177.1,203.2
rsp_data[25],723.2,566.5,738.0,591.3,176.3,313.8,175.1,272.2
rsp_data[26],641.6,550.4,653.4,591.3,194.1,277.3,177.1,204.2
rsp_data[27],638.2,624.4,671.5,580.3,209.6,209.6,209.3,224.8
rsp_data[28],658.2,570.4,680.7,584.6,178.9,262.6,177.5,243.6
rsp_data[29],687.6,588.9,683.8,586.0,125.4,255.4,177.4,236.1
rsp_data[30],687.3,624.2,702.1,605.9,193.9,244.9,188.1,250.8
rsp_data[31],668.9,563.3,645.4,474.3,192.4,272.5,143.9,266.4
rsp_data[32],640.3,556.9,636.5,555.7,235.3,287.3,211.9,228.8
rsp_data[33],656.5,624.2,673.4,579.4,184.7,224.3,205.7,235.4
rsp_data[34],603.4,526.0,578.8,530.8,195.2,279.6,213.6,233.6
rsp_data[35],579.7,526.4,600.3,527.3,198.4,281.9,226.9,264.4
rsp_data[36],668.3,551.9,613.5,538.7,187.6,263.8,227.7,249.3
rsp_data[37],708.3,539.6,740.3,541.2,164.9,334.4,179.8,308.1
rsp_data[38],693.8,564.1,747.6,498.1,177.5,254.8,147.2,325.4
rsp_data[39],670.6,571.0,743.9,376.1,152.4,247.6,109.4,296.9
rsp_data[40],697.0,524.5,743.8,524.7,171.7,348.4,169.6,321.8
rsp_data[41],685.9,546.3,701.5,453.4,208.0,321.6,195.5,310.5
rsp_data[42],694.2,498.7,704.0,464.0,187.9,328.5,177.1,300.6
rsp_data[43],675.1,541.9,742.3,500.4,186.0,329.0,164.0,292.6
rsp_data[44],604.9,535.5,683.1,544.6,194.5,300.0,184.3,297.3
rsp_data[45],681.3,533.0,705.9,423.5,191.7,298.8,176.1,320.0
rsp_data[46],620.8,549.7,694.9,499.2,172.5,305.4,195.9,280.6
rsp_data[47],602.2,563.9,695.2,511.4,177.9,294.2,195.5,270.1
rsp_data[48],683.9,577.9,693.9,518.8,191.5,284.6,197.6,323.7
rsp_data[49],644.7,549.2,699.8,462.3,224.6,309.1,190.5,289.4
rsp_data[50],610.9,558.0,697.5,571.0,164.5,300.2,193.7,282.2
rsp_data[51],683.9,568.4,683.0,479.5,190.1,306.0,205.3,319.0
rsp_data[52],633.3,509.7,726.0,502.4,237.9,351.4,180.2,344.3
rsp_data[53],628.6,519.6,724.0,366.2,212.7,319.2,156.6,358.8
rsp_data[54],651.2,515.9,722.6,471.3,224.6,352.6,193.1,374.8
rsp_data[55],637.0,461.0,722.0,430.8,215.2,340.6,149.3,322.0
rsp_data[56],609.2,536.4,645.3,498.3,137.3,292.9,116.8,245.5
rsp_data[57],617.8,463.5,695.9,444.5,258.7,394.8,210.7,381.9
rsp_data[58],690.8,597.6,705.6,516.5,190.9,271.2,177.6,265.5
rsp_data[59],600.4,570.2,611.4,512.5,205.0,259.9,210.4,248.0
rsp_data[60],617.5,574.8,668.9,490.1,149.3,277.4,119.0,250.9
rsp_data[61],688.0,509.3,735.4,585.0,190.9,354.1,173.8,276.8
rsp_data[62],634.5,541.7,614.1,555.3,161.6,272.3,222.8,274.3
rsp_data[63],682.4,529.5,676.7,379.8,164.2,335.1,138.3,346.6
rsp_data[64],682.0,544.5,738.7,549.3,173.0,324.5,171.6,301.8
rsp_data[65],639.2,597.8,677.8,560.1,197.5,232.0,190.1,247.3
rsp_port,334.3,157.0,275.6,131.4,214.5,412.8,189.2,371.3
rsp_valid,421.5,272.8,330.2,214.1,116.2,317.4,131.6,287.8
rsp_walk,354.2,295.0,412.3,262.6,96.8,294.2,130.3,274.8
rst_n,570.2,463.2,469.8,487.4,245.9,339.7,344.7,316.0
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,633.7,446.7,569.2,401.6,273.5,420.8,301.0,483.2
test_mode,,,,,,,,
