port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],270.5,512.3,269.9,507.4,563.9,334.6,564.4,338.7
cmd_aux[1],428.9,546.9,427.7,535.8,411.8,302.3,412.8,312.3
cmd_aux[2],436.8,560.8,434.8,547.6,407.7,292.9,409.4,304.8
cmd_aux[3],410.5,574.5,409.7,559.9,436.2,285.4,436.9,298.7
cmd_aux[4],389.7,551.4,388.4,516.3,449.3,302.5,450.4,334.8
cmd_aux[5],417.5,542.0,416.8,522.7,421.7,307.7,422.3,324.8
cmd_aux[6],453.6,696.1,455.8,697.0,387.3,184.8,385.4,184.0
cmd_aux[7],463.8,707.0,464.7,706.5,380.0,174.2,379.2,174.6
cmd_aux[8],528.1,708.3,527.9,708.5,328.6,172.6,328.8,172.3
cmd_aux[9],484.5,710.8,484.5,710.2,368.7,171.4,368.7,171.8
cmd_aux[10],430.2,703.8,430.1,704.5,403.2,176.9,403.2,176.2
cmd_aux[11],497.5,700.5,498.6,701.3,354.4,180.3,353.4,179.5
cmd_credit,607.2,792.3,597.8,808.5,255.1,113.6,296.0,106.1
cmd_data[0],480.2,709.0,479.7,709.4,375.3,172.7,375.7,172.2
cmd_data[1],442.6,700.2,442.5,700.8,388.4,181.1,388.6,180.5
cmd_data[2],439.0,706.9,438.8,705.5,391.8,174.8,392.0,176.0
cmd_data[3],431.5,685.2,431.3,685.5,416.7,193.7,416.9,193.4
cmd_data[4],473.2,703.8,474.1,701.4,379.9,178.0,379.1,180.0
cmd_data[5],433.8,705.7,434.8,702.4,411.0,176.6,410.2,179.4
cmd_data[6],433.5,714.2,435.3,706.4,404.1,168.6,402.4,175.3
cmd_data[7],463.1,703.4,461.9,697.3,383.5,177.5,384.6,183.0
cmd_data[8],506.1,692.9,507.5,682.4,347.5,186.4,346.2,196.1
cmd_data[9],484.0,700.8,485.3,690.5,366.9,181.3,365.7,190.3
cmd_data[10],427.3,712.5,430.4,700.0,422.1,171.1,419.3,181.8
cmd_data[11],495.0,707.7,495.2,691.7,358.8,174.9,358.6,189.0
cmd_data[12],430.0,710.7,431.8,700.0,411.7,172.0,410.1,181.2
cmd_data[13],376.7,674.5,379.6,664.2,460.2,204.2,457.5,213.0
cmd_data[14],459.3,692.9,458.3,678.3,377.1,187.2,378.0,200.5
cmd_data[15],423.5,709.1,425.9,695.3,419.4,174.3,417.3,186.1
cmd_data[16],504.1,696.2,506.3,682.3,349.9,183.5,347.9,196.3
cmd_data[17],487.9,691.8,490.0,681.8,362.8,186.9,360.9,195.7
cmd_data[18],408.0,700.2,408.9,680.6,430.7,181.5,429.8,199.1
cmd_data[19],441.9,700.5,444.0,688.4,400.7,179.0,398.9,189.8
cmd_data[20],476.0,696.4,475.1,685.5,378.9,184.5,379.6,194.3
cmd_data[21],429.9,706.4,429.3,689.7,417.2,174.5,417.7,190.2
cmd_data[22],416.4,686.7,409.9,678.4,430.1,191.5,435.8,199.1
cmd_data[23],480.7,707.3,480.8,694.5,370.0,175.3,369.9,186.3
cmd_data[24],426.6,715.7,427.4,708.1,423.1,168.2,422.3,174.7
cmd_data[25],426.5,698.6,427.0,689.3,413.3,182.0,412.9,190.3
cmd_data[26],454.8,703.6,456.9,699.7,391.4,178.3,389.5,181.6
cmd_data[27],528.7,698.0,529.7,695.1,327.4,181.9,326.4,184.5
cmd_data[28],444.8,685.2,445.6,681.9,397.9,193.3,397.3,196.4
cmd_data[29],477.0,694.3,476.6,686.5,377.4,185.5,377.7,192.7
cmd_data[30],415.4,685.3,414.8,685.1,424.9,191.6,425.4,191.6
cmd_data[31],441.0,686.6,440.1,687.1,406.6,191.3,407.4,190.7
cmd_data[32],350.0,686.2,353.7,682.7,487.4,192.1,484.2,195.2
cmd_data[33],336.5,694.0,339.4,692.6,497.3,184.7,494.7,185.9
cmd_data[34],431.1,683.0,433.5,680.6,411.3,193.9,409.2,196.2
cmd_data[35],421.1,689.5,421.2,688.0,418.1,188.5,418.1,189.8
cmd_data[36],453.6,692.1,455.4,683.2,397.4,187.3,395.8,195.5
cmd_data[37],420.8,690.9,418.9,686.6,418.0,187.0,419.6,190.9
cmd_data[38],380.3,704.4,380.6,687.2,463.0,178.0,462.7,192.7
cmd_data[39],475.3,693.2,476.5,688.8,372.9,186.3,371.8,190.4
cmd_data[40],418.2,678.7,417.8,664.5,424.0,198.6,424.3,211.8
cmd_data[41],392.1,679.5,391.6,672.2,446.1,196.2,446.5,202.9
cmd_data[42],437.6,684.4,439.3,673.5,410.1,194.1,408.6,204.1
cmd_data[43],402.5,697.8,404.4,693.7,433.7,180.7,432.0,184.5
cmd_data[44],305.0,589.1,304.3,580.6,540.0,279.2,540.6,286.6
cmd_data[45],409.7,641.7,405.1,636.4,438.2,235.0,442.2,239.8
cmd_data[46],487.0,676.3,484.8,664.8,364.3,200.0,366.2,210.8
cmd_data[47],472.9,698.5,475.3,691.9,379.3,181.3,377.2,187.5
cmd_data[48],398.6,675.2,402.8,671.4,450.8,201.9,447.1,205.4
cmd_data[49],391.7,684.8,391.5,683.8,458.1,194.2,458.3,195.1
cmd_data[50],490.9,676.2,489.3,673.1,368.7,199.0,370.1,201.8
cmd_data[51],338.1,679.1,335.9,677.6,505.0,197.1,506.8,198.3
cmd_data[52],448.5,691.0,450.8,685.9,405.7,187.9,403.6,192.5
cmd_data[53],405.7,672.1,403.2,669.4,441.7,202.3,443.9,204.4
cmd_data[54],393.5,682.4,390.7,684.3,455.0,195.3,457.4,193.2
cmd_data[55],437.5,685.1,441.3,685.7,415.5,192.8,412.1,191.9
cmd_data[56],358.4,670.6,362.9,670.7,485.1,203.5,481.1,203.1
cmd_data[57],387.5,645.0,391.0,647.1,465.0,231.3,461.8,229.3
cmd_data[58],453.5,672.0,454.7,673.7,401.8,201.6,400.8,199.6
cmd_data[59],356.0,677.2,359.9,681.2,486.5,199.0,483.0,194.9
cmd_data[60],480.7,685.9,484.7,687.9,377.9,193.2,374.3,191.0
cmd_data[61],434.9,680.6,435.9,685.8,419.4,197.1,418.5,191.9
cmd_data[62],461.5,676.5,462.4,681.3,395.2,199.7,394.4,194.9
cmd_data[63],511.2,640.8,510.5,686.4,341.2,234.1,341.8,192.9
cmd_op[0],439.0,698.4,438.2,699.3,403.5,182.4,404.2,181.6
cmd_op[1],516.9,709.9,516.3,711.3,335.2,173.3,335.7,172.0
cmd_op[2],533.0,724.0,532.6,725.8,316.8,160.2,317.1,158.6
cmd_port,486.5,632.2,486.2,661.6,363.2,230.4,363.4,204.3
cmd_set[0],497.3,721.8,497.4,724.6,361.7,161.2,361.5,158.6
cmd_set[1],502.5,701.8,503.6,705.2,348.6,178.9,347.6,175.9
cmd_set[2],444.8,725.2,445.8,728.5,393.5,157.4,392.6,154.6
cmd_set[3],546.3,735.8,546.7,739.2,312.8,147.0,312.4,143.9
cmd_set[4],526.8,728.4,526.5,732.4,334.0,154.4,334.2,150.8
cmd_set[5],523.2,724.7,523.2,728.9,332.0,157.9,332.0,154.1
cmd_set[6],490.3,718.3,490.6,719.3,360.6,163.8,360.4,162.8
cmd_set[7],530.3,722.3,529.6,725.0,329.3,160.0,329.9,157.5
cmd_valid,522.4,709.0,542.8,699.9,313.6,169.6,307.4,182.9
miss_cause[0],577.4,768.4,521.6,772.3,278.4,119.3,331.5,119.0
miss_cause[1],575.9,774.5,569.7,782.2,276.2,113.5,289.5,112.4
miss_data[0],477.8,712.4,459.2,683.9,356.8,153.6,381.3,190.6
miss_data[1],477.7,706.2,449.1,684.3,352.5,154.0,382.8,185.1
miss_data[2],456.5,699.5,437.4,676.3,371.2,162.2,395.5,189.2
miss_data[3],494.2,707.7,412.4,679.0,343.6,160.6,423.7,197.4
miss_data[4],500.3,709.2,469.0,686.0,333.4,155.9,365.1,185.5
miss_data[5],488.0,700.4,456.5,682.2,350.1,168.5,385.0,193.7
miss_data[6],468.1,724.2,469.0,692.8,360.5,143.1,367.1,179.8
miss_data[7],454.4,687.4,431.4,659.5,362.3,166.4,391.4,199.9
miss_data[8],480.8,709.5,455.2,682.1,344.7,147.4,376.8,183.3
miss_data[9],460.0,707.8,471.3,686.1,376.3,165.5,372.4,190.9
miss_data[10],490.1,709.5,427.8,678.6,347.9,158.0,409.5,196.2
miss_data[11],439.7,709.9,449.9,678.5,390.6,158.5,390.8,195.9
miss_data[12],484.8,712.9,439.0,690.7,352.1,155.9,401.4,189.0
miss_data[13],465.1,700.9,652.1,672.5,370.8,171.1,204.4,199.8
miss_data[14],493.5,698.8,488.1,677.4,345.6,166.0,369.2,195.5
miss_data[15],491.4,718.3,443.0,690.1,345.9,153.2,396.8,186.4
miss_data[16],457.3,708.0,665.2,689.4,380.4,165.8,197.7,186.8
miss_data[17],469.4,709.5,416.8,686.3,366.4,156.9,418.1,188.3
miss_data[18],462.1,700.3,427.6,688.4,376.7,170.7,411.0,189.5
miss_data[19],446.9,689.8,429.9,678.7,375.0,164.9,394.5,182.9
miss_data[20],458.2,705.0,423.4,693.7,371.4,162.0,405.1,178.7
miss_data[21],462.2,704.1,432.9,689.9,367.0,162.5,397.8,179.8
miss_data[22],440.1,711.5,480.2,696.6,389.0,158.9,339.4,178.5
miss_data[23],462.3,717.8,454.7,697.5,372.5,155.6,385.1,178.6
miss_data[24],462.8,710.6,432.2,687.4,368.8,156.9,401.5,187.1
miss_data[25],438.6,679.7,421.1,657.6,389.1,182.2,408.9,206.4
miss_data[26],461.3,711.6,442.1,682.5,365.0,155.2,394.6,188.8
miss_data[27],469.6,707.4,474.0,691.7,364.2,161.6,371.8,183.7
miss_data[28],423.1,688.5,434.5,672.7,399.5,178.4,398.7,198.2
miss_data[29],485.9,690.1,426.2,676.3,353.1,175.7,405.2,195.1
miss_data[30],445.5,716.2,439.6,701.2,386.5,156.8,398.4,176.2
miss_data[31],452.0,705.5,456.3,691.4,381.5,164.6,385.5,183.9
miss_data[32],456.9,717.1,447.5,696.1,373.1,158.5,392.3,182.0
miss_data[33],460.0,717.1,439.6,694.7,367.0,151.6,397.7,181.7
miss_data[34],434.2,701.0,417.5,676.4,389.9,166.3,414.8,196.3
miss_data[35],453.1,726.5,438.2,690.9,373.4,146.2,398.7,185.3
miss_data[36],488.6,739.0,457.5,713.5,351.1,136.9,380.9,167.6
miss_data[37],468.2,715.1,444.1,692.6,365.7,155.3,393.3,183.1
miss_data[38],457.2,723.8,447.4,680.4,377.3,148.4,391.0,189.3
miss_data[39],438.7,698.4,427.8,680.6,389.8,169.1,406.3,193.6
miss_data[40],671.6,686.0,642.2,669.0,206.0,183.8,214.0,203.1
miss_data[41],705.5,722.5,661.9,700.4,183.6,154.9,200.6,182.4
miss_data[42],697.6,716.2,654.0,691.1,187.3,157.6,204.1,187.8
miss_data[43],680.7,699.3,653.9,676.6,204.0,175.2,210.3,203.0
miss_data[44],673.6,692.4,642.4,667.9,192.4,162.9,201.9,192.2
miss_data[45],663.1,684.6,649.7,663.0,200.7,170.3,197.1,196.9
miss_data[46],700.6,710.0,674.8,700.2,185.9,165.4,190.3,180.6
miss_data[47],672.0,691.7,644.3,665.9,211.6,181.2,218.6,211.6
miss_data[48],678.1,698.8,652.9,674.1,207.3,176.0,213.7,205.1
miss_data[49],668.1,684.7,650.2,663.4,215.1,187.7,220.2,213.8
miss_data[50],706.4,716.6,679.0,697.9,180.3,158.0,186.0,182.8
miss_data[51],701.9,720.5,672.7,696.5,185.8,156.5,193.6,185.1
miss_data[52],682.0,701.3,663.0,676.4,203.5,173.7,206.0,203.0
miss_data[53],674.2,703.4,680.4,678.0,200.8,172.0,191.7,201.7
miss_data[54],675.5,695.9,650.9,670.6,208.7,178.0,217.9,207.5
miss_data[55],680.2,703.8,680.0,678.4,204.8,171.6,199.9,201.3
miss_data[56],695.9,715.3,697.4,690.4,179.7,150.0,175.1,179.1
miss_data[57],671.2,683.2,672.6,664.1,214.6,192.6,212.4,215.3
miss_data[58],676.8,696.7,665.3,672.9,208.2,178.4,209.6,206.6
miss_data[59],675.9,694.6,685.0,667.3,192.3,163.2,181.9,194.5
miss_data[60],711.4,723.0,722.0,705.0,168.2,145.1,156.3,168.7
miss_data[61],681.5,698.8,677.8,674.7,204.6,177.3,203.6,205.4
miss_data[62],701.8,722.0,698.2,696.1,183.8,153.6,181.4,183.7
miss_data[63],701.6,715.5,716.1,696.4,181.7,156.4,167.0,181.2
miss_data[64],697.6,714.9,708.0,689.2,182.8,155.2,170.6,184.8
miss_data[65],706.3,718.4,721.1,701.7,172.0,148.1,156.6,171.2
miss_data[66],708.9,728.0,717.1,704.4,169.9,141.0,160.3,168.9
miss_data[67],675.6,706.8,699.0,681.6,200.2,162.9,179.1,192.2
miss_data[68],679.0,698.7,691.3,673.0,188.8,159.2,174.8,189.1
miss_data[69],701.8,709.9,708.1,695.9,183.8,162.4,175.2,183.8
miss_data[70],706.2,729.7,720.9,704.8,173.3,140.5,157.2,169.5
miss_data[71],697.8,710.5,712.3,693.7,179.6,155.4,164.4,178.4
miss_data[72],668.9,693.2,683.6,667.5,191.1,158.0,176.0,187.8
miss_data[73],692.9,707.0,704.0,683.6,169.4,144.3,155.9,172.3
miss_data[74],697.5,717.9,711.8,693.5,172.8,142.5,157.0,171.0
miss_data[75],702.6,724.5,708.4,697.9,167.8,135.3,159.3,166.5
miss_data[76],691.3,713.7,696.7,684.9,175.9,142.8,167.7,176.3
miss_data[77],658.9,695.9,681.0,667.8,201.2,157.2,180.3,189.6
miss_data[78],677.1,705.3,694.8,677.5,209.4,170.9,190.2,203.1
miss_data[79],685.3,717.1,707.3,687.3,201.5,161.1,179.6,195.3
miss_data[80],686.1,720.1,710.3,692.3,202.1,158.7,177.3,190.8
miss_port,730.7,731.8,567.4,724.2,140.2,129.6,265.1,141.5
miss_valid,657.8,761.7,571.8,815.2,226.1,122.7,317.3,101.7
req_data[0],706.4,502.7,679.3,443.7,177.0,337.6,201.4,407.9
req_data[1],721.4,525.4,700.7,531.5,166.4,339.5,184.3,334.5
req_data[2],723.4,487.4,711.7,526.4,165.0,373.4,175.2,337.7
req_data[3],724.8,596.9,703.6,539.0,164.1,269.7,182.6,326.3
req_data[4],718.3,513.8,716.3,559.1,169.5,350.0,171.5,308.7
req_data[5],712.9,498.5,660.0,559.1,173.9,364.0,218.6,308.7
req_data[6],726.3,511.3,730.0,544.5,162.0,351.2,159.0,321.2
req_data[7],721.3,484.0,703.2,530.9,166.7,374.5,183.3,333.7
req_data[8],699.4,472.6,699.6,553.1,184.4,382.1,184.6,305.5
req_data[9],691.8,500.7,700.5,504.1,191.5,347.2,183.9,356.0
req_data[10],697.6,483.9,699.8,506.2,186.7,373.8,184.7,348.5
req_data[11],697.1,482.3,696.3,483.0,187.9,373.3,188.3,377.6
req_data[12],716.2,508.8,694.4,531.7,171.3,355.1,189.6,333.6
req_data[13],724.4,517.8,719.4,532.2,163.7,346.2,168.1,332.5
req_data[14],703.5,514.4,550.2,537.7,180.9,347.0,301.9,325.1
req_data[15],701.8,487.1,678.8,520.7,182.9,369.0,203.3,340.5
req_data[16],717.5,503.6,691.0,529.1,169.8,359.6,192.4,333.7
req_data[17],699.8,495.4,655.9,519.2,184.7,361.0,224.5,343.6
req_data[18],691.2,456.2,656.3,482.6,193.0,400.8,224.7,376.1
req_data[19],706.7,457.6,663.1,489.7,178.0,393.7,217.8,369.2
req_data[20],697.0,464.4,636.4,485.9,187.8,387.9,240.0,372.4
req_data[21],688.4,486.7,640.9,501.6,194.8,370.8,238.3,358.2
req_data[22],633.2,482.5,665.4,468.3,238.8,375.1,215.9,390.2
req_data[23],704.3,476.2,673.0,470.4,180.4,380.2,207.9,388.2
req_data[24],702.3,471.0,629.4,426.0,182.1,383.6,245.2,429.2
req_data[25],702.4,485.0,631.4,498.4,182.3,372.7,242.7,362.0
req_data[26],707.5,473.8,639.4,458.4,177.7,381.6,235.3,399.7
req_data[27],702.7,476.9,632.7,422.5,182.3,377.7,241.7,432.2
req_data[28],701.2,480.1,635.9,480.0,183.0,376.2,238.0,377.1
req_data[29],696.2,485.7,639.8,474.1,188.4,372.4,236.3,380.0
req_data[30],699.0,458.4,619.7,464.7,185.3,394.3,251.0,394.1
req_data[31],693.5,527.4,625.7,515.0,190.1,329.0,248.2,348.2
req_data[32],691.3,462.9,636.1,452.7,192.7,390.5,240.8,403.6
req_data[33],697.7,470.0,628.0,549.3,186.6,385.5,246.4,316.4
req_data[34],702.5,485.9,636.6,462.2,182.2,372.0,238.0,394.7
req_data[35],695.8,508.1,621.2,501.9,188.0,351.7,249.0,358.3
req_data[36],700.4,469.1,620.4,489.0,183.8,388.0,249.8,359.9
req_data[37],701.6,467.2,656.5,464.2,183.0,387.4,221.4,387.4
req_data[38],699.7,505.7,609.0,473.2,185.1,353.8,259.9,380.4
req_data[39],704.4,471.4,618.1,523.1,181.1,384.1,252.3,338.9
req_data[40],694.2,476.6,615.5,488.8,190.2,379.2,254.1,370.5
req_data[41],702.3,471.3,598.3,471.6,182.7,383.0,265.3,385.9
req_data[42],695.2,458.9,614.2,468.8,189.8,394.1,255.6,389.4
req_data[43],697.4,463.5,583.8,468.8,187.5,390.6,275.8,382.4
req_data[44],689.2,423.7,571.8,478.8,195.5,428.1,286.1,380.7
req_data[45],681.4,453.1,561.0,449.4,202.6,400.7,292.7,406.4
req_data[46],688.5,437.6,579.0,491.7,195.5,412.9,279.8,369.1
req_data[47],700.6,456.0,594.0,425.2,184.8,390.8,269.0,430.9
req_data[48],695.8,460.0,567.9,520.7,189.1,390.8,288.2,342.7
req_data[49],700.5,471.4,586.9,466.3,184.3,385.8,273.7,390.1
req_data[50],684.3,433.4,556.6,463.7,199.4,414.7,295.2,391.9
req_data[51],694.2,439.0,480.9,462.5,190.5,409.3,382.1,392.6
req_data[52],688.4,441.1,581.6,514.2,194.9,406.5,277.1,348.2
req_data[53],693.5,517.6,569.0,493.2,189.1,346.3,279.7,367.7
req_data[54],693.2,439.6,569.0,448.0,191.2,407.6,286.8,409.2
req_data[55],694.9,464.1,582.6,527.0,190.2,387.5,278.5,336.2
req_data[56],687.7,439.2,583.4,454.9,196.2,405.9,276.9,397.8
req_data[57],698.0,474.9,573.1,478.9,187.5,379.4,283.5,379.1
req_data[58],710.1,478.0,578.8,482.3,176.7,376.4,273.5,375.3
req_data[59],690.0,517.4,566.4,493.5,192.0,338.7,281.2,367.9
req_data[60],713.5,454.1,526.6,389.1,173.3,402.5,342.5,456.0
req_data[61],698.6,463.9,618.2,527.3,186.5,385.0,251.5,332.4
req_data[62],685.5,451.9,558.7,447.0,198.3,396.9,293.6,403.5
req_data[63],685.3,448.7,563.9,488.3,198.8,403.2,291.7,368.4
req_data[64],688.8,442.2,538.1,450.4,195.4,408.5,307.6,401.9
req_data[65],681.7,418.4,566.1,456.3,202.2,431.3,289.6,395.9
req_data[66],689.6,438.5,581.5,468.1,194.0,409.6,277.2,384.8
req_data[67],688.2,428.9,573.3,459.7,195.8,419.4,284.9,399.2
req_data[68],691.5,443.2,579.5,450.2,192.4,402.9,282.0,400.2
req_data[69],687.4,427.9,580.3,323.6,195.9,418.0,280.5,521.0
req_data[70],685.3,478.5,577.2,311.2,197.6,378.8,282.9,526.8
req_data[71],678.1,413.5,551.5,435.3,204.5,432.2,304.8,421.2
req_data[72],685.6,467.1,571.8,480.7,197.4,385.9,286.2,373.0
req_data[73],687.7,441.5,614.5,454.2,195.5,410.3,253.0,392.4
req_data[74],699.8,441.5,605.2,477.8,183.2,411.9,265.0,380.7
req_data[75],690.7,444.6,602.5,467.5,192.7,407.6,262.5,384.0
req_data[76],686.4,445.5,600.7,473.1,196.8,406.6,262.3,376.3
req_data[77],698.3,482.5,601.0,468.6,186.1,369.2,262.5,383.9
req_data[78],691.7,421.8,584.6,476.8,192.1,423.3,274.6,378.3
req_data[79],690.1,471.1,572.1,470.8,193.5,377.7,284.7,380.8
req_data[80],698.4,481.2,561.2,475.4,186.1,368.6,289.3,379.0
req_port,714.0,503.0,693.9,551.6,173.2,344.9,189.8,307.7
req_valid,727.1,400.8,705.6,527.8,161.6,450.8,181.6,329.8
rsp_data[0],662.9,501.2,682.3,470.8,187.0,335.2,99.1,351.4
rsp_data[1],603.6,428.4,636.9,433.1,238.6,404.2,210.8,385.7
rsp_data[2],573.8,369.5,593.6,367.7,258.7,446.3,237.8,428.7
rsp_data[3],566.6,418.5,600.2,384.5,261.5,402.7,222.3,415.3
rsp_data[4],659.5,502.7,685.8,468.7,184.9,329.5,98.2,345.8
rsp_data[5],629.6,491.0,685.0,481.1,206.6,347.7,169.1,352.8
rsp_data[6],671.2,522.3,683.9,474.2,180.3,327.6,165.8,341.3
rsp_data[7],682.4,518.2,698.5,512.9,98.3,323.0,87.0,321.2
rsp_data[8],666.3,517.1,673.1,507.9,172.6,333.5,169.1,309.4
rsp_data[9],674.5,504.7,671.4,493.5,171.9,340.7,173.6,324.7
rsp_data[10],672.4,518.2,686.4,483.9,176.2,329.2,165.5,353.2
rsp_data[11],660.2,496.5,674.8,480.2,186.4,356.0,182.7,349.3
rsp_data[12],700.2,527.2,702.3,506.7,153.0,324.6,158.6,330.7
rsp_data[13],673.0,511.5,697.0,506.4,195.7,351.5,168.6,344.6
rsp_data[14],656.7,507.0,678.5,494.2,204.3,354.2,180.2,355.2
rsp_data[15],652.4,478.2,673.8,464.4,202.1,376.8,169.1,371.8
rsp_data[16],667.2,510.5,674.0,493.2,182.6,337.8,186.2,357.3
rsp_data[17],664.9,492.7,685.3,494.1,204.9,364.6,179.5,358.3
rsp_data[18],634.5,473.1,668.0,454.7,221.2,377.1,195.0,387.0
rsp_data[19],644.8,497.0,685.5,488.9,212.2,354.5,180.8,350.9
rsp_data[20],643.8,488.5,682.6,487.6,221.7,368.9,181.6,361.9
rsp_data[21],663.9,496.9,695.8,526.7,204.0,358.9,165.4,323.8
rsp_data[22],647.2,507.1,693.2,475.9,214.9,350.7,185.7,377.4
rsp_data[23],616.1,440.2,674.6,474.3,240.3,404.2,200.0,370.6
rsp_data[24],623.2,470.8,686.3,474.3,230.2,372.9,192.7,373.0
rsp_data[25],606.0,453.7,677.3,476.7,240.6,390.7,191.6,364.1
rsp_data[26],627.7,476.2,690.3,479.2,229.8,375.7,189.3,369.6
rsp_data[27],635.7,494.4,696.1,499.2,221.8,361.9,182.2,351.8
rsp_data[28],656.7,500.0,706.6,479.7,202.6,359.9,102.7,366.4
rsp_data[29],653.9,493.5,704.2,503.4,201.8,357.2,102.7,339.4
rsp_data[30],594.2,361.1,676.6,490.1,251.3,471.7,195.1,354.8
rsp_data[31],609.6,433.8,684.8,499.1,240.5,401.8,183.3,336.9
rsp_data[32],607.9,453.3,679.4,482.4,241.7,399.0,191.2,366.1
rsp_data[33],611.7,421.9,691.3,471.9,242.5,423.6,183.8,373.8
rsp_data[34],600.0,349.3,683.4,392.8,245.2,470.9,184.9,433.7
rsp_data[35],608.1,425.5,689.8,439.8,237.0,411.3,176.2,390.2
rsp_data[36],595.7,353.3,688.4,476.0,242.1,470.3,169.8,361.5
rsp_data[37],654.3,407.2,718.6,415.9,203.1,421.1,87.1,413.6
rsp_data[38],606.3,368.0,679.3,441.1,250.8,469.2,196.1,399.2
rsp_data[39],650.6,393.0,708.8,429.3,207.6,435.9,102.4,406.3
rsp_data[40],635.7,468.5,719.2,432.3,210.9,384.7,81.5,393.6
rsp_data[41],622.2,470.3,723.5,455.4,221.5,370.2,81.5,379.2
rsp_data[42],587.2,426.0,687.2,400.1,255.3,414.9,177.9,426.1
rsp_data[43],619.3,451.3,691.8,412.8,243.9,402.4,178.9,418.4
rsp_data[44],606.6,454.7,689.0,395.6,248.1,394.8,177.1,430.6
rsp_data[45],583.1,429.8,694.9,397.9,266.5,412.7,178.5,436.0
rsp_data[46],604.6,433.0,689.5,464.3,257.3,409.0,180.8,372.3
rsp_data[47],622.1,459.9,699.5,466.3,241.5,393.0,175.4,364.8
rsp_data[48],611.1,438.3,700.3,421.9,240.2,406.3,99.5,393.5
rsp_data[49],615.5,464.6,700.7,450.9,252.0,383.9,176.6,382.2
rsp_data[50],608.8,406.8,689.6,411.0,250.1,437.1,183.3,424.6
rsp_data[51],616.8,436.3,703.7,453.8,244.8,409.2,172.8,379.1
rsp_data[52],625.0,462.9,718.9,462.5,238.9,381.8,87.9,378.1
rsp_data[53],619.7,447.2,700.5,435.4,219.9,378.8,94.0,394.0
rsp_data[54],646.4,488.4,725.6,521.0,220.4,367.8,87.3,328.1
rsp_data[55],607.3,333.3,684.4,412.7,250.2,486.5,189.4,424.4
rsp_data[56],613.3,449.3,686.0,494.1,249.6,396.1,184.8,348.6
rsp_data[57],634.6,442.1,711.8,427.7,245.8,403.6,94.4,407.1
rsp_data[58],593.3,426.5,678.0,413.3,252.4,414.2,187.7,415.1
rsp_data[59],588.7,397.4,670.9,424.1,253.5,411.1,186.7,405.8
rsp_data[60],575.8,400.4,660.7,449.7,259.9,411.5,192.4,370.9
rsp_data[61],608.8,430.9,679.3,455.5,250.7,413.5,192.7,387.0
rsp_data[62],581.7,328.2,670.8,462.5,256.0,478.5,188.6,377.0
rsp_data[63],639.2,466.9,690.0,465.7,227.7,393.1,183.8,380.1
rsp_data[64],581.7,427.7,658.9,465.1,284.6,423.6,210.3,376.4
rsp_data[65],631.4,473.5,691.2,467.7,223.4,374.2,179.7,371.5
rsp_port,353.1,141.0,339.1,164.4,164.4,339.0,147.7,365.2
rsp_valid,449.8,250.7,444.9,272.2,68.3,254.0,52.8,268.0
rsp_walk,422.6,200.8,415.8,229.9,86.0,287.4,93.6,303.6
rst_n,542.3,645.9,509.4,617.6,256.8,163.0,294.3,190.3
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,665.8,434.8,577.0,355.3,237.9,439.9,307.2,499.9
test_mode,,,,,,,,
